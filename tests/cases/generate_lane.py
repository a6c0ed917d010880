#!/usr/bin/env python3
"""Vectors of the lane's own testbench, tb/eq_lane_tb.sv.

Run from the repository root: python3 tests/cases/generate_lane.py [--out tests/cases].
The bench sends a lane the estimate words of its own resource blocks from
pilots.hex and range_pilots.hex, and the data beats of its groups from
data.hex and range_data.hex, as the top level deals them. This script feeds
the same pilot files to the tracker model to get the coefficient sets and
covariance inverses that the tracker would send, and runs the lane model on
each group and symbol that a run checks. With --check nothing is written, and
the exit status is 1 when a file differs from what the models give now.

The range run takes the range slot with the covariance inverse of each block
in ALIGNED replaced. The replacement is nearly singular along layer 0 of one
group's interpolated channel, as the rounded inverse of a strong interferer in
that direction would be, and is searched so that the update engine's rounding
leaves that group's alpha1 at the value given.
"""

import argparse
import filecmp
import itertools
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import birjand_eq, lane  # noqa: E402
from model import generate  # noqa: E402
from model.fixed import cmul  # noqa: E402

GROUPS = birjand_eq.GROUPS
BLOCKS = birjand_eq.BLOCKS
SYMBOLS = birjand_eq.SYMBOLS
SLOT_WORDS = birjand_eq.SLOT_WORDS

# slots in lane_sets.hex and lane_inverses.hex; "loaded" is the range slot with
# strong diagonal loading, whose small inverses meet weak channels, and
# "aligned" the range slot with the inverses of ALIGNED
SOURCES = ("slot0", "slot1", "range", "loaded", "aligned")
LOADED_REGULARIZATION = 32768

# (lane, lane-local group, alpha1); -1 is the negative alpha1 nearest 0, which
# the write-back must still clamp to a reciprocal input of 0
ALIGNED = ((1, 9, -1),)
ALIGNED_SCALE = 24000

# per run: lane, then (source, symbols checked, lane-local groups of symbol 0
# whose beats test_mode replaces with zeros); must match the runs of the bench
RUNS = {
    "workload": (0, [("slot0", SYMBOLS, 0), ("slot1", 2, 0)]),
    "range": (1, [("aligned", 1, 0)]),
    "loaded": (0, [("loaded", 1, 0)]),
    "stalls": (2, [("slot0", 3, 4)]),
    "reset": (3, [("slot0", 1, 0), ("slot1", 2, 0)]),
}


