"""Overlap-add and output rounding"""

import numpy as np

from .numeric import as_int, check_signed, output_fraction, rnd, sat


def contribution(z, mean, weights, width):
    """Accumulator contribution c of one tile, indexed (y, x)."""
    check_signed(z, width, "z")
    shift = output_fraction(width) - 4
    residual = as_int(z) << -shift if shift <= 0 else rnd(z, shift)
    value = residual + rnd(mean * weights, 15)
    return rnd(value * weights, 15)


def first_mask(band, index):
    """True where tile (band, index) makes a word's first contribution, indexed (y, x)."""
    y = np.arange(32)[:, None]
    x = np.arange(32)[None, :]
    return ((band == 0) | (y >= 16)) & ((index == 0) | (x >= 16))


def accumulate(accumulator, band, index, c, stats=None):
    """Add tile (band, index) into the stripe accumulator (R x 128, signed 16 bits)."""
    rows = slice(16 * band, 16 * band + 32)
    columns = slice(16 * index, 16 * index + 32)
    first = first_mask(band, index)
    current = accumulator[rows, columns]
    total = np.where(first, c, current + c)
    accumulator[rows, columns] = sat(total, 16, stats, "accumulator")


def output_pixels(accumulator):
    return np.clip(rnd(accumulator, 4), 0, 1023)
