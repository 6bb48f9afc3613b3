"""Stripe pipeline"""

import numpy as np

from . import fetch, fft, ola, raster, wiener, window
from .numeric import as_int

CONFIG_FIELDS = ("STRIPE_ROWS", "STRIPE_X0", "STRIPE_Y0", "FOCAL", "CENTER_X", "CENTER_Y",
                 "WIENER_K")

DEFAULT_CONFIG = {"STRIPE_ROWS": 48, "STRIPE_X0": 0, "STRIPE_Y0": 0, "FOCAL": 3000,
                  "CENTER_X": 2000, "CENTER_Y": 1500, "WIENER_K": 1024}


def band_count(rows):
    assert rows % 16 == 0 and rows >= 32
    return rows // 16 - 1


def order_error(samples):
    """True when any sample's index differs from its arrival position in its center row."""
    samples = as_int(samples)
    if samples.shape[1] < 4:
        return False
    return bool(np.any(samples[:, 3] != np.arange(len(samples)) % 16))


def tile_inputs(pixels, samples, cfg, width):
    """Fetch outputs of every tile of a stripe, in tile order.

    Returns a dict of arrays over tiles: xr, xi (n, y, x), mean (n), weights (n, y, x),
    kernel (n, ky, kx), band and index (n).
    """
    pixels = as_int(pixels)
    samples = as_int(samples)
    rows = pixels.shape[0]
    assert rows == cfg["STRIPE_ROWS"] and pixels.shape[1] == 128
    bands = band_count(rows)
    assert samples.shape[0] == 16 * bands
    sums = fetch.block_sums(pixels)

    fields = {name: [] for name in ("xr", "xi", "mean", "weights", "kernel", "band", "index")}
    for band in range(bands):
        for index in range(7):
            offset_x, offset_y = raster.tile_offsets(cfg, band, index)
            kernel = raster.tile_kernel(samples[16 * band:16 * band + 16, :3], cfg["FOCAL"],
                                        offset_x, offset_y, width)
            mean = fetch.tile_mean(sums, band, index)
            weights = window.tile_weights(band, index, bands)
            tile = fetch.tile_pixels(pixels, band, index)
            fields["xr"].append(fetch.real_input(tile, mean, weights, width))
            fields["xi"].append(fetch.imaginary_input(kernel))
            fields["mean"].append(mean)
            fields["weights"].append(weights)
            fields["kernel"].append(kernel)
            fields["band"].append(band)
            fields["index"].append(index)
    return {name: np.array(values, dtype=np.int64) for name, values in fields.items()}


def process_stripe(pixels, samples, cfg, width, stats=None, trace=None):
    """Deblur one stripe.

    pixels: R x 128 of 10-bit values; samples: (R/16 - 1) x 16 rows of (pitch, yaw, roll[,
    index]) in arrival order. Returns R x 128 output pixels. A dict passed as trace
    receives every tile's intermediate values.
    """
    inputs = tile_inputs(pixels, samples, cfg, width)

    # Transform, filter and invert every tile
    spectrum_re, spectrum_im = fft.forward_tile(inputs["xr"], inputs["xi"], width, stats)
    filtered_re, filtered_im = wiener.wiener_tile(spectrum_re, spectrum_im, cfg["WIENER_K"],
                                                  width, stats)
    z_re, z_im = fft.inverse_tile(filtered_re, filtered_im, width, stats)

    # Add the tiles in tile order
    accumulator = np.zeros(as_int(pixels).shape, dtype=np.int64)
    contributions = []
    for n, (band, index) in enumerate(zip(inputs["band"], inputs["index"])):
        c = ola.contribution(z_re[n], inputs["mean"][n], inputs["weights"][n], width)
        ola.accumulate(accumulator, int(band), int(index), c, stats)
        contributions.append(c)

    if trace is not None:
        trace.update(inputs)
        trace.update(spectrum_re=spectrum_re, spectrum_im=spectrum_im, filtered_re=filtered_re,
                     filtered_im=filtered_im, z_re=z_re, z_im=z_im,
                     contribution=np.array(contributions), accumulator=accumulator.copy(),
                     traj_order=order_error(samples))
    return ola.output_pixels(accumulator)
