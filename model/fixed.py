# Fixed-point helpers

import math

import numpy as np


def rshift(value, shift):
    if shift == 0:
        return value
    if isinstance(value, np.ndarray):
        return (value + (1 << (shift - 1))) >> shift
    return (int(value) + (1 << (shift - 1))) >> shift


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, int(value)))


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
