#!/usr/bin/env python3
"""Partition port budgets against flat timing of birjand_eq, in sta.

For every port bit of each lane position and of the tracker, the flat
design's arrival (inputs) or required time (outputs) is turned into the
input or output delay that the partition sees, counted from its own mean
clock arrival, and held against the set_input_delay and set_output_delay of
its SDC. Paths are taken from the repository's root.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

import flat_timing
import netlist
from flat_timing import CORNERS, MODES, ROOT, TOP, Failure

GROUPS = {"pil": "pilot words", "dat": "symbol data", "bc": "coefficient broadcast",
          "cov": "covariance writes", "res": "results", "sts": "status", "cfg": "registers",
          "rst": "reset", "lane": "position", "scan": "test", "test": "test"}


def group_of(port):
    prefix = port.split("_")[0]
    if prefix not in GROUPS:
        raise Failure(f"port {port} belongs to no port group")
    return GROUPS[prefix]


def leaf_pins(module, cells):
    """{port bit: (direction, [leaf pins on its net inside the partition])}"""
    connected = {}
    for instance in module.instances:
        if not instance.connections:
            continue
        cell = cells.get(instance.master)
        if cell is None:
            raise Failure(f"{module.path}:{instance.line}: {instance.master} has no Liberty model")
        for pin, bits in instance.connections.items():
            if pin in cell.outputs:
                direction = "output"
            elif pin in cell.inputs:
                direction = "input"
            else:
                raise Failure(f"{module.path}:{instance.line}: {instance.master} has no pin {pin}")
            for index, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                connected.setdefault(bit, []).append((direction, f"{instance.name}/{name}"))
    if module.assigns:
        raise Failure(f"{module.path}: assign statements inside {module.name} are not followed")

    ports = {}
    for port in module.ports:
        direction = module.directions.get(port)
        if direction not in ("input", "output"):
            raise Failure(f"{module.path}: port {port} of {module.name} has direction {direction}")
        if port == "clk":
            continue
        for bit in module.bits(port):
            want = "input" if direction == "input" else "output"
            pins = [name for kind, name in connected.get(bit, []) if kind == want]
            if direction == "output" and len(pins) != 1:
                raise Failure(f"{module.name} output {bit} has {len(pins)} drivers")
            ports[bit] = (direction, pins)
    return ports


def tied_pins(path, instances, cells):
    """{(instance, port bit)} of partition pins that a tie cell or a constant drives at the top level."""
    top = netlist.read_verilog([path])[TOP]
    tie_nets = {bit for instance in top.instances if instance.master.startswith("TIE")
                for pin, bits in instance.connections.items()
                if pin in cells.get(instance.master, netlist.Cell("")).outputs for bit in bits}
    names = {name for name, _ in instances}
    tied = set()
    for instance in top.instances:
        if instance.name not in names:
            continue
        for pin, bits in instance.connections.items():
            width = len(bits)
            for index, bit in enumerate(bits):
                port = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                if bit in tie_nets or bit.startswith("const:"):
                    tied.add((instance.name, port))
    return tied


def escape(name):
    """A leaf name as sta's get_pins reads it: a divider inside an escaped
    Verilog name is escaped."""
    *instance, pin = name.split("/")
    return "\\/".join(instance) + "/" + pin


def read_budget_sdc(path, ports):
    """{port bit: {"input"/"output": {"max": ps, "min": ps}}}, held ports, period and uncertainties."""
    budgets = {}
    held = set()
    period = None
    uncertainty = {}
    command = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                         r"( -reference_pin \S+)? -(max|min) -add_delay \[get_ports \{([^}]*)\}\]$")
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = command.match(line)
        if match:
            kind, delay, clock, _, side, names = match.groups()
            if clock != "clk":
                raise Failure(f"{path}: a {kind} delay on clock {clock}")
            for name in names.split():
                budgets.setdefault(name, {}).setdefault(kind, {})[side] = float(delay)
            continue
        match = re.match(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]$", line)
        if match:
            held.update(match.group(1).split())
            continue
        match = re.match(r"^create_clock -name clk -period ([\d.]+) ", line)
        if match:
            period = float(match.group(1))
            continue
        match = re.match(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) clk$", line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
            continue
        if re.match(r"^(current_design|set_timing_derate|set_driving_cell|set_load|set_max_delay|set_false_path|"
                    r"set_propagated_clock|create_clock|set_max_transition|set_max_fanout|set_max_capacitance)\b", line):
            continue
        raise Failure(f"{path}: line not read: {line}")
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise Failure(f"{path}: no clk period or uncertainty")
    missing = [bit for bit in ports if bit not in held and
               set(budgets.get(bit, {}).get(ports[bit][0], {})) != {"max", "min"}]
    if missing:
        raise Failure(f"{path}: no {ports[missing[0]][0]} delay on {len(missing)} ports, first {missing[0]}")
    return budgets, held, period, uncertainty


def budget_session(level, mode, sdc, netlist_path, libs, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    written = folder / f"{level}_{mode}.sdc"
    if written.exists():
        written.unlink()
    environment = dict(os.environ, BUDGET_LIBS=" ".join(str(path.resolve()) for path in libs),
                       BUDGET_NETLIST=str(netlist_path.resolve()), BUDGET_LEVEL=level, BUDGET_MODE=mode,
                       BUDGET_ROOT=str(ROOT), BUDGET_SDC=str(sdc.resolve()), BUDGET_OUT=str(written.resolve()))
    log = folder / f"{level}_{mode}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/partition_sdc.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout).returncode
    if status != 0 or not written.exists():
        raise Failure(f"reading {sdc} for {level} failed; see {log}")
    return written


def read_flat(folder):
    results = folder / "results.txt"
    path = folder / "budgets.txt"
    for required in (results, path):
        if not required.exists():
            raise Failure(f"{required} is missing")
    if not re.search(r"^complete 1$", results.read_text(), re.M):
        raise Failure(f"{results}: session did not complete")
    means, ports, scan = {}, {}, {}
    period = None
    complete = False
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "mean":
                means[words[1]] = (float(words[2]), int(words[3]))
            elif words[0] == "period":
                period = float(words[1])
            elif words[0] == "port" and len(words) == 8:
                ports[(words[1], words[2])] = [None if value == "-" else float(value) for value in words[4:8]]
            elif words[0] == "scan_en" and len(words) == 3:
                scan[words[1]] = float(words[2])
            elif words[0] == "complete":
                complete = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}: line not read: {line}") from None
    if not complete or period is None or not means:
        raise Failure(f"{path} is incomplete")
    return means, ports, scan, period


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="folder with LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL:MODE=FILE",
                        help="a partition's constraints for one mode (default: flow/LEVEL/MODE.sdc)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", default="build/budgets", help="output folder (default: build/budgets)")
    parser.add_argument("--jobs", type=int, default=2, help="flat sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each flat session")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per session")
    parser.add_argument("--reuse", action="store_true",
                        help="read the flat sessions already in the output folder instead of running them")
    parser.add_argument("--label", default="", help="a line for the summary, such as where the data came from")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    flat_args = argparse.Namespace(build=args.build, signoff=[], netlist=[], spef=[], corners=args.corners,
                                   sdcs={mode: ROOT / f"flow/{TOP}/{mode}.sdc" for mode in MODES},
                                   ideal_clocks=False, paths=1, timeout=args.timeout, threads=args.threads)
    failures = []
    try:
        files = flat_timing.views(flat_args)
        instances = flat_timing.partition_instances(files[TOP]["netlist"])
        libs = {corner: flat_timing.libraries(corner, out / "liberty" / corner) for corner in args.corners}
        cells = netlist.read_liberty(libs[args.corners[0]])

        # port bits and their leaf pins, per partition
        partitions = sorted({module for _, module in instances})
        ports = {}
        for level in partitions:
            modules = netlist.read_verilog([files[level]["netlist"]])
            if set(modules) != {level}:
                raise Failure(f"{files[level]['netlist']} holds {', '.join(sorted(modules))}, not {level} alone")
            ports[level] = netlist_ports = leaf_pins(modules[level], cells)
            unconnected = [bit for bit, (direction, pins) in netlist_ports.items() if direction == "input" and not pins]
            if unconnected:
                print(f"{level}: {len(unconnected)} input bits load nothing inside: {' '.join(unconnected[:8])}")
        tied = tied_pins(files[TOP]["netlist"], instances, cells)
        pin_list = out / "pins.txt"
        with open(pin_list, "w") as handle:
            for name, level in instances:
                for bit, (direction, pins) in ports[level].items():
                    if pins:
                        handle.write(" ".join([name, bit, direction] + ["{" + escape(pin) + "}" for pin in pins]) + "\n")

        # budgets, as the partitions' SDCs give them
        sdcs = {(level, mode): ROOT / f"flow/{level}/{mode}.sdc" for level in partitions for mode in args.modes}
        for entry in args.sdc:
            key, _, path = entry.partition("=")
            level, _, mode = key.partition(":")
            if (level, mode) not in sdcs or not path:
                raise Failure(f"--sdc {entry}: expected LEVEL:MODE=FILE for a partition and mode being checked")
            sdcs[(level, mode)] = pathlib.Path(path)
        budgets = {}
        for (level, mode), sdc in sdcs.items():
            if not sdc.is_file():
                raise Failure(f"no constraints file {sdc}")
            written = budget_session(level, mode, sdc, files[level]["netlist"], libs[args.corners[0]],
                                     out / "sdc", args.timeout)
            budgets[(level, mode)] = read_budget_sdc(written, ports[level])
    except (Failure, netlist.NetlistError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # flat sessions
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    flat = {}
    extra = {"FLAT_BUDGETS": "1", "FLAT_BUDGET_PINS": str(pin_list.resolve())}

    def run(mode, corner):
        if not args.reuse:
            folder, error = flat_timing.session(flat_args, files, libs, instances, mode, corner, False, False, out, extra)
            if error:
                raise Failure(error)
        return read_flat(out / f"{mode}_{corner}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run, mode, corner): (mode, corner) for mode, corner in jobs}
        for done in concurrent.futures.as_completed(running):
            mode, corner = running[done]
            try:
                flat[(mode, corner)] = done.result()
                print(f"{mode} {corner}: read", flush=True)
            except Failure as error:
                failures.append(f"{mode} {corner}: {error}")
                print(f"FAIL {mode} {corner}: {error}", file=sys.stderr, flush=True)

    # comparison
    lines = [f"partition budgets against flat timing of {TOP}, propagated clocks, ps"]
    if args.label:
        lines.append(args.label)
    for level in (TOP, *partitions):
        lines.append(f"{level}: {files[level]['netlist']}, " + ", ".join(str(files[level][c]) for c in args.corners))
    shown = {key: path.resolve().relative_to(ROOT) if path.resolve().is_relative_to(ROOT) else path
             for key, path in sdcs.items()}
    lines.append("budgets: " + ", ".join(str(shown[(level, mode)]) for level in partitions for mode in args.modes))
    lines += ["",
              "Each figure is the delay that the partition sees at its pin, counted from its own mean clock",
              "arrival: for an input the flat arrival at its first cells, for an output the period less",
              "uncertainty less the flat required time at its driver (hold: uncertainty less the required).",
              "Setup columns are the worst bit's late figure against the budget's -max, hold columns the",
              "earliest against -min. An input figure includes the wire inside the partition up to its",
              "first cell, so it errs on the safe side."]
    misses = []
    untimed = {}
    over = {}
    positions = {level: [name for name, module in instances if module == level] for level in partitions}
    for mode, corner in jobs:
        if (mode, corner) not in flat:
            lines += ["", f"{mode} {corner}: session failed"]
            continue
        means, figures, scan, period = flat[(mode, corner)]
        lines += ["", f"{mode} {corner}, clock means: " +
                  ", ".join(f"{name} {mean:.1f} ({count} registers)" for name, (mean, count) in means.items())]
        for level in partitions:
            budget, held, budget_period, uncertainty = budgets[(level, mode)]
            if abs(budget_period - period) > 0.01:
                failures.append(f"{mode} {corner}: {level} period {budget_period} against the flat {period}")
                continue
            names = positions[level]
            header = f"  {'group':22}{'port':20}{'dir':5}{'budget':>13}" + "".join(f"{name:>16}" for name in names)
            lines += ["", f"  {level} in {mode} at {corner}, setup/hold as seen delay (budget -max/-min)", header]
            rows = {}
            for bit, (direction, pins) in ports[level].items():
                port = bit.split("[")[0]
                key = (group_of(port), port, direction)
                row = rows.setdefault(key, {"bits": 0, "held": 0, **{name: [None, None, 0] for name in names}})
                row["bits"] += 1
                if bit in held:
                    row["held"] += 1
                    continue
                limit = budget[bit][direction]
                for name in names:
                    values = figures.get((name, bit))
                    if not pins:
                        row["unused"] = row.get("unused", 0) + 1
                        continue
                    if values is None:
                        failures.append(f"{mode} {corner}: {name}/{bit} missing from the session")
                        continue
                    arrival_max, arrival_min, required_max, required_min = values
                    if direction == "input":
                        late, early = arrival_max, arrival_min
                    else:
                        late = None if required_max is None else period - uncertainty["setup"] - required_max
                        early = None if required_min is None else uncertainty["hold"] - required_min
                    if late is None and early is None:
                        row[name][2] += 1
                        if (name, bit) not in tied:
                            failures.append(f"{mode} {corner}: {name}/{bit} has no flat path and is not tied")
                        untimed.setdefault((mode, corner, name), []).append(bit)
                        continue
                    if late is not None:
                        if row[name][0] is None or late > row[name][0][0]:
                            row[name][0] = (late, bit)
                        if late > limit["max"] + 1e-6:
                            over.setdefault((mode, corner, name, port, "setup"), []).append((late, bit, limit["max"]))
                    if early is not None:
                        if row[name][1] is None or early < row[name][1][0]:
                            row[name][1] = (early, bit)
                        if early < limit["min"] - 1e-6:
                            over.setdefault((mode, corner, name, port, "hold"), []).append((early, bit, limit["min"]))
                    row.setdefault("limit", limit)
            for (group, port, direction), row in rows.items():
                if row["held"] == row["bits"]:
                    lines.append(f"  {group:22}{port:20}{direction[:3]:5}  held by case analysis")
                    continue
                limit = row.get("limit")
                text = f"  {group:22}{port:20}{direction[:3]:5}"
                text += f"{limit['max']:>7.0f}/{limit['min']:<5.0f}" if limit else f"{'-':>13}"
                for name in names:
                    late, early, blank = row[name]
                    cell = (f"{late[0]:.1f}" if late else "-") + "/" + (f"{early[0]:.1f}" if early else "-")
                    text += f"{cell:>16}"
                notes = []
                if row.get("unused"):
                    notes.append(f"{row['unused'] // len(names)} bits unused inside")
                if any(row[name][2] for name in names):
                    notes.append(f"{max(row[name][2] for name in names)} bits tied")
                lines.append(text + ("  " + ", ".join(notes) if notes else ""))
        if scan:
            lines += ["", f"  scan_en from its pin, flat: setup slack {scan.get('max', float('nan')):.1f}, "
                      f"hold slack {scan.get('min', float('nan')):.1f} (worst endpoints in {out}/{mode}_{corner}/scan_en_endpoints.txt)"]
            for side, name in (("max", "setup"), ("min", "hold")):
                if scan.get(side, 0.0) < 0:
                    misses.append(f"{mode} {corner} scan_en {name} slack {scan[side]:.1f}")
    if untimed:
        lines += ["", "bits tied to a constant at the top level, so without a flat path:"]
        for (mode, corner, name), bits in sorted(untimed.items()):
            lines.append(f"  {mode} {corner} {name}: " + " ".join(bits))
    for (mode, corner, name, port, side), found in over.items():
        worst = max(found) if side == "setup" else min(found)
        misses.append(f"{mode} {corner} {name}/{port} {side}: {len(found)} bits outside the budget of "
                      f"{worst[2]:.0f}, worst {worst[1]} at {worst[0]:.1f}")
    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"failed: {failure}" for failure in failures]
    verdict = "FAIL" if failures or misses else "PASS"
    bits = sum(len(found) for found in over.values())
    lines.append(f"{verdict}: {len(flat)} of {len(jobs)} sessions read, {bits} port figures outside their budget")
    (out / "summary_budgets.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
