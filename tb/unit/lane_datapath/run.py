#!/usr/bin/env python3
"""Unit bench of the lane datapath: RTL against model/lane.py.

Builds the reciprocal bench and the datapath bench for CMAC_ENGINES 1, 2 and 3
with Verilator, runs each at full rate (stall 0), with random gaps and
backpressure (stall 1) and with heavy backpressure (stall 2), and fails
unless every run prints its RESULT line with zero errors. A short four-state
run with Icarus follows for each setting. --corrupt flips one expected word
to show that a mismatch is caught.
"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import lane  # noqa: E402
from model.fixed import recip  # noqa: E402

BENCH = os.path.dirname(os.path.abspath(__file__))
RTL = [os.path.join(ROOT, "rtl", name) for name in (
    "eq_reciprocal.sv", "eq_cmac.sv", "eq_ue_program.sv", "eq_ue_writeback.sv",
    "eq_update_engine.sv", "eq_wiener_interp.sv", "eq_final_stage.sv", "eq_lane_datapath.sv")]


def random_fields(rng):
    """Uniformly random words, to reach the saturation and overflow paths."""
    return ([rng.getrandbits(128) for _ in range(3)], [rng.randrange(8) for _ in range(3)],
            rng.getrandbits(192), rng.getrandbits(256), [rng.getrandbits(192) for _ in range(2)])


def corner_groups(rng):
    """Zero, full-scale and single-element inputs."""
    groups = []
    ones = (1 << 256) - 1
    groups.append(([0, 0, 0], [0, 0, 0], 0, 0, [0, 0]))
    groups.append(([ones >> 128] * 3, [7, 7, 7], ones >> 64, ones, [ones >> 64] * 2))
    full = int("7f7f" * 8, 16)
    groups.append(([full] * 3, [7, 7, 7], int("00004000" * 6, 16), int("7fff" * 16, 16),
                   [int("7ff" * 16, 16)] * 2))
    base = lane.random_group(rng)
    groups.append((base[0], base[1], base[2], 0, base[4]))
    groups.append(([0x7F, 0, 0], [0, 0, 0], 0x4000, 1 << 14, [0x7FF, 0x800]))
    return groups


def make_cases(folder, count, seed):
    rng = random.Random(seed)
    groups = corner_groups(rng)
    while len(groups) < count:
        if len(groups) % 5 == 4:
            groups.append(random_fields(rng))
        else:
            groups.append(lane.random_group(rng))
    groups = groups[:count]
    with open(os.path.join(folder, "groups.hex"), "w") as handle:
        for pilots, exponents, coef, cov, beats in groups:
            word = pilots[0] | (pilots[1] << 128) | (pilots[2] << 256)
            word |= (exponents[0] | (exponents[1] << 4) | (exponents[2] << 8)) << 384
            word |= coef << 396
            word |= cov << 588
            handle.write("%0256x\n" % word)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        for group in groups:
            for beat in group[4]:
                handle.write("%048x\n" % beat)
    expected = []
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for group in groups:
            for word in lane.process_group(*group):
                expected.append(word)
                handle.write("%032x\n" % word)
    return len(groups)


def make_recip_cases(folder, seed):
    rng = random.Random(seed)
    values = [0, 1, 2, 3, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF]
    values += [1 << k for k in range(32)] + [(1 << k) - 1 for k in range(1, 33)]
    while len(values) < 4096:
        bits = rng.randint(0, 32)
        values.append(rng.getrandbits(bits) if bits else 0)
    with open(os.path.join(folder, "reciprocal_in.hex"), "w") as handle:
        for value in values:
            handle.write("%08x\n" % value)
    with open(os.path.join(folder, "reciprocal_out.hex"), "w") as handle:
        for value in values:
            mantissa, shift = recip(value)
            handle.write("%06x\n" % ((shift << 16) | mantissa))


def run(command, folder, log_name):
    log_path = os.path.join(folder, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=1500)
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text


def build(folder, top, sources, parameters, name):
    command = ["verilator", "--binary", "-j", "2", "--timing", "-Wno-fatal", "--top-module", top,
               "-Mdir", name, "-o", "V" + name] + parameters + sources
    code, text = run(command, folder, name + "_build.log")
    binary = os.path.join(folder, name, "V" + name)
    if code != 0 or not os.path.exists(binary):
        print("FAIL build %s (see %s)" % (name, os.path.join(folder, name + "_build.log")))
        return None
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engines", default="1,2,3")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lane_dp", "unit"))
    parser.add_argument("--corrupt", action="store_true")
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)
    count = make_cases(folder, arguments.groups, arguments.seed)
    make_recip_cases(folder, arguments.seed)
    if arguments.corrupt:
        path = os.path.join(folder, "expected.hex")
        lines = open(path).read().split("\n")
        lines[7] = "%032x" % (int(lines[7], 16) ^ 1)
        open(path, "w").write("\n".join(lines))

    failures = 0
    binary = build(folder, "tb_reciprocal", [RTL[0], os.path.join(BENCH, "tb_reciprocal.sv")], [],
                   "reciprocal")
    if binary is None:
        failures += 1
    else:
        code, text = run([binary], folder, "reciprocal.log")
        match = re.search(r"RESULT reciprocal values (\d+) errors (\d+)", text)
        if code != 0 or not match or int(match.group(2)) != 0 or int(match.group(1)) != 4096:
            print("FAIL reciprocal: %s" % (match.group(0) if match else "no RESULT line"))
            failures += 1
        else:
            print(match.group(0))

    for engines in [int(item) for item in arguments.engines.split(",")]:
        name = "datapath_%d" % engines
        binary = build(folder, "tb_lane_datapath", RTL + [os.path.join(BENCH, "tb_lane_datapath.sv")],
                       ["-GCMAC_ENGINES=%d" % engines], name)
        if binary is None:
            failures += 1
            continue
        for stall in (0, 1, 2):
            code, text = run([binary, "+count=%d" % count, "+stall=%d" % stall,
                              "+verilator+seed+%d" % (arguments.seed + stall)], folder,
                             "%s_stall%d.log" % (name, stall))
            match = re.search(r"RESULT .*", text)
            errors = re.search(r"errors (\d+)", match.group(0)) if match else None
            words = re.search(r"words (\d+)", match.group(0)) if match else None
            if (code != 0 or not errors or int(errors.group(1)) != 0
                    or int(words.group(1)) != 2 * count):
                print("FAIL %s stall %d: %s" % (name, stall, match.group(0) if match else "no RESULT line"))
                for line in text.split("\n"):
                    if line.startswith("FAIL"):
                        print("  " + line)
                        break
                failures += 1
            else:
                print(match.group(0))

    # four-state run: Icarus keeps X, so an unknown output or result word fails the compare
    for engines in [int(item) for item in arguments.engines.split(",")]:
        name = "icarus_%d" % engines
        binary = os.path.join(folder, name + ".vvp")
        code, text = run(["iverilog", "-g2012", "-o", binary, "-s", "tb_lane_datapath",
                          "-Ptb_lane_datapath.CMAC_ENGINES=%d" % engines]
                         + RTL + [os.path.join(BENCH, "tb_lane_datapath.sv")], folder, name + "_build.log")
        if code != 0 or not os.path.exists(binary):
            print("FAIL build %s" % name)
            failures += 1
            continue
        count_four_state = min(count, 40)
        code, text = run(["vvp", binary, "+count=%d" % count_four_state, "+stall=1"], folder, name + ".log")
        match = re.search(r"RESULT .*", text)
        errors = re.search(r"errors (\d+)", match.group(0)) if match else None
        words = re.search(r"words (\d+)", match.group(0)) if match else None
        if (code != 0 or not errors or int(errors.group(1)) != 0
                or int(words.group(1)) != 2 * count_four_state):
            print("FAIL %s: %s" % (name, match.group(0) if match else "no RESULT line"))
            failures += 1
        else:
            print("icarus " + match.group(0))

    print("FAIL %d run(s)" % failures if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
