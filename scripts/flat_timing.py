#!/usr/bin/env python3
"""Flat timing and clock report of birjand_eq across both levels, in sta.

Paths are taken from the repository's root. A timing miss is a result; a
session that fails, or a report that is missing or can't be read, fails the
run.
"""

import argparse
import concurrent.futures
import gzip
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "birjand_eq"
LEVELS = (TOP, "eq_lane", "eq_tracker")
PARTITIONS = {"eq_lane": 4, "eq_tracker": 1}
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("unconstrained_endpoints", "no_clock", "loops", "multiple_clock",
          "generated_clocks", "no_input_delay", "no_output_delay")
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0

# Liberty groups of the kit, as flow/common/stage.tcl reads them
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
          ("SIMPLE", "211120"), ("SEQ", "220123"))


class Failure(Exception):
    pass


def settings():
    """The threshold voltages and SRAM masters of the flow."""
    text = (ROOT / "flow/common/settings.mk").read_text()
    vts = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", text, re.M)
    srams = re.search(r"^SRAM_MASTERS\s*=\s*(.+)$", text, re.M)
    if not vts or not srams:
        raise Failure("flow/common/settings.mk sets no ASAP7_USE_VT or SRAM_MASTERS")
    return vts.group(1).split(), srams.group(1).split()


def libraries(corner, folder):
    """Liberty files of one corner. The SRAMs have a typical view only.

    An ICG whose enable or test enable is held at 1 passes no rising edge in
    OpenSTA, which would leave its registers unclocked in the shift mode. The
    sequential files are read from copies without that arc condition, as
    sign-off reads them.
    """
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    nldm = platform / "lib/NLDM"
    vts, srams = settings()
    found = []
    for vt in vts:
        for group, date in GROUPS:
            files = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{date}.lib*"))
            if len(files) != 1:
                raise Failure(f"expected one {group} {vt} {corner} library, found {len(files)}")
            found.append(files[0])
    for name in srams:
        path = nldm / f"{name}.lib"
        if not path.exists():
            raise Failure(f"no Liberty file {path}")
        found.append(path)

    folder.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    read = []
    for path in found:
        if "_SEQ_" in path.name:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt", errors="replace") as handle:
                text, count = pattern.subn(r"\1", handle.read())
            if count:
                path = folder / path.name.removesuffix(".gz")
                path.write_text(text)
        read.append(path)
    return read


def partition_instances(netlist):
    text = netlist.read_text()
    instances = []
    for module, count in PARTITIONS.items():
        names = re.findall(rf"^\s*{module}\s+\\?(\S+)\s*\(", text, re.M)
        if len(names) != count:
            raise Failure(f"{netlist} holds {len(names)} instances of {module}, expected {count}")
        instances += [(name, module) for name in names]
    return instances


def views(args):
    """{level: {"netlist": path, "ss": spef, "ff": spef}}"""
    found = {}
    for level in LEVELS:
        base = pathlib.Path(args.build) / level
        found[level] = {"netlist": base / "final.v"}
        for corner in CORNERS:
            # one set of extraction rules may serve both corners
            own = base / f"final_{corner}.spef"
            found[level][corner] = own if own.exists() or not (base / "final.spef").exists() else base / "final.spef"
    for entry in args.signoff:
        level, _, folder = entry.partition("=")
        if level not in found or not folder:
            raise Failure(f"--signoff {entry}: expected LEVEL=FOLDER, LEVEL one of {', '.join(LEVELS)}")
        folder = pathlib.Path(folder)
        found[level] = {"netlist": folder / "layout/final.v",
                        **{c: folder / "parasitics" / f"{c.upper()}.spef" for c in CORNERS}}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in found or not path:
            raise Failure(f"--netlist {entry}: expected LEVEL=FILE")
        found[level]["netlist"] = pathlib.Path(path)
    for entry in args.spef:
        key, _, path = entry.partition("=")
        level, _, corner = key.partition(":")
        if level not in found or corner not in CORNERS or not path:
            raise Failure(f"--spef {entry}: expected LEVEL:CORNER=FILE")
        found[level][corner] = pathlib.Path(path)
    for level, files in found.items():
        for kind, path in files.items():
            if kind in CORNERS and kind not in args.corners:
                continue
            if not path.is_file():
                raise Failure(f"{level}: no {kind} file {path}")
    return found


