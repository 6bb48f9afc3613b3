"""Numeric primitives"""

import numpy as np

DATA_WIDTHS = (14, 15, 16, 17, 18)


def as_int(value):
    return np.asarray(value, dtype=np.int64)


def rnd(value, shift):
    value = as_int(value)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rne(value, shift):
    """Rounding right shift with ties to even."""
    value = as_int(value)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def rnd_var(value, shift):
    """Round right shift by a per-element amount (every shift at least 1)."""
    value = as_int(value)
    shift = as_int(shift)
    assert np.all(shift >= 1)
    return (value + (np.int64(1) << (shift - 1))) >> shift


def sat(value, bits, stats=None, name=None):
    value = as_int(value)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clipped = np.clip(value, low, high)
    if stats is not None:
        stats[name] = stats.get(name, 0) + int(np.count_nonzero(clipped != value))
    return clipped


def bitrev5(p):
    p = as_int(p)
    result = np.zeros_like(p)
    for bit in range(5):
        result |= ((p >> bit) & 1) << (4 - bit)
    return result


BITREV5 = bitrev5(np.arange(32))


def check_signed(value, bits, name):
    value = as_int(value)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value.size and (value.min() < low or value.max() > high):
        raise OverflowError(f"{name} exceeds {bits} signed bits")


def check_unsigned(value, bits, name):
    value = as_int(value)
    if value.size and (value.min() < 0 or value.max() >= (1 << bits)):
        raise OverflowError(f"{name} exceeds {bits} unsigned bits")


def guard(width):
    return width - 16


def input_fraction(width):
    """Fraction bits of the real input xr, per pixel unit."""
    return width - 14


def output_fraction(width):
    """Fraction bits of the inverse engine's output z, per pixel unit."""
    return width - 12


def kernel_sum(width):
    return 1 << min(14, width - 2)


def wiener_exponent(width):
    return min(14, width - 2) - 6


def memory_write(value, width):
    """Convert a W-bit value to the 16-bit part held in the FFT memories."""
    g = guard(width)
    if g <= 0:
        return as_int(value) << -g
    return sat(rne(value, g), 16)


def memory_read(value, width):
    g = guard(width)
    if g <= 0:
        return as_int(value) >> -g
    return as_int(value) << g
