"""Reference model checks"""

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.dbe_model import (address, fetch, fft, packing, raster, stripe,  # noqa: E402
                             wiener, window)
from model.dbe_model.numeric import (BITREV5, DATA_WIDTHS, input_fraction,  # noqa: E402
                                     kernel_sum, memory_read, memory_write,
                                     output_fraction, rne, wiener_exponent)

ROUNDING = 0.5 * math.sqrt(2)

# Achieved rms error of the round trip, pixels, with some margin
ROUND_TRIP_RMS = {14: 1.8, 15: 0.9, 16: 0.45, 17: 0.3, 18: 0.25}


def corrupted_twiddles(width):
    cos_part, sin_part = fft.twiddle_table(width)
    cos_part = cos_part.copy()
    cos_part[3] = cos_part[5]
    return cos_part, sin_part


# FFT accuracy

def frame_error_bound(scaled, width, amplitude, error=0.0):
    """Worst-case error magnitude of one pass, from the rounding points of each stage."""
    delta = ROUNDING / (1 << (width - 2))
    for stage in range(5):
        error *= 2
        amplitude *= 2
        if scaled[stage]:
            error = error / 2 + ROUNDING
            amplitude /= 2
        if stage < 4:
            error = error * (1 + delta) + amplitude * delta + ROUNDING
    return error


def check_frames(width, table=None, seed=1):
    rng = np.random.default_rng(seed)
    limit = 1 << (width - 6)
    re = rng.integers(-limit, limit, size=(400, 32))
    im = rng.integers(-limit, limit, size=(400, 32))
    amplitude = limit * math.sqrt(2)
    data = re + 1j * im
    for pass_index in (0, 1):
        stats = {}
        out_re, out_im = fft.forward_frame(re, im, pass_index, width, stats, table)
        expected = np.fft.fft(data, axis=-1)[:, BITREV5] / 2 ** sum(fft.FORWARD_SCALED[pass_index])
        error = np.abs(out_re + 1j * out_im - expected).max()
        bound = frame_error_bound(fft.FORWARD_SCALED[pass_index], width, amplitude)
        print(f"W {width} forward pass {pass_index}: max error {error:.2f}, bound {bound:.2f}")
        assert stats["forward"] == 0
        assert error <= bound

        out_re, out_im = fft.inverse_frame(re, im, pass_index, width, stats, table)
        expected = (np.fft.ifft(data[:, np.argsort(BITREV5)], axis=-1) * 32
                    / 2 ** sum(fft.INVERSE_SCALED[pass_index]))
        error = np.abs(out_re + 1j * out_im - expected).max()
        bound = frame_error_bound(fft.INVERSE_SCALED[pass_index], width, amplitude)
        print(f"W {width} inverse pass {pass_index}: max error {error:.2f}, bound {bound:.2f}")
        assert stats["inverse"] == 0
        assert error <= bound


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_fft_frames_match_numpy(width):
    check_frames(width)


def test_rne_ties_to_even():
    values = np.array([1, 3, 5, 7, -1, -3, 6, 10, 14])
    print(f"rne of {values.tolist()}: {rne(values, 1).tolist()} by one bit, "
          f"{rne(values, 2).tolist()} by two")
    assert rne(values, 1).tolist() == [0, 2, 2, 4, 0, -2, 3, 5, 7]
    assert rne(values, 2).tolist() == [0, 1, 1, 2, 0, -1, 2, 2, 4]


def test_fft_check_rejects_corrupted_twiddles():
    with pytest.raises(AssertionError):
        check_frames(16, corrupted_twiddles(16))