def session(args, files, libs, instances, mode, corner, timing, clocks, out, extra=None):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.txt"):
        stale.unlink()
    blocks = []
    for name, module in instances:
        blocks += [name, str(files[module][corner].resolve())]
    environment = dict(os.environ,
                       FLAT_OUT=str(folder.resolve()),
                       FLAT_ROOT=str(ROOT),
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_LIBS=" ".join(str(path.resolve()) for path in libs[corner]),
                       FLAT_NETLISTS=" ".join(str(files[level]["netlist"].resolve()) for level in LEVELS),
                       FLAT_TOP_SPEF=str(files[TOP][corner].resolve()),
                       FLAT_BLOCK_SPEFS=" ".join(blocks),
                       FLAT_SDC=str(args.sdcs[mode]),
                       FLAT_IDEAL="1" if args.ideal_clocks else "0",
                       FLAT_TIMING="1" if timing else "0",
                       FLAT_CLOCKS="1" if clocks else "0",
                       FLAT_PATHS=str(args.paths),
                       **(extra or {}))
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               str(ROOT / "scripts/flat_timing.tcl")]
    log = folder / "session.log"
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   cwd=folder, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return folder, f"timed out after {args.timeout} s"
    elapsed = time.time() - start
    if status != 0:
        return folder, f"sta exited with {status} after {elapsed:.0f} s; see {log}"
    return folder, None


def read_results(folder, timing, clocks):
    """The session's figures; a missing or unreadable section fails."""
    path = folder / "results.txt"
    if not path.exists():
        raise Failure(f"{path} is missing")
    results = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        results.setdefault(words[0], []).append(words[1:])

    def one(key):
        if key not in results:
            raise Failure(f"{path}: no {key}")
        return results[key][0]

    def number(key):
        try:
            return float(one(key)[0])
        except (ValueError, IndexError):
            raise Failure(f"{path}: {key} is not a number") from None

    one("complete")
    figures = {"seconds": number("seconds"), "cells": number("cells"), "open_drivers": number("open_drivers")}
    if "annotation" not in results:
        raise Failure(f"{path}: no annotation counts")
    figures["unannotated"] = sum(int(words[2]) for words in results["annotation"])

    log = (folder / "session.log").read_text(errors="replace")
    mismatches = re.findall(r"^Warning \d+: (\S+\.spef) line \d+, .* not found", log, re.M)
    figures["spef_mismatch"] = len(mismatches)

    if timing:
        for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
                    "hold_failing", "endpoints", "boundary_pins"):
            figures[key] = number(key)
        checks = {words[0]: int(words[1]) for words in results.get("check", [])}
        absent = [kind for kind in CHECKS if kind not in checks]
        if absent:
            raise Failure(f"{path}: check_setup section missing for {', '.join(absent)}")
        figures["checks"] = checks
        for name in ("setup", "hold"):
            rows = results.get(f"crossing_{name}", [])
            if not rows:
                raise Failure(f"{path}: no {name} paths across partition boundaries")
            figures[f"crossing_{name}"] = {words[0]: (float(words[1]), int(words[2])) for words in rows}
            for report in (f"{name}_worst.txt", f"{name}_paths.txt", f"{name}_crossing.txt"):
                report = folder / report
                if not report.exists() or report.stat().st_size == 0:
                    raise Failure(f"{report} is missing or empty")
    if clocks:
        one("clock_report")
        for key in ("clock_skew", "clock_insertion_late", "clock_mean", "clock_lane_spread",
                    "clock_level_spread", "clock_unclocked_sinks"):
            figures[key] = number(key)
        figures["clock_level_offset"] = {words[0]: float(words[2]) for words in results.get("clock_level_mean", [])}
        figures["sram_offset"] = {words[0]: float(words[1]) for words in results.get("sram_offset", [])}
        if len(figures["sram_offset"]) == 0:
            raise Failure(f"{path}: no SRAM offsets")
        try:
            figures["clock_level"] = {(words[0], words[1]): [int(words[2])] + [float(word) for word in words[3:7]]
                                      for words in results.get("clock_level", [])}
            figures["clock_class"] = {words[0]: [int(words[1])] + [float(word) for word in words[2:6]]
                                      for words in results.get("clock_class", [])}
            figures["clock_branch"] = {words[0]: float(words[1]) for words in results.get("clock_branch", [])}
            trunk = one("clock_trunk")
            figures["clock_trunk"] = (trunk[0], float(trunk[1]), float(trunk[2]))
        except (ValueError, IndexError):
            raise Failure(f"{path}: unreadable clock_level, clock_class, clock_branch or clock_trunk line") from None
        for key, size in (("clock_level", 6), ("clock_class", 3), ("clock_branch", 10)):
            if len(figures[key]) < size:
                raise Failure(f"{path}: {len(figures[key])} {key} lines, expected at least {size}")
    return figures


