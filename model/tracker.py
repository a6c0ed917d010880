"""Bit-exact model of the tracker partition (eq_tracker).

The whole-block model feeds every pilot word of a slot to Tracker.feed(), in
the order the channel estimator sends them, and then reads the slot's 14
coefficient sets with slot_sets() and each resource block's covariance inverse
with covariance(rb).  The integer arithmetic here is the definition that the
RTL matches bit for bit.

Two programs do the arithmetic: the coefficient solver and the covariance
builder.  The solver's is a short list of multiply-accumulate instructions
(SOLVER_PROGRAM below) on a complex register file, which the RTL runs on an
engine.  The builder's is a list of complex products in block floating point
(REGULARIZATION_PROGRAM and BLOCK_PROGRAM), which the RTL issues on a
datapath of the builder's own, the block program's two phases interleaved
across blocks (BODY_PROGRAM).  The model executes each list in order, so the
program text is the algorithm.

Run `python3 model/tracker.py --selftest` for the accuracy checks and
`python3 model/tracker.py --write-rtl` to regenerate the program and table
modules in rtl/.
"""

import math
import os
import sys

try:
    from .fixed import recip, sat, wrap
except ImportError:
    from fixed import recip, sat, wrap


BLOCKS = 217
GROUPS = 651
SYMBOLS = 14
DMRS_SYMBOLS = (2, 7, 11)
LAG_OF_INDEX = (5, 5, 4)
THETA_STEPS = 64
THETA_MAX = 0.363
WIDE_BITS = 48
ACC_BITS = 56
REG_BITS = 24


# pilot word fields

def word_fields(word):
    """Split a 144-bit pilot word into (kind, dmrs, group, exponent, payload)."""
    return ((word >> 143) & 1, (word >> 141) & 3, (word >> 131) & 0x3FF,
            (word >> 128) & 7, word & ((1 << 128) - 1))


def estimate_elements(payload):
    """Element [layer][antenna] of an estimate payload as (re, im) mantissas."""
    elements = [[None] * 4 for _ in range(2)]
    for layer in range(2):
        for antenna in range(4):
            k = 4 * layer + antenna
            elements[layer][antenna] = (wrap(payload >> (16 * k), 8),
                                        wrap(payload >> (16 * k + 8), 8))
    return elements


def residual_elements(payload):
    """Antenna a of a residual payload as (re, im), 16-bit two's complement."""
    return [(wrap(payload >> (32 * a), 16), wrap(payload >> (32 * a + 16), 16))
            for a in range(4)]


# doppler reference format

def quantize_reference(sums):
    """Quantize a block's summed estimate to the stored reference.

    sums[layer][antenna] are (re, im) sums of mantissa << exponent over the
    block's three words.  Each layer keeps 7-bit mantissas and a shift E
    (0 to 10) chosen as the smallest that fits every part of the layer.
    """
    mantissas = []
    shifts = []
    for layer in range(2):
        merged = 0
        for value in sums[layer]:
            for part in value:
                merged |= part if part >= 0 else ~part
        shift = max(0, merged.bit_length() - 6)
        shifts.append(shift)
        mantissas.append([(v[0] >> shift, v[1] >> shift) for v in sums[layer]])
    return mantissas, shifts


def reference_power(mantissas, shifts, layer):
    return sum((re * re + im * im) << (2 * shifts[layer])
               for re, im in mantissas[layer])


def pack_reference(mantissas, shifts):
    """128-bit Doppler state word: per layer l, bits 64l+55:64l hold the
    antennas' 7-bit (re, im) at 14a, and bits 64l+59:64l+56 hold E."""
    word = 0
    for layer in range(2):
        for antenna in range(4):
            re, im = mantissas[layer][antenna]
            base = 64 * layer + 14 * antenna
            word |= (re & 0x7F) << base
            word |= (im & 0x7F) << (base + 7)
        word |= shifts[layer] << (64 * layer + 56)
    return word


def unpack_reference(word):
    mantissas = []
    shifts = []
    for layer in range(2):
        row = []
        for antenna in range(4):
            base = 64 * layer + 14 * antenna
            row.append((wrap(word >> base, 7), wrap(word >> (base + 7), 7)))
        mantissas.append(row)
        shifts.append((word >> (64 * layer + 56)) & 0xF)
    return mantissas, shifts


# theta tables

def theta_value(index):
    return index * THETA_MAX / (THETA_STEPS - 1)


def _q20(value):
    return int(math.floor(value * (1 << 20) + 0.5))


THETA_ROTATION = [(_q20(math.cos(theta_value(k))), _q20(math.sin(theta_value(k))))
                  for k in range(THETA_STEPS)]


def _ratio(k):
    theta = theta_value(k)
    return math.cos(5 * theta) / math.cos(4 * theta)


THETA_BOUNDARY = [_q20((_ratio(j) + _ratio(j + 1)) / 2) for j in range(THETA_STEPS - 1)]

# the RTL finds the count by a binary search over the boundaries, which gives
# the same index only while the boundaries fall strictly.
assert all(high > low for high, low in zip(THETA_BOUNDARY, THETA_BOUNDARY[1:]))


def theta_index(ratio, real4):
    """Candidate index from q = Re rho5 / Re rho4 (Q3.20): the number of
    boundaries above q, or the last candidate when Re rho4 is not positive."""
    if real4 <= 0:
        return THETA_STEPS - 1
    return sum(1 for boundary in THETA_BOUNDARY if ratio < boundary)


# sequencer instruction set

class Instr:
    """One sequencer instruction.  See doc/tracker.rst, Sequencer."""

    __slots__ = ('op', 'shape', 'signs', 'acc', 'a', 'b', 'write', 'dst', 'shift',
                 'var', 'shreg', 'satw', 'real', 'est', 'wait', 'event', 'drain',
                 'tclr', 'loop', 'jump', 'target', 'label')

    def __init__(self, **fields):
        self.op = 'ctl'
        self.shape = 0
        self.signs = (0, 0, 0, 0)
        self.acc = 'set'
        self.a = 0
        self.b = 0
        self.write = 'none'
        self.dst = 0
        self.shift = 0
        self.var = False
        self.shreg = 0
        self.satw = 24
        self.real = False
        self.est = False
        self.wait = 0
        self.event = 0
        self.drain = False
        self.tclr = False
        self.loop = False
        self.jump = False
        self.target = 0
        self.label = None
        for key, value in fields.items():
            setattr(self, key, value)


# product shapes: complex, element-wise, cross, add
SHAPE_COMPLEX, SHAPE_ELEMENT, SHAPE_CROSS, SHAPE_ADD = range(4)

MODES = {
    'ab': (SHAPE_COMPLEX, (1, -1, 1, 1)),
    'abc': (SHAPE_COMPLEX, (1, 1, -1, 1)),      # a * conj(b)
    'acb': (SHAPE_COMPLEX, (1, 1, 1, -1)),      # conj(a) * b
    'acbc': (SHAPE_COMPLEX, (1, -1, -1, -1)),   # conj(a) * conj(b)
    'areal': (SHAPE_COMPLEX, (1, 0, 0, 1)),     # a * re(b)
    'rr': (SHAPE_COMPLEX, (1, 0, 0, 0)),        # re(a) * re(b), real
    'dot': (SHAPE_COMPLEX, (1, 1, 0, 0)),       # re(a conj(b)), real
    'elem': (SHAPE_ELEMENT, (1, 1, 0, 0)),      # (re a re b, im a im b)
    'cross': (SHAPE_CROSS, (1, 1, 0, 0)),       # (re a im b, im a re b)
    'add': (SHAPE_ADD, (1, 1, 0, 0)),           # a + b
    'sub': (SHAPE_ADD, (1, -1, 0, 0)),          # a - b
}


class Assembler:
    def __init__(self):
        self.code = []
        self.labels = {}

    def label(self, name):
        self.labels[name] = len(self.code)

    def mac(self, mode, a, b, acc='set', dst=None, shift=0, var=None, satw=24,
            real=False, est=False, rcp=None):
        shape, signs = MODES[mode]
        instr = Instr(op='mac', shape=shape, signs=signs, acc=acc, a=a, b=b,
                      satw=satw, real=real, est=est)
        self._write(instr, dst, shift, var, rcp)
        self.code.append(instr)

    def wide(self, index, acc='set', dst=None, shift=0, var=None, rcp=None):
        instr = Instr(op='ldw', a=index, acc=acc)
        self._write(instr, dst, shift, var, rcp)
        self.code.append(instr)

    def theta(self, ratio, real4, layer):
        self.code.append(Instr(op='theta', a=ratio, b=real4, dst=layer, est=True))

    def ctl(self, wait=0, event=0, drain=False, tclr=False, loop=None, jump=None):
        instr = Instr(op='ctl', wait=wait, event=event, drain=drain, tclr=tclr)
        if loop is not None:
            instr.loop = True
            instr.target = loop
        if jump is not None:
            instr.jump = True
            instr.target = jump
        self.code.append(instr)

    @staticmethod
    def _write(instr, dst, shift, var, rcp):
        if rcp is not None:
            instr.write = 'rcp'
            instr.dst = dst
            instr.shreg = rcp
        elif dst is not None:
            instr.write = 'store'
            instr.dst = dst
            instr.shift = shift
            if var is not None:
                instr.var = True
                instr.shreg = var

    def resolve(self):
        for instr in self.code:
            if isinstance(instr.target, str):
                instr.target = self.labels[instr.target]
        return self.code


