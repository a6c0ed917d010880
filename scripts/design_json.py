#!/usr/bin/env python3
"""Writes design.json, designs/eq_lane.json and designs/eq_tracker.json.

The RTL file lists follow the module hierarchy found in rtl/, so the files are
rewritten whenever a module is added. Run from the repository root:
python3 scripts/design_json.py [--check]. With --check nothing is written, and
the exit status is 1 when a file is out of date or a module is missing.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "birjand_eq"
PARTITIONS = {"eq_lane": None, "eq_tracker": "dut.u_tracker"}
MACROS = {"fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"}

BENCH_FILES = ["tb/eq_tb_symbol_buffer.sv", "tb/eq_tb_register_host.sv", "tb/birjand_eq_tb.sv"]
BENCH_DATA = [
    "tests/cases/pilots.hex",
    "tests/cases/data.hex",
    "tests/cases/expect_slot0.hex",
    "tests/cases/expect_slot1.hex",
    "tests/cases/expect_regularization.hex",
    "tests/cases/doppler_pilots.hex",
    "tests/cases/doppler_data.hex",
    "tests/cases/doppler_expect.hex",
    "tests/cases/doppler_settings.hex",
]
ALIGNED_DATA = [
    "tests/cases/aligned_pilots.hex",
    "tests/cases/aligned_expect.hex",
]
RANGE_DATA = [
    "tests/cases/range_pilots.hex",
    "tests/cases/range_data.hex",
    "tests/cases/range_expect.hex",
]
SWEEP_RUNS = [
    "+test=doppler +first=0 +slots=3 +seed=9",
    "+test=doppler +first=3 +slots=3 +seed=10",
    "+test=doppler +first=6 +slots=3 +seed=11",
    "+test=doppler +first=9 +slots=4 +seed=12",
]
RUNS = [
    "+test=workload",
    "+test=gaps +seed=2",
    "+test=stalls +seed=3",
    "+test=power_up +seed=8 +verilator+rand+reset+2",
    "+test=resets +seed=4",
    "+test=register_reset +seed=5",
    "+test=intake +seed=6",
    "+test=backpressure +seed=7",
    SWEEP_RUNS[0] + " +aligned=1",
    "+test=random_register_first +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
    "+test=random_core_first +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
    "+test=crossing_resets +seed=16 +verilator+rand+reset+2 +verilator+seed+16",
]
# the tracker's own draw of mutants also needs the sweep and range runs
TRACKER_RUNS = ["+test=workload"] + SWEEP_RUNS + ["+test=range +seed=13"]

# the lane has a bench of its own, at its pins
LANE_BENCH = {
    "top": "eq_lane_tb",
    "files": ["tb/eq_lane_tb.sv"],
    "inc": [],
    "data": [
        "tests/cases/pilots.hex",
        "tests/cases/data.hex",
        "tests/cases/range_pilots.hex",
        "tests/cases/range_data.hex",
        "tests/cases/lane_sets.hex",
        "tests/cases/lane_inverses.hex",
        "tests/cases/lane_expect_workload.hex",
        "tests/cases/lane_expect_range.hex",
        "tests/cases/lane_expect_loaded.hex",
        "tests/cases/lane_expect_stalls.hex",
        "tests/cases/lane_expect_reset.hex",
    ],
    "plusargs": [
        "+test=workload",
        "+test=range +seed=13",
        "+test=loaded +seed=14",
        "+test=stalls +seed=3",
        "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
    ],
}
CORE_CLOCK = {"port": "clk", "period_ns": 1.01725, "target_ns": 1.01725}
REGISTER_CLOCK = {"port": "reg_clk", "period_ns": 4.069, "target_ns": 4.069}


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def modules():
    """{module: (file, set of modules it instantiates)} for every rtl/*.sv."""
    texts = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        code = code_of(path.read_text())
        for name in re.findall(r"^\s*module\s+(\w+)", code, re.M):
            texts[name] = (path.relative_to(ROOT).as_posix(), code)
    found = {}
    for name, (path, code) in texts.items():
        used = set()
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", code, re.M | re.S):
            if match[1] in texts or match[1] in MACROS:
                used.add(match[1])
        found[name] = (path, used - {name})
    return found


def below(found, top):
    """Modules under top (top included), leaves first."""
    order = []

    def visit(name):
        if name in order or name in MACROS:
            return
        if name not in found:
            raise SystemExit(f"module {name} is instantiated but no rtl/{name}.sv defines it")
        for child in sorted(found[name][1]):
            visit(child)
        order.append(name)

    visit(top)
    return order


def files_of(found, names):
    return [found[name][0] for name in names]


def design(found):
    names = below(found, TOP)
    return {
        "top": TOP,
        "files": files_of(found, names),
        "inc": [],
        "clocks": [CORE_CLOCK, REGISTER_CLOCK],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": "birjand_eq_tb",
            "files": BENCH_FILES,
            "inc": [],
            "data": BENCH_DATA + ALIGNED_DATA,
            "plusargs": RUNS,
        },
        "spec": "doc/interface.rst",
        "model": "model/birjand_eq.py",
        "macros": sorted(MACROS) + sorted(PARTITIONS),
        "platform": "asap7",
        "flow": {"config": "flow/birjand_eq/config.mk", "sdc": ["flow/birjand_eq/func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def partition(found, top, instance):
    own = below(found, top)
    rest = [name for name in below(found, TOP) if name not in own]
    used = {child for name in own for child in found[name][1]}
    bench = LANE_BENCH
    if instance:
        bench = {
            "top": "birjand_eq_tb",
            "files": files_of(found, rest) + BENCH_FILES,
            "inc": [],
            "data": BENCH_DATA + RANGE_DATA,
            "instance": instance,
            "plusargs": TRACKER_RUNS,
        }
    return {
        "top": top,
        "files": files_of(found, own),
        "inc": [],
        "clocks": [CORE_CLOCK],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/lane.py" if top == "eq_lane" else "model/tracker.py",
        "macros": sorted(MACROS & used),
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": [f"flow/{top}/func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    check = "--check" in sys.argv
    found = modules()
    wanted = {ROOT / "design.json": design(found)}
    for top, instance in PARTITIONS.items():
        wanted[ROOT / "designs" / f"{top}.json"] = partition(found, top, instance)
    stale = []
    for path, table in wanted.items():
        text = json.dumps(table, indent=2) + "\n"
        if path.exists() and path.read_text() == text:
            continue
        stale.append(path.relative_to(ROOT).as_posix())
        if not check:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
    for name in stale:
        print(("out of date: " if check else "written: ") + name)
    return 1 if check and stale else 0


if __name__ == "__main__":
    sys.exit(main())
