"""FFT engines"""

import math

import numpy as np

from .numeric import (BITREV5, as_int, check_signed, memory_read,
                      memory_write, rnd, rne, sat)

SPANS = (16, 8, 4, 2, 1)

# Scaled butterflies of each pass, in the order the engine applies them
FORWARD_SCALED = ((True, False, False, True, True),
                  (False, True, True, True, False))
INVERSE_SCALED = ((True, False, False, False, False),
                  (True, False, False, False, False))


def _bit(p, i):
    return (p >> i) & 1


def stage_exponents():
    """Twiddle exponents e(p) of T1 to T4, one row per stage."""
    p = np.arange(32)
    t1 = 8 * _bit(p, 4) * _bit(p, 3)
    t2 = 4 * _bit(p, 2) * (_bit(p, 4) + 2 * _bit(p, 3))
    t3 = (p & 3) * (_bit(p, 4) + 2 * _bit(p, 3) + 4 * _bit(p, 2))
    t4 = 8 * _bit(p, 1) * _bit(p, 0)
    return np.stack([t1, t2, t3, t4]).astype(np.int64)


EXPONENTS = stage_exponents()


def twiddle_table(width):
    """Coefficients c(e) and s(e) for e = 0..31."""
    scale = 1 << (width - 2)
    cos_part = [math.floor(math.cos(2 * math.pi * e / 32) * scale + 0.5) for e in range(32)]
    sin_part = [math.floor(-math.sin(2 * math.pi * e / 32) * scale + 0.5) for e in range(32)]
    return np.array(cos_part, dtype=np.int64), np.array(sin_part, dtype=np.int64)


def butterfly(re, im, span, scaled, width, stats=None, name="butterfly"):
    shape = re.shape
    blocks = (*shape[:-1], 32 // (2 * span), 2, span)
    re = re.reshape(blocks)
    im = im.reshape(blocks)
    sum_re = re[..., 0, :] + re[..., 1, :]
    sum_im = im[..., 0, :] + im[..., 1, :]
    diff_re = re[..., 0, :] - re[..., 1, :]
    diff_im = im[..., 0, :] - im[..., 1, :]
    if scaled:
        sum_re, sum_im, diff_re, diff_im = (rne(v, 1) for v in (sum_re, sum_im, diff_re, diff_im))
    out_re = np.stack([sum_re, diff_re], axis=-2).reshape(shape)
    out_im = np.stack([sum_im, diff_im], axis=-2).reshape(shape)
    return sat(out_re, width, stats, name), sat(out_im, width, stats, name)


def twiddle(re, im, stage, width, conjugate=False, stats=None, name="twiddle", table=None):
    cos_part, sin_part = twiddle_table(width) if table is None else table
    exponent = EXPONENTS[stage]
    c = cos_part[exponent]
    s = sin_part[exponent]
    if conjugate:
        s = -s
    out_re = rnd(re * c - im * s, width - 2)
    out_im = rnd(re * s + im * c, width - 2)
    return sat(out_re, width, stats, name), sat(out_im, width, stats, name)


def forward_frame(re, im, pass_index, width, stats=None, table=None):
    """Forward engine on frames (..., 32) in natural order; X[bitrev5(p)] leaves at p."""
    re = as_int(re)
    im = as_int(im)
    check_signed(re, width, "forward input")
    check_signed(im, width, "forward input")
    scaled = FORWARD_SCALED[pass_index]
    for stage in range(5):
        re, im = butterfly(re, im, SPANS[stage], scaled[stage], width, stats, "forward")
        if stage < 4:
            re, im = twiddle(re, im, stage, width, False, stats, "forward", table)
    return re, im


def inverse_frame(re, im, pass_index, width, stats=None, table=None):
    """Inverse engine on frames (..., 32) holding X[bitrev5(p)] at p; sample n leaves at n."""
    re = as_int(re)
    im = as_int(im)
    check_signed(re, width, "inverse input")
    check_signed(im, width, "inverse input")
    scaled = INVERSE_SCALED[pass_index]
    for stage in range(4, -1, -1):
        re, im = butterfly(re, im, SPANS[stage], scaled[4 - stage], width, stats, "inverse")
        if stage > 0:
            re, im = twiddle(re, im, stage - 1, width, True, stats, "inverse", table)
    return re, im


def forward_tile(tile_re, tile_im, width, stats=None, table=None):
    """Row and column pass of tiles (..., y, x).

    Returns the stored 16-bit parts indexed (..., k1, k2).
    """
    row_re, row_im = forward_frame(tile_re, tile_im, 0, width, stats, table)
    row_re = memory_read(memory_write(row_re, width), width)
    row_im = memory_read(memory_write(row_im, width), width)

    # Take column p of the row-pass output as frame p
    column_re = np.swapaxes(row_re, -1, -2)
    column_im = np.swapaxes(row_im, -1, -2)
    spec_re, spec_im = forward_frame(column_re, column_im, 1, width, stats, table)

    # Reorder positions (p, q) to bins (k1, k2)
    order = np.argsort(BITREV5)
    spec_re = spec_re[..., order, :][..., :, order]
    spec_im = spec_im[..., order, :][..., :, order]
    return memory_write(spec_re, width), memory_write(spec_im, width)


def inverse_tile(in_re, in_im, width, stats=None, table=None):
    """Both inverse passes on inputs (..., r, q) in the order the engine takes them.

    Returns the W-bit output indexed (..., y, x).
    """
    first_re, first_im = inverse_frame(in_re, in_im, 0, width, stats, table)
    first_re = memory_read(memory_write(first_re, width), width)
    first_im = memory_read(memory_write(first_im, width), width)

    # Take position y of every first-pass frame as one frame
    second_re = np.swapaxes(first_re, -1, -2)
    second_im = np.swapaxes(first_im, -1, -2)
    return inverse_frame(second_re, second_im, 1, width, stats, table)
