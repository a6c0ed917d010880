#!/usr/bin/env python3
"""Test vectors for the top-level testbench.

Run from the repository root: python3 model/generate.py [--out tests/cases].
The channel is drawn with a fixed seed, so the files are the same on every run.
With --check nothing is written, and the exit status is 1 when a file in the
folder differs from what the models give now.
"""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import birjand_eq  # noqa: E402

SEED = 20260
CARRIER_HZ = 3.5e9
SPEED_M_S = 500 / 3.6
LIGHT_M_S = 299_792_458.0
SPACING_HZ = 30e3
SYMBOL_S = 0.5e-3 / 14
DOPPLER_HZ = SPEED_M_S / LIGHT_M_S * CARRIER_HZ

GROUPS = birjand_eq.GROUPS
SUBCARRIERS = 4 * GROUPS
SYMBOLS = birjand_eq.SYMBOLS
DMRS_SYMBOLS = birjand_eq.DMRS_SYMBOLS
ANTENNAS = 4
LAYERS = 2

# sample units: one LSB of the symbol buffer's 12-bit samples
CHANNEL_RMS = 256.0
INTERFERER_RMS = 80.0
NOISE_RMS = 14.0
ESTIMATE_NOISE_RMS = 7.0

# each path of the two-sided track is a small cluster of taps: (delay s, power dB)
PATHS = (
    (+DOPPLER_HZ, ((0.0, 0.0), (150e-9, -4.0), (400e-9, -9.0))),
    (-DOPPLER_HZ, ((50e-9, -2.0), (250e-9, -7.0))),
)
INTERFERER_TAPS = ((+0.6 * DOPPLER_HZ, 0.0, 0.0), (-0.8 * DOPPLER_HZ, 300e-9, -3.0))

# written to REGULARIZATION during a core reset by the resets run
REGULARIZATION_VARIANT = 2048

SLOTS = 2

# Doppler sweep, one slot after each core reset. Each layer has its own
# Doppler, as from two transmission points seen at different angles to the
# track, given as a fraction of the 500 km/h figure, and the registers
# REGULARIZATION, WIENER_NOISE and TRACK_CONTROL are written before the slot.
# The first slots spread widely, because the top level's bench runs only
# those; 1.15 is beyond the tracker's range and 0 is a train at a standstill.
# The last field is the rms of an interference burst on the data of groups
# 12 to 59 that the residuals do not show. The bursts of slots 1 and 2 make
# every part of a result word saturate at both bounds in every lane.
SWEEP_SEED = 20261
SWEEP_RESULTS = 120
BURST_GROUPS = (12, 60)
SWEEP = (
    ((0.06, 0.93), 128, 164, 0, 0),
    ((0.35, 1.15), 512, 82, 0, 2500),
    ((0.0, 0.62), 128, 400, 0, 2500),
    ((0.14, 0.78), 128, 164, 0, 0),
    ((0.27, 0.52), 2048, 1000, 0, 0),
    ((0.40, 0.86), 128, 164, 0, 0),
    ((0.21, 0.68), 64, 164, 0, 0),
    ((0.46, 0.97), 128, 300, 0, 0),
    ((0.045, 0.57), 128, 164, 0, 0),
    ((0.36, 0.74), 256, 120, 0, 0),
    ((0.17, 0.90), 128, 164, 0, 0),
    ((0.30, 0.49), 128, 164, 0, 0),
    ((0.12, 0.20), 128, 164, 1, 0),
)


def complex_gaussian(rng, shape, rms):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * rms / np.sqrt(2)


def draw_channel(rng):
    taps = []
    total = sum(10 ** (power / 10) for _, cluster in PATHS for _, power in cluster)
    for doppler, cluster in PATHS:
        for delay, power in cluster:
            amplitude = np.sqrt(10 ** (power / 10) / total)
            taps.append((doppler, delay, complex_gaussian(rng, (ANTENNAS, LAYERS), amplitude)))
    return taps, draw_interferer(rng)


def draw_interferer(rng):
    interferer = []
    total = sum(10 ** (power / 10) for _, _, power in INTERFERER_TAPS)
    for doppler, delay, power in INTERFERER_TAPS:
        amplitude = np.sqrt(10 ** (power / 10) / total)
        interferer.append((doppler, delay, complex_gaussian(rng, (ANTENNAS, 1), amplitude)))
    return interferer


