#!/usr/bin/env python3
"""Wiener unit test cases and golden outputs."""

import argparse
import pathlib
import sys
from fractions import Fraction

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dbe_model import numeric  # noqa: E402


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def word_location(k1, k2):
    """Bank and address of the spectrum word holding (k1, k2) and (k1, k2 + 16)."""
    if k1 & 15:
        return k1 >> 4, ((k1 & 15) << 4) | k2
    return (k2 >> 3) & 1, ((k1 >> 4) << 3) | (k2 & 7)


def check_partner_rule():
    """Every bin and its partner are in different banks or in one word."""
    seen = set()
    for k1 in range(32):
        for k2 in range(16):
            bank, address = word_location(k1, k2)
            assert (bank, address) not in seen, "two words share a location"
            seen.add((bank, address))
            partner = word_location((-k1) % 32, (-k2) % 16)
            same = partner == (bank, address)
            assert same == (k1 % 16 == 0 and k2 % 8 == 0), (k1, k2)
            assert same or partner[0] != bank, (k1, k2)
    assert len(seen) == 512
    print("partner rule holds for all 512 words")


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_memory(value, width):
    return int(numeric.memory_write(value, width))


def from_memory(part, width):
    return int(numeric.memory_read(part, width))


def seed(index):
    exact = Fraction(1 << 16) / (1 + Fraction(2 * index + 1, 512)) + Fraction(1, 2)
    return exact.numerator // exact.denominator


SEEDS = [seed(i) for i in range(256)]


def wiener_bin(a, b, c, d, k, width):
    """The specification's Wiener formulas for one bin."""
    e_shift = min(14, width - 2) - 6
    y2_re = a + c
    y2_im = b - d
    h2_re = b + d
    h2_im = c - a
    n_re = y2_re * h2_re + y2_im * h2_im
    n_im = y2_im * h2_re - y2_re * h2_im
    k2 = (k << (2 * e_shift + 2)) >> 16
    d_value = h2_re * h2_re + h2_im * h2_im + k2
    if d_value == 0:
        return 0, 0
    e = d_value.bit_length() - 1
    m = d_value >> (e - 15) if e >= 15 else d_value << (15 - e)
    r0 = SEEDS[(m >> 7) & 255]
    t = m * r0
    v = (1 << 32) - t
    r1 = min((r0 * v) >> 31, 65535)
    shift = 16 + e - e_shift
    return sat(rnd(n_re * r1, shift), width), sat(rnd(n_im * r1, shift), width)


def spectrum_from_tile(tile, kernel, width):
    """W-bit spectrum Z[k1][k2] of the packed tile, as the forward engine gives it."""
    packed = tile.astype(np.float64) + 1j * kernel.astype(np.float64)
    freq = np.fft.fft2(packed) / 64.0
    re = np.vectorize(lambda v: sat(int(np.floor(v + 0.5)), width))(freq.real.T)
    im = np.vectorize(lambda v: sat(int(np.floor(v + 0.5)), width))(freq.imag.T)
    return [[(int(re[k1][k2]), int(im[k1][k2])) for k2 in range(32)] for k1 in range(32)]


def kernel_image(width, displacements):
    total = 1 << min(14, width - 2)
    unit = total // 16
    image = np.zeros((32, 32), dtype=np.int64)
    for dx, dy in displacements:
        image[dy % 32][dx % 32] += unit
    return image


def tile_image(rng, width, smooth):
    scale = 1 << max(0, width - 16)
    if smooth:
        base = rng.normal(size=(8, 8))
        field = np.kron(base, np.ones((4, 4)))
        field = field / np.max(np.abs(field))
        pixels = field * 4000.0 * scale
    else:
        pixels = rng.integers(-8000, 8000, size=(32, 32)) * scale
    limit = (1 << (width - 1)) - 1
    return np.clip(np.round(pixels), -limit, limit).astype(np.int64)


