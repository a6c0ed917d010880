"""Bit-exact model of the lane datapath of Birjand-EQ.

The lane datapath turns one group-symbol (three pilot words, their block
exponents, the symbol's coefficient set, the resource block's covariance
inverse and two data beats) into two result words. It has three units:

* the Wiener interpolator (``interpolate``),
* the update engine (``update``), two Sherman-Morrison steps and the filter,
* the final stage (``apply``).

``process_group`` chains them and is what ``eq_lane_datapath`` produces.
The update engine's static schedule is also defined here (``schedule``), and
``python3 model/lane.py --program`` prints rtl/eq_ue_program.sv from it.
"""

import math
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.fixed import (cmul, cmul_conj, csat, cshr, recip, sat, usat,
                         wrap)

H_SHIFT = 13
U_SHIFT = 18
SCALAR_FRACTION = 9
FILTER_SHIFT = 15
RECIP_INPUT_SHIFT = 4
NORMALIZE_LIMIT = 12
ONE_OFFSET = 5
ONE_LIMIT = 30
OUTPUT_OFFSET = 30
WORD = 16

OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def field(word, low, bits):
    """Signed field of ``bits`` bits starting at bit ``low``."""
    return wrap(word >> low, bits)


def unpack_pilot(payload):
    """Estimate payload to P[a][l] mantissas as (re, im) pairs."""
    elements = [[None] * 2 for _ in range(4)]
    for layer in range(2):
        for antenna in range(4):
            low = 16 * (4 * layer + antenna)
            elements[antenna][layer] = (field(payload, low, 8), field(payload, low + 8, 8))
    return elements


def unpack_coefficients(coef_set):
    """Coefficient set to c[l][k] as Q2.14 (re, im) pairs."""
    return [[(field(coef_set, 32 * (3 * layer + k), 16),
              field(coef_set, 32 * (3 * layer + k) + 16, 16)) for k in range(3)]
            for layer in range(2)]


def unpack_covariance(cov):
    """Covariance word to (diagonal[4], upper[6]); upper in the order (0,1) .. (2,3)."""
    diagonal = [field(cov, 16 * i, 16) for i in range(4)]
    upper = [(field(cov, 64 + 32 * m, 16), field(cov, 80 + 32 * m, 16)) for m in range(6)]
    return diagonal, upper


def covariance_element(diagonal, upper, row, column):
    """B[row][column] of the Hermitian inverse, (re, im)."""
    if row == column:
        return (diagonal[row], 0)
    if row < column:
        return upper[OFF_DIAGONAL.index((row, column))]
    value = upper[OFF_DIAGONAL.index((column, row))]
    return (value[0], -value[1])


def unpack_beat(beat):
    """Data beat to y[s][a], s the subcarrier in the beat (0 or 1)."""
    return [[(field(beat, 24 * (4 * s + a), 12), field(beat, 24 * (4 * s + a) + 12, 12))
             for a in range(4)] for s in range(2)]


def interpolate(pilots, exponents, coef_set):
    """Wiener interpolation of the group's channel.

    Returns h[l][a] as (re, im), 16-bit two's complement with one fraction
    bit, in sample units: sat16((sum_k c[l][k] * (P_k[a][l] << e_k)) >> 13).
    """
    estimates = [unpack_pilot(payload) for payload in pilots]
    coefficients = unpack_coefficients(coef_set)
    channel = [[None] * 4 for _ in range(2)]
    for layer in range(2):
        for antenna in range(4):
            total_re = 0
            total_im = 0
            for k in range(3):
                product = cmul(coefficients[layer][k], estimates[k][antenna][layer])
                total_re += product[0] << exponents[k]
                total_im += product[1] << exponents[k]
            channel[layer][antenna] = csat((total_re >> H_SHIFT, total_im >> H_SHIFT), 16)
    return channel


def normalization(vector):
    """Left shift that brings the largest 16-bit part of ``vector`` to full scale."""
    bits = 0
    for value in vector:
        for part in value:
            bits |= part ^ (part >> 15)
    return 15 - bits.bit_length()


def scale_down(value, shift):
    """Variable right shift to a 16-bit part; a negative shift saturates by sign."""
    if shift >= 0:
        return sat(value >> shift, WORD)
    if value > 0:
        return (1 << (WORD - 1)) - 1
    if value < 0:
        return -(1 << (WORD - 1))
    return 0


