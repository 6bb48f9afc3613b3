"""Reference model checks"""

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.dbe_model import address, fft, packing, raster, stripe, wiener, window  # noqa: E402
from model.dbe_model.numeric import (BITREV5, DATA_WIDTHS, guard, kernel_sum,  # noqa: E402
                                     memory_read, wiener_exponent)

ROUNDING = 0.5 * math.sqrt(2)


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
    for pass_index, scale in ((0, 4), (1, 16)):
        stats = {}
        out_re, out_im = fft.forward_frame(re, im, pass_index, width, stats, table)
        expected = np.fft.fft(data, axis=-1)[:, BITREV5] / scale
        error = np.abs(out_re + 1j * out_im - expected).max()
        bound = frame_error_bound(fft.FORWARD_SCALED[pass_index], width, amplitude)
        print(f"W {width} forward pass {pass_index}: max error {error:.2f}, bound {bound:.2f}")
        assert stats["forward"] == 0
        assert error <= bound

        out_re, out_im = fft.inverse_frame(re, im, pass_index, width, stats, table)
        expected = np.fft.ifft(data[:, np.argsort(BITREV5)], axis=-1) * 32 / 4
        error = np.abs(out_re + 1j * out_im - expected).max()
        bound = frame_error_bound(fft.INVERSE_SCALED[pass_index], width, amplitude)
        print(f"W {width} inverse pass {pass_index}: max error {error:.2f}, bound {bound:.2f}")
        assert stats["inverse"] == 0
        assert error <= bound


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_fft_frames_match_numpy(width):
    check_frames(width)


def test_fft_check_rejects_corrupted_twiddles():
    with pytest.raises(AssertionError):
        check_frames(16, corrupted_twiddles(16))


def check_round_trip(width, table=None, seed=2):
    """Forward then inverse without filtering gives the tile back (DFT/64 then IDFT/16)."""
    rng = np.random.default_rng(seed)
    tiles = rng.integers(-1023, 1024, size=(8, 32, 32)) << max(guard(width), 0) >> max(-guard(width), 0)
    kernels = rng.integers(0, kernel_sum(width) // 64, size=(8, 32, 32))
    spectrum_re, spectrum_im = fft.forward_tile(tiles, kernels, width, None, table)
    spectrum = memory_read(spectrum_re, width), memory_read(spectrum_im, width)
    order = (slice(None), BITREV5[:, None], BITREV5[None, :])
    out_re, out_im = fft.inverse_tile(spectrum[0][order], spectrum[1][order], width, None, table)
    error = np.concatenate([(out_re - tiles).ravel(), (out_im - kernels).ravel()])
    rms = math.sqrt(np.mean(error.astype(np.float64) ** 2))
    print(f"W {width} round trip: rms error {rms:.2f}, max {np.abs(error).max()} LSB")
    assert rms <= 4 * 2 ** max(guard(width), 0) + 2
    assert np.abs(error).max() <= 128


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


def pass_through_error(pixels, width, samples=None):
    rows = pixels.shape[0]
    cfg = dict(stripe.DEFAULT_CONFIG, STRIPE_ROWS=rows)
    samples = zero_motion(rows) if samples is None else samples
    output = stripe.process_stripe(pixels, samples, cfg, width)
    return np.abs(output - pixels)


FLAT = np.full((48, 128), 512)
RAMP = 4 * np.arange(128)[None, :] + 8 * np.arange(48)[:, None] + 64


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_flat_stripe_passes(width):
    error = pass_through_error(FLAT, width)
    print(f"W {width} flat: max error {error.max()} LSB")
    assert error.max() <= 1


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_ramp_stripe_passes(width):
    error = pass_through_error(RAMP, width)
    print(f"W {width} ramp: max error {error.max()} LSB, rms {math.sqrt(np.mean(error ** 2.0)):.2f}")
    assert error.max() <= 1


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

def worst_tiles(width):
    """Tile and kernel inputs that drive the forward engine hardest."""
    checker = 1023 * ((np.arange(32)[:, None] + np.arange(32)[None, :]) % 2)
    impulse = np.zeros((32, 32), dtype=np.int64)
    impulse[16, 16] = 1023
    patterns = [checker, 1023 - checker, impulse, 1023 - impulse]
    for k1 in (1, 3, 8, 15):
        for k2 in (0, 5, 16):
            phase = np.cos(2 * np.pi * (k1 * np.arange(32)[None, :] + k2 * np.arange(32)[:, None]) / 32)
            patterns.append(1023 * (phase > 0))
    return patterns


def check_headroom(width, scale=1):
    from model.dbe_model import fetch
    bands = 3
    stats = {}
    still_kernel = raster.tile_kernel(np.zeros((16, 3), dtype=np.int64), 3000, 0, 0, width)
    spread = np.zeros((16, 3), dtype=np.int64)
    spread[:, 1] = np.where(np.arange(16) % 2, 1 << 18, -(1 << 18))
    wide_kernel = raster.tile_kernel(spread, 3000, 0, 0, width)
    for pattern in worst_tiles(width):
        mean = int(round(pattern.sum() / 64))
        for band, index in ((1, 3), (0, 0), (2, 6)):
            weights = window.tile_weights(band, index, bands)
            tile_re = fetch.real_input(pattern, mean, weights, width) * scale
            for kernel in (still_kernel, wide_kernel):
                fft.forward_tile(tile_re, fetch.imaginary_input(kernel), width, stats)
    print(f"W {width}: forward saturations on worst-case tiles {stats['forward']}")
    assert stats["forward"] == 0


@pytest.mark.parametrize("width", DATA_WIDTHS)
def test_forward_engine_never_saturates(width):
    check_headroom(width)


def test_headroom_check_rejects_oversized_input():
    with pytest.raises(AssertionError):
        check_headroom(16, scale=32)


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