def make_cases(width, rng):
    """Spectra as 16-bit memory parts, with a K for each."""
    top = (1 << (width - 1)) - 1

    def from_parts(parts):
        return [[(parts[k1][k2][0], parts[k1][k2][1]) for k2 in range(32)] for k1 in range(32)]

    def from_values(values):
        return [[(to_memory(values[k1][k2][0], width), to_memory(values[k1][k2][1], width))
                 for k2 in range(32)] for k1 in range(32)]

    def random_parts(low, high):
        return [[(int(rng.integers(low, high + 1)), int(rng.integers(low, high + 1))) for _ in range(32)]
                for _ in range(32)]

    cases = []
    zero_kernel = np.zeros((32, 32), dtype=np.int64)
    still = kernel_image(width, [(0, 0)] * 16)
    motion = kernel_image(width, [(j // 3 - 2, (j * 5) % 7 - 3) for j in range(16)])

    cases.append(("random parts", 64, from_parts(random_parts(-32768, 32767))))
    cases.append(("random parts, large K", 65535, from_parts(random_parts(-32768, 32767))))
    extremes = [-32768, -32767, 32767, 0, 1, -1]
    cases.append(("full-scale parts", 64, from_parts(
        [[(extremes[int(rng.integers(6))], extremes[int(rng.integers(6))]) for _ in range(32)]
         for _ in range(32)])))
    cases.append(("all parts -32768", 64, from_parts([[(-32768, -32768)] * 32 for _ in range(32)])))
    cases.append(("zero kernel, K 0", 0, from_values(
        spectrum_from_tile(tile_image(rng, width, False), zero_kernel, width))))
    cases.append(("small parts, K 0", 0, from_parts(random_parts(-3, 3))))
    cases.append(("all zero, K 0", 0, from_parts([[(0, 0)] * 32 for _ in range(32)])))
    cases.append(("still kernel, K 0", 0, from_values(
        spectrum_from_tile(tile_image(rng, width, True), still, width))))
    cases.append(("full-scale W-bit values, K 0", 0, from_values(
        [[(int(rng.choice([-top - 1, top])), int(rng.choice([-top - 1, top]))) for _ in range(32)]
         for _ in range(32)])))
    cases.append(("zero kernel, K 64", 64, from_values(
        spectrum_from_tile(tile_image(rng, width, True), zero_kernel, width))))
    cases.append(("still kernel, K 64", 64, from_values(
        spectrum_from_tile(tile_image(rng, width, False), still, width))))
    cases.append(("motion kernel, K 64", 64, from_values(
        spectrum_from_tile(tile_image(rng, width, True), motion, width))))
    impulse = [[(0, 0)] * 32 for _ in range(32)]
    impulse[5][9] = (12345, -321)
    impulse[27][23] = (-2000, 7)
    impulse[0][0] = (32767, -32768)
    impulse[16][8] = (-32768, 32767)
    cases.append(("impulses, K 64", 64, from_parts(impulse)))
    for index in range(3):
        cases.append((f"random parts {index + 2}", int(rng.integers(0, 65536)),
                      from_parts(random_parts(-32768, 32767))))
    return cases


def golden(parts, k, width):
    """Expected outputs in the unit's order, from the memory parts."""
    values = [[(from_memory(p[0], width), from_memory(p[1], width)) for p in row] for row in parts]
    out = []
    for slot in range(32):
        k1 = bitrev5(slot)
        for position in range(32):
            k2 = bitrev5(position)
            a, b = values[k1][k2]
            c, d = values[(-k1) % 32][(-k2) % 32]
            out.append(wiener_bin(a, b, c, d, k, width))
    return out


def memory_image(parts):
    """512 words, bank 0 then bank 1, slot 0 (k2 < 16) in the low half."""
    words = [None] * 512
    for k1 in range(32):
        for k2 in range(16):
            bank, address = word_location(k1, k2)
            word = 0
            for slot, bin_k2 in enumerate((k2, k2 + 16)):
                re, im = parts[k1][bin_k2]
                word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * slot)
            words[bank * 256 + address] = word
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()

    check_partner_rule()
    rng = np.random.default_rng(args.seed)
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    cases = make_cases(args.width, rng)
    mask = (1 << args.width) - 1
    with open(folder / "cases.hex", "w") as listing:
        for number, (name, k, parts) in enumerate(cases):
            expected = golden(parts, k, args.width)
            if args.corrupt and number == len(cases) // 2:
                expected[777] = (expected[777][0] ^ 1, expected[777][1])
            with open(folder / f"spec_{number:02d}.hex", "w") as handle:
                for word in memory_image(parts):
                    handle.write(f"{word:016x}\n")
            with open(folder / f"out_{number:02d}.hex", "w") as handle:
                for re, im in expected:
                    handle.write(f"{((im & mask) << 32) | (re & mask):016x}\n")
            listing.write(f"{k:04x}\n")
            zeros = sum(1 for re, im in expected if re == 0 and im == 0)
            saturated = sum(1 for re, im in expected for v in (re, im)
                            if v in (-(1 << (args.width - 1)), (1 << (args.width - 1)) - 1))
            print(f"case {number:2d}: {name:30s} K {k:5d}  zero outputs {zeros:4d}  "
                  f"saturated parts {saturated:4d}")
    print(f"wrote {len(cases)} cases for W {args.width} to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