def provenance():
    """The commit of the scripts, and whether the working tree differs."""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    if commit.returncode != 0:
        return "unknown (not a git checkout)"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, cwd=ROOT).stdout.strip()
    return commit.stdout.strip() + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", nargs="?", choices=("all", "timing", "clocks"), default="all",
                        help="timing in every mode and corner, the clock report in func, or both")
    parser.add_argument("--build", default="build",
                        help="folder with LEVEL/final.v and LEVEL/final_CORNER.spef, or LEVEL/final.spef for both corners (default: build)")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take a level's layout/final.v and parasitics/CORNER.spef from a sign-off output")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help=f"constraints of a mode (default: flow/{TOP}/MODE.sdc)")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", default="build/flat", help="output folder (default: build/flat)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--paths", type=int, default=20, help="worst paths listed per path group")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per session")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave clocks ideal, for databases before the clock tree")
    parser.add_argument("--label", default="", help="a line for the summary, such as where the data came from")
    parser.add_argument("--require-met", action="store_true",
                        help="fail on a slack, setup check or clock target that is missed")
    args = parser.parse_args()
    if args.ideal_clocks and args.what != "timing":
        parser.error("the clock report needs propagated clocks: use --ideal-clocks with timing only")
    os.chdir(ROOT)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = out / ("summary.txt" if args.what == "all" else f"summary_{args.what}.txt")
    summary_path.unlink(missing_ok=True)
    try:
        args.sdcs = {mode: pathlib.Path(f"flow/{TOP}/{mode}.sdc") for mode in MODES}
        for entry in args.sdc:
            mode, _, path = entry.partition("=")
            if mode not in MODES or not path:
                raise Failure(f"--sdc {entry}: expected MODE=FILE")
            args.sdcs[mode] = pathlib.Path(path).resolve()
        for mode in args.modes:
            if not (ROOT / args.sdcs[mode]).is_file():
                raise Failure(f"no constraints {args.sdcs[mode]}")
        files = views(args)
        instances = partition_instances(files[TOP]["netlist"])
        libs = {corner: libraries(corner, out / "liberty" / corner) for corner in args.corners}
    except Failure as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    jobs = []
    for mode in args.modes if args.what != "clocks" else ["func"]:
        for corner in args.corners:
            timing = args.what in ("all", "timing")
            clocks = args.what in ("all", "clocks") and mode == "func"
            jobs.append((mode, corner, timing, clocks))

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(session, args, files, libs, instances, mode, corner, timing, clocks, out):
                   (mode, corner, timing, clocks) for mode, corner, timing, clocks in jobs}
        for done in concurrent.futures.as_completed(running):
            mode, corner, timing, clocks = running[done]
            try:
                folder, error = done.result()
                if error:
                    raise Failure(error)
                figures = read_results(folder, timing, clocks)
                if figures["unannotated"]:
                    raise Failure(f"{figures['unannotated']} loaded nets without parasitics")
                if figures["spef_mismatch"]:
                    raise Failure(f"{figures['spef_mismatch']} SPEF names not in the netlist; see {folder}/session.log")
                results[(mode, corner)] = figures
                print(f"{mode} {corner}: done in {figures['seconds']:.0f} s", flush=True)
            except Failure as error:
                failures.append(f"{mode} {corner}: {error}")
                print(f"FAIL {mode} {corner}: {error}", file=sys.stderr, flush=True)

    misses = []
    lines = [f"flat timing of {TOP}, {'ideal' if args.ideal_clocks else 'propagated'} clocks, ps"]
    if args.label:
        lines.append(args.label)
    lines.append(f"scripts at commit {provenance()}")
    for level in LEVELS:
        netlist = files[level]["netlist"]
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(netlist.stat().st_mtime))
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
        lines.append(f"{level}: {netlist} (written {written}, sha256 {digest}...), " +
                     ", ".join(str(files[level][c]) for c in args.corners))
    lines.append("constraints: " + ", ".join(str(args.sdcs[mode]) for mode in args.modes))
    lines.append("")
    if args.what != "clocks":
        lines.append(f"{'mode':6}{'corner':7}{'setup_wns':>11}{'setup_tns':>14}{'failing':>9}"
                     f"{'hold_wns':>11}{'hold_tns':>14}{'failing':>9}{'endpoints':>11}{'check_setup':>13}{'cells':>9}{'seconds':>9}")
    for mode, corner, timing, clocks in jobs:
        figures = results.get((mode, corner))
        if figures is None:
            lines.append(f"{mode:6}{corner:7}session failed")
            continue
        if timing:
            issues = sum(figures["checks"].values())
            lines.append(f"{mode:6}{corner:7}{figures['setup_wns']:11.1f}{figures['setup_tns']:14.1f}"
                         f"{figures['setup_failing']:9.0f}{figures['hold_wns']:11.1f}{figures['hold_tns']:14.1f}"
                         f"{figures['hold_failing']:9.0f}{figures['endpoints']:11.0f}{issues:13d}"
                         f"{figures['cells']:9.0f}{figures['seconds']:9.0f}")
            for name in ("setup", "hold"):
                if figures[f"{name}_wns"] < 0:
                    misses.append(f"{mode} {corner} {name} {figures[f'{name}_wns']:.1f}")
            if issues:
                misses.append(f"{mode} {corner} check_setup: " +
                              ", ".join(f"{kind} {count}" for kind, count in figures["checks"].items() if count))
    annotated = [f"{mode} {corner} {results[(mode, corner)]['open_drivers']:.0f}" for mode, corner, _, _ in jobs
                 if (mode, corner) in results]
    if annotated:
        lines.append("every loaded net annotated; drivers without loads, left out: " + ", ".join(annotated))
    crossing = []
    for mode, corner, timing, clocks in jobs:
        figures = results.get((mode, corner))
        if not figures or not timing:
            continue
        worst = []
        for name in ("setup", "hold"):
            pair, (slack, failing) = min(figures[f"crossing_{name}"].items(), key=lambda item: item[1][0])
            worst.append(f"{name} {slack:.1f} ({pair}, {sum(f for _, f in figures[f'crossing_{name}'].values())} failing)")
        crossing.append(f"  {mode} {corner}: " + ", ".join(worst))
    if crossing:
        lines.append("")
        lines.append(f"worst paths across partition boundaries (by pair in {out}/MODE_CORNER/*_crossing.txt)")
        lines += crossing
    for mode, corner, timing, clocks in jobs:
        figures = results.get((mode, corner))
        if not figures or not clocks:
            continue
        lines.append("")
        lines.append(f"clock tree, {mode} {corner} (details in {out}/{mode}_{corner}/clocks.txt)")
        insertion_limit = f"limit {INSERTION_LIMIT:.0f}" if corner == "ss" else "limit at ss only"
        lines.append(f"  insertion, latest late arrival {figures['clock_insertion_late']:9.1f}  {insertion_limit}")
        lines.append(f"  flat skew, flops and SRAM clock pins {figures['clock_skew']:9.1f}  limit {SKEW_LIMIT:.0f}")
        lines.append(f"  mean arrival {figures['clock_mean']:9.1f}, spread of lane means {figures['clock_lane_spread']:.1f}, "
                     f"of all level means {figures['clock_level_spread']:.1f}")
        lines.append("  level means against the lanes' mean: " +
                     ", ".join(f"{level} {offset:+.1f}" for level, offset in figures["clock_level_offset"].items()))
        offsets = figures["sram_offset"].values()
        lines.append(f"  SRAM clock minus its input flops' mean: {min(offsets):+.1f} to {max(offsets):+.1f} (aim {'-40 to -20' if corner == 'ss' else '-30 to -15'})")
        lines.append(f"  {'insertion':28}{'sinks':>7}{'min':>9}{'mean':>9}{'max':>9}{'late':>9}")
        for (level, kind), (count, low, mean, high, late) in figures["clock_level"].items():
            if kind != "gate":
                label = f"{level} {'partition clock pin' if kind == 'port' else kind}"
                lines.append(f"  {label:28}{count:7d}{low:9.1f}{mean:9.1f}{high:9.1f}{late:9.1f}")
        for kind, (count, low, mean, high, late) in figures["clock_class"].items():
            label = f"all {kind} clock pins"
            lines.append(f"  {label:28}{count:7d}{low:9.1f}{mean:9.1f}{high:9.1f}{late:9.1f}")
        root, trunk, trunk_late = figures["clock_trunk"]
        lines.append(f"  trunk, clk to the root buffer {root}: {trunk:.1f} (late {trunk_late:.1f})")
        lines.append("  branches from the root: " +
                     ", ".join(f"{name} {delay:.1f}" for name, delay in figures["clock_branch"].items()))
        if figures["clock_unclocked_sinks"]:
            misses.append(f"{mode} {corner} {figures['clock_unclocked_sinks']:.0f} unclocked clock sinks")
        if figures["clock_skew"] > SKEW_LIMIT:
            misses.append(f"{mode} {corner} skew {figures['clock_skew']:.1f}")
        if corner == "ss" and figures["clock_insertion_late"] > INSERTION_LIMIT:
            misses.append(f"{mode} {corner} insertion {figures['clock_insertion_late']:.1f}")
    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    lines += [f"failed: {failure}" for failure in failures]
    verdict = "FAIL" if failures or (args.require_met and misses) else "MISSED" if misses else "MET"
    lines.append(f"{verdict}: {len(results)} of {len(jobs)} sessions ran, {len(misses)} targets missed")
    summary_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
