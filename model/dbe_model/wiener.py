"""Wiener unit"""

import math

import numpy as np

from .numeric import (BITREV5, as_int, check_signed, check_unsigned,
                      memory_read, rnd_var, sat, wiener_exponent)


def seed_table():
    """Reciprocal seeds r0 for mantissa index i = m[14:7]."""
    return np.array([math.floor(2 ** 16 / (1 + (i + 0.5) / 256) + 0.5) for i in range(256)],
                    dtype=np.int64)


SEEDS = seed_table()


def scaled_k(wiener_k, width):
    exponent = wiener_exponent(width)
    return (int(wiener_k) << (2 * exponent + 2)) >> 16


def leading_one(value):
    """Bit position of the leading one of positive values (exact below 2**53)."""
    _, exponent = np.frexp(as_int(value).astype(np.float64))
    return exponent.astype(np.int64) - 1


def reciprocal(denominator, seeds=SEEDS):
    """Return (r1, e) with r1 about 2**(16+e) / D, for D > 0."""
    e = leading_one(denominator)
    mantissa = np.where(e >= 15, denominator >> np.maximum(e - 15, 0),
                        denominator << np.maximum(15 - e, 0))
    check_unsigned(mantissa - (1 << 15), 15, "mantissa")
    r0 = seeds[(mantissa >> 7) & 255]

    # Refine the seed by one Newton step
    t = mantissa * r0
    check_unsigned(t, 32, "t")
    v = (np.int64(1) << 32) - t
    r1 = np.minimum((r0 * v) >> 31, 65535)
    return r1, e


def wiener_bin(z_pos, z_neg, wiener_k, width, stats=None, seeds=SEEDS):
    """Filter bins from Z(k) = a + jb and Z(-k) = c + jd, W-bit parts.

    z_pos and z_neg are (real, imaginary) pairs of arrays; returns (Xr, Xi).
    """
    a, b = as_int(z_pos[0]), as_int(z_pos[1])
    c, d = as_int(z_neg[0]), as_int(z_neg[1])
    for part in (a, b, c, d):
        check_signed(part, width, "Wiener input")
    exponent = wiener_exponent(width)

    # Separate tile and kernel spectra
    y2_re = a + c
    y2_im = b - d
    h2_re = b + d
    h2_im = c - a

    # Form the numerator and denominator
    n_re = y2_re * h2_re + y2_im * h2_im
    n_im = y2_im * h2_re - y2_re * h2_im
    check_signed(n_re, 2 * width + 3, "Nr")
    check_signed(n_im, 2 * width + 3, "Ni")
    denominator = h2_re * h2_re + h2_im * h2_im + scaled_k(wiener_k, width)
    check_unsigned(denominator, 2 * width + 3, "D")

    # Divide through the normalized reciprocal
    nonzero = denominator > 0
    safe = np.where(nonzero, denominator, 1)
    r1, e = reciprocal(safe, seeds)
    shift = 16 + e - exponent
    product_re = n_re * r1
    product_im = n_im * r1
    check_signed(product_re, 63, "N r1")
    check_signed(product_im, 63, "N r1")
    x_re = sat(rnd_var(product_re, shift), width, stats, "wiener")
    x_im = sat(rnd_var(product_im, shift), width, stats, "wiener")
    return np.where(nonzero, x_re, 0), np.where(nonzero, x_im, 0)


def partner_index():
    return (-np.arange(32)) % 32


def wiener_tile(spectrum_re, spectrum_im, wiener_k, width, stats=None, seeds=SEEDS):
    """Filter stored spectra (..., k1, k2) of 16-bit parts.

    Returns the inverse engine's input (..., r, q) with k1 = bitrev5(r), k2 = bitrev5(q).
    """
    z_re = memory_read(spectrum_re, width)
    z_im = memory_read(spectrum_im, width)
    order = BITREV5
    negative = partner_index()[order]
    pos = (z_re[..., order, :][..., :, order], z_im[..., order, :][..., :, order])
    neg = (z_re[..., negative, :][..., :, negative], z_im[..., negative, :][..., :, negative])
    return wiener_bin(pos, neg, wiener_k, width, stats, seeds)
