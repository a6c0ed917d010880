#!/usr/bin/env python3
"""Writes the unit testbench's stimulus and the model's expected results.

Usage: generate.py OUTPUT_FOLDER [--slots N] [--theta T] [--beta B] [--seed S]
                   [--freeze-slot K] [--regularization D,D,...]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import tracker  # noqa: E402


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
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    regularization = [int(v) for v in arguments.regularization.split(',')]
    words = tracker.synthetic_slots(arguments.slots, arguments.theta, arguments.beta,
                                    seed=arguments.seed)
    per_slot = len(words) // arguments.slots
    model = tracker.Tracker(wiener_noise=arguments.wiener_noise)
    sets = []
    covariances = []
    config = []
    for slot in range(arguments.slots):
        model.freeze = arguments.freeze_slot >= 0 and slot >= arguments.freeze_slot
        model.regularization = regularization[min(slot, len(regularization) - 1)]
        config.append((model.regularization, arguments.wiener_noise, int(model.freeze)))
        for word in words[slot * per_slot:(slot + 1) * per_slot]:
            model.feed(word)
        sets += [(t, word) for t, word in enumerate(model.slot_sets())]
        covariances += [(rb, model.covariance(rb)) for rb in range(tracker.BLOCKS)]
        print(f'slot {slot}: doppler {model.doppler()}')

    with open(os.path.join(arguments.output, 'words.hex'), 'w') as handle:
        handle.writelines(f'{word:036x}\n' for word in words)
    with open(os.path.join(arguments.output, 'sets.hex'), 'w') as handle:
        handle.writelines(f'{t:x}{word:048x}\n' for t, word in sets)
    with open(os.path.join(arguments.output, 'covariances.hex'), 'w') as handle:
        handle.writelines(f'{rb:02x}{word:064x}\n' for rb, word in covariances)
    with open(os.path.join(arguments.output, 'config.hex'), 'w') as handle:
        handle.writelines(f'{d:04x}{n:04x}{f:x}\n' for d, n, f in config)
    with open(os.path.join(arguments.output, 'sizes.vh'), 'w') as handle:
        handle.write(f'localparam int SLOTS = {arguments.slots};\n')
        handle.write(f'localparam int WORDS = {len(words)};\n')


if __name__ == '__main__':
    main()
