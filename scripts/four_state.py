#!/usr/bin/env python3
"""Four-state simulation of birjand_eq after reset, in Icarus Verilog.

Usage, from the repository root:
    python3 scripts/four_state.py [--cycles N] [--design-only] [--signals FILE] [--build DIR]

Icarus 13 rejects assignments of whole unpacked arrays, so the RTL is not
simulated directly. Yosys reads it with read_slang and writes a flat
behavioural netlist with every array as flops, and the SRAM, clock-gate and
reset-synchronizer cells as instances of the four-state models in
tb/four_state/. Each patch in tests/cases/four_state/ is applied to a copy of
rtl/ and must make the check fail. The exit status is 0 only when the design
passes and every patched copy fails.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "four_state"
CASES = ROOT / "tests" / "cases" / "four_state"
TOP = "birjand_eq_four_state_tb"
# port lists of the instances that Yosys keeps, for read_slang
BLACKBOXES = """(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output QN);
endmodule
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in, output [255:0] rd_out);
endmodule
"""
BENCH_FILES = [
    "birjand_eq_four_state_tb.sv",
    "ICGx2_ASAP7_75t_L.sv",
    "DFFASRHQNx1_ASAP7_75t_L.sv",
    "four_state_ram.sv",
    "fakeram_256x128.sv",
    "fakeram7_256x32.sv",
    "fakeram7_64x256.sv",
]
KINDS = {"port", "internal", "in_reset", "up", "info"}
CLOCKS = {"clk", "reg_clk"}
LANES = 4
CONVERT_SECONDS = 600
COMPILE_SECONDS = 600
RUN_SECONDS = 1200
THREADS = 2


class CheckError(Exception):
    pass


def read_signals(path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    signals = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or fields[0] not in KINDS or fields[1] not in CLOCKS:
            raise CheckError(f"{path.name}:{number}: cannot parse '{line}'")
        kind, clock, name = fields
        if not re.fullmatch(r"[A-Za-z_][\w.\[\]*]*", name) or name.endswith("]"):
            raise CheckError(f"{path.name}:{number}: bad signal name '{name}'")
        names = [name.replace("u_lane*", f"u_lane{lane}") for lane in range(LANES)] if "u_lane*" in name else [name]
        for expanded in names:
            if "*" in expanded:
                raise CheckError(f"{path.name}:{number}: only u_lane* may be a pattern")
            signals.append((kind, clock, expanded))
    if not signals:
        raise CheckError(f"{path.name}: no signals")
    return signals


def write_watch(signals, path):
    # one always block per signal, sampled on the falling edge of its clock
    lines = []
    for index, (kind, clock, name) in enumerate(signals):
        signal = f"dut.\\{name} "
        if kind == "in_reset":
            enable = "in_reset"
            bad = f"{signal} !== '0"
            label = f"{name} (in reset)"
        elif kind == "up":
            enable = "checking"
            bad = f"{signal} !== 1'b1"
            label = f"{name} (up)"
        else:
            enable = "checking"
            bad = f"$isunknown({signal})"
            label = name
        lines += [
            "  initial begin",
            f'    names[{index}] = "{label}";',
            f'    kinds[{index}] = "{kind}";',
            "  end",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if ({enable}) begin",
            f'      sample({index}, {bad}, $sformatf("%h", {signal}));',
            "    end",
            "  end",
            "",
        ]
    lines.append(f"  initial watched = {len(signals)};")
    path.write_text("\n".join(lines) + "\n")


def design_files(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl_root / Path(name).relative_to("rtl") for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise CheckError("missing RTL: " + ", ".join(missing))
    return files


def run_tool(command, log, seconds, cwd):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s (log {log})")
    return result.returncode


def simulate(name, rtl_root, work, signals, cycles):
    """Compiles and runs one copy of the design and returns its verdict and report."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    write_watch(signals, work / "four_state_watch.svh")

    sources = [BENCH / name for name in BENCH_FILES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError("missing source: " + ", ".join(missing))

    # behavioural netlist
    start = time.monotonic()
    (work / "blackboxes.v").write_text(BLACKBOXES)
    rtl = " ".join(str(path) for path in design_files(rtl_root))
    (work / "convert.ys").write_text(
        "read_verilog -lib blackboxes.v\n"
        f"read_slang --no-implicit-memories --top birjand_eq {rtl}\n"
        "memory_collect\n"
        "bwmuxmap\n"
        "write_verilog -noattr netlist.v\n"
    )
    convert_log = work / "convert.log"
    status = run_tool(["yosys", "-q", "-l", str(convert_log), "convert.ys"], work / "convert.out", CONVERT_SECONDS, work)
    if status != 0 or not (work / "netlist.v").is_file():
        tail = "\n".join((work / "convert.out").read_text().splitlines()[-20:])
        raise CheckError(f"{name}: conversion failed (exit {status}, log {convert_log})\n{tail}")
    convert_seconds = time.monotonic() - start
    sources.append(work / "netlist.v")

    start = time.monotonic()
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", TOP, "-I", str(work)] + [str(path) for path in sources]
    status = run_tool(command, compile_log, COMPILE_SECONDS, work)
    compile_text = compile_log.read_text()
    if status != 0 or re.search(r"(error|sorry):", compile_text, re.IGNORECASE):
        tail = "\n".join(compile_text.splitlines()[-20:])
        raise CheckError(f"{name}: compile failed (exit {status}, log {compile_log})\n{tail}")
    compile_seconds = time.monotonic() - start

    start = time.monotonic()
    run_log = work / "run.log"
    status = run_tool(["vvp", "-n", str(work / "sim.vvp"), f"+cycles={cycles}"], run_log, RUN_SECONDS, work)
    run_seconds = time.monotonic() - start
    text = run_log.read_text()

    rows = [line for line in text.splitlines() if re.match(r"^(port|internal|in_reset|up|info|model)\s", line)]
    verdicts = [line for line in text.splitlines() if line.startswith("FOUR_STATE ")]
    # the bench ends with $fatal (exit 1) after a FAIL verdict
    problems = []
    if len(verdicts) != 1:
        problems.append("no verdict line")
    elif status != (0 if verdicts[0].startswith("FOUR_STATE PASS") else 1):
        problems.append(f"vvp exit {status} after '{verdicts[0]}'")
    if len(rows) != len(signals) + 1:
        problems.append(f"{len(rows)} result lines for {len(signals) + 1} checks")
    assertions = [line for line in text.splitlines() if line.startswith("ERROR")]
    if assertions:
        problems.append(f"assertion failures: {len(assertions)}, first: {assertions[0]}")
    passed = not problems and verdicts[0].startswith("FOUR_STATE PASS")
    return {
        "name": name,
        "passed": passed,
        "problems": problems,
        "verdict": verdicts[0] if verdicts else "no verdict",
        "text": text,
        "rows": rows,
        "convert_seconds": convert_seconds,
        "compile_seconds": compile_seconds,
        "run_seconds": run_seconds,
        "log": run_log,
    }


def patched_copy(patch, work):
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    log = work / "patch.log"
    status = run_tool(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(patch)], log, 60, copy)
    if status != 0:
        raise CheckError(f"{patch.name} does not apply (log {log})\n{log.read_text()}")
    return copy / "rtl"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cycles", type=int, default=1000, help="clk cycles in the check window")
    parser.add_argument("--design-only", action="store_true", help="skip the patched copies")
    parser.add_argument("--build", default="build/four_state", help="work folder")
    parser.add_argument("--signals", default="tb/four_state/signals.txt", help="list of checked signals")
    arguments = parser.parse_args()
    build = ROOT / arguments.build

    try:
        for tool in ["yosys", "iverilog", "vvp", "patch"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        signals = read_signals(ROOT / arguments.signals)
        patches = [] if arguments.design_only else sorted(CASES.glob("*.patch"))
        if not arguments.design_only and not patches:
            raise CheckError(f"no patches in {CASES.relative_to(ROOT)}")

        jobs = [("design", ROOT / "rtl", build / "design")]
        for patch in patches:
            work = build / patch.stem
            work.mkdir(parents=True, exist_ok=True)
            jobs.append((patch.stem, patched_copy(patch, work), work / "sim"))

        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            futures = [pool.submit(simulate, name, rtl, work, signals, arguments.cycles) for name, rtl, work in jobs]
            results = [future.result() for future in futures]
    except CheckError as error:
        print(f"four_state: {error}")
        print("FOUR_STATE CHECK FAIL")
        return 1

    failed = False
    design = results[0]
    print(f"design: convert {design['convert_seconds']:.1f} s, compile {design['compile_seconds']:.1f} s, run {design['run_seconds']:.1f} s, log {design['log'].relative_to(ROOT)}")
    for line in design["text"].splitlines():
        if line.startswith(("resets", "window", "unknown")) or line in design["rows"]:
            print("  " + line)
    print("  " + design["verdict"])
    for problem in design["problems"]:
        print("  problem: " + problem)
    if not design["passed"]:
        failed = True

    # a patched copy must fail on a signal that the design itself passes, not
    # on a broken run
    design_failures = {tuple(row.split()[:2]) for row in design["rows"] if "FAIL" in row}
    for result in results[1:]:
        caught = [row for row in result["rows"] if "FAIL" in row and tuple(row.split()[:2]) not in design_failures]
        bad_run = [problem for problem in result["problems"] if not problem.startswith("assertion")]
        ok = not result["passed"] and caught and not bad_run
        print(f"{result['name']}: convert {result['convert_seconds']:.1f} s, compile {result['compile_seconds']:.1f} s, run {result['run_seconds']:.1f} s, "
              f"{'fails as it must' if ok else 'NOT CAUGHT'}: {result['verdict']}")
        for row in caught[:12]:
            print("  " + row)
        if len(caught) > 12:
            print(f"  ... {len(caught) - 12} more")
        for problem in result["problems"]:
            print("  problem: " + problem)
        if not ok:
            failed = True

    print("FOUR_STATE CHECK FAIL" if failed else "FOUR_STATE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
