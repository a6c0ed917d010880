"""Integer arithmetic shared by the model of every unit.

Every value is a Python int holding a two's complement quantity. Shifts to the
right are arithmetic (floor), as the RTL's >>> is.
"""


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def shr(value, shift):
    return value >> shift


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def cmul(a, b):
    """Exact complex product of (re, im) pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Exact conj(a) * b."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshr(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def leading_zeros(value, bits):
    return bits - value.bit_length()


def _seed(index):
    middle = 32768 + index * 128 + 64
    return min(65535, (1 << 31) // middle)


RECIP_SEED = [_seed(index) for index in range(256)]


def recip(value):
    """Reciprocal of an unsigned 32-bit value; 0 is taken as 1.

    Returns (mantissa, shift) with 1/value close to mantissa * 2**(shift - 47).
    The mantissa is 16 bits; shift is the count of leading zeros of value in
    32 bits. One Newton step follows a 256-entry seed table.
    """
    assert 0 <= value < (1 << 32)
    value = max(1, value)
    shift = leading_zeros(value, 32)
    normal = ((value << shift) & 0xFFFFFFFF) >> 16
    seed = RECIP_SEED[(normal >> 7) & 0xFF]
    error = (1 << 32) - normal * seed
    mantissa = usat((seed * error) >> 31, 16)
    return mantissa, shift
