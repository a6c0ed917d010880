"""Whole-block model of Birjand-EQ, as seen at the ports.

Pilot words go in through feed(), in the estimator's order. Once a slot's last
pilot word is in, results() gives the slot's demapper words from the symbol
buffer's contents. The arithmetic is the tracker's (model/tracker.py) and the
lane's (model/lane.py); this file adds the intake, the dealing to lanes and
the merge order.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import lane, tracker  # noqa: E402

GROUPS = 651
BLOCKS = 217
SYMBOLS = 14
LANES = 4
DMRS_SYMBOLS = (2, 7, 11)
SLOT_WORDS = 3 * GROUPS + GROUPS

REGISTER_DEFAULTS = {"regularization": 128, "wiener_noise": 164, "freeze": 0}


def lane_of(group):
    return (group // 3) % LANES


def lane_index(group):
    """Lane-local group index: block r sits at r div 4, its groups at 3j, 3j+1, 3j+2."""
    return 3 * ((group // 3) // LANES) + group % 3


def header(word):
    return {
        "kind": (word >> 143) & 1,
        "dmrs": (word >> 141) & 3,
        "group": (word >> 131) & 0x3FF,
        "exponent": (word >> 128) & 7,
        "payload": word & ((1 << 128) - 1),
    }


def is_slot_start(word):
    fields = header(word)
    return fields["kind"] == 0 and fields["dmrs"] == 0 and fields["group"] == 0


class BirjandEq:
    """The block from one core reset on.

    The register values are those of the configuration registers while the
    slots are processed. reset() is a core reset: the tracker starts afresh
    and the intake drops words until the next slot start.
    """

    def __init__(self, regularization=128, wiener_noise=164, freeze=0):
        self.registers = {"regularization": regularization, "wiener_noise": wiener_noise, "freeze": freeze}
        self.reset()

    def reset(self):
        self.tracker = tracker.Tracker(**self.registers)
        self.open = False
        self.dropped = 0
        self.words = 0
        self.estimates = {}
        self.finished = []

    def feed(self, word):
        """One accepted pilot word. Returns False when the intake drops it."""
        if not self.open and not is_slot_start(word):
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return False
        self.open = True
        fields = header(word)
        if fields["kind"] == 0:
            self.estimates[(fields["dmrs"], fields["group"])] = (fields["payload"], fields["exponent"])
        self.tracker.feed(word)
        self.words += 1
        if self.words == SLOT_WORDS:
            self.finish_slot()
        return True

    def finish_slot(self):
        sets = self.tracker.slot_sets()
        inverses = [self.tracker.covariance(block) for block in range(BLOCKS)]
        self.finished.append((dict(self.estimates), list(sets), inverses))
        self.words = 0

    def results(self, beats, symbols=SYMBOLS):
        """Demapper words of the oldest finished slot: [(data, symbol, last)].

        beats[symbol][group] holds the group's two data beats. symbols limits
        the result to the slot's first symbols.
        """
        estimates, sets, inverses = self.finished.pop(0)
        words = []
        for symbol in range(symbols):
            for group in range(GROUPS):
                pilots = [estimates[(dmrs, group)][0] for dmrs in range(3)]
                exponents = [estimates[(dmrs, group)][1] for dmrs in range(3)]
                pair = lane.process_group(pilots, exponents, sets[symbol], inverses[group // 3], list(beats[symbol][group]))
                words.append((pair[0], symbol, False))
                words.append((pair[1], symbol, group == GROUPS - 1))
        return words
