import math


# NARROWING

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rhe_div(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_even(real):
    # Python's round() already rounds ties to even; the table values never
    # come close enough to a tie for the float error to matter.
    return int(round(real))


# TWIDDLES

SINE_TABLE = [round_half_even(2047 * math.sin(2 * math.pi * i / 512)) for i in range(129)]


def twiddle_sine(m):
    index = m & 127
    quadrant = (m >> 7) & 3
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[128 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[128 - index]


def twiddle_cosine(m):
    return twiddle_sine((m + 128) & 511)


def twiddle(m):
    return twiddle_cosine(m), -twiddle_sine(m)


TWIDDLES = [twiddle(m) for m in range(512)]


# PRODUCTS

def cmul3(a, b, c, d):
    # (a + jb)(c + jd) with one shared pre-sum, as the lanes and the
    # correlator form it
    s = a + b
    e = d - c
    f = c + d
    return c * s - b * f, c * s + a * e


# CORDIC

ATAN_TABLE = [round_half_even(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(16)]

ROTATION_START = 19897


def vector_angle(x, y):
    x = wrap(x, 42)
    y = wrap(y, 42)
    if x < 0:
        x, y, z = -x, -y, -32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, 42)
        y = wrap(y, 42)
    return wrap(z, 16)


def rotate_unclipped(theta):
    theta &= 0xFFFF
    if ((theta >> 15) ^ (theta >> 14)) & 1:
        x = -ROTATION_START
        z = wrap(theta ^ 0x8000, 16)
    else:
        x = ROTATION_START
        z = wrap(theta, 16)
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap(z, 17)
    return x, y


def rotate(theta):
    x, y = rotate_unclipped(theta)
    return sat16(x), sat16(y)
