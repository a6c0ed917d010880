#!/usr/bin/env python3
"""Hand-off views of birjand_eq and its partitions from their final databases.

Each view is read back by the tool that uses it, and a manifest lists every
file. A view that is missing, or a read that fails, fails the run.
"""

import argparse
import gzip
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "birjand_eq"
PARTITIONS = ("eq_lane", "eq_tracker")
LEVELS = (TOP,) + PARTITIONS
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
BUDGET_NS = {"func": 0.65}

# Lines of a tool's log that fail a read, beside its exit status. OpenSTA
# only warns about a SPEF or constraint name that matches nothing. STA-1111
# is the kit's own difference in arcs between its SS and FF libraries.
FAILING = re.compile(r"^(\[ERROR|Error|ERROR)|^Warning: .* not found"
                     r"|^\[WARNING STA-(?!1111\])\d+\].*(not found|unknown|no \S+ (matched|found))", re.M)


class Failure(Exception):
    pass


def platform():
    return pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def cell_libraries(corner):
    """The kit's Liberty files of one corner and the SRAMs' typical views, as
    the flow's stages read them."""
    nldm = platform() / "lib/NLDM"
    vts, srams = flat_timing.settings()
    found = []
    for vt in vts:
        for group, date in flat_timing.GROUPS:
            files = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{date}.lib*"))
            if len(files) != 1:
                raise Failure(f"expected one {group} {vt} {corner} library, found {len(files)}")
            found.append(files[0])
    for name in srams:
        path = nldm / f"{name}.lib"
        if not path.exists():
            raise Failure(f"no Liberty file {path}")
        found.append(path)
    return found


def kit_lefs():
    lef = platform() / "lef"
    vts, srams = flat_timing.settings()
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{vt.removesuffix('VT')}_1x_220121a.lef" for vt in vts]
    files += [lef / f"{name}.lef" for name in srams]
    for path in files:
        if not path.exists():
            raise Failure(f"no LEF {path}")
    return files


def inputs(build):
    """{level: {kind: path}} of the final databases and the partitions' views."""
    found = {}
    for level in LEVELS:
        base = build / level
        found[level] = {kind: base / f"final.{kind}" for kind in ("odb", "gds", "v", "spef")}
        if level in PARTITIONS:
            found[level]["lef"] = base / "abstract" / f"{level}.lef"
            for corner in CORNERS:
                found[level][corner] = base / "abstract" / f"{level}_{corner}.lib"
    missing = [str(path) for files in found.values() for path in files.values() if not path.is_file()]
    if missing:
        raise Failure("missing: " + ", ".join(missing))
    return found


def run(name, command, logs, environment=None, timeout=7200):
    """Runs one session; its exit status and its log decide."""
    log = logs / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=dict(os.environ, **(environment or {})), start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise Failure(f"{name}: timed out after {timeout} s; see {log}") from None
    text = log.read_text(errors="replace")
    bad = [match.group(0) for match in FAILING.finditer(text)]
    if status != 0 or bad:
        lines = [line for line in text.splitlines() if FAILING.search(line)] or text.splitlines()[-5:]
        raise Failure(f"{name}: exit {status}; " + " | ".join(lines[:5]) + f"; see {log}")
    print(f"{name}: {time.time() - start:.0f} s", flush=True)
    return text


def openroad(name, role, level, out, logs, threads, **variables):
    environment = {"HANDOFF_ROLE": role, "HANDOFF_LEVEL": level, "HANDOFF_OUT": str(out)}
    for key, value in variables.items():
        if isinstance(value, (list, tuple)):
            value = " ".join(str(item) for item in value)
        environment[f"HANDOFF_{key.upper()}"] = str(value)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(ROOT / "scripts/handoff.tcl")]
    text = run(name, command, logs, environment)
    if f"handoff: {role} done" not in text:
        raise Failure(f"{name}: the session did not finish; see {logs}/{name}.log")
    return text


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def budget_sdc(out, partition, budgets):
    """The partition's functional constraints with the top level's measured
    delay at each port in place of the allocation."""
    source = out / "sdc" / f"{partition}_func.sdc"
    pattern = re.compile(r"^(set_(input|output)_delay )([-0-9.]+)( .* -(max|min) .*\[get_ports \{(\S+)\}\])\s*$")
    lines = [f"# generated by scripts/handoff.py from {source.name}: each port's delay is the top level's",
             "# own share in the four lane positions (late at SS, early at SS and FF), from the",
             "# partition's mean register clock arrival; ports the top level does not time keep the allocation"]
    replaced = 0
    for line in source.read_text().splitlines():
        match = pattern.match(line)
        if match:
            side, port = match.group(5), match.group(6)
            key = (port, side)
            if key in budgets:
                line = f"{match.group(1)}{budgets[key]:.1f}{match.group(4)}"
                replaced += 1
        lines.append(line)
    if replaced == 0:
        raise Failure(f"{source}: no port delay matched the measured budget")
    (out / "sdc" / f"{partition}_budget.sdc").write_text("\n".join(lines) + "\n")
    return replaced


