"""Synthetic scenes and hand-shake blur"""

import math

import numpy as np

from .dbe_model.stripe import DEFAULT_CONFIG

RADIAN_UNIT = 2.0 ** -24
EXPOSURE = 1.0 / 15
LINE_TIME = 10e-6
TIME_STEPS = 64


class Scene:
    """Sharp scene as a function of frame coordinates, built from seeded shapes."""

    def __init__(self, seed, x0, y0, width, height):
        rng = np.random.default_rng(seed)
        self.base = rng.uniform(250, 650)
        self.slope = rng.uniform(-1.5, 1.5, size=2)
        self.origin = (x0 + width / 2, y0 + height / 2)
        self.shapes = []
        area_x = (x0 - 10, x0 + width + 10)
        area_y = (y0 - 10, y0 + height + 10)
        for _ in range(int(width * height / 250)):
            kind = rng.choice(["box", "disk", "bar", "grating"], p=[0.35, 0.25, 0.25, 0.15])
            center = (rng.uniform(*area_x), rng.uniform(*area_y))
            level = rng.uniform(40, 990)
            angle = rng.uniform(0, math.pi)
            if kind == "box":
                size = rng.uniform(4, 24, size=2)
            elif kind == "disk":
                size = (rng.uniform(3, 14), 0.0)
            elif kind == "bar":
                size = (rng.uniform(8, 40), rng.uniform(0.8, 2.5))
            else:
                size = (rng.uniform(8, 16), rng.uniform(0.08, 0.3))
            self.shapes.append((kind, center, level, angle, size))

    def __call__(self, x, y):
        value = self.base + self.slope[0] * (x - self.origin[0]) + self.slope[1] * (y - self.origin[1])
        value = np.broadcast_to(value, np.broadcast(x, y).shape).copy()
        for kind, center, level, angle, size in self.shapes:
            u = (x - center[0]) * math.cos(angle) + (y - center[1]) * math.sin(angle)
            v = -(x - center[0]) * math.sin(angle) + (y - center[1]) * math.cos(angle)

            # Cover one pixel of edge with a linear ramp, as a box filter would
            if kind in ("disk", "grating"):
                distance = np.hypot(u, v) - size[0]
            else:
                distance = np.maximum(np.abs(u) - size[0] / 2, np.abs(v) - size[1] / 2)
            cover = np.clip(0.5 - distance, 0.0, 1.0)
            if kind == "grating":
                pattern = level * (0.5 + 0.5 * np.sin(2 * math.pi * size[1] * u))
                value = value * (1 - cover) + pattern * cover
            else:
                value = value * (1 - cover) + level * cover
        return np.clip(value, 0, 1023)


class Trajectory:
    """Smooth hand shake: slow drift plus tremor, per axis in radians."""

    def __init__(self, seed, drift=0.020, tremor=0.0003, roll_scale=1.5):
        rng = np.random.default_rng(seed)
        self.axes = []
        for axis in range(3):
            scale = roll_scale if axis == 2 else 1.0
            rate = rng.normal(0, drift) * scale
            tones = [(rng.uniform(1.5, 4), rng.uniform(0, 2 * math.pi), rng.uniform(0.5, 1.0) * tremor * scale),
                     (rng.uniform(7, 12), rng.uniform(0, 2 * math.pi), rng.uniform(0.2, 0.5) * tremor * scale)]
            self.axes.append((rate, tones))

    def angles(self, time):
        time = np.asarray(time, dtype=np.float64)
        result = []
        for rate, tones in self.axes:
            angle = rate * time
            for frequency, phase, amplitude in tones:
                angle = angle + amplitude * np.sin(2 * math.pi * frequency * time + phase)
            result.append(angle)
        return np.stack(result, axis=-1)

    def samples(self, cfg):
        """The stripe's samples (pitch, yaw, roll, index) in 2**-24 rad."""
        rows = []
        for band in range(cfg["STRIPE_ROWS"] // 16 - 1):
            center_row = cfg["STRIPE_Y0"] + 16 * band + 16
            times = center_row * LINE_TIME + (np.arange(16) + 0.5) / 16 * EXPOSURE
            angles = np.round(self.angles(times) / RADIAN_UNIT).astype(np.int64)
            for j in range(16):
                rows.append((angles[j, 0], angles[j, 1], angles[j, 2], j))
        return np.array(rows, dtype=np.int64)


def displacement(angles, cfg, x, y):
    """Image displacement of frame position (x, y) for (pitch, yaw, roll) angles."""
    pitch, yaw, roll = angles[..., 0], angles[..., 1], angles[..., 2]
    dx = cfg["FOCAL"] * yaw - roll * (y - cfg["CENTER_Y"])
    dy = cfg["FOCAL"] * pitch + roll * (x - cfg["CENTER_X"])
    return dx, dy


def render(scene, trajectory, cfg, noise=2.0, seed=0):
    """Return (sharp, blurred) stripes of 10-bit pixels.

    Every pixel averages the scene over its own row's exposure, displaced relative to its
    mean position, so the blur varies over the stripe through roll and the rolling shutter.
    """
    rows = cfg["STRIPE_ROWS"]
    y = cfg["STRIPE_Y0"] + np.arange(rows, dtype=np.float64)[:, None]
    x = cfg["STRIPE_X0"] + np.arange(128, dtype=np.float64)[None, :]
    sharp = np.clip(np.floor(scene(x, y) + 0.5), 0, 1023).astype(np.int64)

    # Average the displaced scene over the exposure
    fractions = (np.arange(TIME_STEPS) + 0.5) / TIME_STEPS
    times = y[None] * LINE_TIME + fractions[:, None, None] * EXPOSURE
    angles = trajectory.angles(times)
    dx, dy = displacement(angles, cfg, x[None], y[None])
    dx = dx - dx.mean(axis=0)
    dy = dy - dy.mean(axis=0)
    blurred = scene(x[None] - dx, y[None] - dy).mean(axis=0)

    # Add sensor noise and quantize to 10 bits
    rng = np.random.default_rng(seed)
    blurred = blurred + rng.normal(0, noise, blurred.shape)
    blurred = np.clip(np.floor(blurred + 0.5), 0, 1023).astype(np.int64)
    return sharp, blurred


def stripe_config(x0, y0, rows, wiener_k=None):
    cfg = dict(DEFAULT_CONFIG)
    cfg.update(STRIPE_ROWS=rows, STRIPE_X0=x0, STRIPE_Y0=y0)
    if wiener_k is not None:
        cfg["WIENER_K"] = wiener_k
    return cfg