def store_value(acc, shift, satw):
    """Round half up, shift right (left when negative) and saturate."""
    if shift > 0:
        shift = min(shift, 56)
        value = (acc + (1 << (shift - 1))) >> shift
    else:
        value = acc << min(-shift, 24)
    return sat(value, satw)


def reciprocal_of(value):
    """Normalized reciprocal of a positive accumulator value.

    Returns (m, z) with 1/value close to m * 2**(z - 71); (0, 0) when the
    value is not positive.  z is the count of leading zeros in 56 bits.
    """
    if value <= 0:
        return 0, 0
    zeros = ACC_BITS - value.bit_length()
    mantissa, _ = recip(((value << zeros) >> 24) & 0xFFFFFFFF)
    return mantissa, zeros


LAG_OPERAND = 96
SOLVER_WAIT_SLOT, SOLVER_WAIT_ROOM = 1, 2
SOLVER_EVENT_RELEASE, SOLVER_EVENT_SET = 1, 2


class Sequencer:
    """Executes a program in order.  The RTL's scoreboard makes its timing
    invisible, so in-order execution gives the same values."""

    def __init__(self, program, registers, special, wide=None, lag_base=(0, 0)):
        self.program = program
        self.reg = [(0, 0)] * registers
        self.special = special
        self.wide = wide
        self.lag_base = lag_base
        self.acc = (0, 0)
        self.shreg = [0] * 4
        self.index = [0, 0]
        self.count = 0
        self.pc = 0
        self.frozen = False
        self.outputs = {}

    def operand(self, source):
        """Returns ((re, im), conj) for a source index."""
        if source < 64:
            return self.reg[source], False
        if source >= LAG_OPERAND:
            layer = (source >> 2) & 1
            lag = self.count - DMRS_SYMBOLS[source & 3]
            return self.reg[self.lag_base[layer] + abs(lag)], lag < 0
        return self.special(self, source), False

    def run(self, handler):
        """Runs until handler returns False for a wait or event."""
        while True:
            instr = self.program[self.pc]
            if instr.op == 'ctl':
                if instr.wait and not handler('wait', instr.wait):
                    return
                if instr.event:
                    handler('event', instr.event)
                if instr.tclr:
                    self.count = 0
                if instr.loop:
                    self.count += 1
                    if self.count < SYMBOLS:
                        self.pc = instr.target
                        continue
                if instr.jump:
                    self.pc = instr.target
                    continue
                self.pc += 1
                continue
            self.execute(instr)
            self.pc += 1

    def execute(self, instr):
        if instr.op == 'theta':
            ratio, _ = self.operand(instr.a)
            real4, _ = self.operand(instr.b)
            if not (instr.est and self.frozen):
                self.index[instr.dst] = theta_index(ratio[0], real4[0])
            return
        if instr.op == 'ldw':
            product = self.wide(instr.a)
        else:
            a, conj_a = self.operand(instr.a)
            b, conj_b = self.operand(instr.b)
            assert not conj_a
            signs = list(instr.signs)
            if conj_b:
                signs[1] = -signs[1]
                signs[2] = -signs[2]
            if instr.shape == SHAPE_COMPLEX:
                product = (signs[0] * a[0] * b[0] + signs[1] * a[1] * b[1],
                           signs[2] * a[0] * b[1] + signs[3] * a[1] * b[0])
            elif instr.shape == SHAPE_ELEMENT:
                product = (signs[0] * a[0] * b[0], signs[1] * a[1] * b[1])
            elif instr.shape == SHAPE_CROSS:
                product = (signs[0] * a[0] * b[1], signs[1] * a[1] * b[0])
            else:
                product = (a[0] + signs[1] * b[0], a[1] + signs[1] * b[1])
        if instr.acc == 'set':
            acc = product
        elif instr.acc == 'add':
            acc = (self.acc[0] + product[0], self.acc[1] + product[1])
        else:
            acc = (self.acc[0] - product[0], self.acc[1] - product[1])
        self.acc = (wrap(acc[0], ACC_BITS), wrap(acc[1], ACC_BITS))
        if instr.write == 'rcp':
            mantissa, zeros = reciprocal_of(self.acc[0])
            self.reg[instr.dst] = (mantissa, 0)
            self.shreg[instr.shreg] = zeros
        elif instr.write == 'store':
            if instr.est and self.frozen:
                return
            shift = instr.shift - (self.shreg[instr.shreg] if instr.var else 0)
            value = (store_value(self.acc[0], shift, instr.satw),
                     0 if instr.real else store_value(self.acc[1], shift, instr.satw))
            if instr.dst < 64:
                self.reg[instr.dst] = value
            else:
                self.outputs[instr.dst] = value


# coefficient solver program

ONE20 = 64          # (2**20, 0)
Q20 = 65            # (2**20 + (cfg_wiener_noise << 6), 0), q in Q3.20
ZERO = 66
ROTATION0 = 67      # (cos, sin) of the layer's theta candidate
ROTATION1 = 68
SOLVER_OUT = 64     # coefficient staging, element 3l + k

# wide inputs per layer l at 4l + n
WIDE_C5, WIDE_C4, WIDE_N5, WIDE_N4 = range(4)

# solver registers, layer l at SOLVER_BANK * l + n
R_TAB = 0           # r(0) .. r(11)
R_A00, R_A11, R_A22, R_A01, R_A02, R_A12 = 12, 13, 14, 15, 16, 17
R_WEIGHT = 18       # (1, beta), kept across slots
R_MDET = 19
R_PARTIAL = 20      # three partial sums, and temporaries before the symbol loop
R_QINV = 23         # mantissa of 1 / q, layer 0 bank only
SOLVER_BANK = 24


def _lag(layer, index):
    return LAG_OPERAND + 4 * layer + index


def build_solver():
    asm = Assembler()
    g = lambda layer, n: SOLVER_BANK * layer + n
    for layer in range(2):
        asm.mac('add', ONE20, ZERO, dst=g(layer, R_WEIGHT))
        asm.mac('add', ONE20, ZERO, dst=g(layer, R_TAB))
    asm.label('slot')
    asm.ctl(wait=SOLVER_WAIT_SLOT)

    # normalized correlations, temporaries in the adjugate slots
    rho5 = lambda l: g(l, R_A00)
    rho4 = lambda l: g(l, R_A11)
    m5 = lambda l: g(l, R_A22)
    m4 = lambda l: g(l, R_A01)
    scaled5 = lambda l: g(l, R_PARTIAL)
    scaled4 = lambda l: g(l, R_PARTIAL + 1)
    for layer in range(2):
        asm.wide(4 * layer + WIDE_N5, dst=m5(layer), rcp=2 * layer)
        asm.wide(4 * layer + WIDE_N4, dst=m4(layer), rcp=2 * layer + 1)
    for layer in range(2):
        asm.wide(4 * layer + WIDE_C5, dst=scaled5(layer), shift=33, var=2 * layer)
        asm.wide(4 * layer + WIDE_C4, dst=scaled4(layer), shift=33, var=2 * layer + 1)
    for layer in range(2):
        asm.mac('areal', scaled5(layer), m5(layer), dst=rho5(layer), shift=17)
        asm.mac('areal', scaled4(layer), m4(layer), dst=rho4(layer), shift=17)
    asm.ctl(event=SOLVER_EVENT_RELEASE, drain=True)

    # theta candidate from the ratio of the real parts
    minv = lambda l: g(l, R_A12)
    ratio = lambda l: g(l, R_A01)
    for layer in range(2):
        asm.mac('add', rho4(layer), ZERO, dst=minv(layer), rcp=2 * layer)
    for layer in range(2):
        asm.mac('rr', rho5(layer), minv(layer), dst=ratio(layer), shift=51, var=2 * layer)
    for layer in range(2):
        asm.theta(ratio(layer), rho4(layer), layer)

    # rotation powers, in the r table until r(tau) replaces them
    z = lambda l, tau: (ROTATION0 + l) if tau == 1 else g(l, R_TAB + tau)
    tree = ((2, 1, 1), (3, 2, 1), (4, 2, 2), (5, 4, 1), (6, 3, 3), (7, 4, 3),
            (8, 4, 4), (9, 8, 1), (10, 5, 5), (11, 8, 3))
    for tau, left, right in tree:
        for layer in range(2):
            asm.mac('ab', z(layer, left), z(layer, right), dst=z(layer, tau), shift=20)

    # beta by least squares, with the common scale of the real parts removed
    xa = lambda l: g(l, R_PARTIAL)
    cs = lambda l: g(l, R_PARTIAL + 1)
    dn = lambda l: g(l, R_PARTIAL + 2)
    mb = lambda l: g(l, R_A01)
    bt = lambda l: g(l, R_A12)
    for layer in range(2):
        asm.mac('elem', rho4(layer), z(layer, 4))
        asm.mac('elem', rho5(layer), z(layer, 5), acc='add', dst=xa(layer), shift=20)
        asm.mac('elem', z(layer, 4), z(layer, 4))
        asm.mac('elem', z(layer, 5), z(layer, 5), acc='add', dst=cs(layer), shift=20)
    for layer in range(2):
        asm.mac('cross', xa(layer), cs(layer), dst=dn(layer), shift=20)
    for layer in range(2):
        asm.mac('add', dn(layer), ZERO, dst=mb(layer), rcp=2 * layer)
    for layer in range(2):
        asm.mac('cross', dn(layer), mb(layer), dst=bt(layer), shift=51, var=2 * layer,
                satw=21, est=True)
    for layer in range(2):
        asm.mac('add', ONE20, bt(layer), dst=g(layer, R_WEIGHT), est=True)

    # r(tau) = (cos tau theta, beta sin tau theta)
    # the reciprocal of q issues ahead of r(11), so that SH[1] = 35 - E, with
    # E the exponent of q, is written before the adjugate's first store
    for tau in range(1, 12):
        if tau == 11:
            asm.mac('add', Q20, ZERO, dst=R_QINV, rcp=1)
        for layer in range(2):
            asm.mac('elem', z(layer, tau), g(layer, R_WEIGHT), dst=g(layer, R_TAB + tau),
                    shift=20)

    # adjugate and determinant of Rpp + noise
    # the adjugate is kept at 2**(20 - E), so that q**2 up to 25 fits in 24 bits
    b = lambda l: g(l, R_TAB + 5)
    c = lambda l: g(l, R_TAB + 9)
    e = lambda l: g(l, R_TAB + 4)
    for layer in range(2):
        for target, vector in ((R_A00, e), (R_A11, c), (R_A22, b)):
            asm.mac('rr', Q20, Q20)
            asm.mac('dot', vector(layer), vector(layer), acc='sub', dst=g(layer, target),
                    shift=55, var=1, real=True)
    for layer in range(2):
        asm.mac('abc', c(layer), e(layer))
        asm.mac('areal', b(layer), Q20, acc='sub', dst=g(layer, R_A01), shift=55, var=1)
        asm.mac('ab', b(layer), e(layer))
        asm.mac('areal', c(layer), Q20, acc='sub', dst=g(layer, R_A02), shift=55, var=1)
        asm.mac('abc', c(layer), b(layer))
        asm.mac('areal', e(layer), Q20, acc='sub', dst=g(layer, R_A12), shift=55, var=1)
    for layer in range(2):
        asm.mac('rr', Q20, g(layer, R_A00))
        asm.mac('dot', b(layer), g(layer, R_A01), acc='add')
        asm.mac('dot', c(layer), g(layer, R_A02), acc='add', dst=g(layer, R_MDET),
                rcp=2 * layer)

    # coefficient sets, one per symbol
    asm.ctl(tclr=True)
    asm.label('symbol')
    adjugate = ((R_A00, R_A01, R_A02), (R_A01, R_A11, R_A12), (R_A02, R_A12, R_A22))
    partial = lambda l, k: g(l, R_PARTIAL + k)
    for layer in range(2):
        for k in range(3):
            for j in range(3):
                mode = 'acb' if j < k else 'ab'
                last = j == 2
                asm.mac(mode, g(layer, adjugate[k][j]), _lag(layer, j),
                        acc='set' if j == 0 else 'add',
                        dst=partial(layer, k) if last else None,
                        shift=35, var=2 * layer if last else None)
    for layer in range(2):
        for k in range(3):
            asm.mac('areal', partial(layer, k), g(layer, R_MDET),
                    dst=SOLVER_OUT + 3 * layer + k, shift=22, satw=16)
    asm.ctl(wait=SOLVER_WAIT_ROOM, event=SOLVER_EVENT_SET, drain=True)
    asm.ctl(loop='symbol')
    asm.ctl(jump='slot')
    return asm.resolve()