def read_budgets(out):
    """{partition: {(port, side): ps}}, late from SS, early from SS and FF,
    with the worst copy of each partition and a summary against the
    allocation."""
    late = {}
    early = {}
    worst = {}
    for corner in ("ss", "ff"):
        path = out / "work" / f"budget_{corner}.txt"
        if not path.exists() or path.stat().st_size == 0:
            raise Failure(f"{path} is missing or empty")
        for line in path.read_text().splitlines():
            try:
                master, instance, port, direction, late_ps, early_ps = line.split()
                late_ps, early_ps = float(late_ps), float(early_ps)
            except ValueError:
                raise Failure(f"{path}: unread line '{line}'") from None
            key = (master, port)
            if corner == "ss":
                if late_ps > late.get(key, (-1e9,))[0]:
                    late[key] = (late_ps, instance, direction)
            if early_ps < early.get(key, (1e9,))[0]:
                early[key] = (early_ps, instance, direction)
    budgets = {partition: {} for partition in PARTITIONS}
    summary = []
    for partition in PARTITIONS:
        keys = [key for key in late if key[0] == partition]
        if not keys:
            raise Failure(f"no measured budget for {partition}")
        for key in keys:
            budgets[partition][(key[1], "max")] = late[key][0]
            if key in early:
                budgets[partition][(key[1], "min")] = early[key][0]
        allocation = BUDGET_NS["func"] * 1000
        for direction in ("input", "output"):
            rows = [(late[key][0], key[1], late[key][1]) for key in keys if late[key][2] == direction]
            lows = [(early[key][0], key[1], early[key][1]) for key in keys if key in early and early[key][2] == direction]
            if not rows:
                continue
            high = max(rows)
            low = min(lows)
            over = sum(1 for row in rows if row[0] > allocation)
            under = sum(1 for row in lows if row[0] < 0)
            summary.append(f"{partition} {direction}s: {len(rows)} ports, top level's late share at most "
                           f"{high[0]:.1f} ps ({high[2]}/{high[1]}), {over} over {allocation:.0f}; early share at least "
                           f"{low[0]:.1f} ps ({low[2]}/{low[1]}), {under} below 0")
            worst[(partition, direction)] = high[0]
    return budgets, summary


