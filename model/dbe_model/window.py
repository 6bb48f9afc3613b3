"""Analysis and synthesis window"""

import math

import numpy as np

from .numeric import rnd

FLAT = 1 << 15


def interior_table():
    return np.array([math.floor(math.sin(math.pi * (i + 0.5) / 32) * 2 ** 15 + 0.5)
                     for i in range(32)], dtype=np.int64)


INTERIOR = interior_table()


def axis_table(first, last, table=None):
    """1-D table with the flat half before i = 16 when first, from i = 16 when last."""
    weights = (INTERIOR if table is None else table).copy()
    if first:
        weights[:16] = FLAT
    if last:
        weights[16:] = FLAT
    return weights


def tile_weights(band, index, bands, table=None):
    """2-D weight w2 indexed (y, x) for tile (band, index) of a stripe with `bands` bands."""
    wx = axis_table(index == 0, index == 6, table)
    wy = axis_table(band == 0, band == bands - 1, table)
    return rnd(wy[:, None] * wx[None, :], 15)