# covariance builder

# The builder forms B = (I - E' G**-1 E'**H) / d, the Woodbury form of the
# inverse of R = d I + (1/4) sum of e e**H, with E' = E / 2 and
# G = d I + E'**H E'.  Scaled by 4 throughout, G = D I + E**H E with D = 4 d
# and the residual parts as integers.  G is factored by Gram-Schmidt on the
# columns of [E; sqrt(D) I], so that every pivot g is a squared length:
#
#   g1 = D + |e1|**2, l2 = e1**H e2 / g1, l3 = e1**H e3 / g1,
#   q2 = e2 - l2 e1, a3 = e3 - l3 e1, g2 = |q2|**2 + D (1 + |l2|**2),
#   l32 = (q2**H a3 + D conj(l2) l3) / g2, q3 = a3 - l32 q2,
#   y = l32 l2 - l3, g3 = |q3|**2 + D (1 + |l32|**2 + |y|**2),
#
# and with q1 = e1 and h = 2**21 / (d g) the output is
# 2**21 B = (2**21 / d) I - sum over k of (q_k h_k) q_k**H.
#
# Every value is held as a complex mantissa m with one exponent x for both
# parts, m 2**x.  A store rounds the accumulator to a 32-bit mantissa and
# keeps it as a rounded 24-bit upper part h and a signed 8-bit lower part l.
# Operand a of a product is read at 32 bits, h 2**8 + l at x - 8, with l taken
# as 0 unless the slot reads it (a_wide).  Operand b is h at x or, in a slot of
# its own, l at x - 8.  A product is exact and enters the accumulator shifted
# by its exponent less the group's anchor, truncated below the anchor.
#
# A block runs in two phases.  Phase A forms the pivots, the coefficients,
# q2, q3 and the scales h, and phase B the s_k and the outputs.  The builder
# repeats one body in which phase B of a block is interleaved with phase A of
# the next.  The values that phase A leaves for phase B (q2, q3 and h) are
# kept in two banks, phase A of a block writing the bank of the block's
# parity, and phase B reads the first residual from a copy taken as phase A
# ends, so that the next block's residuals can load.

BUILDER_ACC_BITS = 60
PRODUCT_BITS = 58
SHIFT_LEFT_LIMIT = 7
EXPONENT_BITS = 8
WFIX_BITS = 27

# registers; the coefficients l2 and l3 and the numerator of l32 are formed in
# place, from e1**H e2, e1**H e3 and q2**H a3 + D conj(l2) l3
(R_G, R_R0, R_V, R_W, R_L2, R_L3, R_N, R_H1, R_H2, R_H3) = range(10)
R_Q2 = 10           # q2, antenna i at 10 + i
R_Q3 = 14           # a3, then q3 in place
R_DL = 18           # D l2, then D l32
R_DY = 19
R_Y = 20
R_S = 21            # s_k of a row, bank b at 21 + 3b + k - 1
BUILDER_REGISTERS = 27
# registers that keep the lower part l
WIDE_REGISTERS = (R_G, R_V, R_W, R_L2, R_L3, R_N)
# registers that phase A writes and phase B reads; their second bank follows
# the other registers, in this order
BANKED_REGISTERS = (R_H1, R_H2, R_H3) + tuple(range(R_Q2, R_Q2 + 8))
PHYSICAL_REGISTERS = BUILDER_REGISTERS + len(BANKED_REGISTERS)


def physical(register, bank):
    if bank and register in BANKED_REGISTERS:
        return BUILDER_REGISTERS + BANKED_REGISTERS.index(register)
    return register


# other operand sources: residual k of the block, antenna i, then D and one,
# and the copy of the first residual that phase B reads
S_RESIDUAL = 32
S_D = 44
S_ONE = 45
S_FIRST = 46

# sources of each operand, and those read at 32 bits or by their lower part,
# so that each read multiplexer takes only these
A_SOURCES = ((R_G, R_V, R_W, R_L2, R_L3, R_N, R_H1, R_H2, R_H3, R_DL, R_DY)
             + tuple(range(R_Q3, R_Q3 + 4)) + tuple(range(R_S, R_S + 6))
             + tuple(range(S_RESIDUAL + 4, S_RESIDUAL + 12)) + (S_D, S_ONE))
A_WIDE = WIDE_REGISTERS
B_SOURCES = ((R_R0, R_V, R_L2, R_L3, R_N, R_Y) + tuple(range(R_Q2, R_Q2 + 8))
             + tuple(range(S_RESIDUAL, S_RESIDUAL + 4)) + (S_ONE,)
             + tuple(range(S_FIRST, S_FIRST + 4)))
B_LOW = (R_V,)

FORMS = ('ab', 'cab', 'acb', 'dot')     # a b, conj(a) b, a conj(b), re(a conj(b))

# group start values, each at a fixed anchor
PRESETS = ('zero', 'regularization', 'pivot', 'two', 'residual', 'diagonal', 'round')
PRESET_ANCHOR = {'regularization': 0, 'pivot': -25, 'two': -46, 'residual': -30,
                 'diagonal': -10, 'round': -10}
STORES = ('register', 'reciprocal', 'diagonal', 'output')

ANCHOR_PIVOT = -25
ANCHOR_COEFFICIENT = 0
ANCHOR_NEWTON = -46
ANCHOR_PROJECTION = -30
ANCHOR_Y = -40
ANCHOR_OUTPUT = -10

# cycles from the issue of a group's last slot to the issue of a slot that
# reads its register, or r0 after a reciprocal store
ISSUE_LATENCY = 6
RECIPROCAL_LATENCY = 10
# cycles from the issue of a body's last slot to the issue of the next body's first
BODY_GAP = 2


class Slot:
    """One complex product of the builder.  A group's first slot sets the
    anchor and the start value, its last slot stores the group."""

    __slots__ = ('a', 'a_wide', 'b', 'b_low', 'square', 'form', 'negate', 'first',
                 'relative', 'anchor', 'preset', 'preset_index', 'last', 'store', 'dst',
                 'bias', 'claim', 'last_output', 'final', 'phase')

    def __init__(self, a, b, form='ab', negate=False, a_wide=False, b_low=False):
        self.a = a
        self.b = b
        self.form = form
        self.negate = negate
        self.a_wide = a_wide
        self.b_low = b_low
        # a square takes operand a from b's read
        self.square = False
        self.first = False
        self.relative = False
        self.anchor = 0
        self.preset = 'zero'
        self.preset_index = 0
        self.last = False
        self.store = 'register'
        self.dst = 0
        self.bias = 0
        self.claim = False
        self.last_output = False
        self.final = False
        self.phase = 0


