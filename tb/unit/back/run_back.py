#!/usr/bin/env python3
"""Overlap-add and pixel output unit test.

Builds every case from the reference model, runs the Verilator testbench on
it and prints one PASS or FAIL line at the end.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dbe_model import fetch, numeric, ola, window  # noqa: E402

BUILD = ROOT / "build" / "back"
THREADS = 2

SOURCES = [
    "rtl/dbe_ola.sv",
    "rtl/dbe_ola_multiply.sv",
    "rtl/dbe_ola_delay.sv",
    "rtl/dbe_pix_out.sv",
    "rtl/dbe_window_rom.sv",
    "rtl/dbe_sram_256x64.sv",
    "rtl/dbe_clock_gate.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx2_ASAP7_75t_L.sv",
    "tb/unit/back/tb_back.sv",
]

# Consumer modes of the testbench
READY_ALWAYS, READY_HALF, READY_TENTH, READY_LONG_STALLS = 0, 1, 2, 3

# Each case: width, stripe rows, content, consumer mode, largest gap between tiles
# (enabled cycles), percent of empty sample cycles inside a tile, the cycle of a
# core reset that abandons the first stripe (0 for none), and the z scale
# ("model" follows the reference model, "plan" is z * 2**(4-G))
CASES = {
    "flat_w16":          (16, [48], "flat", READY_ALWAYS, 1024, 0, 0, "model"),
    "flat_w14":          (14, [32], "flat", READY_HALF, 64, 0, 0, "model"),
    "flat_w18":          (18, [32], "flat", READY_HALF, 64, 0, 0, "model"),
    "ramp_w16":          (16, [64], "ramp", READY_HALF, 300, 0, 0, "model"),
    "ramp_w14":          (14, [48], "ramp", READY_TENTH, 0, 0, 0, "model"),
    "ramp_w18":          (18, [48], "ramp", READY_LONG_STALLS, 0, 0, 0, "model"),
    "random_w16_stalls": (16, [32, 48, 64], "random", READY_LONG_STALLS, 50, 0, 0, "model"),
    "random_w16_slow":   (16, [48, 32], "random", READY_TENTH, 0, 10, 0, "model"),
    "random_w14":        (14, [48], "random", READY_HALF, 1024, 5, 0, "model"),
    "random_w18":        (18, [64], "random", READY_LONG_STALLS, 0, 0, 0, "model"),
    "reset_output_w16":  (16, [48, 48], "random", READY_HALF, 0, 0, 7600, "model"),
    "reset_stalled_w16": (16, [48, 48], "random", READY_TENTH, 0, 0, 14000, "model"),
    "plan_w14":          (14, [48], "random", READY_LONG_STALLS, 0, 0, 0, "plan"),
    "plan_w16":          (16, [32, 48], "ramp", READY_TENTH, 100, 5, 0, "plan"),
    "plan_w18":          (18, [48], "random", READY_HALF, 0, 0, 0, "plan"),
}


def z_fraction(width, scale):
    """Fraction bits of the inverse engine's output z, per pixel unit."""
    if scale == "plan" or not hasattr(numeric, "output_fraction"):
        return width - 16
    return numeric.output_fraction(width)


def x_fraction(width):
    """Fraction bits of the fetch's real input xr, per pixel unit."""
    if not hasattr(numeric, "input_fraction"):
        return width - 16
    return numeric.input_fraction(width)


def contribution(z, mean, weights, fraction):
    """Accumulator contribution with z aligned to four fraction bits."""
    z = numeric.as_int(z)
    shift = fraction - 4
    aligned = z << -shift if shift <= 0 else numeric.rnd(z, shift)
    value = aligned + numeric.rnd(mean * weights, 15)
    return numeric.rnd(value * weights, 15)


def stripe_pixels(content, rows, rng):
    if content == "flat":
        return np.full((rows, 128), int(rng.integers(0, 1024)), dtype=np.int64)
    r = np.arange(rows)[:, None]
    c = np.arange(128)[None, :]
    return np.clip(60 + 6 * c + 3 * r + int(rng.integers(0, 40)), 0, 1023)


def stripe_tiles(content, rows, width, fraction, rng):
    """Every tile's (band, index, mean, first band, last band, z), and the source pixels."""
    bands = rows // 16 - 1
    tiles = []
    pixels = None
    if content != "random":
        pixels = stripe_pixels(content, rows, rng)
        sums = fetch.block_sums(pixels)
    for band in range(bands):
        for index in range(7):
            weights = window.tile_weights(band, index, bands)
            if content == "random":
                mean = int(rng.integers(0, 16369))
                limit = 1 << (width - 5)
                z = rng.integers(-limit, limit, size=(32, 32))
                wide = rng.random((32, 32)) < 0.02
                full = rng.integers(-(1 << (width - 1)), 1 << (width - 1), size=(32, 32))
                z = np.where(wide, full, z)
            else:
                # An exact transform round trip returns the windowed residual
                mean = fetch.tile_mean(sums, band, index)
                tile = fetch.tile_pixels(pixels, band, index)
                z = fetch.real_input(tile, mean, weights, width)
                shift = fraction - x_fraction(width)
                z = z << shift if shift >= 0 else numeric.rnd(z, -shift)
                z = numeric.sat(z, width)
            tiles.append((band, index, mean, band == 0, band == bands - 1, np.asarray(z)))
    return tiles, pixels