def update(channel, cov):
    """Update engine: two Sherman-Morrison steps and the 2x4 MMSE-IRC filter.

    ``channel`` is interpolate()'s h[l][a], ``cov`` the 256-bit covariance
    inverse. Returns a dict with the filter g[l][a] (16-bit (re, im)), the
    final stage's shifts (one per layer) and every intermediate value, for
    unit tests. Output x_l = sum_a conj(g[l][a]) y[a], scaled by 2**(shift_l).
    """
    diagonal, upper = unpack_covariance(cov)
    exponent = [min(normalization(channel[layer]), NORMALIZE_LIMIT) for layer in range(2)]
    normal = [[(re << exponent[layer], im << exponent[layer]) for re, im in channel[layer]]
              for layer in range(2)]
    cov_exponent = min(normalization([(value, 0) for value in diagonal] + upper),
                       ONE_LIMIT - 2 * max(exponent))
    diagonal = [value << cov_exponent for value in diagonal]
    upper = [(re << cov_exponent, im << cov_exponent) for re, im in upper]

    def times_covariance(vector):
        result = []
        for row in range(4):
            total = (0, 0)
            for column in range(4):
                product = cmul(vector[column], covariance_element(diagonal, upper, row, column))
                total = (total[0] + product[0], total[1] + product[1])
            result.append(csat(cshr(total, U_SHIFT), WORD))
        return result

    first = times_covariance(normal[0])
    second = times_covariance(normal[1])

    one = [1 << (2 * exponent[layer] + cov_exponent + ONE_OFFSET) for layer in range(2)]
    alpha1 = one[0]
    for antenna in range(4):
        alpha1 += cmul_conj(normal[0][antenna], first[antenna])[0]
    recip1 = recip(usat(alpha1 >> RECIP_INPUT_SHIFT, 32))
    half1 = recip1[0] >> 1

    cross = (0, 0)
    for antenna in range(4):
        product = cmul_conj(normal[1][antenna], first[antenna])
        cross = (cross[0] + product[0], cross[1] + product[1])
    bits = (cross[0] ^ (cross[0] >> 63)) | (cross[1] ^ (cross[1] >> 63))
    cross_shift = max(0, bits.bit_length() - (WORD - 1))
    cross_normal = cshr(cross, cross_shift)

    shift_s = 46 + RECIP_INPUT_SHIFT - SCALAR_FRACTION - cross_shift - recip1[1]
    coupling = (scale_down(-(cross_normal[0] * half1), shift_s),
                scale_down(cross_normal[1] * half1, shift_s))

    corrected = []
    for antenna in range(4):
        product = cmul(first[antenna], coupling)
        total = ((second[antenna][0] << SCALAR_FRACTION) + product[0],
                 (second[antenna][1] << SCALAR_FRACTION) + product[1])
        corrected.append(csat(cshr(total, SCALAR_FRACTION), WORD))

    alpha2 = one[1]
    for antenna in range(4):
        alpha2 += cmul_conj(normal[1][antenna], corrected[antenna])[0]
    recip2 = recip(usat(alpha2 >> RECIP_INPUT_SHIFT, 32))
    half2 = recip2[0] >> 1

    shift_t = 46 + RECIP_INPUT_SHIFT - SCALAR_FRACTION - cross_shift - recip2[1]
    back = (scale_down(cross_normal[0] * half2, shift_t),
            scale_down(cross_normal[1] * half2, shift_t))

    residual = []
    for antenna in range(4):
        product = cmul(corrected[antenna], back)
        total = ((first[antenna][0] << SCALAR_FRACTION) - product[0],
                 (first[antenna][1] << SCALAR_FRACTION) - product[1])
        residual.append(csat(cshr(total, SCALAR_FRACTION), WORD))

    filter_first = [csat(cshr((value[0] * half1, value[1] * half1), FILTER_SHIFT), WORD)
                    for value in residual]
    filter_second = [csat(cshr((value[0] * half2, value[1] * half2), FILTER_SHIFT), WORD)
                     for value in corrected]
    shifts = [max(0, OUTPUT_OFFSET - recip1[1] - exponent[0]),
              max(0, OUTPUT_OFFSET - recip2[1] - exponent[1])]
    return {
        "exponent": exponent,
        "cov_exponent": cov_exponent,
        "u1": first,
        "u2": second,
        "alpha1": alpha1,
        "recip1": recip1,
        "a21": cross_normal,
        "a21_shift": cross_shift,
        "s": coupling,
        "v2": corrected,
        "alpha2": alpha2,
        "recip2": recip2,
        "t": back,
        "q": residual,
        "filter": [filter_first, filter_second],
        "shift": shifts,
    }


