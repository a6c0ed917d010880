#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import Failure, check_utilization, need, read_def, read_lefs, read_settings, read_text  # noqa: E402

# the specification's targets, per level and flat
HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 35.0

CELL_LEFS = [f"$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# repair_timing -hold names its buffers holdN, with the module path in front
# when it places one inside a hierarchical module (u_correlator/hold6289)
HOLD_NAME = re.compile(r"^hold\d+$")


class Level:
    def __init__(self, name, def_path):
        self.name = name
        self.def_path = def_path
        self.cells = 0
        self.area = 0.0
        self.hold = 0
        self.hold_area = 0.0
        self.slvt = 0
        self.blocks = {}
        self.utilization = None
        self.setting = None
        self.verdict = None


def survey(name, def_path, cell_masters):
    targets = json.loads(read_text(f"flow/{name}/targets.json"))
    need("utilization" in targets, f"flow/{name}/targets.json has no utilization")
    block_masters = read_lefs(targets.get("lefs", []))
    masters = {**cell_masters, **block_masters}
    design = read_def(def_path)
    need(design["components"], f"{def_path}: no components")

    level = Level(name, def_path)
    macro_area = 0.0
    tap_area = 0.0
    for instance, component in design["components"].items():
        master_name = component["master"]
        master = masters.get(master_name)
        need(master and master["size"], f"{def_path}: {instance} is a {master_name}, which no LEF gives a size")
        width, height = master["size"]
        area = width * height
        if master_name in block_masters and master["class"] == "BLOCK":
            level.blocks[master_name] = level.blocks.get(master_name, 0) + 1
            macro_area += area
            continue
        need(master_name in cell_masters, f"{def_path}: {instance} is a {master_name}, neither a cell nor a block")
        if master_name.startswith(PHYSICAL):
            if master_name.startswith("TAPCELL"):
                tap_area += area
            continue
        flavour = FLAVOUR.search(master_name)
        need(flavour, f"{def_path}: {master_name} has no threshold suffix")
        level.cells += 1
        level.area += area
        if flavour.group(1) == "SL":
            level.slvt += 1
        if HOLD_NAME.match(instance.replace("\\", "").split("/")[-1]):
            level.hold += 1
            level.hold_area += area
    need(level.cells, f"{def_path}: no standard cells")

    core = design["core"]
    level.utilization = (level.area + tap_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))

    # the layout check's own rule judges the figure
    settings = read_settings(f"flow/{name}/config.mk")
    level.setting = settings.get("CORE_UTILIZATION")
    lines = []
    try:
        check_utilization(design, masters, targets, lines)
        level.verdict = (True, lines[0])
    except Failure as error:
        level.verdict = (False, str(error))
    return level


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(
        description="Hold-buffer share, SLVT share and utilization of each level and of the flat design.")
    parser.add_argument("--top", default="birjand_eq", help="top level (default birjand_eq)")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="database of a level (default build/LEVEL/final.def)")
    args = parser.parse_args()

    try:
        given = {}
        for entry in args.defs:
            need("=" in entry, f"--def {entry}: give LEVEL=PATH")
            level_name, path = entry.split("=", 1)
            given[level_name] = path
        partitions = read_settings(f"flow/{args.top}/config.mk").get("PARTITIONS", "").split()
        need(partitions, f"flow/{args.top}/config.mk names no PARTITIONS")
        names = partitions + [args.top]
        unknown = sorted(set(given) - set(names))
        need(not unknown, f"--def names {unknown}, which are not levels of {args.top}")

        cell_masters = read_lefs(CELL_LEFS)
        levels = {}
        for name in names:
            levels[name] = survey(name, given.get(name, f"build/{name}/final.def"), cell_masters)

        # every block at the top must be a partition, or the flat figures miss its cells
        top = levels[args.top]
        for master in top.blocks:
            need(master in partitions, f"{top.def_path}: block {master} is not a partition, so its cells are not counted")
        for name in partitions:
            need(top.blocks.get(name), f"{top.def_path}: no instance of {name}")
    except (Failure, ValueError, KeyError) as error:
        print(f"FAIL design shares: {error}")
        return 2

    flat = Level("flat", "")
    for name in names:
        copies = top.blocks[name] if name in partitions else 1
        for field in ("cells", "area", "hold", "hold_area", "slvt"):
            setattr(flat, field, getattr(flat, field) + copies * getattr(levels[name], field))

    header = f"{'level':<12}{'cells':>9}{'area um2':>12}{'hold':>7}{'hold um2':>10}{'hold %':>8}" \
             f"{'SLVT':>8}{'SLVT %':>8}{'util':>7}{'setting':>9}  database"
    print(header)
    rows = [levels[name] for name in names] + [flat]
    for level in rows:
        utilization = f"{level.utilization:.3f}" if level.utilization is not None else "-"
        print(f"{level.name:<12}{level.cells:>9}{level.area:>12.1f}{level.hold:>7}{level.hold_area:>10.1f}"
              f"{share(level.hold_area, level.area):>8.2f}{level.slvt:>8}{share(level.slvt, level.cells):>8.2f}"
              f"{utilization:>7}{level.setting or '-':>9}  {level.def_path}")
    print("flat: " + ", ".join(f"{top.blocks[name]} x {name}" for name in partitions) + f", {args.top}'s own cells")
    print("cell area and counts leave out taps, fill and decap; utilization counts cells, taps and blocks over the core")
    print()

    results = []
    for level in rows:
        hold = share(level.hold_area, level.area)
        slvt = share(level.slvt, level.cells)
        results.append((hold < HOLD_LIMIT_PCT,
                        f"{level.name} hold buffers {hold:.2f}% of cell area (under {HOLD_LIMIT_PCT:g}%)"))
        results.append((slvt <= SLVT_LIMIT_PCT,
                        f"{level.name} SLVT {slvt:.2f}% of cells (at most {SLVT_LIMIT_PCT:g}%)"))
        if level.verdict:
            results.append((level.verdict[0], f"{level.name} {level.verdict[1]}"))
    for passed, text in results:
        print(f"{'pass' if passed else 'FAIL'}  {text}")
    missed = sum(1 for passed, _ in results if not passed)
    if missed:
        print(f"FAIL design shares: {missed} of {len(results)} targets missed")
        return 1
    print(f"PASS design shares: {len(results)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
