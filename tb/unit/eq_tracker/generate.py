#!/usr/bin/env python3
"""Writes the unit testbench's stimulus, the model's expected results and a
floating-point reference of the same results.

Usage: generate.py OUTPUT_FOLDER [--slots N] [--theta T] [--beta B] [--seed S]
                   [--freeze-slot K] [--regularization D,D,...] [--wiener-noise N]
                   [--residual-levels LOW,HIGH] [--residual-clip P] [--residual-kind KIND]

Residual vectors have amplitudes drawn log-uniformly from 2**LOW to 2**HIGH
sample units, and each part is clipped to +-P (without it, to 16 bits).
With KIND, a block's three residuals are drawn instead as in the model's
self-test (independent, aligned, two interferers or full scale).
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import tracker  # noqa: E402

# reference parts carry 8 bits below the output's LSB
REFERENCE_SCALE = 1 << 8


def clip_residuals(words, limit):
    clipped = []
    for word in words:
        kind, _, group, _, payload = tracker.word_fields(word)
        if kind == 1:
            parts = [complex(max(-limit, min(limit, re)), max(-limit, min(limit, im)))
                     for re, im in tracker.residual_elements(payload)]
            word = tracker.make_residual_word(group, parts)
        clipped.append(word)
    return clipped


def draw_residuals(words, kind, seed):
    rng = np.random.default_rng(seed)
    drawn = []
    vectors = None
    for word in words:
        word_kind, _, group, _, _ = tracker.word_fields(word)
        if word_kind == 1:
            if group % 3 == 0:
                vectors = tracker.residual_block(kind, rng)
            word = tracker.make_residual_word(group, list(vectors[group % 3]))
        drawn.append(word)
    return drawn


def reference_word(values):
    """Values in output LSB, clipped to the 16-bit output like the result,
    packed at REFERENCE_SCALE per LSB, 32 bits a part, part 0 lowest."""
    word = 0
    for n, value in enumerate(values):
        value = max(-32768.0, min(32767.0, value))
        word |= (int(round(value * REFERENCE_SCALE)) & 0xFFFFFFFF) << (32 * n)
    return word


def coefficient_reference(model):
    """Floating-point solve of each layer with the theta and beta of the
    model's last solve, one word per symbol. Parts 2n and 2n + 1 are the real
    and imaginary part of coefficient n = 3l + k at 2**14 per unit."""
    solves = [tracker.float_coefficients(tracker.theta_value(index), weight / (1 << 20),
                                         model.wiener_noise / (1 << 14))
              for index, weight in model.doppler()]
    words = []
    for t in range(tracker.SYMBOLS):
        values = []
        for layer in range(2):
            for k in range(3):
                value = solves[layer][t][k] * (1 << 14)
                values += [value.real, value.imag]
        words.append(reference_word(values))
    return words


def covariance_reference(residuals, regularization):
    """Floating-point inverse of R = d I + (1/4) sum of e e^H at 2**21 per
    unit squared. Parts 0 to 3 are the diagonal, then the real and imaginary
    part of each upper element in the order of the format."""
    matrix = regularization * np.eye(4, dtype=complex)
    for elements in residuals:
        e = np.array([complex(re, im) for re, im in elements])
        matrix += np.outer(e, e.conj()) / 4
    inverse = np.linalg.inv(matrix) * (1 << 21)
    values = [inverse[i, i].real for i in range(4)]
    for i, j in tracker.PAIRS:
        values += [inverse[i, j].real, inverse[i, j].imag]
    return reference_word(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--slots', type=int, default=3)
    parser.add_argument('--theta', type=float, default=0.30)
    parser.add_argument('--beta', type=float, default=0.4)
    parser.add_argument('--seed', type=int, default=5)
    parser.add_argument('--freeze-slot', type=int, default=-1)
    parser.add_argument('--regularization', default='128')
    parser.add_argument('--wiener-noise', type=int, default=164)
    parser.add_argument('--residual-levels', default='4,10')
    parser.add_argument('--residual-clip', type=int)
    parser.add_argument('--residual-kind', choices=tracker.RESIDUAL_KINDS)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    regularization = [int(v) for v in arguments.regularization.split(',')]
    low, high = (float(v) for v in arguments.residual_levels.split(','))
    words = tracker.synthetic_slots(arguments.slots, arguments.theta, arguments.beta,
                                    seed=arguments.seed, residual_levels=(2 ** low, 2 ** high))
    if arguments.residual_kind is not None:
        words = draw_residuals(words, arguments.residual_kind, arguments.seed)
    if arguments.residual_clip is not None:
        words = clip_residuals(words, arguments.residual_clip)
    per_slot = len(words) // arguments.slots
    model = tracker.Tracker(wiener_noise=arguments.wiener_noise)
    sets = []
    covariances = []
    coefficient_references = []
    covariance_references = []
    config = []
    for slot in range(arguments.slots):
        model.freeze = arguments.freeze_slot >= 0 and slot >= arguments.freeze_slot
        model.regularization = regularization[min(slot, len(regularization) - 1)]
        config.append((model.regularization, arguments.wiener_noise, int(model.freeze)))
        slot_words = words[slot * per_slot:(slot + 1) * per_slot]
        for word in slot_words:
            model.feed(word)
        sets += [(t, word) for t, word in enumerate(model.slot_sets())]
        covariances += [(rb, model.covariance(rb)) for rb in range(tracker.BLOCKS)]
        coefficient_references += list(enumerate(coefficient_reference(model)))

        residuals = [tracker.residual_elements(payload) for kind, _, _, _, payload
                     in map(tracker.word_fields, slot_words) if kind == 1]
        covariance_references += [(rb, covariance_reference(residuals[3 * rb:3 * rb + 3],
                                                            model.regularization))
                                  for rb in range(tracker.BLOCKS)]
        largest = max(abs(part) for elements in residuals for value in elements for part in value)
        print(f'slot {slot}: doppler {model.doppler()}, largest residual part {largest}')

    with open(os.path.join(arguments.output, 'words.hex'), 'w') as handle:
        handle.writelines(f'{word:036x}\n' for word in words)
    with open(os.path.join(arguments.output, 'sets.hex'), 'w') as handle:
        handle.writelines(f'{t:x}{word:048x}\n' for t, word in sets)
    with open(os.path.join(arguments.output, 'covariances.hex'), 'w') as handle:
        handle.writelines(f'{rb:02x}{word:064x}\n' for rb, word in covariances)
    with open(os.path.join(arguments.output, 'set_reference.hex'), 'w') as handle:
        handle.writelines(f'{t:x}{word:096x}\n' for t, word in coefficient_references)
    with open(os.path.join(arguments.output, 'covariance_reference.hex'), 'w') as handle:
        handle.writelines(f'{rb:02x}{word:0128x}\n' for rb, word in covariance_references)
    with open(os.path.join(arguments.output, 'config.hex'), 'w') as handle:
        handle.writelines(f'{d:04x}{n:04x}{f:x}\n' for d, n, f in config)
    with open(os.path.join(arguments.output, 'sizes.vh'), 'w') as handle:
        handle.write(f'localparam int SLOTS = {arguments.slots};\n')
        handle.write(f'localparam int WORDS = {len(words)};\n')


if __name__ == '__main__':
    main()
