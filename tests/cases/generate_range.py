#!/usr/bin/env python3
"""Vectors of the range run: one slot whose groups span the whole numeric range.

Run from the repository root: python3 tests/cases/generate_range.py [--out tests/cases].
Every layer of every group gets its own gain, from a channel near one LSB to
beyond full scale on layer 0, whose pilot words clip, and to near full scale
on layer 1. The interpolated channel then sweeps every headroom of the update
engine and saturates at both bounds. Residuals are scaled per resource block
in the same way. Each layer sees only the path cluster from one direction of
the track, and the asymmetry (beta) that the tracker measures on layer 0
comes out beyond 1 and saturates. The files are the same on every run,
and --check reports a file that differs from what the models give.
"""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import birjand_eq, lane  # noqa: E402
from model import generate  # noqa: E402

SEED = 20262
DOPPLER = (0.6, 0.3)
RESULTS = 2 * birjand_eq.GROUPS

# gain of a layer is 2 ** (level - 8) times the channel of model/generate.py,
# with levels below 17 on layer 0 and below 14 on layer 1
LEVELS = (17, 14)


def one_sided_channel(rng, fractions):
    """Taps of a channel whose layer l sees only the first path cluster, at fractions[l] of the Doppler.

    Layer 1 has its Doppler mirrored, as in model/generate.py's sweep.
    """
    doppler, cluster = generate.PATHS[0]
    total = sum(10 ** (power / 10) for _, power in cluster)
    taps = []
    for layer, fraction in enumerate(fractions):
        for delay, power in cluster:
            gain = generate.complex_gaussian(rng, (generate.ANTENNAS, generate.LAYERS), np.sqrt(10 ** (power / 10) / total))
            gain[:, 1 - layer] = 0
            taps.append((doppler * fraction * (1 if layer == 0 else -1), delay, gain))
    return taps, generate.draw_interferer(rng)


def range_pilots(rng, taps, interferer, gains, residual_gains):
    words = []
    for dmrs, symbol in enumerate(generate.DMRS_SYMBOLS):
        channel = generate.frequency_response(taps, symbol, generate.CHANNEL_RMS)
        group_mean = channel.reshape(generate.GROUPS, 4, generate.ANTENNAS, generate.LAYERS).mean(axis=1)
        estimates = group_mean + generate.complex_gaussian(rng, group_mean.shape, generate.ESTIMATE_NOISE_RMS)
        estimates = estimates * gains[:, None, :]
        if dmrs < 2:
            words += [generate.estimate_word(dmrs, group, estimates[group]) for group in range(generate.GROUPS)]
            continue
        interference = generate.frequency_response(interferer, symbol, generate.INTERFERER_RMS)[:, :, 0]
        symbols = generate.qpsk(rng, generate.SUBCARRIERS)
        for block in range(generate.GROUPS // 3):
            groups = range(3 * block, 3 * block + 3)
            words += [generate.estimate_word(dmrs, group, estimates[group]) for group in groups]
            for index, group in enumerate(groups):
                subcarrier = 4 * group + index
                residual = interference[subcarrier] * symbols[subcarrier]
                residual = residual + generate.complex_gaussian(rng, generate.ANTENNAS, generate.NOISE_RMS)
                words.append(generate.residual_word(group, residual * residual_gains[block]))
    return words


def range_beats(rng):
    """Symbol 0 beats, every sample drawn over the whole 12-bit range."""
    row = []
    for _ in range(generate.GROUPS):
        pair = []
        for _ in range(2):
            samples = rng.integers(0, 1 << 12, size=16)
            value = 0
            for element, sample in enumerate(samples):
                value |= int(sample) << (12 * element)
            pair.append(value)
        row.append(tuple(pair))
    return [row]


def statistics(block, words):
    """Counts that show which corners the slot reaches, for the header."""
    estimates = {}
    for word in words:
        fields = birjand_eq.header(word)
        if fields["kind"] == 0:
            estimates[(fields["dmrs"], fields["group"])] = (fields["payload"], fields["exponent"])
    sets = block.tracker.slot_sets()
    high = 0
    low = 0
    exponents = [set(), set()]
    lengths = set()
    for group in range(generate.GROUPS):
        pilots = [estimates[(dmrs, group)][0] for dmrs in range(3)]
        shifts = [estimates[(dmrs, group)][1] for dmrs in range(3)]
        channel = lane.interpolate(pilots, shifts, sets[0])
        for layer in range(2):
            for value in channel[layer]:
                high += value.count(32767)
                low += value.count(-32768)
            exponents[layer].add(min(lane.normalization(channel[layer]), lane.NORMALIZE_LIMIT))
        inverse = block.tracker.covariance(group // 3)
        update = lane.update(channel, inverse)
        cross = update["a21"]
        lengths.add(update["a21_shift"] + max(abs(cross[0]), abs(cross[1])).bit_length())
    return high, low, exponents, lengths


def write(out):
    origin = "generated by tests/cases/generate_range.py (python3 tests/cases/generate_range.py); do not edit"
    rng = np.random.default_rng(SEED)
    taps, interferer = one_sided_channel(rng, DOPPLER)
    gains = 2.0 ** (rng.integers(0, LEVELS, size=(generate.GROUPS, generate.LAYERS)) - 8)
    residual_gains = 2.0 ** (rng.integers(0, LEVELS[0], size=generate.GROUPS // 3) - 10)
    words = range_pilots(rng, taps, interferer, gains, residual_gains)
    beats = range_beats(rng)

    block = birjand_eq.BirjandEq()
    for word in words:
        block.feed(word)
    high, low, exponents, lengths = statistics(block, words)
    results = block.results(beats, symbols=1)

    doppler = block.tracker.doppler()
    notes = [f"theta index and beta (Q1.20), layer 0: {doppler[0]}, layer 1: {doppler[1]}",
             f"interpolated channel parts at +32767: {high}, at -32768: {low}",
             f"channel exponents, layer 0: {sorted(exponents[0])}, layer 1: {sorted(exponents[1])}",
             f"bit lengths of the layers' cross term: {sorted(lengths)}"]
    out.mkdir(parents=True, exist_ok=True)
    generate.write_hex(out / "range_pilots.hex", [origin, f"one slot of pilot words, {len(words)} words"], words, 36)
    generate.write_hex(out / "range_data.hex", [origin, "symbol 0 beats, (group x 2 + beat)"],
                       [beat for pair in beats[0] for beat in pair], 48)
    generate.write_hex(out / "range_expect.hex", [origin, f"the {RESULTS} dmp words of symbol 0"] + notes,
                       [word for word, _, _ in results[:RESULTS]], 32)
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            write(Path(folder))
            names = sorted(path.name for path in Path(folder).iterdir())
            stale = [name for name in names if not (Path(arguments.out) / name).is_file()
                     or not filecmp.cmp(Path(folder) / name, Path(arguments.out) / name, shallow=False)]
        for name in stale:
            print(f"out of date: {arguments.out}/{name}")
        return 1 if stale else 0
    print("\n".join(write(Path(arguments.out))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
