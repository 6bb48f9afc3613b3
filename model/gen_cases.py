"""Bench data generator"""

import argparse
import pathlib
import sys

import numpy as np

from .dbe_model.packing import pack_beats, pack_samples
from .dbe_model.stripe import CONFIG_FIELDS, process_stripe
from .scenes import Scene, Trajectory, render, stripe_config

BENCH_WIDTH = 14
ROOT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "bench"
ANGLE_LIMIT = (1 << 19) - 1


def indexed(angles):
    """Append the sample index to rows of (pitch, yaw, roll)."""
    angles = np.asarray(angles, dtype=np.int64)
    index = np.arange(len(angles)) % 16
    return np.column_stack([angles, index])


def still(rows, angles=(0, 0, 0)):
    return indexed(np.tile(angles, (16 * (rows // 16 - 1), 1)))


def random_motion(rng, rows, spread=20000):
    """Independent samples about a random pose, a few pixels of blur at FOCAL 3000."""
    count = 16 * (rows // 16 - 1)
    pose = rng.integers(-200000, 200000, size=3)
    return indexed(pose + rng.integers(-spread, spread + 1, size=(count, 3)))


def largest_motion(rows):
    """Samples that drive the displacement to both clamp limits."""
    count = 16 * (rows // 16 - 1)
    angles = np.zeros((count, 3), dtype=np.int64)
    angles[0::2, 0] = ANGLE_LIMIT
    angles[1::2, 0] = -ANGLE_LIMIT
    angles[0::4, 1] = -ANGLE_LIMIT
    angles[2::4, 1] = ANGLE_LIMIT
    angles[:, 2] = np.where(np.arange(count) % 3 == 0, ANGLE_LIMIT, -ANGLE_LIMIT)
    return indexed(angles)


def scene_stripe(seed, cfg, trajectory=None, noise=2.0):
    """Blurred synthetic scene and its samples."""
    scene = Scene(seed, cfg["STRIPE_X0"], cfg["STRIPE_Y0"], 128, cfg["STRIPE_ROWS"])
    trajectory = trajectory or Trajectory(seed + 1)
    _, blurred = render(scene, trajectory, cfg, noise, seed + 2)
    return blurred, trajectory.samples(cfg)


def random_scene(seed, cfg, samples):
    scene = Scene(seed, cfg["STRIPE_X0"], cfg["STRIPE_Y0"], 128, cfg["STRIPE_ROWS"])
    rows = cfg["STRIPE_ROWS"]
    y = cfg["STRIPE_Y0"] + np.arange(rows, dtype=np.float64)[:, None]
    x = cfg["STRIPE_X0"] + np.arange(128, dtype=np.float64)[None, :]
    return np.clip(np.floor(scene(x, y) + 0.5), 0, 1023).astype(np.int64), samples


def cases():
    """Every case as a list of (cfg, pixels, samples) stripes."""
    rng = np.random.default_rng(2026)
    table = {}

    cfg = stripe_config(1120, 960, 96)
    table["workload"] = [(cfg, *scene_stripe(11, cfg))]

    cfg = stripe_config(2576, 400, 48)
    table["stalls"] = [(cfg, *random_scene(21, cfg, random_motion(rng, 48)))]

    flat = np.full((48, 128), 512, dtype=np.int64)
    ramp = 4 * np.arange(128)[None, :] + 8 * np.arange(48)[:, None] + 64
    table["flat_ramp"] = [(stripe_config(0, 0, 48), flat, still(48)),
                          (stripe_config(112, 0, 48), ramp, still(48))]

    cfg = stripe_config(3360, 2880, 48)
    table["zero_motion"] = [(cfg, *random_scene(41, cfg, still(48, (35000, -22000, 9000))))]

    table["random_bins"] = [(stripe_config(1904, 1456, 48),
                             rng.integers(0, 1024, size=(48, 128)), random_motion(rng, 48, 24000))]

    checker = 1023 * ((np.arange(32)[:, None] + np.arange(128)[None, :]) % 2)
    impulse = np.zeros((32, 128), dtype=np.int64)
    impulse[15, 63] = 1023
    cfg = stripe_config(3872, 2968, 32)
    table["worst"] = [(stripe_config(0, 0, 32), checker, still(32)),
                      (stripe_config(1936, 1484, 32), impulse, still(32)),
                      (cfg, *random_scene(61, cfg, largest_motion(32)))]

    short = []
    for number, (x0, rows) in enumerate(((448, 32), (560, 32), (672, 48))):
        cfg = stripe_config(x0, 1200, rows)
        short.append((cfg, *scene_stripe(71 + 10 * number, cfg)))
    table["short"] = short

    restart = []
    for number, x0 in enumerate((2240, 2352)):
        cfg = stripe_config(x0, 2000, 48)
        restart.append((cfg, *scene_stripe(81 + 10 * number, cfg)))
    table["restart"] = restart

    cfg = stripe_config(784, 176, 48)
    pixels, samples = scene_stripe(91, cfg)
    samples = samples.copy()
    samples[[16 + 5, 16 + 9]] = samples[[16 + 9, 16 + 5]]
    table["traj_order"] = [(cfg, pixels, samples)]

    cfg = stripe_config(3024, 1008, 32)
    table["regs"] = [(cfg, *scene_stripe(101, cfg))]

    slow = []
    for x0, y0, rows in ((1456, 2240, 64), (336, 624, 48)):
        slow.append((stripe_config(x0, y0, rows),
                     rng.integers(0, 1024, size=(rows, 128)), random_motion(rng, rows)))
    table["slow_consumer"] = slow
    return table


def case_files(stripes):
    """Text of cfg.hex, pix.hex, traj.hex and out.hex for one case."""
    cfg_words = [len(stripes)]
    pix_words, traj_words, out_words = [], [], []
    stats = {}
    for cfg, pixels, samples in stripes:
        cfg_words += [cfg[name] for name in CONFIG_FIELDS] + [0]
        pix_words += pack_beats(pixels).tolist()
        traj_words += pack_samples(samples)
        output = process_stripe(pixels, samples, cfg, BENCH_WIDTH, stats)
        out_words += pack_beats(output).tolist()
    files = {"cfg.hex": "".join(f"{word:08x}\n" for word in cfg_words),
            "pix.hex": "".join(f"{word:010x}\n" for word in pix_words),
            "traj.hex": "".join(f"{word:016x}\n" for word in traj_words),
            "out.hex": "".join(f"{word:010x}\n" for word in out_words)}
    return files, stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT)
    args = parser.parse_args()

    differ = []
    for name, stripes in cases().items():
        folder = args.out / name
        files, stats = case_files(stripes)
        rows = sum(cfg["STRIPE_ROWS"] for cfg, _, _ in stripes)
        print(f"case {name}: {len(stripes)} stripe(s), {rows} rows, saturations {stats}")
        for file_name, text in files.items():
            path = folder / file_name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    differ.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    if args.check:
        if differ:
            print("FAIL: bench data differs from the generator:\n  " + "\n  ".join(differ))
            sys.exit(1)
        print("PASS: bench data matches the generator")


if __name__ == "__main__":
    main()
