import cmath
import math
from collections import namedtuple

from .arith import sat16
from .timeline import Beat


class Path(namedtuple("Path", "delay gain doppler")):
    """One propagation path: delay in taps, complex gain, Doppler in rad per OFDM symbol."""

    def reference_angle(self, spacing):
        """Phase turn per reference-symbol interval, in units of pi/32768."""
        turn = math.remainder(self.doppler * (spacing or 1), 2 * math.pi)
        return turn * 32768 / math.pi


def degrees(angle):
    return angle * math.pi / 180


def estimates(paths, ofdm_symbol, noise, rng):
    """Channel estimates of the 512 subcarriers at one reference symbol.

    A path of delay d is placed at tap d of the macro's forward transform, so
    each subcarrier turns by +2 pi d / 512 from the one below.
    """
    rotated = [(path, path.gain * cmath.exp(1j * path.doppler * ofdm_symbol)) for path in paths]
    values = []
    for n in range(512):
        total = sum(gain * cmath.exp(2j * math.pi * n * path.delay / 512) for path, gain in rotated)
        if noise:
            total += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        values.append((sat16(round(total.real)), sat16(round(total.imag))))
    return values


def impulse(i, q):
    """A single estimate at subcarrier 0, which gives every tap the same value."""
    return [(i, q)] + [(0, 0)] * 511


def pack(estimates_list):
    words = []
    for m in range(256):
        word = 0
        for half, (i, q) in enumerate(estimates_list[2 * m:2 * m + 2]):
            word |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * half)
        words.append(word)
    return words


def block_beats(estimates_list, antenna, symbol, time):
    user = (symbol & 0x3F) << 2 | (antenna & 3)
    words = pack(estimates_list)
    return [Beat(time + m, word, user, int(m == 255)) for m, word in enumerate(words)]