def check_round_trip(width, table=None, seed=2):
    """Forward then inverse without filtering gives the tile back (DFT/64 then 1024 IDFT/4).

    The tile enters at the real input's scale and leaves at the scale of z. Errors are in
    pixel units.
    """
    rng = np.random.default_rng(seed)
    pixels = rng.integers(-1023, 1024, size=(8, 32, 32))
    tiles = pixels << input_fraction(width)
    kernels = rng.integers(0, kernel_sum(width) // 64, size=(8, 32, 32))
    spectrum_re, spectrum_im = fft.forward_tile(tiles, kernels, width, None, table)
    spectrum = memory_read(spectrum_re, width), memory_read(spectrum_im, width)
    order = (slice(None), BITREV5[:, None], BITREV5[None, :])
    out_re, out_im = fft.inverse_tile(spectrum[0][order], spectrum[1][order], width, None, table)
    error = np.concatenate([(out_re / 2.0 ** output_fraction(width) - pixels).ravel(),
                            (out_im / 2.0 ** output_fraction(width)
                             - kernels / 2.0 ** input_fraction(width)).ravel()])
    rms = math.sqrt(np.mean(error ** 2))
    print(f"W {width} round trip: rms error {rms:.3f}, max {np.abs(error).max():.2f} pixels")
    assert rms <= ROUND_TRIP_RMS[width]
    assert np.abs(error).max() <= 4 * ROUND_TRIP_RMS[width] + 1


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_forward_then_inverse_returns_tile(width):
    check_round_trip(width)


def test_round_trip_check_rejects_corrupted_twiddles():
    with pytest.raises(AssertionError):
        check_round_trip(16, corrupted_twiddles(16))


# Wiener unit

def check_wiener(width, seeds=wiener.SEEDS, seed=3):
    """Compare with 2**E Y conj(H) / (|H|**2 + K/4) in floating point."""
    rng = np.random.default_rng(seed)
    limit = 1 << (width - 2)
    a, b, c, d = (rng.integers(-limit, limit, size=20000) for _ in range(4))
    wiener_k = 64
    out_re, out_im = wiener.wiener_bin((a, b), (c, d), wiener_k, width, seeds=seeds)
    y2 = (a + c) + 1j * (b - d)
    h2 = (b + d) + 1j * (c - a)
    denominator = np.abs(h2) ** 2 + wiener.scaled_k(wiener_k, width)
    expected = y2 * np.conj(h2) * 2.0 ** wiener_exponent(width) / denominator
    inside = np.abs(expected) < (1 << (width - 2))
    error = np.abs(out_re + 1j * out_im - expected)[inside]
    relative = (error / np.maximum(np.abs(expected[inside]), 1)).max()
    print(f"W {width} Wiener: max error {error.max():.2f}, relative {relative:.2e}")
    assert error.max() <= 2 + np.abs(expected[inside]).max() * 2.0 ** -13


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_wiener_matches_formula(width):
    check_wiener(width)


def test_wiener_check_rejects_corrupted_seeds():
    seeds = wiener.SEEDS.copy()
    seeds[100:140] += 2000
    with pytest.raises(AssertionError):
        check_wiener(16, seeds)


def test_wiener_zero_denominator_gives_zero():
    out = wiener.wiener_bin((np.array([5, 0]), np.array([3, 0])), (np.array([5, 0]), np.array([-3, 0])),
                            0, 16)
    print(f"D = 0 outputs: {out}")
    assert out[0].tolist() == [0, 0] and out[1].tolist() == [0, 0]


# Kernel

def check_kernels(width, build=raster.tile_kernel, seed=4):
    rng = np.random.default_rng(seed)
    for trial in range(200):
        spread = int(rng.choice([0, 2000, 30000, (1 << 19) - 1]))
        pose = rng.integers(-(1 << 19) + spread, (1 << 19) - spread, size=3)
        samples = pose + rng.integers(-spread, spread + 1, size=(16, 3))
        offset_x, offset_y = rng.integers(-2100, 2100), rng.integers(-1600, 1600)
        kernel = build(samples, int(rng.integers(0, 65536)), offset_x, offset_y, width)
        assert kernel.shape == (16, 16)
        assert kernel.min() >= 0
        assert kernel.sum() == 1 << min(14, width - 2)
        assert kernel.max() < 1 << (width - 1)
    print(f"W {width}: 200 random kernels sum to {1 << min(14, width - 2)}")


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_kernel_sum_exact(width):
    check_kernels(width)


def test_kernel_check_rejects_wrong_sum():
    def lossy(*args):
        kernel = raster.tile_kernel(*args).copy()
        kernel[kernel > 0] -= 1
        return kernel
    with pytest.raises(AssertionError):
        check_kernels(16, lossy)


@pytest.mark.parametrize("width", (14, 15, 16, 18))
def test_zero_motion_kernel(width):
    kernel = raster.tile_kernel(np.tile([12345, -6789, 4321], (16, 1)), 3000, 500, -700, width)
    print(f"W {width}: zero-motion coefficient {kernel[8, 8]}")
    assert kernel[8, 8] == kernel_sum(width)
    assert kernel_sum(width) <= (1 << (width - 1)) - 1


# Windows

def check_partition(rows, table=None):
    bands = stripe.band_count(rows)
    total = np.zeros((rows, 128), dtype=np.int64)
    for band in range(bands):
        for index in range(7):
            weights = window.tile_weights(band, index, bands, table)
            total[16 * band:16 * band + 32, 16 * index:16 * index + 32] += weights * weights
    deviation = np.abs(total - (1 << 30)).max() / (1 << 30)
    print(f"{rows} rows: largest deviation of the window sum {deviation:.2e}")
    assert deviation < 2.0 ** -13


@pytest.mark.parametrize("rows", (32, 48, 96))
def test_windows_partition_of_unity(rows):
    check_partition(rows)


def test_partition_check_rejects_corrupted_window():
    table = window.INTERIOR.copy()
    table[5] += 300
    with pytest.raises(AssertionError):
        check_partition(48, table)


# Spectrum banks

def check_bank_rule(locate):
    table = {(k1, k2): locate(k1, k2) for k1 in range(32) for k2 in range(32)}
    words = {}
    for (k1, k2), (bank, addr, slot) in table.items():
        words.setdefault((bank, addr), set()).add((k1, k2 & 15))
        assert 0 <= addr < 256 and slot == k2 >> 4
    assert all(len(word) == 1 for word in words.values())
    assert len(words) == 512
    for (k1, k2), (bank, addr, _) in table.items():
        partner = table[(-k1) % 32, (-k2) % 32]
        assert bank != partner[0] or addr == partner[1], f"bin {(k1, k2)} and its partner"
    print("1,024 bins: every partner in the other bank or in the same word")


def test_spectrum_bank_rule():
    check_bank_rule(address.spectrum_location)


def test_bank_check_rejects_old_rule():
    def old_rule(k1, k2):
        bank, addr, slot = address.spectrum_location(k1, k2)
        if k1 & 15 == 0:
            bank = k2 >> 4
        return bank, addr, slot
    with pytest.raises(AssertionError):
        check_bank_rule(old_rule)


# Stripes

def zero_motion(rows, angles=(0, 0, 0)):
    return np.tile(angles, (16 * stripe.band_count(rows), 1))


def pass_through_error(pixels, width, samples=None, wiener_k=None):
    rows = pixels.shape[0]
    cfg = dict(stripe.DEFAULT_CONFIG, STRIPE_ROWS=rows)
    if wiener_k is not None:
        cfg["WIENER_K"] = wiener_k
    samples = zero_motion(rows) if samples is None else samples
    output = stripe.process_stripe(pixels, samples, cfg, width)
    return np.abs(output - pixels)


FLAT = np.full((48, 128), 512)
RAMP = 4 * np.arange(128)[None, :] + 8 * np.arange(48)[:, None] + 64

# Achieved ramp error (max, rms) in LSB, with WIENER_K 0 and at its reset value
RAMP_BOUND = {14: (9, 1.72), 15: (4, 0.96), 16: (2, 0.55), 17: (1, 0.37), 18: (1, 0.24)}
RAMP_BOUND_DEFAULT_K = {14: (9, 1.98), 15: (6, 1.35), 16: (4, 1.14), 17: (3, 1.06), 18: (3, 1.04)}


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_flat_stripe_passes(width):
    error = pass_through_error(FLAT, width)
    print(f"W {width} flat: max error {error.max()} LSB")
    assert error.max() == 0


def ramp_error(width, wiener_k):
    error = pass_through_error(RAMP, width, wiener_k=wiener_k)
    rms = math.sqrt(np.mean(error ** 2.0))
    print(f"W {width} ramp, WIENER_K {wiener_k}: max error {error.max()} LSB, rms {rms:.2f}")
    return error.max(), rms


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_ramp_stripe_within_bound(width):
    largest, rms = ramp_error(width, 0)
    assert largest <= RAMP_BOUND[width][0] and rms <= RAMP_BOUND[width][1]
    largest, rms = ramp_error(width, stripe.DEFAULT_CONFIG["WIENER_K"])
    assert largest <= RAMP_BOUND_DEFAULT_K[width][0] and rms <= RAMP_BOUND_DEFAULT_K[width][1]


# The FFT rounding noise exceeds one LSB below W = 17
@pytest.mark.parametrize("width", [pytest.param(width, marks=pytest.mark.xfail(
    width < 17, strict=True, reason="ramp error above one LSB")) for width in DATA_WIDTHS])
def test_ramp_stripe_within_one_lsb(width):
    largest, _ = ramp_error(width, 0)
    assert largest <= 1


def test_pass_through_check_rejects_step():
    step = FLAT.copy()
    step[:, 64:] = 700
    with pytest.raises(AssertionError):
        assert pass_through_error(step, 16, zero_motion(48, (0, 3000, 0))).max() <= 1


def zero_motion_scene(width, coefficient=None):
    rng = np.random.default_rng(5)
    pixels = np.clip(np.cumsum(rng.integers(-40, 41, size=(48, 128)), axis=1) + 512, 0, 1023)
    cfg = dict(stripe.DEFAULT_CONFIG)
    trace = {}
    output = stripe.process_stripe(pixels, zero_motion(48, (20000, -15000, 3000)), cfg, width,
                                   trace=trace)
    if coefficient is not None:
        # Wrap the single coefficient as a W-bit datapath would
        inputs = trace["xi"].copy()
        inputs[inputs > 0] = coefficient
        spectrum = fft.forward_tile(trace["xr"], inputs, width)
        filtered = wiener.wiener_tile(*spectrum, cfg["WIENER_K"], width)
        z, _ = fft.inverse_tile(*filtered, width)
        return pixels, z, trace["xr"]
    return pixels, output, None


def check_zero_motion(width, coefficient=None):
    pixels, result, reference = zero_motion_scene(width, coefficient)
    if reference is None:
        reference = pixels
    correlation = np.corrcoef(result.ravel(), reference.ravel())[0, 1]
    print(f"W {width}: zero-motion correlation {correlation:.4f}")
    assert correlation > 0.99


@pytest.mark.parametrize("width", (14, 15, 16, 18))
def test_zero_motion_stripe(width):
    check_zero_motion(width)


def test_zero_motion_check_rejects_wrapped_kernel():
    with pytest.raises(AssertionError):
        check_zero_motion(15, -(1 << 14))


# Forward engine headroom

def window_weights():
    """Every 2-D weight that a tile can get, as fractions of one, with a tile that gets it.

    Returns pairs of (band, index, bands) and the weight indexed (y, x).
    """
    cases = []
    for band, bands in ((1, 3), (0, 3), (2, 3), (0, 1)):
        for index in (3, 0, 6):
            weights = window.tile_weights(band, index, bands)
            cases.append(((band, index, bands), weights / 2.0 ** 15))
    return cases


def largest_residual_sum(weights):
    """Largest sum of |p - m| w over a subset of a tile's pixels, for 10-bit pixels p.

    The sum is convex in the pixels, so a tile of 0 and 1023 reaches it. The pixels
    outside the subset only move the mean m, and the sum is linear in m, so they are
    all 0 or all 1023. Inside, the brightest (or darkest) b pixels take the largest weights.
    """
    w = np.sort(np.ravel(weights))[::-1]
    count = len(w)
    largest_first = np.concatenate([[0.0], np.cumsum(w)])
    smallest_first = np.concatenate([[0.0], np.cumsum(w[::-1])])
    bright = np.arange(count + 1)
    best = 0.0
    for outside in (0, 1024 - count):
        mean = 1023 * (bright + outside) / 1024
        slope = 1023 - 2 * mean
        total = np.maximum(largest_first * slope, smallest_first * slope) + mean * w.sum()
        best = max(best, total.max())
    return best


def stage_residual_sums():
    """Largest windowed residual sum, in pixels, feeding one output of each butterfly stage.

    After stage s of the row pass an output depends on the 2**s positions p + 32 k / 2**s of
    one row; after stage s of the column pass on those 2**s rows of the row pass output.
    """
    row = []
    column = []
    for stage in range(5):
        stride = 16 >> stage
        row_best = 0.0
        column_best = 0.0
        for _, weights in window_weights():
            for start in range(stride):
                positions = np.arange(start, 32, stride)
                for y in range(32):
                    row_best = max(row_best, largest_residual_sum(weights[y, positions]))
                column_best = max(column_best, largest_residual_sum(weights[positions, :]))
        row.append(row_best)
        column.append(column_best)
    return row, column


STAGE_SUMS = stage_residual_sums()


def twiddle_gain(width):
    cos_part, sin_part = fft.twiddle_table(width)
    return np.hypot(cos_part, sin_part).max() / (1 << (width - 2))


def forward_bounds(width):
    """Bound on |value| after every stage of the forward engine, LSB of W bits.

    Returns rows of (name, tile part, kernel part, rounding error). The real input
    carries 2**F per pixel; the mean m4 adds at most 1/32 pixel and the input rounding
    half an LSB per sample.
    """
    unit = 2.0 ** input_fraction(width)
    gain = twiddle_gain(width)
    growth = 1.0
    scale = 1.0
    error = 0.0
    rows = []
    for pass_index in (0, 1):
        if pass_index == 1 and width > 16:
            error += 2.0 ** (width - 17) * math.sqrt(2)
        for stage in range(5):
            count = (2 << stage) * (32 if pass_index else 1)
            tile = STAGE_SUMS[pass_index][stage] * unit + count * (unit / 32 + 0.5)
            error *= 2
            if fft.FORWARD_SCALED[pass_index][stage]:
                scale /= 2
                error = error / 2 + ROUNDING
            name = "RC"[pass_index]
            rows.append((f"{name}B{stage + 1}", tile * growth * scale,
                         kernel_sum(width) * growth * scale, error))
            if stage in (1, 2):
                growth *= gain
                error = error * gain + ROUNDING
            if stage < 4:
                rows.append((f"{name}T{stage + 1}", tile * growth * scale,
                             kernel_sum(width) * growth * scale, error))
    return rows


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_forward_bound_below_full_scale(width):
    limit = (1 << (width - 1)) - 1
    print(f"W {width}: stage, tile, kernel, error, total as a fraction of {limit}")
    for name, tile, kernel, error in forward_bounds(width):
        total = tile + kernel + error
        print(f"  {name}  {tile:9.1f}  {kernel:8.1f}  {error:5.1f}  {total / limit:.3f}")
        assert total < limit


def adversarial_tiles():
    """Pixel tiles that reach or approach the bounds: checkerboards, bright and dark rows and
    columns, strided combs and phase-aligned gratings."""
    y = np.arange(32)[:, None]
    x = np.arange(32)[None, :]
    tiles = []
    checker = 1023 * ((x + y) % 2)
    tiles += [checker, 1023 - checker]
    for line in range(32):
        tiles += [1023 * (y == line) + 0 * x, 1023 * (x == line) + 0 * y]
        tiles += [1023 - tiles[-2], 1023 - tiles[-1]]
    for stride in (16, 8, 4, 2):
        for start in range(min(stride, 4)):
            comb = 1023 * ((x % stride) == start) * (y < 16) + 0 * y
            tiles += [comb, 1023 * ((y % stride) == start) + 0 * x]
    for k1 in (1, 3, 8, 15, 16):
        for k2 in (0, 5, 16):
            phase = np.cos(2 * np.pi * (k1 * x + k2 * y) / 32)
            tiles.append(1023 * (phase > 0))
    return np.array(tiles, dtype=np.int64)


def impulse_tiles():
    """A single bright pixel, and a single dark one, at every position."""
    impulses = np.zeros((1024, 32, 32), dtype=np.int64)
    impulses.reshape(1024, 1024)[np.arange(1024), np.arange(1024)] = 1023
    return np.concatenate([impulses, 1023 - impulses])


def adversarial_kernels(width):
    """The zero-motion kernel and the whole sum on one corner tap, as imaginary inputs."""
    still = raster.tile_kernel(np.zeros((16, 3), dtype=np.int64), 3000, 0, 0, width)
    corner = np.zeros((16, 16), dtype=np.int64)
    corner[0, 15] = kernel_sum(width)
    return [fetch.imaginary_input(still), fetch.imaginary_input(corner)]


def forward_stage_peaks(tile_re, tile_im, width, stats):
    """Largest part after every stage, stage by stage as forward_tile computes it."""
    re, im = tile_re, tile_im
    peaks = []
    for pass_index in (0, 1):
        if pass_index == 1:
            re = np.swapaxes(memory_read(memory_write(re, width), width), -1, -2)
            im = np.swapaxes(memory_read(memory_write(im, width), width), -1, -2)
        for stage in range(5):
            re, im = fft.butterfly(re, im, fft.SPANS[stage], fft.FORWARD_SCALED[pass_index][stage],
                                   width, stats, "forward")
            peaks.append(max(np.abs(re).max(), np.abs(im).max()))
            if stage < 4:
                re, im = fft.twiddle(re, im, stage, width, False, stats, "forward")
                peaks.append(max(np.abs(re).max(), np.abs(im).max()))
    return peaks


def tile_inputs(width, scale=1):
    """Real inputs of the adversarial tiles under every window.

    Single pixels go only through the windows of a one-band stripe's end tiles, whose
    weights are the largest at every position.
    """
    patterns = adversarial_tiles()
    impulses = impulse_tiles()
    for (band, index, bands), _ in window_weights():
        tiles = patterns
        if bands == 1 and index != 3:
            tiles = np.concatenate([patterns, impulses])
        weights = window.tile_weights(band, index, bands)
        sums = tiles.reshape(-1, 2, 16, 2, 16).sum(axis=(2, 4))
        means = np.array([fetch.tile_mean(block, 0, 0) for block in sums])
        yield fetch.real_input(tiles, means[:, None, None], weights, width) * scale


def check_headroom(width, scale=1):
    bounds = [tile + kernel + error for _, tile, kernel, error in forward_bounds(width)]
    peaks = np.zeros(len(bounds))
    stats = {}
    for tile_re in tile_inputs(width, scale):
        for kernel in adversarial_kernels(width):
            tile_im = np.broadcast_to(kernel, tile_re.shape)
            peaks = np.maximum(peaks, forward_stage_peaks(tile_re, tile_im, width, stats))
    limit = (1 << (width - 1)) - 1
    print(f"W {width}: largest part after each stage, fraction of the bound: "
          + " ".join(f"{peak / bound:.2f}" for peak, bound in zip(peaks, bounds)))
    print(f"W {width}: largest part {peaks.max() / limit:.3f} of full scale, "
          f"saturations {stats['forward']}")
    assert stats["forward"] == 0
    assert np.all(peaks <= bounds)


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_forward_engine_never_saturates(width):
    check_headroom(width)


def test_headroom_check_rejects_oversized_input():
    with pytest.raises(AssertionError):
        check_headroom(16, scale=2)


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_inverse_engine_zero_motion_never_saturates(width):
    kernel = adversarial_kernels(width)[0]
    for wiener_k in (0, stripe.DEFAULT_CONFIG["WIENER_K"]):
        stats = {}
        largest = 0
        for tile_re in tile_inputs(width):
            tile_im = np.broadcast_to(kernel, tile_re.shape)
            spectrum = fft.forward_tile(tile_re, tile_im, width, stats)
            filtered = wiener.wiener_tile(*spectrum, wiener_k, width, stats)
            z, _ = fft.inverse_tile(*filtered, width, stats)
            largest = max(largest, np.abs(z).max())
        print(f"W {width}, WIENER_K {wiener_k}: largest z {largest}, saturations {stats}")
        assert stats["forward"] == stats["wiener"] == stats["inverse"] == 0


# Stream packing

def check_packing(pack=packing.pack_sample):
    rng = np.random.default_rng(6)
    pixels = rng.integers(0, 1024, size=(32, 128))
    beats = packing.pack_beats(pixels)
    assert beats[0] & 1023 == pixels[0, 0] and (beats[0] >> 30) & 1023 == pixels[0, 3]
    assert np.array_equal(packing.unpack_beats(beats), pixels)
    for pitch, yaw, roll in rng.integers(-(1 << 19), 1 << 19, size=(200, 3)):
        word = pack(pitch, yaw, roll, 9)
        assert word >> 60 == 9
        assert packing.unpack_sample(word) == (pitch, yaw, roll, 9)
    print("beats and trajectory samples survive packing")


def test_packing_round_trip():
    check_packing()


def test_packing_check_rejects_swapped_fields():
    with pytest.raises(AssertionError):
        check_packing(lambda pitch, yaw, roll, index: packing.pack_sample(yaw, pitch, roll, index))