def apply(filters, beats):
    """Final stage: x_l = sum_a conj(g_l[a]) y[a] for the group's four subcarriers.

    ``filters`` is update()'s result (only "filter" and "shift" are used),
    ``beats`` the two 192-bit data beats. Returns the two 128-bit result words.
    """
    words = []
    for beat in beats:
        data = unpack_beat(beat)
        word = 0
        for subcarrier in range(2):
            for layer in range(2):
                total = (0, 0)
                for antenna in range(4):
                    product = cmul_conj(filters["filter"][layer][antenna], data[subcarrier][antenna])
                    total = (total[0] + product[0], total[1] + product[1])
                shift = filters["shift"][layer]
                value = csat(((total[0] << 8) >> shift, (total[1] << 8) >> shift), 16)
                element = 2 * subcarrier + layer
                word |= (value[0] & 0xFFFF) << (32 * element)
                word |= (value[1] & 0xFFFF) << (32 * element + 16)
        words.append(word)
    return words


def process_group(pilots, exponents, coef_set, cov, beats):
    """One group-symbol through the lane datapath.

    pilots: three 128-bit estimate payloads (DMRS index 0, 1, 2).
    exponents: their three block exponents (0..7).
    coef_set: the symbol's 192-bit coefficient set.
    cov: the resource block's 256-bit covariance inverse.
    beats: the group's two 192-bit data beats.
    Returns [word0, word1], the two 128-bit result words.
    """
    channel = interpolate(pilots, exponents, coef_set)
    return apply(update(channel, cov), beats)


# update engine schedule

LATENCY = 6
RECIP_LATENCY = 11
PRELOAD_STAGE = 3
WRITE_STAGE = 5

A_SOURCES = ["h1[0]", "h1[1]", "h1[2]", "h1[3]", "h2[0]", "h2[1]", "h2[2]", "h2[3]",
             "u1[0]", "u1[1]", "u1[2]", "u1[3]", "v2[0]", "v2[1]", "v2[2]", "v2[3]", "a21"]
B_SOURCES = ["B00", "B11", "B22", "B33", "B01", "B02", "B03", "B12", "B13", "B23",
             "u1[0]", "u1[1]", "u1[2]", "u1[3]", "v2[0]", "v2[1]", "v2[2]", "v2[3]",
             "s", "t", "m1", "m2"]
PRELOADS = ["zero", "one1", "one2", "u2", "u1"]
WRITEBACKS = ["shift18", "shift9", "shift15", "recip", "normalize", "scale1", "scale2"]
DESTINATIONS = ["u1[0]", "u1[1]", "u1[2]", "u1[3]", "u2[0]", "u2[1]", "u2[2]", "u2[3]",
                "v2[0]", "v2[1]", "v2[2]", "v2[3]", "a21", "s", "t", "m"]


class Chain:
    """One accumulation on one engine: terms issued on consecutive cycles."""

    def __init__(self, name, terms, destination, writeback, preload="zero", preload_index=0,
                 subtract=False, scalar=False):
        self.name = name
        self.terms = terms
        self.destination = destination
        self.writeback = writeback
        self.preload = preload
        self.preload_index = preload_index
        self.subtract = subtract
        self.scalar = scalar
        self.start = None
        self.engine = None

    def reads(self, term):
        return [self.terms[term][0], self.terms[term][2]]

    def preload_register(self):
        if self.preload in ("u1", "u2"):
            return "%s[%d]" % (self.preload, self.preload_index)
        return None

    def written(self):
        return "m" if self.writeback == "recip" else self.destination

    def ready_offset(self):
        return RECIP_LATENCY if self.writeback == "recip" else LATENCY


