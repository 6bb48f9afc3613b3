"""Stream beats and memory words"""

import numpy as np

from .numeric import as_int


def to_unsigned(value, bits):
    return as_int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = as_int(value) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def pack_beats(pixels):
    """Rows of 128 pixels to 40-bit beats, row by row, leftmost pixel in bits 9:0."""
    groups = as_int(pixels).reshape(-1, 4)
    beats = np.zeros(len(groups), dtype=np.int64)
    for slot in range(4):
        beats |= groups[:, slot] << (10 * slot)
    return beats


def unpack_beats(beats, rows=None):
    beats = as_int(beats)
    pixels = np.stack([(beats >> (10 * slot)) & 1023 for slot in range(4)], axis=-1)
    return pixels.reshape(-1, 128) if rows is None else pixels.reshape(rows, 128)


def pack_sample(pitch, yaw, roll, index):
    """Trajectory sample as a 64-bit word (Python int)."""
    return (int(to_unsigned(pitch, 20)) | int(to_unsigned(yaw, 20)) << 20
            | int(to_unsigned(roll, 20)) << 40 | (int(index) & 15) << 60)


def unpack_sample(word):
    word = int(word)
    return (int(to_signed(word & 0xFFFFF, 20)), int(to_signed((word >> 20) & 0xFFFFF, 20)),
            int(to_signed((word >> 40) & 0xFFFFF, 20)), (word >> 60) & 15)


def pack_samples(samples):
    """Rows of (pitch, yaw, roll, index) to 64-bit words (Python ints)."""
    return [pack_sample(*row) for row in np.asarray(samples).tolist()]


def unpack_samples(words):
    return np.array([unpack_sample(word) for word in words], dtype=np.int64).reshape(-1, 4)


def stripe_word(pixels):
    """Six 10-bit pixels to a stripe-buffer word, pixel i in bits 10i+9:10i."""
    word = 0
    for slot, pixel in enumerate(pixels):
        word |= (int(pixel) & 1023) << (10 * slot)
    return word


def kernel_word(row):
    """One kernel row of 16 coefficients to a 256-bit word, kx in bits 16kx+15:16kx."""
    word = 0
    for kx, coefficient in enumerate(row):
        word |= (int(coefficient) & 0xFFFF) << (16 * kx)
    return word


def complex_sample(re, im):
    """16-bit real and imaginary parts to 32 bits, real in the low half."""
    return int(to_unsigned(re, 16)) | int(to_unsigned(im, 16)) << 16


def fft_word(low, high):
    """Two complex samples (re, im) to a 64-bit FFT-memory word, slot 0 low."""
    return complex_sample(*low) | complex_sample(*high) << 32


def split_fft_word(word):
    word = int(word)
    parts = [to_signed((word >> (16 * i)) & 0xFFFF, 16) for i in range(4)]
    return (int(parts[0]), int(parts[1])), (int(parts[2]), int(parts[3]))


def accumulator_word(samples):
    """Four signed 16-bit samples, column c in bits 16(c mod 4)+15:16(c mod 4)."""
    word = 0
    for slot, sample in enumerate(samples):
        word |= int(to_unsigned(sample, 16)) << (16 * slot)
    return word