def read_hex(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def lane_blocks(lane_id):
    """Global resource blocks of a lane, in lane-local order."""
    return list(range(lane_id, BLOCKS, birjand_eq.LANES))


def lane_groups(lane_id):
    return [3 * block + position for block in lane_blocks(lane_id) for position in range(3)]


def tracker_slots(cases):
    """{source: (estimates, sets, inverses)} from the committed pilot files."""
    pilots = read_hex(cases / "pilots.hex")
    block = birjand_eq.BirjandEq()
    for word in pilots[:2 * SLOT_WORDS]:
        block.feed(word)
    slots = {"slot0": block.finished[0], "slot1": block.finished[1]}
    for source, regularization in (("range", 128), ("loaded", LOADED_REGULARIZATION)):
        block = birjand_eq.BirjandEq(regularization=regularization)
        for word in read_hex(cases / "range_pilots.hex"):
            block.feed(word)
        slots[source] = block.finished[0]
    slots["aligned"] = aligned_slot(slots["range"])
    return slots


def pack_inverse(diagonal, upper):
    word = 0
    for index, value in enumerate(diagonal):
        word |= (value & 0xFFFF) << (16 * index)
    for index, (real, imaginary) in enumerate(upper):
        word |= (real & 0xFFFF) << (64 + 32 * index)
        word |= (imaginary & 0xFFFF) << (80 + 32 * index)
    return word


def times_inverse(vector, diagonal, upper):
    """B v as the update engine forms it before its shift, parts in re, im order."""
    parts = []
    for row in range(4):
        total = (0, 0)
        for column in range(4):
            product = cmul(vector[column], lane.covariance_element(diagonal, upper, row, column))
            total = (total[0] + product[0], total[1] + product[1])
        parts += list(total)
    return parts


def floor_patterns(vector, target, bound=5):
    """Integer parts F of u1 = floor(B v / 2**18) with sum Re(conj(v) F) == target.

    A Hermitian B makes v^H B v real, so only patterns whose imaginary sum
    is within reach of the rounding are kept. Smallest patterns come first.
    """
    weights = [value for part in vector for value in part]
    imaginary_weights = [value for real, imaginary in vector for value in (-imaginary, real)]
    reach = sum(abs(value) for value in weights) // 4
    values = range(-bound, bound + 1)
    halves = {}
    for half in itertools.product(values, repeat=4):
        halves.setdefault(sum(weight * value for weight, value in zip(weights[:4], half)), []).append(half)
    found = []
    for half in itertools.product(values, repeat=4):
        rest = target - sum(weight * value for weight, value in zip(weights[4:], half))
        for first in halves.get(rest, []):
            pattern = first + half
            imaginary = sum(weight * value for weight, value in zip(imaginary_weights, pattern))
            if abs(imaginary) < reach:
                found.append((sum(abs(value) for value in pattern), abs(imaginary), pattern))
    return [pattern for _, _, pattern in sorted(found)]


def fit_inverse(vector, pattern, diagonal, upper):
    """Integer steps on the 16 parts of B until floor(B v / 2**18) equals pattern."""
    cell = 1 << lane.U_SHIFT
    centres = [(value + 0.5) * cell for value in pattern]

    def distance(trial_diagonal, trial_upper):
        parts = times_inverse(vector, trial_diagonal, trial_upper)
        return sum(((part - centre) / cell) ** 2 for part, centre in zip(parts, centres)), parts

    best, parts = distance(diagonal, upper)
    while [part >> lane.U_SHIFT for part in parts] != list(pattern):
        moved = False
        for size in (64, 16, 4, 1):
            for index in range(16):
                for sign in (1, -1):
                    trial_diagonal = list(diagonal)
                    trial_upper = [list(value) for value in upper]
                    if index < 4:
                        trial_diagonal[index] += sign * size
                    else:
                        trial_upper[(index - 4) // 2][(index - 4) % 2] += sign * size
                    trial_upper = [tuple(value) for value in trial_upper]
                    score, trial_parts = distance(trial_diagonal, trial_upper)
                    if score < best:
                        best, parts, diagonal, upper = score, trial_parts, trial_diagonal, trial_upper
                        moved = True
            if moved:
                break
        if not moved:
            return None
    return diagonal, upper


def aligned_inverse(channel, alpha):
    """Inverse near ALIGNED_SCALE (I - v v^H / |v|**2) for layer 0's channel v, with alpha1 == alpha.

    The scale keeps the largest diagonal part above 16384, so that the
    covariance exponent is 0 and the preloaded one is 2**5; the layer must be
    at full scale (exponent 0), since alpha1 is a multiple of 2**exponent.
    """
    vector = channel[0]
    norm = sum(real * real + imaginary * imaginary for real, imaginary in vector)
    complex_vector = [complex(real, imaginary) for real, imaginary in vector]

    def ideal(row, column):
        value = -complex_vector[row] * complex_vector[column].conjugate() / norm
        return ALIGNED_SCALE * (value + (1 if row == column else 0))

    diagonal = [round(ideal(index, index).real) for index in range(4)]
    upper = [(round(ideal(row, column).real), round(ideal(row, column).imag)) for row, column in lane.OFF_DIAGONAL]
    for pattern in floor_patterns(vector, alpha - (1 << lane.ONE_OFFSET))[:50]:
        fitted = fit_inverse(vector, pattern, diagonal, upper)
        if fitted:
            word = pack_inverse(*fitted)
            result = lane.update(channel, word)
            if result["alpha1"] == alpha and result["exponent"][0] == 0 and result["cov_exponent"] == 0:
                return word
    raise RuntimeError(f"no inverse leaves alpha1 = {alpha}")


def aligned_slot(range_slot):
    """The range slot with the inverses of ALIGNED."""
    estimates, sets, inverses = range_slot
    inverses = list(inverses)
    for lane_id, index, alpha in ALIGNED:
        group = lane_groups(lane_id)[index]
        pilots = [estimates[(dmrs, group)][0] for dmrs in range(3)]
        exponents = [estimates[(dmrs, group)][1] for dmrs in range(3)]
        channel = lane.interpolate(pilots, exponents, sets[0])
        inverses[group // 3] = aligned_inverse(channel, alpha)
    return estimates, sets, inverses


def beats_of(cases):
    """{source: beats[symbol][group]} for the symbols that each file holds."""
    flat = read_hex(cases / "data.hex")
    carrier = [[(flat[2 * (symbol * GROUPS + group)], flat[2 * (symbol * GROUPS + group) + 1])
                for group in range(GROUPS)] for symbol in range(SYMBOLS)]
    flat = read_hex(cases / "range_data.hex")
    ranged = [[(flat[2 * group], flat[2 * group + 1]) for group in range(GROUPS)]]
    return {"slot0": carrier, "slot1": carrier, "range": ranged, "loaded": ranged, "aligned": ranged}


def run_words(slots, beats, lane_id, parts):
    words = []
    for source, symbols, zeroed in parts:
        estimates, sets, inverses = slots[source]
        for symbol in range(symbols):
            for index, group in enumerate(lane_groups(lane_id)):
                pilots = [estimates[(dmrs, group)][0] for dmrs in range(3)]
                exponents = [estimates[(dmrs, group)][1] for dmrs in range(3)]
                pair = beats[source][symbol][group]
                if symbol == 0 and index < zeroed:
                    pair = (0, 0)
                words += lane.process_group(pilots, exponents, sets[symbol], inverses[group // 3], list(pair))
    return words


def saturated_parts(words):
    count = 0
    for word in words:
        for part in range(8):
            value = (word >> (16 * part)) & 0xFFFF
            count += value in (0x7FFF, 0x8000)
    return count


def write(out, cases):
    origin = "generated by tests/cases/generate_lane.py (python3 tests/cases/generate_lane.py); do not edit"
    slots = tracker_slots(cases)
    beats = beats_of(cases)
    out.mkdir(parents=True, exist_ok=True)

    sets = [value for source in SOURCES for value in slots[source][1]]
    generate.write_hex(out / "lane_sets.hex",
                       [origin, "coefficient sets of the tracker model, 14 per slot: " + ", ".join(SOURCES)
                        + " (the range slot's again)"],
                       sets, 48)
    inverses = [value for source in SOURCES for value in slots[source][2]]
    generate.write_hex(out / "lane_inverses.hex",
                       [origin, "covariance inverses of the tracker model by global resource block, 217 per slot: "
                        + ", ".join(SOURCES) + " (the range slot's with block "
                        + ", ".join(str(lane_groups(lane_id)[index] // 3) for lane_id, index, _ in ALIGNED)
                        + " replaced)"],
                       inverses, 64)

    notes = []
    for name, (lane_id, parts) in RUNS.items():
        words = run_words(slots, beats, lane_id, parts)
        described = ", ".join(f"{source} symbols 0 to {symbols - 1}" for source, symbols, _ in parts)
        zeroed = [f"groups 0 to {count - 1} of {source} symbol 0 with zero beats"
                  for source, _, count in parts if count]
        header = [origin, f"result words of the {name} run, lane {lane_id}: {described}"] + zeroed
        header.append(f"{len(words)} words, {saturated_parts(words)} saturated parts")
        generate.write_hex(out / f"lane_expect_{name}.hex", header, words, 32)
        notes.append(header[-1] + f" ({name})")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    cases = Path("tests/cases")
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            write(Path(folder), cases)
            names = sorted(path.name for path in Path(folder).iterdir())
            stale = [name for name in names if not (Path(arguments.out) / name).is_file()
                     or not filecmp.cmp(Path(folder) / name, Path(arguments.out) / name, shallow=False)]
        for name in stale:
            print(f"out of date: {arguments.out}/{name}")
        return 1 if stale else 0
    print("\n".join(write(Path(arguments.out), cases)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
