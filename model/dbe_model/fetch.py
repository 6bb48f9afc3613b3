"""Tile fetch"""

import numpy as np

from .numeric import as_int, check_signed, check_unsigned, input_fraction, rnd, sat


def block_sums(pixels):
    """Sum of every 16x16 block of a stripe (R x 128), indexed (block row, block column)."""
    pixels = as_int(pixels)
    rows, columns = pixels.shape
    sums = pixels.reshape(rows // 16, 16, columns // 16, 16).sum(axis=(1, 3))
    check_unsigned(sums, 18, "block sum")
    return sums


def tile_mean(sums, band, index):
    """Tile mean m4 with four fraction bits, from its four block sums."""
    total = int(sums[band:band + 2, index:index + 2].sum())
    check_unsigned(total, 20, "S4")
    return int(rnd(total, 6))


def tile_pixels(pixels, band, index):
    return as_int(pixels)[16 * band:16 * band + 32, 16 * index:16 * index + 32]


def real_input(tile, mean, weights, width):
    """Windowed residual xr indexed (y, x)."""
    residual = 16 * as_int(tile) - mean
    check_signed(residual, 15, "residual")
    return sat(rnd(residual * weights, 19 - input_fraction(width)), width)


def imaginary_input(kernel):
    """Kernel paired with tile positions, center moved to the origin, indexed (y, x)."""
    kernel = as_int(kernel)
    paired = np.zeros((32, 32), dtype=np.int64)
    position = (np.arange(16) - 8) % 32
    paired[np.ix_(position, position)] = kernel
    return paired