def golden(rows, tiles, width, fraction, model_fraction):
    accumulator = np.zeros((rows, 128), dtype=np.int64)
    bands = rows // 16 - 1
    for band, index, mean, _, _, z in tiles:
        weights = window.tile_weights(band, index, bands)
        c = contribution(z, mean, weights, fraction)
        if fraction == model_fraction and not np.array_equal(
                c, ola.contribution(z, mean, weights, width)):
            raise SystemExit("FAIL: the test's contribution differs from the reference model")
        ola.accumulate(accumulator, band, index, c)
    return ola.output_pixels(accumulator)


def write_case(name, spec, seed, corrupt):
    width, stripe_rows, content = spec[:3]
    fraction = z_fraction(width, spec[7])
    model_fraction = z_fraction(width, "model")
    rng = np.random.default_rng(seed)
    directory = BUILD / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    descriptors, samples, beats = [], [], []
    for rows in stripe_rows:
        tiles, pixels = stripe_tiles(content, rows, width, fraction, rng)
        out = golden(rows, tiles, width, fraction, model_fraction)
        if pixels is not None:
            # The output keeps the resolution of z, which is coarse at small widths
            error = int(np.abs(out - pixels).max())
            allowed = 1 + (1 << max(0, -fraction))
            print(f"  {content} stripe of {rows} rows, largest output error {error}"
                  f" (allowed {allowed})")
            if error > allowed:
                raise SystemExit(f"FAIL {name}: the {content} input does not come back")
        for band, index, mean, first, last, z in tiles:
            descriptors.append(mean | index << 16 | band << 19 | int(first) << 27 | int(last) << 28)
            samples.extend(int(v) & ((1 << width) - 1) for v in z.reshape(-1))
        for row in out:
            for k in range(32):
                beats.append(sum(int(row[4 * k + i]) << (10 * i) for i in range(4)))
    if corrupt:
        beats[len(beats) // 2] ^= 1 << 13
    digits = (width + 3) // 4
    (directory / "stripes.hex").write_text("".join(f"{r:x}\n" for r in stripe_rows))
    (directory / "descriptors.hex").write_text("".join(f"{d:08x}\n" for d in descriptors))
    (directory / "samples.hex").write_text("".join(f"{s:0{digits}x}\n" for s in samples))
    (directory / "expected.hex").write_text("".join(f"{b:010x}\n" for b in beats))
    return directory, len(stripe_rows), len(descriptors), len(beats)


def build(width, fraction, override):
    objects = BUILD / f"obj_w{width}_z{fraction}"
    if override is not None:
        objects = objects.with_name(f"{objects.name}_{override.name}")
    sources = []
    for source in SOURCES:
        path = ROOT / source
        if override is not None and (override / path.name).exists():
            path = override / path.name
        sources.append(str(path))
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal",
               "-Wno-UNUSEDSIGNAL", "--assert", "--x-assign", "unique", "--x-initial", "unique",
               f"-GW={width}", f"-GZ_FRACTION={fraction}", "--top-module", "tb_back",
               "--Mdir", str(objects), "-o", "tb_back"] + sources
    print(f"building W={width}, z with {fraction} fraction bits", flush=True)
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit(f"FAIL build W={width}")
    return objects / "tb_back"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to run (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit in every case, to show that the check fails")
    parser.add_argument("--override", type=Path,
                        help="directory of changed RTL files to build instead of the originals")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator is not on PATH")
    names = args.cases or list(CASES)
    unknown = [n for n in names if n not in CASES]
    if unknown:
        raise SystemExit(f"FAIL: unknown cases {unknown}")
    BUILD.mkdir(parents=True, exist_ok=True)
    if args.override is not None:
        args.override = args.override.resolve()
        if not args.override.is_dir():
            raise SystemExit(f"FAIL: {args.override} is not a directory")

    binaries = {}
    results = {}
    for number, name in enumerate(names):
        spec = CASES[name]
        width, _, _, ready, gap, bubbles, abandon, scale = spec
        fraction = z_fraction(width, scale)
        print(f"case {name}", flush=True)
        case_seed = args.seed * 1000 + list(CASES).index(name)
        directory, stripes, tiles, beats = write_case(name, spec, case_seed, args.corrupt)
        if (width, fraction) not in binaries:
            binaries[width, fraction] = build(width, fraction, args.override)
        command = [str(binaries[width, fraction]), f"+case={directory}", f"+stripes={stripes}",
                   f"+tiles={tiles}", f"+beats={beats}", f"+ready={ready}", f"+gap={gap}",
                   f"+bubbles={bubbles}", f"+abandon={abandon}", f"+seed={case_seed}",
                   f"+verilator+seed+{case_seed}", "+verilator+rand+reset+2"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        (directory / "sim.log").write_text(output)
        for line in output.splitlines():
            if line.startswith(("cycle", "ERROR", "PASS", "FAIL", "%Error", "%Warning", "time-out")) \
                    or "stall cycles in" in line or "last accumulator" in line:
                print("  " + line)
        passed = f"PASS {directory}" in output and "FAIL" not in output and "%Error" not in output
        results[name] = passed
        print(f"  {name}: {'pass' if passed else 'FAIL'}", flush=True)

    failed = [n for n, ok in results.items() if not ok]
    if failed:
        print(f"FAIL back unit test: {len(failed)} of {len(results)} cases failed: {' '.join(failed)}")
        return 1
    print(f"PASS back unit test: {len(results)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
