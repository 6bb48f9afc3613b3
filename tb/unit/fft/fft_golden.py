#!/usr/bin/env python3
"""Golden FFT path results, computed literally from the numeric formats of the specification."""

import argparse
import cmath
import math
import pathlib
import random
import sys


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rne(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bitrev5(p):
    return int(f"{p:05b}"[::-1], 2)


def bit(p, i):
    return (p >> i) & 1


def cosine(e, w):
    return math.floor(math.cos(2 * math.pi * e / 32) * 2 ** (w - 2) + 0.5)


def sine(e, w):
    return math.floor(-math.sin(2 * math.pi * e / 32) * 2 ** (w - 2) + 0.5)


EXPONENT = {
    1: lambda p: 8 * bit(p, 4) * bit(p, 3),
    2: lambda p: 4 * bit(p, 2) * (bit(p, 4) + 2 * bit(p, 3)),
    3: lambda p: (p & 3) * (bit(p, 4) + 2 * bit(p, 3) + 4 * bit(p, 2)),
    4: lambda p: 8 * bit(p, 1) * bit(p, 0),
}
SPAN = {1: 16, 2: 8, 3: 4, 4: 2, 5: 1}


class Engine:
    """One 32-point pass as the stage sequence of the specification."""

    def __init__(self, width):
        self.w = width

    def butterfly(self, frame, stage, scaled):
        span = SPAN[stage]
        out = list(frame)
        for p in range(32):
            if p & span:
                continue
            (ar, ai), (br, bi) = frame[p], frame[p + span]
            top = (ar + br, ai + bi)
            bottom = (ar - br, ai - bi)
            if scaled:
                top = tuple(rne(v, 1) for v in top)
                bottom = tuple(rne(v, 1) for v in bottom)
            out[p] = tuple(sat(v, self.w) for v in top)
            out[p + span] = tuple(sat(v, self.w) for v in bottom)
        return out

    def twiddle(self, frame, stage, conjugate):
        w = self.w
        out = []
        for p, (a, b) in enumerate(frame):
            e = EXPONENT[stage](p)
            c = cosine(e, w)
            s = -sine(e, w) if conjugate else sine(e, w)
            out.append((sat(rnd(a * c - b * s, w - 2), w), sat(rnd(a * s + b * c, w - 2), w)))
        return out

    def forward(self, frame, second_pass):
        scaled = {2, 3, 4} if second_pass else {1, 4, 5}
        x = self.butterfly(frame, 1, 1 in scaled)
        for stage in (1, 2, 3, 4):
            x = self.twiddle(x, stage, False)
            x = self.butterfly(x, stage + 1, stage + 1 in scaled)
        return x

    def inverse(self, frame):
        scaled = {5}
        x = self.butterfly(frame, 5, True)
        for stage in (4, 3, 2, 1):
            x = self.twiddle(x, stage, True)
            x = self.butterfly(x, stage, stage in scaled)
        return x

    def to_memory(self, value):
        g = self.w - 16
        if g <= 0:
            return value << -g
        return sat(rne(value, g), 16)

    def from_memory(self, value):
        g = self.w - 16
        if g <= 0:
            return value >> -g
        return value << g

    def through_memory(self, sample):
        return tuple(self.from_memory(self.to_memory(v)) for v in sample)


def memory_word(engine, low, high):
    word = 0
    for index, value in enumerate((low[0], low[1], high[0], high[1])):
        word |= (engine.to_memory(value) & 0xFFFF) << (16 * index)
    return word


def spectrum_place(k1, k2):
    if k1 & 15:
        return k1 >> 4, ((k1 & 15) << 4) | (k2 & 15)
    return (k2 >> 3) & 1, ((k1 >> 4) << 3) | (k2 & 7)


def forward_tile(engine, tile):
    """tile[y][x] = (re, im); returns column-pass output frames, one per position p."""
    rows = [engine.forward(tile[y], False) for y in range(32)]
    stored = [[engine.through_memory(rows[y][p]) for p in range(32)] for y in range(32)]
    return [engine.forward([stored[y][p] for y in range(32)], True) for p in range(32)]


def spectrum_writes(engine, columns, half):
    writes = []
    for p in range(32):
        k1 = bitrev5(p)
        for i in range(16):
            k2 = bitrev5(2 * i)
            bank, address = spectrum_place(k1, k2)
            writes.append((half, bank, address, memory_word(engine, columns[p][2 * i], columns[p][2 * i + 1])))
    return writes


def inverse_tile(engine, stream):
    """stream[r][q] = (re, im) in slot order; returns out_re rows z[y][x]."""
    first = [engine.inverse(stream[r]) for r in range(32)]
    stored = [[engine.through_memory(first[r][y]) for y in range(32)] for r in range(32)]
    return [[v[0] for v in engine.inverse([stored[r][y] for r in range(32)])] for y in range(32)]


def check_forward_scale(engine, tile, columns):
    """The fixed-point result must track DFT/64 for a tile that does not saturate."""
    worst = 0.0
    for p in range(32):
        k1 = bitrev5(p)
        for q in range(32):
            k2 = bitrev5(q)
            exact = sum(complex(*tile[y][x]) * cmath.exp(-2j * math.pi * (k1 * x + k2 * y) / 32)
                        for y in range(32) for x in range(32)) / 64
            worst = max(worst, abs(exact - complex(*columns[p][q])))
    return worst


def check_inverse_scale(engine, stream, rows):
    """The fixed-point result must track IDFT/4 for an input that does not saturate."""
    spectrum = {}
    for r in range(32):
        for q in range(32):
            spectrum[(bitrev5(r), bitrev5(q))] = complex(*stream[r][q])
    worst = 0.0
    for y in range(32):
        for x in range(32):
            exact = sum(v * cmath.exp(2j * math.pi * (k1 * x + k2 * y) / 32)
                        for (k1, k2), v in spectrum.items()) / 4
            worst = max(worst, abs(exact.real - rows[y][x]))
    return worst


def make_tile(kind, w, rng):
    full = 1 << (w - 1)
    pixel = 1023 << (w - 14)
    # Largest residual of a checkerboard
    residual = 511 << (w - 14)
    kernel_sum = 1 << min(14, w - 2)
    if kind == "full":
        return [[(rng.randrange(-full, full), rng.randrange(-full, full)) for _ in range(32)] for _ in range(32)]
    if kind == "small":
        small = 1 << (w - 6)
        return [[(rng.randrange(-small, small), rng.randrange(-small, small)) for _ in range(32)] for _ in range(32)]
    if kind == "image":
        im = [[0] * 32 for _ in range(32)]
        support = list(range(24, 32)) + list(range(0, 8))
        for _ in range(16):
            im[rng.choice(support)][rng.choice(support)] += kernel_sum // 16
        return [[(rng.randrange(-pixel, pixel + 1), im[y][x]) for x in range(32)] for y in range(32)]
    if kind == "checker":
        return [[(residual if (x + y) % 2 == 0 else -residual, kernel_sum if x == 0 and y == 0 else 0)
                 for x in range(32)] for y in range(32)]
    if kind == "extreme":
        value = rng.choice((full - 1, -full))
        return [[(value, rng.choice((full - 1, -full))) for _ in range(32)] for _ in range(32)]
    raise ValueError(kind)


TILE_KINDS = ("image", "full", "small", "checker", "extreme")
STREAM_KINDS = ("spectrum", "full", "small", "extreme")


def make_stream(kind, engine, rng):
    w = engine.w
    full = 1 << (w - 1)
    if kind == "spectrum":
        tile = make_tile("image", w, rng)
        tile = [[(re, 0) for re, _ in row] for row in tile]
        return forward_tile(engine, tile)
    if kind == "full":
        return [[(rng.randrange(-full, full), rng.randrange(-full, full)) for _ in range(32)] for _ in range(32)]
    if kind == "small":
        small = 1 << (w - 6)
        return [[(rng.randrange(-small, small), rng.randrange(-small, small)) for _ in range(32)] for _ in range(32)]
    if kind == "extreme":
        return [[(rng.choice((full - 1, -full)), rng.choice((full - 1, -full))) for _ in range(32)]
                for _ in range(32)]
    raise ValueError(kind)


def model_mismatches(model_fft, engine, tile=None, stream=None):
    """Count results that differ from the reference model's FFT functions."""
    import numpy as np
    w = engine.w
    count = 0
    if tile is not None:
        re = np.array([[v[0] for v in row] for row in tile])
        im = np.array([[v[1] for v in row] for row in tile])
        spec_re, spec_im = model_fft.forward_tile(re, im, w)
        columns = forward_tile(engine, tile)
        for p in range(32):
            for q in range(32):
                k1, k2 = bitrev5(p), bitrev5(q)
                ours = tuple(engine.to_memory(v) for v in columns[p][q])
                count += ours != (int(spec_re[k1, k2]), int(spec_im[k1, k2]))
    if stream is not None:
        re = np.array([[v[0] for v in row] for row in stream])
        im = np.array([[v[1] for v in row] for row in stream])
        out_re, _ = model_fft.inverse_tile(re, im, w)
        rows = inverse_tile(engine, stream)
        count += sum(int(out_re[y, x]) != rows[y][x] for y in range(32) for x in range(32))
    return count


def hex_field(value, bits):
    return value & ((1 << bits) - 1)


def self_check(w):
    """Compare the literal formulas with a floating-point DFT before trusting them."""
    engine = Engine(w)
    rng = random.Random(7)
    tile = make_tile("small", w, rng)
    error = check_forward_scale(engine, tile, forward_tile(engine, tile))
    print(f"golden W={w}: forward pass vs DFT/64, largest error {error:.2f} LSB")
    if error > 32:
        raise SystemExit(f"FAIL: forward golden model does not track DFT/64 (error {error:.2f})")
    stream = make_stream("small", engine, rng)
    error = check_inverse_scale(engine, stream, inverse_tile(engine, stream))
    print(f"golden W={w}: inverse pass vs IDFT/4, largest error {error:.2f} LSB")
    # Unscaled stages amplify the earlier rounding: about 15 to 22 LSB at every width.
    if error > 32:
        raise SystemExit(f"FAIL: inverse golden model does not track IDFT/4 (error {error:.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--tiles", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in each file")
    parser.add_argument("--model", type=pathlib.Path, help="folder holding dbe_model, to compare with")
    args = parser.parse_args()

    w = args.width
    if not 14 <= w <= 18:
        raise SystemExit(f"FAIL: width {w} outside 14 to 18")
    self_check(w)
    engine = Engine(w)
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    model_fft = None
    if args.model is not None:
        sys.path.insert(0, str(args.model))
        from dbe_model import fft as model_fft
    mismatches = 0

    fwd_in, fwd_expect, inv_in, inv_expect = [], [], [], []
    for n in range(args.tiles):
        kind = TILE_KINDS[n % len(TILE_KINDS)]
        tile = make_tile(kind, w, rng)
        for y in range(32):
            for x in range(32):
                re, im = tile[y][x]
                fwd_in.append((hex_field(re, w) << w) | hex_field(im, w))
        for half, bank, address, word in spectrum_writes(engine, forward_tile(engine, tile), n % 2):
            fwd_expect.append((half << 73) | (bank << 72) | (address << 64) | word)

        kind = STREAM_KINDS[n % len(STREAM_KINDS)]
        stream = make_stream(kind, engine, rng)
        for r in range(32):
            for q in range(32):
                re, im = stream[r][q]
                inv_in.append((hex_field(re, w) << w) | hex_field(im, w))
        for row in inverse_tile(engine, stream):
            inv_expect.extend(hex_field(v, w) for v in row)
        if model_fft is not None:
            mismatches += model_mismatches(model_fft, engine, tile, stream)
        print(f"golden W={w}: tile {n + 1}/{args.tiles} ({kind})", flush=True)

    if model_fft is not None:
        print(f"golden W={w}: {mismatches} results differ from the reference model in {args.model}")
        if mismatches:
            raise SystemExit("FAIL: golden results and reference model disagree")

    if args.corrupt:
        fwd_expect[len(fwd_expect) // 2] ^= 1
        inv_expect[len(inv_expect) // 2] ^= 1

    digits_in = (2 * w + 3) // 4
    files = {
        "fwd_in.hex": (fwd_in, digits_in),
        "fwd_expect.hex": (fwd_expect, 19),
        "inv_in.hex": (inv_in, digits_in),
        "inv_expect.hex": (inv_expect, (w + 3) // 4),
    }
    for name, (values, digits) in files.items():
        (args.out / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))
    print(f"golden W={w}: wrote {args.tiles} tiles to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