def open_supply_layer(lef, level, layer):
    """As the partitions' abstracts are made: the obstructions are clipped
    to the die, since the clock pin stands out of it and the box would cover
    every edge pin on its layer, and the supply pin layer, which carries only
    the mesh's straps, loses its blanket obstruction."""
    text = lef.read_text()
    size = re.search(rf"^MACRO {level}\n.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start + 1)
    if not size or start < 0 or end < 0:
        raise Failure(f"{lef}: no SIZE or OBS section for {level}")
    width, height = float(size.group(1)), float(size.group(2))

    def clip(value, high):
        return f"{min(max(float(value), 0.0), high):g}"

    kept = []
    layer_name = None
    removed = 0
    clipped = 0
    for line in text[start:end].splitlines():
        match = re.match(r"^\s*LAYER (\S+) ;", line)
        if match:
            layer_name = match.group(1)
            removed += layer_name == layer
        rect = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect and layer_name != layer:
            line = (f"{rect.group(1)}{clip(rect.group(2), width)} {clip(rect.group(3), height)} "
                    f"{clip(rect.group(4), width)} {clip(rect.group(5), height)} ;")
            clipped += 1
        if layer_name != layer:
            kept.append(line)
    if removed != 1 or clipped == 0:
        raise Failure(f"{lef}: expected one obstruction on {layer} and others to clip, found {removed} and {clipped}")
    lef.write_text(text[:start] + "\n".join(kept) + text[end:])


def physical_stubs(lefs, path):
    """Verilog blackboxes for the kit's cells that have no signal pin (fill,
    decap, taps), which have no Liberty cell for Yosys."""
    names = []
    for lef in lefs:
        text = lef.read_text(errors="replace")
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            uses = re.findall(r"^\s*PIN \S+\n(?:(?!^\s*END).)*?USE (\S+) ;", body, re.M | re.S)
            pins = re.findall(r"^\s*PIN (\S+)", body, re.M)
            if pins and all(use in ("POWER", "GROUND") for use in uses) and len(uses) == len(pins):
                names.append(macro)
    if not names:
        raise Failure("no physical-only cell in the kit's LEFs")
    path.write_text("".join(f"(* blackbox *)\nmodule {name} ();\nendmodule\n" for name in names))
    return len(names)


def read_gds(out, sizes):
    """Each GDS by KLayout: one top cell of the level's name, the size of
    its LEF, and in the top level every partition placed with layout."""
    import klayout.db as db
    results = []
    for level in LEVELS:
        path = out / "gds" / f"{level}.gds"
        layout = db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            raise Failure(f"{path}: top cells {tops}, expected {level}")
        top = layout.cell(level)
        box = top.dbbox()
        width, height = sizes[level]
        if abs(box.left) > 0.5 or abs(box.bottom) > 0.5 or abs(box.right - width) > 0.5 or abs(box.top - height) > 0.5:
            raise Failure(f"{path}: extent {box} against the LEF's {width} x {height} um")
        empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
        if empty:
            raise Failure(f"{path}: {len(empty)} cells without layout, such as {empty[:3]}")
        placed = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()
        if level == TOP:
            for partition, count in (("eq_lane", 4), ("eq_tracker", 1)):
                if placed.get(partition, 0) != count:
                    raise Failure(f"{path}: {placed.get(partition, 0)} placements of {partition}, expected {count}")
                if layout.cell(partition).is_empty():
                    raise Failure(f"{path}: {partition} has no layout")
        results.append(f"{level}.gds: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
                       f"{sum(placed.values())} placements in the top cell")
    return results


def lef_sizes(out):
    sizes = {}
    for level in LEVELS:
        text = (out / "lef" / f"{level}.lef").read_text(errors="replace")
        match = re.search(rf"^MACRO {level}\n.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
        if not match:
            raise Failure(f"lef/{level}.lef has no SIZE for {level}")
        sizes[level] = (float(match.group(1)), float(match.group(2)))
    return sizes


def manifest(out, commit):
    files = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "manifest.txt")
    lines = [f"# written by scripts/handoff.py at commit {commit}: sha256, bytes, file"]
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>12}  {path.relative_to(out)}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    return len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", help="folder with LEVEL/final.* and PARTITION/abstract (default: build)")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder (default: build/handoff)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.chdir(ROOT)
    build = pathlib.Path(args.build)
    out = pathlib.Path(args.out).resolve()
    logs = out.parent / f"{out.name}_logs"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    commit = (commit or "unknown") + (" with local changes" if dirty else "")
    report = []
    try:
        files = inputs(build)
        for folder in (out, logs):
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
        for kind in ("gds", "lef", "lib", "netlist", "spef", "sdc", "work"):
            (out / kind).mkdir()

        # views taken as the flow wrote them
        for level in LEVELS:
            copy(files[level]["gds"], out / "gds" / f"{level}.gds")
            copy(files[level]["v"], out / "netlist" / f"{level}.v")
            # one set of extraction rules serves every corner in this kit
            for corner in CORNERS:
                copy(files[level]["spef"], out / "spef" / f"{level}_{corner}.spef")
        for partition in PARTITIONS:
            copy(files[partition]["lef"], out / "lef" / f"{partition}.lef")
            for corner in CORNERS:
                copy(files[partition][corner], out / "lib" / f"{partition}_{corner}.lib")

        # top level's timing model, abstract and partition budgets
        for corner in CORNERS:
            partition_libs = [str(out / "lib" / f"{partition}_{corner}.lib") for partition in PARTITIONS]
            openroad(f"top_views_{corner}", "top_views", TOP, out, logs, args.threads, corner=corner,
                     libs=[*cell_libraries(corner), *partition_libs], odb=files[TOP]["odb"].resolve(),
                     sdc=ROOT / f"flow/{TOP}/func.sdc", spef=out / "spef" / f"{TOP}_{corner}.spef",
                     partition_libs=[item for partition in PARTITIONS
                                     for item in (partition, out / "lib" / f"{partition}_{corner}.lib")])

        open_supply_layer(out / "lef" / f"{TOP}.lef", TOP, "M9")

        # LEF and Liberty by OpenROAD
        lefs = kit_lefs()
        levels_lef = [out / "lef" / f"{level}.lef" for level in (*PARTITIONS, TOP)]
        libs = {f"libs_{corner}": [out / "lib" / f"{level}_{corner}.lib" for level in LEVELS] for corner in CORNERS}
        text = openroad("read_views", "read_views", TOP, out, logs, args.threads, lefs=[*lefs, *levels_lef],
                        corners=CORNERS, macros=LEVELS, **libs)
        report += [line.removeprefix("handoff: ") for line in text.splitlines()
                   if line.startswith("handoff: ") and "done" not in line]

        # each level's constraints in both modes, as sign-off reads them
        for level in LEVELS:
            extra = [str(out / "lib" / f"{partition}_ss.lib") for partition in PARTITIONS] if level == TOP else []
            for mode in MODES:
                openroad(f"sdc_{level}_{mode}", "sdc", level, out, logs, args.threads, mode=mode,
                         libs=[*cell_libraries("ss"), *extra], odb=files[level]["odb"].resolve(),
                         spef=out / "spef" / f"{level}_ss.spef", sdc=ROOT / f"flow/{level}/{mode}.sdc",
                         write=out / "sdc" / f"{level}_{mode}.sdc")
        budgets, summary = read_budgets(out)
        for partition in PARTITIONS:
            count = budget_sdc(out, partition, budgets[partition])
            summary.append(f"{partition}_budget.sdc: {count} port delays from the top level")
        report += summary
        shutil.rmtree(out / "work")

        # netlists, parasitics and constraints by OpenSTA inside OpenROAD
        for level in LEVELS:
            partition_lefs = [out / "lef" / f"{partition}.lef" for partition in PARTITIONS] if level == TOP else []
            for sdc in [f"{level}_{mode}" for mode in MODES] + ([f"{level}_budget"] if level in PARTITIONS else []):
                with_spef = sdc.endswith("_func")
                corners = CORNERS if with_spef else ("ss",)
                libs = {}
                for corner in corners:
                    libs[f"libs_{corner}"] = cell_libraries(corner) + (
                        [out / "lib" / f"{partition}_{corner}.lib" for partition in PARTITIONS] if level == TOP else [])
                text = openroad(f"read_{sdc}", "read_timing", level, out, logs, args.threads,
                                lefs=[*lefs, *partition_lefs], corners=corners, netlist=out / "netlist" / f"{level}.v",
                                spefs=[out / "spef" / f"{level}_{corner}.spef" for corner in corners] if with_spef else "",
                                sdc=out / "sdc" / f"{sdc}.sdc", **libs)
                report += [line.removeprefix("handoff: ") for line in text.splitlines()
                           if line.startswith("handoff: ") and "done" not in line]

        # netlists by Yosys
        stubs = logs / "physical_cells.v"
        count = physical_stubs(lefs, stubs)
        script = logs / "read_netlists.ys"
        commands = [f"read_liberty -lib {path}" for path in cell_libraries("ss")]
        commands.append(f"read_verilog {stubs}")
        commands += [f"read_verilog {out / 'netlist' / f'{level}.v'}" for level in (*PARTITIONS, TOP)]
        commands += [f"hierarchy -check -top {TOP}", "stat"]
        script.write_text("\n".join(commands) + "\n")
        text = run("read_netlists", ["yosys", "-q", "-l", str(logs / "read_netlists.yosys.log"), "-s", str(script)],
                   logs)
        yosys_log = (logs / "read_netlists.yosys.log").read_text(errors="replace")
        if f"=== {TOP} ===" not in yosys_log:
            raise Failure(f"Yosys gave no statistics of {TOP}; see {logs}/read_netlists.yosys.log")
        report.append(f"netlists linked by Yosys under {TOP}, {count} physical-only kit cells as blackboxes")

        # GDS by KLayout
        report += read_gds(out, lef_sizes(out))

        total = manifest(out, commit)
        report.append(f"manifest: {total} files")
    except Failure as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    (logs / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS: hand-off views in {out}, read back, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