def chains():
    """The update engine's operations for one group-symbol, in program order.

    A term is (A source, conjugate A, B source, conjugate B).
    """
    result = []
    for layer, vector in ((0, "u1"), (1, "u2")):
        for row in range(4):
            terms = []
            for column in range(4):
                if row == column:
                    terms.append(("h%d[%d]" % (layer + 1, column), False, "B%d%d" % (row, row), False))
                elif row < column:
                    terms.append(("h%d[%d]" % (layer + 1, column), False, "B%d%d" % (row, column), False))
                else:
                    terms.append(("h%d[%d]" % (layer + 1, column), False, "B%d%d" % (column, row), True))
            result.append(Chain("%s[%d]" % (vector, row), terms, "%s[%d]" % (vector, row), "shift18"))
    result.append(Chain("alpha1", [("h1[%d]" % a, True, "u1[%d]" % a, False) for a in range(4)],
                        "m", "recip", preload="one1", scalar=True))
    result.append(Chain("a21", [("h2[%d]" % a, True, "u1[%d]" % a, False) for a in range(4)],
                        "a21", "normalize", scalar=True))
    result.append(Chain("s", [("a21", True, "m1", False)], "s", "scale1", subtract=True, scalar=True))
    for a in range(4):
        result.append(Chain("v2[%d]" % a, [("u1[%d]" % a, False, "s", False)], "v2[%d]" % a,
                            "shift9", preload="u2", preload_index=a))
    result.append(Chain("alpha2", [("h2[%d]" % a, True, "v2[%d]" % a, False) for a in range(4)],
                        "m", "recip", preload="one2", scalar=True))
    result.append(Chain("t", [("a21", False, "m2", False)], "t", "scale2", scalar=True))
    for a in range(4):
        result.append(Chain("g2[%d]" % a, [("v2[%d]" % a, False, "m2", False)], "u2[%d]" % a,
                            "shift15"))
    for a in range(4):
        result.append(Chain("q[%d]" % a, [("v2[%d]" % a, False, "t", False)], "u1[%d]" % a,
                            "shift9", preload="u1", preload_index=a, subtract=True))
    for a in range(4):
        result.append(Chain("g1[%d]" % a, [("u1[%d]" % a, False, "m1", False)], "u1[%d]" % a,
                            "shift15"))
    return result


def _produced(chain):
    if chain.writeback == "recip":
        return "m1" if chain.name == "alpha1" else "m2"
    return chain.destination


def schedule(engines):
    """Static schedule of chains() on ``engines`` CMAC engines.

    Chains are placed in priority order (longest path to the end first,
    predecessors before successors), each at its earliest cycle at which its
    operands are ready and an allowed engine is free for all its terms.
    Scalar chains run on engine 0, which holds the normalizer and the
    reciprocal input. Returns (chains, length, release, done): release is the
    last cycle reading the covariance, done the first cycle at which every
    result can be read.
    """
    operations = chains()
    producer_of = {}
    for index, chain in enumerate(operations):
        producer_of.setdefault(_produced(chain), []).append(index)

    def producer(register, before):
        candidates = [index for index in producer_of.get(register, []) if index < before]
        return candidates[-1] if candidates else None

    predecessors = []
    for index, chain in enumerate(operations):
        found = set()
        for term in range(len(chain.terms)):
            for register in chain.reads(term):
                source = producer(register, index)
                if source is not None:
                    found.add(source)
        if chain.preload_register():
            source = producer(chain.preload_register(), index)
            if source is not None:
                found.add(source)
        predecessors.append(found)

    tail = [0] * len(operations)
    for index in reversed(range(len(operations))):
        chain = operations[index]
        successors = [other for other in range(len(operations)) if index in predecessors[other]]
        tail[index] = len(chain.terms) + chain.ready_offset() + max([tail[s] for s in successors] or [0])

    busy = {}
    ready = {}
    placed = set()
    while len(placed) < len(operations):
        candidates = [index for index in range(len(operations))
                      if index not in placed and predecessors[index] <= placed]
        index = max(candidates, key=lambda item: (tail[item], -item))
        chain = operations[index]
        allowed = [0] if chain.scalar else list(range(engines))
        best = None
        start = 0
        while best is None:
            fits = True
            for term in range(len(chain.terms)):
                for register in chain.reads(term):
                    if ready.get(register, 0) > start + term:
                        fits = False
            if chain.preload_register() and ready.get(chain.preload_register(), 0) > start + PRELOAD_STAGE:
                fits = False
            if fits:
                for engine in allowed:
                    if all((engine, start + term) not in busy for term in range(len(chain.terms))):
                        best = engine
                        break
            if best is None:
                start += 1
        chain.start = start
        chain.engine = best
        for term in range(len(chain.terms)):
            busy[(best, start + term)] = index
        ready[_produced(chain)] = start + len(chain.terms) - 1 + chain.ready_offset()
        placed.add(index)

    _check_overwrites(operations)
    release = max(chain.start + term for chain in operations for term in range(len(chain.terms))
                  if any(register.startswith("B") for register in chain.reads(term)))
    done = max(chain.start + len(chain.terms) - 1 + chain.ready_offset() for chain in operations)
    return operations, done + 1, release, done


