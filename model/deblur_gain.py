"""Deblurring gain of the reference model"""

import argparse
import math

import numpy as np

from .dbe_model.numeric import DATA_WIDTHS
from .dbe_model.stripe import DEFAULT_CONFIG, process_stripe
from .scenes import Scene, Trajectory, render, stripe_config

STRIPES = ((240, 160), (1936, 1436), (3632, 2720), (960, 2400))
ROWS = 128
MARGIN = 16


def psnr(image, reference):
    error = (image.astype(np.float64) - reference)[MARGIN:-MARGIN, MARGIN:-MARGIN]
    return 10 * math.log10(1023.0 ** 2 / np.mean(error ** 2))


def pooled_psnr(errors):
    return 10 * math.log10(1023.0 ** 2 / np.mean(np.concatenate(errors)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wiener-k", type=int, default=DEFAULT_CONFIG["WIENER_K"])
    parser.add_argument("--noise", type=float, default=2.0)
    parser.add_argument("--widths", type=int, nargs="+", default=list(DATA_WIDTHS))
    args = parser.parse_args()

    # Render every stripe once
    stripes = []
    for number, (x0, y0) in enumerate(STRIPES):
        cfg = stripe_config(x0, y0, ROWS, args.wiener_k)
        scene = Scene(100 + number, x0, y0, 128, ROWS)
        trajectory = Trajectory(200 + number)
        sharp, blurred = render(scene, trajectory, cfg, args.noise, 300 + number)
        stripes.append((cfg, trajectory.samples(cfg), sharp, blurred))
        print(f"stripe {number}: X0 {x0} Y0 {y0}, blurred PSNR {psnr(blurred, sharp):.2f} dB")

    # Deblur at every width
    print(f"WIENER_K {args.wiener_k}, noise {args.noise} LSB, {ROWS} rows a stripe, "
          f"PSNR over the stripe less {MARGIN} pixels at each edge")
    print(f"{'width':>5}  {'blurred':>8}  {'deblurred':>9}  {'gain':>6}  saturations")
    failed = False
    for width in args.widths:
        blurred_errors = []
        deblurred_errors = []
        stats = {}
        for cfg, samples, sharp, blurred in stripes:
            output = process_stripe(blurred, samples, cfg, width, stats)
            crop = (slice(MARGIN, -MARGIN), slice(MARGIN, -MARGIN))
            blurred_errors.append(((blurred - sharp)[crop] ** 2).ravel().astype(np.float64))
            deblurred_errors.append(((output - sharp)[crop] ** 2).ravel().astype(np.float64))
        before = pooled_psnr(blurred_errors)
        after = pooled_psnr(deblurred_errors)
        print(f"{width:>5}  {before:8.2f}  {after:9.2f}  {after - before:+6.2f}  {stats}")
        failed |= after <= before
    if failed:
        print("FAIL: no deblurring gain at some width")
        raise SystemExit(1)
    print("PASS: positive gain at every width")


if __name__ == "__main__":
    main()