def _residual(k, i):
    return S_RESIDUAL + 4 * k + i


def _full(a, b, form='ab', negate=False):
    """a b with both operands at 32 bits, less the product of the lower parts."""
    return [Slot(a, b, form, negate, a_wide=True), Slot(a, b, form, negate, b_low=True)]


def _half(a, b, form='ab', negate=False):
    """a b with a at 32 bits and b at 24."""
    return [Slot(a, b, form, negate, a_wide=True)]


def _square(source):
    slot = Slot(source, source, 'dot')
    slot.square = True
    return slot


class BuilderAssembler:
    def __init__(self, phase=0):
        self.phase = phase
        self.groups = []

    @property
    def code(self):
        return [slot for group in self.groups for slot in group]

    def group(self, slots, store='register', dst=0, anchor=None, relative=None,
              preset='zero', preset_index=0, bias=0):
        first = slots[0]
        first.first = True
        if relative is not None:
            first.relative = True
            first.anchor = relative
        else:
            first.anchor = anchor
            assert preset == 'zero' or PRESET_ANCHOR[preset] == anchor
        first.preset = preset
        first.preset_index = preset_index
        last = slots[-1]
        last.last = True
        last.store = store
        last.dst = dst
        last.bias = bias
        for slot in slots:
            slot.phase = self.phase
        self.groups.append(slots)

    def newton(self, pivot):
        """v = 2 - g r0, with r0 the reciprocal's 16-bit mantissa."""
        self.group(_half(pivot, R_R0, negate=True), dst=R_V, anchor=ANCHOR_NEWTON,
                   preset='two')


def build_regularization():
    """2**21 / d from D = 4 d, once for each value of cfg_regularization:
    W as a 32-bit mantissa for the scales h, and the diagonal's start value
    W 2**10 as an integer."""
    asm = BuilderAssembler()
    asm.group([Slot(S_D, S_ONE)], store='reciprocal', dst=R_G, anchor=ANCHOR_COEFFICIENT)
    asm.newton(R_G)
    asm.group(_half(R_V, R_R0), dst=R_W, relative=0, bias=23)
    asm.group(_half(R_W, S_ONE), store='diagonal', anchor=ANCHOR_OUTPUT)
    return asm.code


def build_phases():
    """The groups of phase A and of phase B, each in program order."""
    asm = BuilderAssembler(0)
    e = lambda k, i: _residual(k, i)

    # g1 and its reciprocal, c2 = e1**H e2 and c3 = e1**H e3
    asm.group([_square(e(0, i)) for i in range(4)], store='reciprocal', dst=R_G,
              anchor=ANCHOR_COEFFICIENT, preset='regularization')
    for k, dst in ((1, R_L2), (2, R_L3)):
        asm.group([Slot(e(k, i), e(0, i), 'acb') for i in range(4)], dst=dst,
                  anchor=ANCHOR_COEFFICIENT)

    # l2 and l3 as (c r0) v, h1 as (W r0) v
    asm.newton(R_G)
    asm.group(_half(R_L2, R_R0), dst=R_L2, relative=0)
    asm.group(_half(R_L3, R_R0), dst=R_L3, relative=0)
    asm.group([Slot(R_W, R_R0)], dst=R_H1, relative=8)
    asm.group(_full(R_L2, R_V), dst=R_L2, relative=0)
    asm.group(_full(R_L3, R_V), dst=R_L3, relative=0)
    asm.group([Slot(R_H1, R_V)], dst=R_H1, relative=8)

    # q2 = e2 - l2 e1 and a3 = e3 - l3 e1
    for k, coefficient, dst in ((1, R_L2, R_Q2), (2, R_L3, R_Q3)):
        for i in range(4):
            asm.group(_half(coefficient, e(0, i), negate=True), dst=dst + i,
                      anchor=ANCHOR_PROJECTION, preset='residual', preset_index=4 * k + i)
        if k == 1:
            asm.group([Slot(S_D, R_L2)], dst=R_DL, relative=8)

    # g2 and its reciprocal, the numerator of l32
    asm.group([_square(R_Q2 + i) for i in range(4)] + [Slot(R_DL, R_L2, 'dot')],
              store='reciprocal', dst=R_G, anchor=ANCHOR_PIVOT, preset='pivot')
    asm.group([Slot(R_Q3 + i, R_Q2 + i, 'acb') for i in range(4)] + [Slot(R_DL, R_L3, 'cab')],
              dst=R_N, anchor=ANCHOR_PIVOT)

    # l32 as (n r0) v, h2 as (W r0) v
    asm.newton(R_G)
    asm.group(_half(R_N, R_R0), dst=R_N, relative=0)
    asm.group([Slot(R_W, R_R0)], dst=R_H2, relative=8)
    asm.group(_full(R_N, R_V), dst=R_N, relative=0)

    # q3 = a3 - l32 q2 in place of a3, y = l32 l2 - l3
    for i in range(4):
        asm.group([Slot(S_ONE, R_Q3 + i)] + _half(R_N, R_Q2 + i, negate=True), dst=R_Q3 + i,
                  anchor=ANCHOR_PROJECTION)
        if i == 0:
            asm.group(_half(R_N, R_L2) + _half(R_L3, S_ONE, negate=True), dst=R_Y,
                      anchor=ANCHOR_Y)
    asm.group([Slot(S_D, R_N)], dst=R_DL, relative=8)
    asm.group([Slot(S_D, R_Y)], dst=R_DY, relative=8)

    # g3 and its reciprocal
    asm.group([_square(R_Q3 + i) for i in range(4)]
              + [Slot(R_DL, R_N, 'dot'), Slot(R_DY, R_Y, 'dot')],
              store='reciprocal', dst=R_G, anchor=ANCHOR_PIVOT, preset='pivot')
    asm.group([Slot(R_H2, R_V)], dst=R_H2, relative=8)

    # h3 as (W r0) v
    asm.newton(R_G)
    asm.group([Slot(R_W, R_R0)], dst=R_H3, relative=8)
    asm.group([Slot(R_H3, R_V)], dst=R_H3, relative=8)
    phase_a = asm.groups

    # phase B: the rows of the output, the s_k of a row formed a row ahead
    asm = BuilderAssembler(1)
    q = lambda k, j: S_FIRST + j if k == 0 else (R_Q2 if k == 1 else R_Q3) + j
    scales = (R_H1, R_H2, R_H3)
    for row in range(2):
        for k in range(3):
            asm.group([Slot(scales[k], q(k, row))], dst=R_S + 3 * row + k, relative=8)
    for row in range(4):
        bank = R_S + 3 * (row % 2)
        for column in range(row, 4):
            diagonal = column == row
            index = row if diagonal else 4 + PAIRS.index((row, column))
            asm.group([Slot(bank + k, q(k, column), 'dot' if diagonal else 'acb', negate=True)
                       for k in range(3)], store='output', dst=index, anchor=ANCHOR_OUTPUT,
                      preset='diagonal' if diagonal else 'round')
        if row < 2:
            for k in range(3):
                asm.group([Slot(scales[k], q(k, row + 2))], dst=bank + k, relative=8)
    return phase_a, asm.groups


def _mark_ends(groups):
    """The first output group's first slot waits for the covariance staging,
    the last output slot fills it, and the program's last slot ends it."""
    outputs = [group for group in groups if group[-1].store == 'output']
    outputs[0][0].claim = True
    outputs[-1][-1].last_output = True
    groups[-1][-1].final = True
    return [slot for group in groups for slot in group]


def _group_effects(group):
    """Registers that a group reads, each with the offset of its first
    reading slot, and the registers that it writes."""
    reads = {}
    for offset, slot in enumerate(group):
        for source in (slot.a, slot.b):
            if source < BUILDER_REGISTERS:
                reads.setdefault(source, offset)
    writes = set()
    last = group[-1]
    if last.store in ('register', 'reciprocal'):
        writes.add(last.dst)
        if last.store == 'reciprocal':
            writes.add(R_R0)
    return reads, writes


def _latency(register):
    return RECIPROCAL_LATENCY if register == R_R0 else ISSUE_LATENCY


def _constraints(groups):
    """Pairs (earlier, later, distance) within one phase's program order: the
    later group's first slot issues at least distance cycles after the
    earlier group's last.  Writes stay in order after the reads and writes
    before them, and reads wait for the writes before them."""
    effects = [_group_effects(group) for group in groups]
    pairs = []
    for later in range(len(groups)):
        reads, writes = effects[later]
        size = len(groups[later])
        for earlier in range(later):
            earlier_reads, earlier_writes = effects[earlier]
            distance = None
            for register in earlier_writes & set(reads):
                distance = max(distance or -99, _latency(register) - reads[register])
            for register in earlier_writes & writes:
                distance = max(distance or -99, _latency(register) - (size - 1))
            if writes & set(earlier_reads) or distance is not None:
                distance = max(distance if distance is not None else 1, 1)
                pairs.append((earlier, later, distance))
    return pairs