def _check_overwrites(operations):
    """Every read of a register must happen no later than the cycle of its next write."""
    for index, chain in enumerate(operations):
        target = _produced(chain)
        write = chain.start + len(chain.terms) - 1 + WRITE_STAGE
        if chain.writeback == "recip":
            write = chain.start + len(chain.terms) - 1 + RECIP_LATENCY - 1
        for earlier in operations[:index]:
            for term in range(len(earlier.terms)):
                if target in earlier.reads(term) and earlier.start + term > write:
                    raise AssertionError("%s overwrites %s before %s reads it" % (chain.name, target, earlier.name))
            if earlier.preload_register() == target and earlier.start + PRELOAD_STAGE > write:
                raise AssertionError("%s overwrites %s before %s preloads it" % (chain.name, target, earlier.name))


def control_word(chain, term):
    """Engine control word of one issued term (see eq_update_engine for the fields)."""
    a_source, a_conjugate, b_source, b_conjugate = chain.terms[term]
    fields = [
        (1, 1),
        (A_SOURCES.index(a_source), 5),
        (int(a_conjugate), 1),
        (B_SOURCES.index(b_source), 5),
        (int(b_conjugate), 1),
        (int(term == 0), 1),
        (int(term == len(chain.terms) - 1), 1),
        (int(chain.subtract), 1),
        (PRELOADS.index(chain.preload), 3),
        (chain.preload_index, 2),
        (WRITEBACKS.index(chain.writeback), 3),
        (DESTINATIONS.index(chain.destination), 4),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | value
    return word


CONTROL_BITS = 28


def schedule_table(engines):
    """Rows (cycle, [operation per engine]) of the schedule, for the chapter."""
    operations, length, release, done = schedule(engines)
    rows = []
    for cycle in range(length):
        row = []
        for engine in range(engines):
            text = ""
            for chain in operations:
                if chain.engine == engine and chain.start <= cycle < chain.start + len(chain.terms):
                    term = cycle - chain.start
                    if len(chain.terms) > 1:
                        text = "%s term %d" % (chain.name, term)
                    else:
                        text = chain.name
            row.append(text)
        rows.append((cycle, row))
    return rows, length, release, done


def print_program():
    lines = []
    lines.append("// generated by model/lane.py --program from the update engine's schedule; do not edit")
    lines.append("module eq_ue_program #(")
    lines.append("  parameter int CMAC_ENGINES = 2")
    lines.append(") (")
    lines.append("  input  logic [6:0]                           step,")
    lines.append("  output logic [2:0][%d:0]                     control," % (CONTROL_BITS - 1))
    lines.append("  output logic                                 release_group,")
    lines.append("  output logic                                 done")
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    control = '0;")
    lines.append("    release_group = 1'b0;")
    lines.append("    done = 1'b0;")
    for engines in (1, 2, 3):
        operations, length, release, finish = schedule(engines)
        keyword = "if" if engines == 1 else "end else if"
        lines.append("    %s (CMAC_ENGINES == %d) begin" % (keyword, engines))
        lines.append("      release_group = (step == 7'd%d);" % release)
        lines.append("      done = (step == 7'd%d);" % finish)
        lines.append("      case (step)")
        for cycle in range(length):
            entries = []
            for chain in operations:
                for term in range(len(chain.terms)):
                    if chain.start + term == cycle:
                        entries.append((chain.engine, control_word(chain, term), chain.name, term))
            if not entries:
                continue
            entries.sort()
            lines.append("        7'd%d: begin" % cycle)
            for engine, word, name, term in entries:
                lines.append("          control[%d] = %d'h%07x;" % (engine, CONTROL_BITS, word))
            lines.append("        end")
        lines.append("        default: begin")
        lines.append("        end")
        lines.append("      endcase")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def print_schedule_rst(engines):
    """The schedule as a reStructuredText simple table, for the chapter."""
    rows, length, release, done = schedule_table(engines)
    operations = schedule(engines)[0]
    notes = {release: ["covariance released"], done: ["filter complete"]}
    for chain in operations:
        if chain.writeback == "recip":
            name = "m1" if chain.name == "alpha1" else "m2"
            last = chain.start + len(chain.terms) - 1
            notes.setdefault(last + WRITE_STAGE + 1, []).append("reciprocal of %s starts" % chain.name)
            notes.setdefault(last + RECIP_LATENCY, []).append("%s ready" % name)
    widths = [5] + [15] * engines + [40]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    out.append("  ".join(text.ljust(width) for text, width in
                         zip(["cycle"] + ["engine %d" % engine for engine in range(engines)] + ["event"], widths)).rstrip())
    out.append(rule)
    for cycle, row in rows:
        note = ", ".join(notes.get(cycle, []))
        if not any(row) and not note:
            continue
        cells = [str(cycle)] + [text or ".." for text in row] + [note]
        out.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


# self-test against floating point

def _gauss(rng, scale):
    return complex(rng.gauss(0, scale), rng.gauss(0, scale)) / math.sqrt(2)


def _quantize_pilot(values):
    """Complex values per element k = 4l + a to (payload, exponent)."""
    peak = max(max(abs(v.real), abs(v.imag)) for v in values)
    exponent = 0
    while exponent < 7 and peak / (1 << exponent) > 127:
        exponent += 1
    payload = 0
    for k, value in enumerate(values):
        re = sat(int(round(value.real / (1 << exponent))), 8)
        im = sat(int(round(value.imag / (1 << exponent))), 8)
        payload |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * k)
    return payload, exponent


