"""Kernel rasterizer"""

import numpy as np

from .numeric import as_int, check_signed, check_unsigned, kernel_sum

CLAMP_LOW = -2048
CLAMP_HIGH = 1792


def displacements(samples, focal, offset_x, offset_y):
    """Pixel displacement (dx, dy) with eight fraction bits for (pitch, yaw, roll) rows."""
    samples = as_int(samples)
    pitch, yaw, roll = samples[..., 0], samples[..., 1], samples[..., 2]
    check_signed(samples[..., :3], 20, "trajectory angle")
    check_unsigned(focal, 16, "FOCAL")
    check_signed(offset_x, 17, "ox")
    check_signed(offset_y, 17, "oy")
    dx = (focal * yaw - roll * offset_y) >> 16
    dy = (focal * pitch + roll * offset_x) >> 16
    return dx, dy


def tile_kernel(samples, focal, offset_x, offset_y, width):
    """16x16 kernel indexed (ky, kx) from the 16 samples of a tile.

    samples holds (pitch, yaw, roll) per row, in arrival order.
    """
    samples = as_int(samples)
    assert samples.shape[0] == 16
    dx, dy = displacements(samples, focal, offset_x, offset_y)
    unit = kernel_sum(width) // 16

    # Remove the mean and clamp to the support
    ex = np.clip(dx - (dx.sum() >> 4), CLAMP_LOW, CLAMP_HIGH)
    ey = np.clip(dy - (dy.sum() >> 4), CLAMP_LOW, CLAMP_HIGH)
    ix, iy = ex >> 8, ey >> 8
    fx, fy = ex & 255, ey & 255

    # Split each sample's weight bilinearly
    top = (unit * (256 - fy)) >> 8
    bottom = unit - top
    t0 = (top * (256 - fx)) >> 8
    t1 = top - t0
    b0 = (bottom * (256 - fx)) >> 8
    b1 = bottom - b0

    kernel = np.zeros((17, 17), dtype=np.int64)
    for j in range(16):
        kx, ky = ix[j] + 8, iy[j] + 8
        kernel[ky, kx] += t0[j]
        kernel[ky, kx + 1] += t1[j]
        kernel[ky + 1, kx] += b0[j]
        kernel[ky + 1, kx + 1] += b1[j]

    # Drop index 16, which carries no weight
    assert not kernel[16, :].any() and not kernel[:, 16].any()
    kernel = kernel[:16, :16]
    assert kernel.sum() == kernel_sum(width)
    check_unsigned(kernel, 16, "kernel coefficient")
    return kernel


def tile_offsets(cfg, band, index):
    """Frame offsets (ox, oy) of tile (band, index) from the optical center."""
    center_x = cfg["STRIPE_X0"] + 16 * index + 16
    center_y = cfg["STRIPE_Y0"] + 16 * band + 16
    return center_x - cfg["CENTER_X"], center_y - cfg["CENTER_Y"]