def _crossing(earlier_groups, later_groups):
    """Pairs (earlier, later, distance) from one body's groups to the next
    body's: reads of the registers written before, and writes again."""
    pairs = []
    for later, group in enumerate(later_groups):
        reads, writes = _group_effects(group)
        for earlier, other in enumerate(earlier_groups):
            _, earlier_writes = _group_effects(other)
            distance = None
            for register in earlier_writes & set(reads):
                distance = max(distance or -99, _latency(register) - reads[register])
            for register in earlier_writes & writes:
                distance = max(distance or -99, _latency(register) - (len(group) - 1))
            if distance is not None:
                pairs.append((earlier, later, distance))
    return pairs


def schedule_body(phase_a, phase_b, weight=1.0):
    """List scheduling of one body: the groups of phase A of a block and of
    phase B of the block before it.  Each step places the group that can
    start soonest, and of those the one with the longest path to the end of
    its phase.  The distances from the previous body's groups depend on the
    body's period, so the schedule is repeated until the period settles."""
    groups = list(phase_a) + list(phase_b)
    count_a = len(phase_a)
    sizes = [len(group) for group in groups]
    inner = _constraints(phase_a) + [(i + count_a, j + count_a, d)
                                     for i, j, d in _constraints(phase_b)]
    crossing = (_crossing(phase_a, phase_a) + [(i, j + count_a, d) for i, j, d in _crossing(phase_a, phase_b)]
                + [(i + count_a, j + count_a, d) for i, j, d in _crossing(phase_b, phase_b)])
    before = {j: [] for j in range(len(groups))}
    after = {i: [] for i in range(len(groups))}
    for i, j, d in inner:
        before[j].append((i, d))
        after[i].append((j, d))

    # longest path to the end of the phase, B weighted against A
    path = [0] * len(groups)
    for i in reversed(range(len(groups))):
        path[i] = sizes[i] + max([d - 1 + path[j] for j, d in after[i]] + [0])
    priority = [path[i] * (1.0 if i < count_a else weight) for i in range(len(groups))]

    period = None
    previous_end = None
    order = None
    for _ in range(8):
        end = {}
        time = 0
        order = []
        while len(order) < len(groups):
            best = None
            for j in range(len(groups)):
                if j in end or any(i not in end for i, _ in before[j]):
                    continue
                earliest = max([end[i] + d for i, d in before[j]] + [time])
                if previous_end is not None:
                    earliest = max([earliest] + [previous_end[i] + d - period
                                                 for i, jj, d in crossing if jj == j])
                key = (earliest, -priority[j], j)
                if best is None or key < best[0]:
                    best = (key, j)
            (earliest, _, _), j = best
            end[j] = earliest + sizes[j] - 1
            time = end[j] + 1
            order.append(j)
        measured = body_period([slot for j in order for slot in groups[j]])
        if measured == period:
            break
        period = measured
        previous_end = end
    return [groups[j] for j in order]