def random_group(rng, channel_level=None, noise_level=None, interference_level=None):
    """A realistic random group-symbol: (pilots, exponents, coef_set, cov, beats)."""
    if channel_level is None:
        channel_level = 2 ** rng.uniform(6, 10)
    if noise_level is None:
        noise_level = 2 ** rng.uniform(4, 8)
    if interference_level is None:
        interference_level = 2 ** rng.uniform(4, 10)
    channel = [[_gauss(rng, channel_level) for _ in range(2)] for _ in range(4)]
    drift = [[[_gauss(rng, channel_level * 0.1) for _ in range(2)] for _ in range(4)] for _ in range(3)]
    pilots = []
    exponents = []
    for k in range(3):
        values = [channel[a][l] + drift[k][a][l] for l in range(2) for a in range(4)]
        payload, exponent = _quantize_pilot(values)
        pilots.append(payload)
        exponents.append(exponent)
    coef_set = 0
    for layer in range(2):
        weights = [rng.uniform(-0.3, 1.2) for _ in range(3)]
        total = sum(weights)
        for k in range(3):
            value = weights[k] / total + _gauss(rng, 0.05)
            re = sat(int(round(value.real * 16384)), 16)
            im = sat(int(round(value.imag * 16384)), 16)
            coef_set |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * (3 * layer + k))

    interferer = [_gauss(rng, interference_level) for _ in range(4)]
    regularization = min(65535, max(128, int(noise_level ** 2)))
    covariance = [[complex(regularization if i == j else 0) for j in range(4)] for i in range(4)]
    for _ in range(3):
        z = _gauss(rng, 1.0)
        residual = [interferer[a] * z + _gauss(rng, noise_level) for a in range(4)]
        for i in range(4):
            for j in range(4):
                covariance[i][j] += residual[i] * residual[j].conjugate() / 4
    inverse = _invert(covariance)
    cov = 0
    for i in range(4):
        cov |= (sat(int(round(inverse[i][i].real * 2 ** 21)), 16) & 0xFFFF) << (16 * i)
    for m, (i, j) in enumerate(OFF_DIAGONAL):
        re = sat(int(round(inverse[i][j].real * 2 ** 21)), 16)
        im = sat(int(round(inverse[i][j].imag * 2 ** 21)), 16)
        cov |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (64 + 32 * m)

    beats = []
    for _ in range(2):
        beat = 0
        for s in range(2):
            symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2) for _ in range(2)]
            z = _gauss(rng, 1.0)
            for a in range(4):
                value = (channel[a][0] * symbols[0] + channel[a][1] * symbols[1]
                         + interferer[a] * z + _gauss(rng, noise_level))
                re = sat(int(round(value.real)), 12)
                im = sat(int(round(value.imag)), 12)
                beat |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * (4 * s + a))
        beats.append(beat)
    return pilots, exponents, coef_set, cov, beats


