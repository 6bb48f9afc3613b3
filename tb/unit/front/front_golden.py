#!/usr/bin/env python3
"""Stimulus and expected fetch output for the front-end unit testbench."""

import argparse
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dbe_model import fetch  # noqa: E402


def window_table():
    return [math.floor(math.sin(math.pi * (i + 0.5) / 32) * 2**15 + 0.5) for i in range(32)]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


class Stripe:
    def __init__(self, rows, x0, y0, focal, cx, cy, pixels, samples):
        self.rows = rows
        self.x0 = x0
        self.y0 = y0
        self.focal = focal
        self.cx = cx
        self.cy = cy
        self.pixels = pixels      # pixels[row][column]
        self.samples = samples    # samples[band][j] = (pitch, yaw, roll, index)

    @property
    def bands(self):
        return self.rows // 16 - 1


def kernel(stripe, band, tile, width):
    total = 1 << min(14, width - 2)
    unit = total // 16
    xc = stripe.x0 + 16 * tile + 16
    yc = stripe.y0 + 16 * band + 16
    ox = signed(xc - stripe.cx, 17)
    oy = signed(yc - stripe.cy, 17)
    dxs = []
    dys = []
    for pitch, yaw, roll, _ in stripe.samples[band]:
        dxs.append((stripe.focal * yaw - roll * oy) >> 16)
        dys.append((stripe.focal * pitch + roll * ox) >> 16)
    mx = sum(dxs) >> 4
    my = sum(dys) >> 4
    coef = [[0] * 16 for _ in range(16)]
    for dx, dy in zip(dxs, dys):
        ex = clamp(dx - mx, -2048, 1792)
        ey = clamp(dy - my, -2048, 1792)
        ix, fx = ex >> 8, ex & 255
        iy, fy = ey >> 8, ey & 255
        top = (unit * (256 - fy)) >> 8
        bottom = unit - top
        t0 = (top * (256 - fx)) >> 8
        t1 = top - t0
        b0 = (bottom * (256 - fx)) >> 8
        b1 = bottom - b0
        for kx, ky, weight in ((ix + 8, iy + 8, t0), (ix + 9, iy + 8, t1),
                               (ix + 8, iy + 9, b0), (ix + 9, iy + 9, b1)):
            if kx < 16 and ky < 16:
                coef[ky][kx] += weight
            else:
                assert weight == 0
    assert sum(map(sum, coef)) == total
    return coef


def fetch_tile(stripe, band, tile, width):
    table = window_table()
    flat = 1 << 15
    wx = [flat if (tile == 0 and i < 16) or (tile == 6 and i >= 16) else table[i] for i in range(32)]
    wy = [flat if (band == 0 and i < 16) or (band == stripe.bands - 1 and i >= 16) else table[i]
          for i in range(32)]
    block = [stripe.pixels[16 * band + y][16 * tile + x] for y in range(32) for x in range(32)]
    mean = rnd(sum(block), 6)
    coef = kernel(stripe, band, tile, width)
    pixels = np.array(block).reshape(32, 32)
    w2 = np.array([[rnd(wx[x] * wy[y], 15) for x in range(32)] for y in range(32)])
    real = fetch.real_input(pixels, mean, w2, width)
    samples = []
    for y in range(32):
        for x in range(32):
            kx, ky = (x + 8) % 32, (y + 8) % 32
            imag = coef[ky][kx] if kx < 16 and ky < 16 else 0
            samples.append((int(real[y, x]), imag))
    return mean, samples


def make_stripe(rng, rows, style):
    bands = rows // 16 - 1
    x0 = rng.randrange(0, 3900)
    y0 = rng.randrange(0, 2900)
    focal = rng.choice([3000, rng.randrange(1000, 65536)])
    cx = rng.randrange(0, 4000)
    cy = rng.randrange(0, 3000)
    if style == "extreme":
        x0, y0, focal, cx, cy = 65520, 65535, 65535, 0, 0
    pixels = []
    for row in range(rows):
        if style == "extreme":
            pixels.append([rng.choice([0, 1023]) for _ in range(128)])
        else:
            base = rng.randrange(0, 1024)
            pixels.append([clamp(base + rng.randrange(-200, 201), 0, 1023) if rng.random() < 0.9
                           else rng.randrange(0, 1024) for _ in range(128)])
    samples = []
    for band in range(bands):
        row = []
        pitch = yaw = roll = 0
        spread = rng.choice([0, 2000, 20000, 60000])
        for j in range(16):
            if style == "extreme":
                pitch, yaw, roll = (rng.choice([-(1 << 19), (1 << 19) - 1, rng.randrange(-(1 << 19), 1 << 19)])
                                    for _ in range(3))
            else:
                pitch += rng.randrange(-spread, spread + 1)
                yaw += rng.randrange(-spread, spread + 1)
                roll += rng.randrange(-spread // 4, spread // 4 + 1)
                pitch, yaw, roll = (clamp(v, -(1 << 19), (1 << 19) - 1) for v in (pitch, yaw, roll))
            index = j
            if rng.random() < 0.03:
                index = (j + rng.randrange(1, 16)) % 16
            row.append((pitch, yaw, roll, index))
        samples.append(row)
    return Stripe(rows, x0, y0, focal, cx, cy, pixels, samples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", default="48,32,80")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows_list = [int(v) for v in args.rows.split(",")]
    mask = (1 << 32) - 1

    config, beats, trajectory, expect, descriptors, errors = [], [], [], [], [], []
    for number, rows in enumerate(rows_list):
        style = "extreme" if number == len(rows_list) - 1 and len(rows_list) > 2 else "normal"
        stripe = make_stripe(rng, rows, style)
        config += [stripe.rows, stripe.x0, stripe.y0, stripe.focal, stripe.cx, stripe.cy]
        for row in stripe.pixels:
            for beat in range(32):
                word = 0
                for i in range(4):
                    word |= row[4 * beat + i] << (10 * i)
                beats.append(word)
        order_errors = 0
        for band_samples in stripe.samples:
            for j, (pitch, yaw, roll, index) in enumerate(band_samples):
                trajectory.append((pitch & 0xFFFFF) | (yaw & 0xFFFFF) << 20 | (roll & 0xFFFFF) << 40 | index << 60)
                order_errors += index != j
        errors.append(order_errors)
        for band in range(stripe.bands):
            for tile in range(7):
                mean, samples = fetch_tile(stripe, band, tile, args.width)
                first = int(band == 0)
                last = int(band == stripe.bands - 1)
                descriptors.append(band << 24 | tile << 20 | first << 17 | last << 16 | mean)
                expect += [(real & mask) << 32 | (imag & mask) for real, imag in samples]
        print(f"stripe {number}: {rows} rows, {stripe.bands * 7} tiles, {order_errors} order errors ({style})")

    def write(name, values, digits):
        (out / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))

    write("config.hex", config, 4)
    write("pix.hex", beats, 10)
    write("traj.hex", trajectory, 16)
    write("expect.hex", expect, 16)
    write("desc.hex", descriptors, 8)
    write("errors.hex", errors, 4)
    write("count.hex", [len(rows_list), len(beats), len(trajectory), len(descriptors)], 8)
    print(f"golden: {len(descriptors)} tiles, {len(expect)} samples, width {args.width}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