def body_period(body, bodies=8):
    """Cycles from one body's first issue to the next body's, in a run of
    bodies of both phases with every residual at hand, as the RTL issues
    them: in order, a slot waiting until the registers that it reads are
    written and the residual that it reads is loaded."""
    ready = {}
    time = 0
    starts = []
    for number in range(bodies):
        starts.append(time)
        loaded = [time + k for k in range(3)]
        for slot in body:
            bank = (number if slot.phase == 0 else number - 1) & 1
            need = time
            for source in (slot.a, slot.b):
                if source < BUILDER_REGISTERS:
                    need = max(need, ready.get(physical(source, bank), 0))
                elif S_RESIDUAL <= source < S_D:
                    need = max(need, loaded[(source - S_RESIDUAL) // 4])
            if slot.first and slot.preset == 'residual':
                need = max(need, loaded[slot.preset_index // 4])
            time = need
            if slot.last and slot.store in ('register', 'reciprocal'):
                target = physical(slot.dst, bank)
                assert ready.get(target, 0) <= time + 1, 'register written again before its write'
                ready[target] = time + ISSUE_LATENCY
                if slot.store == 'reciprocal':
                    assert ready.get(R_R0, 0) <= time + 1
                    ready[R_R0] = time + RECIPROCAL_LATENCY
            time += 1
        time += BODY_GAP - 1
    return (starts[-1] - starts[2]) / (bodies - 3)


def _build_body():
    """The steady body: the best of a few weightings of phase B's priority.
    A residual's start value is read three cycles after its slot issues, so
    the last one comes at least four slots before the body's end, after which
    the next block's residuals can load."""
    best = None
    for weight in (0.0, 0.5, 1.0, 2.0):
        phase_a, phase_b = build_phases()
        groups = schedule_body(phase_a, phase_b, weight)
        period = body_period([slot for group in groups for slot in group])
        if best is None or period < best[0]:
            best = (period, groups)
    body = _mark_ends(best[1])
    assert all(slot.preset != 'residual' for slot in body[-4:])
    return body


def _build_block():
    """Phase A then phase B of one block, the order in which the model runs
    a block alone."""
    phase_a, phase_b = build_phases()
    return _mark_ends(phase_a + phase_b)


def _check_sources(program):
    for slot in program:
        if slot.square:
            assert slot.a == slot.b and not (slot.a_wide or slot.b_low)
        else:
            assert slot.a in A_SOURCES and (not slot.a_wide or slot.a in A_WIDE), slot.a
        assert slot.b in B_SOURCES and (not slot.b_low or slot.b in B_LOW), slot.b
        if slot.phase == 1:
            assert S_RESIDUAL > slot.a or slot.a >= S_D
            assert S_RESIDUAL > slot.b or slot.b >= S_D
        else:
            assert slot.a < S_FIRST and slot.b < S_FIRST
    return program


PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

REGULARIZATION_PROGRAM = _check_sources(build_regularization())
BLOCK_PROGRAM = _check_sources(_build_block())
BODY_PROGRAM = _check_sources(_build_body())


def _product(form, a, b):
    ar, ai = a
    br, bi = b
    if form == 'ab':
        return ar * br - ai * bi, ar * bi + ai * br
    if form == 'cab':
        return ar * br + ai * bi, ar * bi - ai * br
    if form == 'acb':
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br + ai * bi, 0


def builder_store(acc, anchor):
    """Normalizes both parts to one 32-bit mantissa m, rounded half up, that
    has the larger part's leading bit at bit 30, and splits it into
    h = round(m / 2**8) and l = m - h 2**8.  Returns ((h re, h im),
    (l re, l im), exponent of h)."""
    length = max((part if part >= 0 else ~part).bit_length() for part in acc)
    shift = length - 31
    parts = []
    for part in acc:
        if shift > 0:
            part = (part + (1 << (shift - 1))) >> shift
        else:
            part <<= -shift
        # an upper part of 2**23 would not fit 24 bits
        part = min(part, (1 << 31) - 129)
        high = (part + 128) >> 8
        parts.append((high, part - (high << 8)))
    return (parts[0][0], parts[1][0]), (parts[0][1], parts[1][1]), anchor + shift + 8


class CovarianceBuilder:
    """Executes the regularization program and the phases of each block.
    The RTL's scoreboard makes its timing invisible, so any order of the
    groups that keeps each register's reads and writes in order gives the
    same values: block() runs phase A and then phase B of one block, and
    body() one body of the RTL's interleaved order."""

    def __init__(self):
        self.high = [(0, 0)] * PHYSICAL_REGISTERS
        self.low = [(0, 0)] * PHYSICAL_REGISTERS
        self.exponent = [0] * PHYSICAL_REGISTERS
        self.wfix = 0
        self.regularization = None
        self.residuals = None
        self.first = None
        self.bank = 0
        self.outputs = {}
        # with REGULARIZATION of 64 and up no left shift passes the limit and
        # no sum leaves the accumulator; check_range asserts it
        self.check_range = False

    def operand(self, source, part, bank):
        """Mantissa and exponent of a source: part 'wide' for operand a at 32
        bits, 'high' for h and 'low' for l."""
        if source < BUILDER_REGISTERS:
            index = physical(source, bank)
            high, exponent = self.high[index], self.exponent[index]
            if part == 'low':
                assert source in WIDE_REGISTERS
                return self.low[index], exponent - 8
            if part == 'wide':
                return (high[0] * 256 + self.low[index][0], high[1] * 256 + self.low[index][1]), exponent - 8
            return high, exponent
        if source == S_D:
            value, exponent = (4 * self.regularization, 0), 0
        elif source == S_ONE:
            value, exponent = (1 << 22, 0), -22
        else:
            if source >= S_FIRST:
                re, im = self.first[source - S_FIRST]
            else:
                re, im = self.residuals[(source - S_RESIDUAL) // 4][(source - S_RESIDUAL) % 4]
            value, exponent = (re << 8, im << 8), -8
        if part == 'wide':
            return (value[0] << 8, value[1] << 8), exponent - 8
        return value, exponent

    def preset(self, slot):
        if slot.preset == 'regularization':
            return 4 * self.regularization, 0
        if slot.preset == 'pivot':
            return (4 * self.regularization) << 25, 0
        if slot.preset == 'two':
            return 1 << 47, 0
        if slot.preset == 'residual':
            k, i = divmod(slot.preset_index, 4)
            return self.residuals[k][i][0] << 30, self.residuals[k][i][1] << 30
        if slot.preset == 'diagonal':
            return self.wfix + 512, 0
        if slot.preset == 'round':
            return 512, 512
        return 0, 0

    def run(self, program, phases=(0, 1)):
        """Runs the slots of the given phases, phase A on the bank of the
        block's parity and phase B on the other."""
        acc = (0, 0)
        anchor = 0
        for slot in program:
            if slot.phase not in phases:
                continue
            bank = self.bank ^ slot.phase
            # operand a is read at 32 bits; a square takes it from b's read
            a, a_exponent = self.operand(slot.a, 'wide' if slot.a_wide else 'a', bank)
            if not slot.a_wide:
                a, a_exponent = (a[0] << 8, a[1] << 8), a_exponent - 8
            b, b_exponent = self.operand(slot.b, 'low' if slot.b_low else 'high', bank)
            product = _product(slot.form, a, b)
            exponent = a_exponent + b_exponent
            if slot.first:
                anchor = exponent + slot.anchor if slot.relative else slot.anchor
                acc = self.preset(slot)
            # below a REGULARIZATION of 64 the RTL's limit and wrap-around are kept
            shift = min(exponent - anchor, SHIFT_LEFT_LIMIT)
            terms = [part << shift if shift >= 0 else part >> -shift for part in product]
            if slot.negate:
                terms = [-term for term in terms]
            if self.check_range:
                assert exponent - anchor <= SHIFT_LEFT_LIMIT
                assert all(-(1 << (PRODUCT_BITS - 1)) <= part < (1 << (PRODUCT_BITS - 1))
                           for part in product)
                assert all(-(1 << (BUILDER_ACC_BITS - 1)) <= acc[k] + terms[k] < (1 << (BUILDER_ACC_BITS - 1))
                           for k in range(2))
            acc = (wrap(acc[0] + terms[0], BUILDER_ACC_BITS), wrap(acc[1] + terms[1], BUILDER_ACC_BITS))
            if slot.last:
                self.write(slot, acc, anchor, bank)

    def write(self, slot, acc, anchor, bank):
        if slot.store == 'output':
            parts = [sat(part >> -anchor, 16) for part in acc]
            self.outputs[slot.dst] = (parts[0], 0 if slot.dst < 4 else parts[1])
            return
        if slot.store == 'diagonal':
            self.wfix = wrap(acc[0], WFIX_BITS)
            return
        high, low, exponent = builder_store(acc, anchor + slot.bias)
        if slot.store == 'reciprocal':
            high, low = (high[0], 0), (low[0], 0)
        # a value below the exponent's range, zero included, is flushed to zero;
        # with REGULARIZATION below 64 an exponent above it wraps, as in the RTL
        if exponent < -(1 << (EXPONENT_BITS - 1)):
            high, low, exponent = (0, 0), (0, 0), -(1 << (EXPONENT_BITS - 1))
        index = physical(slot.dst, bank)
        self.high[index] = high
        self.low[index] = low if slot.dst in WIDE_REGISTERS else (0, 0)
        self.exponent[index] = wrap(exponent, EXPONENT_BITS)
        if slot.store == 'reciprocal':
            # the pivot X at 2**0 with its leading bit at bit 58 of the
            # accumulator's 60 goes to the reciprocal as bits 58 to 27, so that
            # 1/X is close to m 2**(-15 - length - anchor)
            value = acc[0]
            length = (value if value >= 0 else ~value).bit_length()
            aligned = wrap(value << (BUILDER_ACC_BITS - 1 - length), BUILDER_ACC_BITS)
            mantissa, _ = recip((aligned >> 27) & 0xFFFFFFFF)
            self.high[R_R0] = (mantissa, 0)
            self.exponent[R_R0] = wrap(-15 - length - anchor, EXPONENT_BITS)

    def _regularize(self, regularization):
        if regularization != self.regularization:
            self.regularization = regularization
            self.run(REGULARIZATION_PROGRAM)

    def block(self, regularization, residuals):
        """The covariance outputs of a block from its three residuals, each a
        list of four (re, im) parts."""
        self._regularize(regularization)
        self.residuals = residuals
        self.outputs = {}
        self.run(BLOCK_PROGRAM, (0,))
        self.first = residuals[0]
        self.bank ^= 1
        self.run(BLOCK_PROGRAM, (1,))
        return dict(self.outputs)

    def body(self, residuals, previous):
        """One body of the RTL's order: phase A of a block from its residuals
        (None for a body that only drains) and phase B of the block before
        it when previous is set.  Returns the outputs of phase B."""
        self.residuals = residuals
        self.outputs = {}
        phases = ((0,) if residuals is not None else ()) + ((1,) if previous else ())
        self.run(BODY_PROGRAM, phases)
        if residuals is not None:
            self.first = residuals[0]
            self.bank ^= 1
        return dict(self.outputs)


def interleaved_outputs(blocks):
    """Outputs of a sequence of blocks, each (regularization, residuals), in
    the RTL's order of bodies: phase B of a block runs with phase A of the
    next, the first block after none runs phase A alone, and the last block,
    or one before a change of REGULARIZATION, is drained by phase B alone."""
    builder = CovarianceBuilder()
    results = []
    previous = False
    for regularization, residuals in blocks:
        if previous and regularization != builder.regularization:
            results.append(builder.body(None, True))
            previous = False
        builder._regularize(regularization)
        outputs = builder.body(residuals, previous)
        if previous:
            results.append(outputs)
        previous = True
    if previous:
        results.append(builder.body(None, True))
    return results


SOLVER_PROGRAM = build_solver()


# partition model

def pack_coefficients(outputs):
    word = 0
    for index in range(6):
        re, im = outputs[SOLVER_OUT + index]
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * index)
    return word


def pack_covariance(outputs):
    word = 0
    for i in range(4):
        word |= (outputs[i][0] & 0xFFFF) << (16 * i)
    for m in range(6):
        re, im = outputs[4 + m]
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (64 + 32 * m)
    return word


class Tracker:
    """Model of eq_tracker from reset.

    Configuration (the registers REGULARIZATION, WIENER_NOISE and bit 0 of
    TRACK_CONTROL) is taken from the attributes regularization, wiener_noise
    and freeze.  Change them only between slots: the solver samples them at
    the slot's last estimate word and the builder at each resource block's
    first residual.
    """

    def __init__(self, regularization=128, wiener_noise=164, freeze=False):
        self.regularization = regularization
        self.wiener_noise = wiener_noise
        self.freeze = freeze
        self.references = [0] * BLOCKS
        self.reference_valid = False
        self.sums = None
        self.held = None
        self.correlation = [[(0, 0), (0, 0)] for _ in range(2)]
        self.power = [[0, 0] for _ in range(2)]
        self.pending_sets = []
        self.sets = []
        self.covariances = {}
        self.pending_covariances = {}
        self.residuals = []
        self.block = 0
        self.slot_ready = False
        self.snapshot = None
        self.solver = Sequencer(SOLVER_PROGRAM, 2 * SOLVER_BANK, self._solver_special, self._solver_wide,
                                (0, SOLVER_BANK))
        self.builder = CovarianceBuilder()
        self.last_covariance = None
        self.solver.run(self._solver_handler)

    # specials

    def _solver_special(self, sequencer, source):
        if source == ONE20:
            return (1 << 20, 0)
        if source == Q20:
            return ((1 << 20) + (self.wiener_noise << 6), 0)
        if source == ZERO:
            return (0, 0)
        if source in (ROTATION0, ROTATION1):
            return THETA_ROTATION[sequencer.index[source - ROTATION0]]
        raise ValueError(source)

    def _solver_wide(self, index):
        layer, kind = divmod(index, 4)
        if kind == WIDE_C5:
            return self.snapshot[0][layer][0]
        if kind == WIDE_C4:
            return self.snapshot[0][layer][1]
        if kind == WIDE_N5:
            return (self.snapshot[1][layer][0], 0)
        return (self.snapshot[1][layer][1], 0)

    def _solver_handler(self, kind, code):
        if kind == 'wait':
            if code == SOLVER_WAIT_SLOT:
                if not self.slot_ready:
                    return False
                self.slot_ready = False
                self.solver.frozen = self.freeze
                self.pending_sets = []
                return True
            return True
        if code == SOLVER_EVENT_SET:
            self.pending_sets.append(pack_coefficients(self.solver.outputs))
            if len(self.pending_sets) == SYMBOLS:
                self.sets = self.pending_sets
        return True

    # pilot intake

    def feed(self, word):
        """Takes one 144-bit pilot word, estimate or residual, in slot order."""
        kind, dmrs, group, exponent, payload = word_fields(word)
        if kind == 1:
            self.residuals.append(residual_elements(payload))
            if len(self.residuals) == 3:
                self._build()
            return
        self._correlate(dmrs, group, exponent, payload)

    def _build(self):
        outputs = self.builder.block(self.regularization, self.residuals)
        self.residuals = []
        self.last_covariance = pack_covariance(outputs)
        self.pending_covariances[self.block] = self.last_covariance
        self.block += 1
        if self.block == BLOCKS:
            self.block = 0
            self.covariances = self.pending_covariances
            self.pending_covariances = {}

    def _correlate(self, dmrs, group, exponent, payload):
        block, member = divmod(group, 3)
        if dmrs == 0 and group == 0:
            self.correlation = [[(0, 0), (0, 0)] for _ in range(2)]
            self.power = [[0, 0] for _ in range(2)]
        lag = 0 if LAG_OF_INDEX[dmrs] == 5 else 1
        if member == 0:
            self.held = unpack_reference(self.references[block])
            self.sums = [[(0, 0)] * 4 for _ in range(2)]
        elements = estimate_elements(payload)
        mantissas, shifts = self.held
        for layer in range(2):
            total_re = 0
            total_im = 0
            for antenna in range(4):
                xr, xi = elements[layer][antenna]
                rr, ri = mantissas[layer][antenna]
                total_re += xr * rr + xi * ri
                total_im += xi * rr - xr * ri
                sr, si = self.sums[layer][antenna]
                self.sums[layer][antenna] = (sr + (xr << exponent), si + (xi << exponent))
            if self.reference_valid:
                shift = exponent + shifts[layer]
                cr, ci = self.correlation[layer][lag]
                self.correlation[layer][lag] = (wrap(cr + (total_re << shift), WIDE_BITS),
                                                wrap(ci + (total_im << shift), WIDE_BITS))
        if member != 2:
            return
        new_mantissas, new_shifts = quantize_reference(self.sums)
        if self.reference_valid:
            for layer in range(2):
                total = (reference_power(new_mantissas, new_shifts, layer)
                         + reference_power(mantissas, shifts, layer))
                self.power[layer][lag] = wrap(self.power[layer][lag] + total, WIDE_BITS)
        self.references[block] = pack_reference(new_mantissas, new_shifts)
        if block == BLOCKS - 1:
            self.reference_valid = True
            if dmrs == 2:
                self.snapshot = ([list(row) for row in self.correlation],
                                 [list(row) for row in self.power])
                self.slot_ready = True
                self.solver.run(self._solver_handler)

    # results

    def slot_sets(self):
        """The 14 coefficient sets (192-bit ints, symbol 0 first) of the last
        slot whose estimates are complete."""
        return list(self.sets)

    def covariance(self, rb):
        """The 256-bit covariance inverse of resource block rb (0 to 216) from
        the last slot whose residuals are complete."""
        return self.covariances[rb]

    def doppler(self):
        """(theta index, beta in Q1.20) per layer, as used by the last solve."""
        return [(self.solver.index[layer], self.solver.reg[SOLVER_BANK * layer + R_WEIGHT][1])
                for layer in range(2)]


# rtl generation

OPCODES = {'ctl': 0, 'mac': 1, 'ldw': 2, 'theta': 3}
ACC_CODES = {'set': 0, 'add': 1, 'sub': 2}
WRITE_CODES = {'none': 0, 'store': 1, 'rcp': 2}
SATW_CODES = {24: 0, 21: 1, 16: 2}
INSTR_BITS = 69


def encode(instr):
    """Instruction word; the field layout is in doc/tracker.rst, Sequencer."""
    sign = lambda value: {0: 0, 1: 1, -1: 3}[value]
    fields = (
        (0, 3, OPCODES[instr.op]),
        (3, 2, instr.shape),
        (5, 2, sign(instr.signs[0])), (7, 2, sign(instr.signs[1])),
        (9, 2, sign(instr.signs[2])), (11, 2, sign(instr.signs[3])),
        (13, 2, ACC_CODES[instr.acc]),
        (15, 7, instr.a), (22, 7, instr.b),
        (29, 2, WRITE_CODES[instr.write]),
        (31, 7, instr.dst or 0),
        (38, 7, instr.shift),
        (45, 1, int(instr.var)), (46, 2, instr.shreg),
        (48, 2, SATW_CODES[instr.satw]),
        (50, 1, int(instr.real)), (51, 1, int(instr.est)),
        (52, 2, instr.wait), (54, 2, instr.event), (56, 1, int(instr.drain)),
        (57, 1, int(instr.tclr)), (58, 1, int(instr.loop)), (59, 1, int(instr.jump)),
        (60, 9, instr.target),
    )
    word = 0
    for low, width, value in fields:
        assert 0 <= value < (1 << width), (instr.op, low, value)
        word |= value << low
    return word


def _rom_module(name, address_bits, data_bits, words, note):
    lines = [f'// generated by model/tracker.py --write-rtl ({note}); do not edit',
             f'module {name} (',
             f'  input  logic [{address_bits - 1}:0] address,',
             f'  output logic [{data_bits - 1}:0] data',
             ');', '', '  always_comb begin', '    case (address)']
    digits = (data_bits + 3) // 4
    for index, value in enumerate(words):
        lines.append(f"      {address_bits}'d{index}: data = {data_bits}'h{value:0{digits}x};")
    lines += [f"      default: data = {data_bits}'h0;", '    endcase', '  end', '',
              'endmodule', '']
    return '\n'.join(lines)


BUILDER_FIELDS = (
    ('a', 6), ('a_wide', 1), ('b', 6), ('b_low', 1), ('square', 1), ('form', 2), ('negate', 1),
    ('first', 1), ('relative', 1), ('anchor', 7), ('preset', 3), ('preset_index', 4),
    ('last', 1), ('store', 2), ('dst', 5), ('bias', 5), ('claim', 1), ('final', 1),
    ('last_output', 1), ('phase', 1),
)
BUILDER_SLOT_BITS = sum(width for _, width in BUILDER_FIELDS)


def encode_slot(slot):
    """Slot word, fields from bit 0 in the order of BUILDER_FIELDS."""
    codes = {'form': FORMS.index, 'preset': PRESETS.index, 'store': STORES.index}
    word = 0
    low = 0
    for name, width in BUILDER_FIELDS:
        value = getattr(slot, name)
        value = codes[name](value) if name in codes else int(value)
        if name == 'anchor':
            assert -(1 << (width - 1)) <= value < (1 << (width - 1))
            value &= (1 << width) - 1
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
        low += width
    return word


def _builder_program_module():
    """The regularization program followed by the body, with the body's
    first address and the first two words of each, which the builder loads
    when it starts a body."""
    words = [encode_slot(slot) for slot in REGULARIZATION_PROGRAM + BODY_PROGRAM]
    start = len(REGULARIZATION_PROGRAM)
    bits = BUILDER_SLOT_BITS
    digits = (bits + 3) // 4
    lines = ['// generated by model/tracker.py --write-rtl (covariance builder programs); do not edit',
             'module eq_trk_builder_program (',
             '  input  logic [7:0] address,',
             f'  output logic [{bits - 1}:0] data,',
             '  output logic [7:0] body_start,',
             f'  output logic [{bits - 1}:0] regularization_first,',
             f'  output logic [{bits - 1}:0] regularization_second,',
             f'  output logic [{bits - 1}:0] body_first,',
             f'  output logic [{bits - 1}:0] body_second',
             ');', '',
             f"  assign body_start = 8'd{start};",
             f"  assign regularization_first = {bits}'h{words[0]:0{digits}x};",
             f"  assign regularization_second = {bits}'h{words[1]:0{digits}x};",
             f"  assign body_first = {bits}'h{words[start]:0{digits}x};",
             f"  assign body_second = {bits}'h{words[start + 1]:0{digits}x};",
             '', '  always_comb begin', '    case (address)']
    for index, value in enumerate(words):
        lines.append(f"      8'd{index}: data = {bits}'h{value:0{digits}x};")
    lines += [f"      default: data = {bits}'h0;", '    endcase', '  end', '', 'endmodule', '']
    return '\n'.join(lines)


def write_rtl(directory):
    """Writes the program and table modules that the RTL instantiates."""
    modules = {
        'eq_trk_solver_program': (8, INSTR_BITS, [encode(i) for i in SOLVER_PROGRAM],
                                  'coefficient solver program'),
        'eq_trk_rotation_rom': (6, 48, [((c & 0xFFFFFF) | ((s & 0xFFFFFF) << 24))
                                        for c, s in THETA_ROTATION],
                                'cos and sin of each theta candidate, Q3.20'),
        'eq_trk_theta_table': (6, 24, [value & 0xFFFFFF for value in THETA_BOUNDARY],
                               'theta candidate boundaries, Q3.20'),
    }
    for name, (address_bits, data_bits, words, note) in modules.items():
        with open(os.path.join(directory, name + '.sv'), 'w') as handle:
            handle.write(_rom_module(name, address_bits, data_bits, words, note))
    with open(os.path.join(directory, 'eq_trk_builder_program.sv'), 'w') as handle:
        handle.write(_builder_program_module())


# synthetic pilots for the self-test and the unit testbench

def make_estimate_word(dmrs, group, values):
    """Estimate word from complex values [layer][antenna] in sample units,
    quantized to 8-bit mantissas with the smallest exponent that fits."""
    exponent = 0
    while exponent < 7 and any(abs(round(part / (1 << exponent))) > 127
                               for row in values for v in row for part in (v.real, v.imag)):
        exponent += 1
    payload = 0
    for layer in range(2):
        for antenna in range(4):
            v = values[layer][antenna]
            re = sat(int(round(v.real / (1 << exponent))), 8)
            im = sat(int(round(v.imag / (1 << exponent))), 8)
            k = 4 * layer + antenna
            payload |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * k)
    return (dmrs << 141) | (group << 131) | (exponent << 128) | payload


def make_residual_word(group, values):
    payload = 0
    for antenna in range(4):
        re = sat(int(round(values[antenna].real)), 16)
        im = sat(int(round(values[antenna].imag)), 16)
        payload |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * antenna)
    return (1 << 143) | (group << 131) | payload


def synthetic_slots(slots, theta, beta, seed=1, level=300.0, noise=4.0,
                    residual_levels=(16.0, 1024.0)):
    """Pilot words of consecutive slots for a two-path channel.

    Each (group, antenna, layer) has a path at +theta and one at -theta per
    symbol with powers (1 + beta) / 2 and (1 - beta) / 2, gains that vary
    smoothly over the carrier, estimate noise of the given level, and
    residual vectors whose level is drawn log-uniformly from residual_levels.
    """
    import numpy as np
    rng = np.random.default_rng(seed)
    shape = (2, 4)
    taps = 12
    tap_gain = [(rng.normal(size=shape + (taps,)) + 1j * rng.normal(size=shape + (taps,)))
                / math.sqrt(2 * taps) for _ in range(2)]
    delays = [rng.uniform(0, 0.05, size=taps) for _ in range(2)]
    powers = (math.sqrt((1 + beta) / 2), math.sqrt((1 - beta) / 2))
    words = []
    for slot in range(slots):
        for index, symbol in enumerate(DMRS_SYMBOLS):
            t = slot * SYMBOLS + symbol
            for block in range(BLOCKS):
                for member in range(3):
                    group = 3 * block + member
                    phase = [np.exp(-2j * math.pi * delays[path] * group) for path in range(2)]
                    values = [[0j] * 4 for _ in range(2)]
                    for layer in range(2):
                        for antenna in range(4):
                            h = 0j
                            for path, sign in ((0, 1), (1, -1)):
                                h += (powers[path] * np.exp(1j * sign * theta * t)
                                      * np.sum(tap_gain[path][layer, antenna] * phase[path]))
                            h = level * h + noise * (rng.normal() + 1j * rng.normal())
                            values[layer][antenna] = complex(h)
                    words.append(make_estimate_word(index, group, values))
                if index == 2:
                    for member in range(3):
                        scale = math.exp(rng.uniform(math.log(residual_levels[0]),
                                                     math.log(residual_levels[1])))
                        vector = scale * (rng.normal(size=4) + 1j * rng.normal(size=4)) / math.sqrt(2)
                        words.append(make_residual_word(3 * block + member, list(vector)))
    return words


# self-test

def unpack_coefficients(word):
    values = []
    for index in range(6):
        part = word >> (32 * index)
        values.append(complex(wrap(part, 16), wrap(part >> 16, 16)) / (1 << 14))
    return [values[0:3], values[3:6]]


def unpack_covariance(word):
    import numpy as np
    matrix = np.zeros((4, 4), dtype=complex)
    for i in range(4):
        matrix[i, i] = wrap(word >> (16 * i), 16)
    for m, (i, j) in enumerate(PAIRS):
        part = word >> (64 + 32 * m)
        matrix[i, j] = complex(wrap(part, 16), wrap(part >> 16, 16))
        matrix[j, i] = matrix[i, j].conjugate()
    return matrix


def float_coefficients(theta, beta, noise):
    import numpy as np
    r = lambda tau: math.cos(theta * tau) + 1j * beta * math.sin(theta * tau)
    matrix = np.array([[r(sk - si) for sk in DMRS_SYMBOLS] for si in DMRS_SYMBOLS])
    matrix += noise * np.eye(3)
    inverse = np.linalg.inv(matrix)
    return [inverse @ np.array([r(t - sk) for sk in DMRS_SYMBOLS]) for t in range(SYMBOLS)]


def coefficient_error_db(tracker, layer):
    """Error of the last slot's coefficients of a layer against a
    floating-point solve with the same theta and beta, relative to the
    solve's energy."""
    index, weight = tracker.doppler()[layer]
    sets = [unpack_coefficients(word) for word in tracker.slot_sets()]
    reference = float_coefficients(theta_value(index), weight / (1 << 20),
                                   tracker.wiener_noise / (1 << 14))
    error = sum(abs(sets[t][layer][k] - reference[t][k]) ** 2
                for t in range(SYMBOLS) for k in range(3))
    energy = sum(abs(reference[t][k]) ** 2 for t in range(SYMBOLS) for k in range(3))
    return 10 * math.log10(max(error, 1e-30) / energy)


def covariance_error(word, residual_words, regularization):
    """Largest error of a covariance word's parts, in LSB, against a
    floating-point inverse scaled by 2**21."""
    import numpy as np
    exact = regularization * np.eye(4, dtype=complex)
    for residual in residual_words:
        e = np.array([complex(re, im) for re, im in residual_elements(residual & ((1 << 128) - 1))])
        exact += np.outer(e, e.conj()) / 4
    expected = np.clip(np.linalg.inv(exact) * (1 << 21), -32768, 32767)
    result = unpack_covariance(word)
    return max(np.max(np.abs(result.real - expected.real)),
               np.max(np.abs(result.imag - expected.imag)))


RESIDUAL_KINDS = ('independent', 'aligned', 'two interferers', 'full scale')


def residual_block(kind, rng):
    """A block's three residual vectors in sample units.  Independent ones
    have amplitudes of 2**0 to 2**16.5.  Aligned ones share an interferer of
    2**6 to 2**16 with a phase of their own, and two interferers combine two
    such vectors at random, each with noise of 2**0 to 2**7.  Full-scale parts
    are -32768, 32767, 0 or +-1."""
    import numpy as np

    def gauss(size=4):
        return (rng.normal(size=size) + 1j * rng.normal(size=size)) / math.sqrt(2)

    if kind == 'independent':
        return [2 ** rng.uniform(0, 16.5) * gauss() for _ in range(3)]
    if kind == 'full scale':
        parts = (-32768, 32767, 0, 1, -1)
        return [rng.choice(parts, size=4) + 1j * rng.choice(parts, size=4) for _ in range(3)]
    directions = [gauss() * 2 ** rng.uniform(6, 16) for _ in range(2)]
    noise = 2 ** rng.uniform(0, 7)
    if kind == 'aligned':
        return [directions[0] * np.exp(2j * math.pi * rng.uniform()) + noise * gauss()
                for _ in range(3)]
    return [directions[0] * gauss(1)[0] + directions[1] * gauss(1)[0] + noise * gauss()
            for _ in range(3)]


COVARIANCE_ERROR_LSB = 1.75


def selftest():
    import numpy as np
    failures = 0

    # covariance inverse against a floating-point inverse; parts beyond 16
    # bits saturate in the residual word
    rng = np.random.default_rng(7)
    blocks = []
    expected = []
    for kind in RESIDUAL_KINDS:
        for regularization in (64, 128, 1000, 65535):
            tracker = Tracker(regularization=regularization)
            tracker.builder.check_range = True
            cases = 300 if regularization <= 128 else 100
            worst = 0
            for case in range(cases):
                words = [make_residual_word(member, list(vector))
                         for member, vector in enumerate(residual_block(kind, rng))]
                for word in words:
                    tracker.feed(word)
                worst = max(worst, covariance_error(tracker.last_covariance, words, regularization))
                blocks.append((regularization, [residual_elements(word & ((1 << 128) - 1))
                                                for word in words]))
                expected.append(tracker.last_covariance)
            print(f'covariance: {cases} blocks, {kind} residuals, REGULARIZATION '
                  f'{regularization}, worst error {worst:.2f} LSB against a floating-point inverse')
            if worst > COVARIANCE_ERROR_LSB:
                print(f'FAIL covariance error above {COVARIANCE_ERROR_LSB} LSB')
                failures += 1

    # the same blocks in the RTL's interleaved order, with both banks
    results = [pack_covariance(outputs) for outputs in interleaved_outputs(blocks)]
    differing = sum(result != word for result, word in zip(results, expected))
    differing += abs(len(results) - len(expected))
    print(f'covariance: {len(blocks)} blocks in bodies of {len(BODY_PROGRAM)} slots, '
          f'{differing} differ from the blocks run alone')
    if differing:
        print('FAIL interleaved order changes the covariance')
        failures += 1

    # doppler estimate and coefficients on a two-path channel
    for theta, beta in ((0.30, 0.4), (0.12, -0.7), (0.02, 0.0)):
        tracker = Tracker()
        for word in synthetic_slots(2, theta, beta, seed=3):
            tracker.feed(word)
        (index0, weight0), (index1, weight1) = tracker.doppler()
        theta_hat = theta_value(index0)
        beta_hat = weight0 / (1 << 20)
        error_db = coefficient_error_db(tracker, 0)
        print(f'theta {theta:.3f} beta {beta:+.2f}: estimate theta {theta_hat:.4f} '
              f'(layers {index0}, {index1}), beta {beta_hat:+.3f} '
              f'{weight1 / (1 << 20):+.3f}; coefficients {error_db:.1f} dB against floating point')
        if abs(theta_hat - theta) > 0.03 or (theta > 0.1 and abs(beta_hat - beta) > 0.2):
            print('FAIL doppler estimate off')
            failures += 1
        if error_db > -40:
            print('FAIL coefficient error above -40 dB')
            failures += 1

    # coefficients over the range of WIENER_NOISE, where q**2 reaches 25
    words = synthetic_slots(2, 0.2, 0.0, seed=3)
    for noise in (164, 16384, 31000, 40000, 49152, 65535):
        tracker = Tracker(wiener_noise=noise)
        for word in words:
            tracker.feed(word)
        errors = [coefficient_error_db(tracker, layer) for layer in range(2)]
        print(f'WIENER_NOISE {noise}: coefficients {errors[0]:.1f} and {errors[1]:.1f} dB '
              f'(layers 0 and 1) against floating point')
        if max(errors) > -40:
            print('FAIL coefficient error above -40 dB')
            failures += 1
    print('SELFTEST ' + ('PASS' if failures == 0 else 'FAIL'))
    return failures == 0


if __name__ == '__main__':
    if '--selftest' in sys.argv:
        sys.exit(0 if selftest() else 1)
    if '--write-rtl' in sys.argv:
        write_rtl(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl'))
        sys.exit(0)
    print(__doc__)