def _invert(matrix):
    size = len(matrix)
    work = [list(row) + [complex(1 if i == j else 0) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot] = work[pivot], work[column]
        factor = work[column][column]
        work[column] = [value / factor for value in work[column]]
        for row in range(size):
            if row != column:
                scale = work[row][column]
                work[row] = [a - scale * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def reference(pilots, exponents, coef_set, cov, beats):
    """Floating-point MMSE-IRC from the same integer inputs: x[beat][s][l]."""
    estimates = [unpack_pilot(payload) for payload in pilots]
    coefficients = unpack_coefficients(coef_set)
    channel = [[0j] * 2 for _ in range(4)]
    for a in range(4):
        for l in range(2):
            for k in range(3):
                c = complex(*coefficients[l][k]) / 16384
                p = complex(*estimates[k][a][l]) * (1 << exponents[k])
                channel[a][l] += c * p
    diagonal, upper = unpack_covariance(cov)
    inverse = [[complex(*covariance_element(diagonal, upper, i, j)) / 2 ** 21 for j in range(4)]
               for i in range(4)]
    interference = _invert(inverse)
    total = [[interference[i][j] + sum(channel[i][l] * channel[j][l].conjugate() for l in range(2))
              for j in range(4)] for i in range(4)]
    corrected = _invert(total)
    filters = [[sum(channel[i][l].conjugate() * corrected[i][j] for i in range(4)) for j in range(4)]
               for l in range(2)]
    result = []
    for beat in beats:
        data = unpack_beat(beat)
        result.append([[sum(filters[l][a] * complex(*data[s][a]) for a in range(4)) for l in range(2)]
                       for s in range(2)])
    return result


def unpack_result(word):
    """Result word to x[s][l] as complex values (12 fraction bits removed)."""
    return [[complex(field(word, 32 * (2 * s + l), 16), field(word, 32 * (2 * s + l) + 16, 16)) / 4096
             for l in range(2)] for s in range(2)]


def error_db(count=300, seed=1, **levels):
    rng = random.Random(seed)
    error = 0.0
    power = 0.0
    for _ in range(count):
        group = random_group(rng, **levels)
        words = process_group(*group)
        exact = reference(*group)
        for beat in range(2):
            fixed = unpack_result(words[beat])
            for s in range(2):
                for l in range(2):
                    error += abs(fixed[s][l] - exact[beat][s][l]) ** 2
                    power += abs(exact[beat][s][l]) ** 2
    return 10 * math.log10(error / power)


def selftest():
    """Prints the fixed-point error against floating point; fails above -25 dB."""
    cases = [
        ("mixed levels", {}),
        ("strong channel, low noise", {"channel_level": 2 ** 10, "noise_level": 2 ** 4, "interference_level": 2 ** 10}),
        ("weak channel, high noise", {"channel_level": 2 ** 6, "noise_level": 2 ** 8, "interference_level": 2 ** 6}),
        ("no interference", {"interference_level": 1.0}),
    ]
    worst = -1000.0
    for name, levels in cases:
        value = error_db(**levels)
        worst = max(worst, value)
        print("selftest %-28s error %6.1f dB" % (name, value))
    for engines in (1, 2, 3):
        operations, length, release, done = schedule(engines)
        print("schedule engines %d: release %d, filter complete %d" % (engines, release, done))
    if worst > -25.0:
        print("FAIL worst error %.1f dB is above -25 dB" % worst)
        return False
    print("PASS worst error %.1f dB" % worst)
    return True


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(0 if selftest() else 1)
    if "--program" in sys.argv:
        sys.stdout.write(print_program())
        sys.exit(0)
    if "--schedule" in sys.argv:
        sys.stdout.write(print_schedule_rst(int(sys.argv[sys.argv.index("--schedule") + 1])))
        sys.exit(0)
    print("usage: lane.py --selftest | --program | --schedule ENGINES")
    sys.exit(2)
