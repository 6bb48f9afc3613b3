"""Buffer address maps"""


def stripe_location(row, column):
    """(macro, address, slot) of stripe pixel (row, column) in the 48-row ring."""
    pixel = (row % 48) * 128 + column
    word = pixel // 6
    return word >> 8, word & 255, pixel % 6


def kernel_address(tile, ky):
    return 16 * (tile % 4) + ky


def trajectory_address(band, sample):
    return 16 * (band % 8) + sample


def transpose_location(half, row, position):
    """(macro, address, slot) of first-pass output `position` of frame `row`; macro is (half, parity)."""
    return (half, row % 2), 16 * (row >> 1) + (position >> 1), position % 2


def spectrum_location(k1, k2):
    """(bank, address, slot) of bin (k1, k2) within a half."""
    low = k2 & 15
    slot = k2 >> 4
    if k1 & 15:
        return k1 >> 4, ((k1 & 15) << 4) | low, slot
    return (low >> 3) & 1, ((k1 >> 4) << 3) | (low & 7), slot


def accumulator_location(row, column):
    """(macro, address, slot) of stripe pixel (row, column) in the 32-row accumulator."""
    word = 32 * (row % 32) + column // 4
    return (row % 32) >> 3, word & 255, column % 4