def draw_layer_channel(rng, fractions):
    """Taps of a channel whose layer l has its own Doppler, fractions[l] x DOPPLER_HZ.

    Each layer keeps both path clusters. Layer 1 has them mirrored, so its
    stronger path comes from the other direction.
    """
    taps = []
    total = sum(10 ** (power / 10) for _, cluster in PATHS for _, power in cluster)
    for layer, fraction in enumerate(fractions):
        for doppler, cluster in PATHS:
            doppler = doppler * fraction * (1 if layer == 0 else -1)
            for delay, power in cluster:
                gain = complex_gaussian(rng, (ANTENNAS, LAYERS), np.sqrt(10 ** (power / 10) / total))
                gain[:, 1 - layer] = 0
                taps.append((doppler, delay, gain))
    return taps, draw_interferer(rng)


def frequency_response(taps, symbol, scale):
    """Channel of every subcarrier at one symbol (absolute index), shape (subcarriers, antennas, streams)."""
    frequency = (np.arange(SUBCARRIERS) - SUBCARRIERS // 2) * SPACING_HZ
    time = symbol * SYMBOL_S
    response = 0
    for doppler, delay, gain in taps:
        phase = np.exp(2j * np.pi * (doppler * time - frequency * delay))
        response = response + phase[:, None, None] * gain[None, :, :]
    return response * scale


def qam16(rng, count):
    levels = np.array([-3, -1, 1, 3]) / np.sqrt(10)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def qpsk(rng, count):
    levels = np.array([-1, 1]) / np.sqrt(2)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def to_int(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(np.rint(values), -high - 1, high).astype(np.int64)


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def estimate_word(dmrs, group, estimate):
    """Kind 0 word: estimate has shape (antennas, layers) in sample units."""
    peak = max(np.abs(estimate.real).max(), np.abs(estimate.imag).max())
    exponent = 0
    while exponent < 7 and np.rint(peak / 2 ** exponent) > 127:
        exponent += 1
    real = to_int(estimate.real / 2 ** exponent, 8)
    imag = to_int(estimate.imag / 2 ** exponent, 8)
    payload = 0
    for layer in range(LAYERS):
        for antenna in range(ANTENNAS):
            element = 4 * layer + antenna
            payload |= (field(real[antenna, layer], 8) | field(imag[antenna, layer], 8) << 8) << (16 * element)
    return (dmrs << 141) | (group << 131) | (exponent << 128) | payload


def residual_word(group, residual):
    real = to_int(residual.real, 16)
    imag = to_int(residual.imag, 16)
    payload = 0
    for antenna in range(ANTENNAS):
        payload |= (field(real[antenna], 16) | field(imag[antenna], 16) << 16) << (32 * antenna)
    return (1 << 143) | (2 << 141) | (group << 131) | payload


def slot_pilots(rng, taps, interferer, slot):
    words = []
    for dmrs, symbol in enumerate(DMRS_SYMBOLS):
        absolute = slot * SYMBOLS + symbol
        channel = frequency_response(taps, absolute, CHANNEL_RMS)
        group_mean = channel.reshape(GROUPS, 4, ANTENNAS, LAYERS).mean(axis=1)
        estimates = group_mean + complex_gaussian(rng, group_mean.shape, ESTIMATE_NOISE_RMS)
        if dmrs < 2:
            words += [estimate_word(dmrs, group, estimates[group]) for group in range(GROUPS)]
            continue
        interference = frequency_response(interferer, absolute, INTERFERER_RMS)[:, :, 0]
        symbols = qpsk(rng, SUBCARRIERS)
        for block in range(GROUPS // 3):
            groups = range(3 * block, 3 * block + 3)
            words += [estimate_word(dmrs, group, estimates[group]) for group in groups]
            for index, group in enumerate(groups):
                subcarrier = 4 * group + index
                residual = interference[subcarrier] * symbols[subcarrier]
                residual = residual + complex_gaussian(rng, ANTENNAS, NOISE_RMS)
                words.append(residual_word(group, residual))
    return words


def slot_data(rng, taps, interferer, slot, symbols=SYMBOLS, burst=None):
    """Symbol buffer contents: beats[symbol][group] = (beat0, beat1), and the sent symbols.

    burst is (taps, rms, groups, rng): a further interferer on the data of a
    range of groups, drawn from its own generator.
    """
    beats = []
    sent = np.zeros((SYMBOLS, SUBCARRIERS, LAYERS), dtype=complex)
    for symbol in range(symbols):
        absolute = slot * SYMBOLS + symbol
        channel = frequency_response(taps, absolute, CHANNEL_RMS)
        sent[symbol, :, 0] = qam16(rng, SUBCARRIERS)
        sent[symbol, :, 1] = qpsk(rng, SUBCARRIERS)
        received = np.einsum("kal,kl->ka", channel, sent[symbol])
        interference = frequency_response(interferer, absolute, INTERFERER_RMS)[:, :, 0]
        received += interference * qpsk(rng, SUBCARRIERS)[:, None]
        received += complex_gaussian(rng, received.shape, NOISE_RMS)
        if burst is not None:
            burst_taps, burst_rms, groups, burst_rng = burst
            span = slice(4 * groups[0], 4 * groups[1])
            response = frequency_response(burst_taps, absolute, burst_rms)[span, :, 0]
            received[span] += response * qpsk(burst_rng, span.stop - span.start)[:, None]
        real = to_int(received.real, 12)
        imag = to_int(received.imag, 12)
        row = []
        for group in range(GROUPS):
            pair = []
            for beat in range(2):
                value = 0
                for sub in range(2):
                    subcarrier = 4 * group + 2 * beat + sub
                    for antenna in range(ANTENNAS):
                        element = 4 * sub + antenna
                        sample = field(real[subcarrier, antenna], 12) | field(imag[subcarrier, antenna], 12) << 12
                        value |= sample << (24 * element)
                pair.append(value)
            row.append(tuple(pair))
        beats.append(row)
    return beats, sent


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def evm(results, sent):
    """EVM per layer in dB over the given result words, against the sent symbols."""
    error = np.zeros(LAYERS)
    power = np.zeros(LAYERS)
    for index, (word, symbol, _) in enumerate(results):
        group = (index % (2 * GROUPS)) // 2
        half = index % 2
        for sub in range(2):
            subcarrier = 4 * group + 2 * half + sub
            for layer in range(LAYERS):
                element = (word >> (32 * (2 * sub + layer))) & 0xFFFFFFFF
                value = complex(signed(element, 16), signed(element >> 16, 16)) / 4096
                truth = sent[symbol, subcarrier, layer]
                error[layer] += abs(value - truth) ** 2
                power[layer] += abs(truth) ** 2
    return 10 * np.log10(error / power)


def write_hex(path, comment, values, digits):
    lines = [f"// {line}" for line in comment] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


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
    write(Path(arguments.out))
    return 0


def write(out):
    out.mkdir(parents=True, exist_ok=True)
    origin = "generated by model/generate.py (python3 model/generate.py); do not edit"

    rng = np.random.default_rng(SEED)
    taps, interferer = draw_channel(rng)
    pilots = [slot_pilots(rng, taps, interferer, slot) for slot in range(SLOTS)]
    beats, sent = slot_data(rng, taps, interferer, 0)

    write_hex(out / "pilots.hex", [origin, f"{SLOTS} slots of pilot words in the estimator's order, {len(pilots[0])} a slot"],
              [word for slot in pilots for word in slot], 36)
    write_hex(out / "data.hex", [origin, "symbol buffer, beat (symbol x 651 + group) x 2 + beat, the same for every slot"],
              [beat for row in beats for pair in row for beat in pair], 48)

    block = birjand_eq.BirjandEq()
    expected = []
    for slot in range(SLOTS):
        for word in pilots[slot]:
            block.feed(word)
        expected.append(block.results(beats))
    for slot in range(SLOTS):
        write_hex(out / f"expect_slot{slot}.hex",
                  [origin, f"dmp words of slot {slot}" + (" after reset" if slot == 0 else f" following slot {slot - 1}")
                   + ", default registers, in output order"],
                  [word for word, _, _ in expected[slot]], 32)

    variant = birjand_eq.BirjandEq(regularization=REGULARIZATION_VARIANT)
    for word in pilots[0]:
        variant.feed(word)
    first_symbol = variant.results(beats, symbols=1)
    write_hex(out / "expect_regularization.hex",
              [origin, f"dmp words of symbol 0 of slot 0 after reset, REGULARIZATION = {REGULARIZATION_VARIANT}"],
              [word for word, _, _ in first_symbol], 32)

    layers = evm(expected[0], sent)
    lines = [
        f"carrier {CARRIER_HZ / 1e9:.1f} GHz, {SPEED_M_S * 3.6:.0f} km/h, Doppler +-{DOPPLER_HZ:.0f} Hz, seed {SEED}",
        f"channel rms {CHANNEL_RMS:.0f}, interferer rms {INTERFERER_RMS:.0f}, noise rms {NOISE_RMS:.0f}, sample units",
        f"slot 0 EVM layer 0 (16-QAM) {layers[0]:.1f} dB, layer 1 (QPSK) {layers[1]:.1f} dB",
        "slot 1 reuses slot 0's symbol buffer with its own pilots, so its EVM means nothing",
    ]
    (out / "evm.txt").write_text("\n".join([origin] + lines) + "\n")
    print("\n".join(lines))
    write_sweep(out, origin)


def write_sweep(out, origin):
    rng = np.random.default_rng(SWEEP_SEED)
    pilots = []
    beats = []
    expected = []
    settings = []
    burst_rng = np.random.default_rng(SWEEP_SEED + 1)
    lines = [origin, f"Doppler sweep, seed {SWEEP_SEED}: one slot after each core reset, symbol 0 checked",
             "slot  Doppler Hz (layer 0, 1)  REGULARIZATION  WIENER_NOISE  TRACK_CONTROL  burst  theta index  beta  EVM dB (symbol 0)"]
    for slot, (fractions, regularization, wiener_noise, track_control, burst_rms) in enumerate(SWEEP):
        taps, interferer = draw_layer_channel(rng, fractions)
        words = slot_pilots(rng, taps, interferer, 0)
        burst = (draw_interferer(burst_rng), burst_rms, BURST_GROUPS, burst_rng) if burst_rms else None
        symbol0, sent = slot_data(rng, taps, interferer, 0, symbols=1, burst=burst)
        block = birjand_eq.BirjandEq(regularization=regularization, wiener_noise=wiener_noise, freeze=track_control)
        for word in words:
            block.feed(word)
        doppler = block.tracker.doppler()
        results = block.results(symbol0, symbols=1)
        pilots += words
        beats += [beat for pair in symbol0[0][:SWEEP_RESULTS // 2] for beat in pair]
        expected += [word for word, _, _ in results[:SWEEP_RESULTS]]
        settings.append(regularization << 32 | wiener_noise << 16 | track_control)
        layers = evm(results, sent)
        lines.append(f"{slot:4d}  {fractions[0] * DOPPLER_HZ:6.0f} {fractions[1] * DOPPLER_HZ:6.0f}"
                     f"  {regularization:6d}  {wiener_noise:6d}  {track_control}  {burst_rms:4d}"
                     f"  {doppler[0][0]:2d} {doppler[1][0]:2d}"
                     f"  {doppler[0][1] / (1 << 20):+.2f} {doppler[1][1] / (1 << 20):+.2f}"
                     f"  {layers[0]:.1f} {layers[1]:.1f}")

    write_hex(out / "doppler_pilots.hex", [origin, f"{len(SWEEP)} slots of the Doppler sweep, {len(words)} words a slot"], pilots, 36)
    write_hex(out / "doppler_data.hex", [origin, f"symbol 0 of each sweep slot, groups 0 to {SWEEP_RESULTS // 2 - 1}, beat (slot x {SWEEP_RESULTS // 2} + group) x 2 + beat"], beats, 48)
    write_hex(out / "doppler_expect.hex", [origin, f"first {SWEEP_RESULTS} dmp words of each sweep slot"], expected, 32)
    write_hex(out / "doppler_settings.hex",
              [origin, "per sweep slot: REGULARIZATION in bits 47:32, WIENER_NOISE in 31:16, TRACK_CONTROL in 15:0"],
              settings, 12)
    (out / "doppler.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    sys.exit(main())
