# Tap power, accumulation, first arrival and report

import numpy as np

from model.ifft import WINDOW_TAPS

ACC_MAX = (1 << 32) - 1


def tap_power(tap_re, tap_im):
    tap_re = np.asarray(tap_re, dtype=np.int64)
    tap_im = np.asarray(tap_im, dtype=np.int64)
    return tap_re * tap_re + tap_im * tap_im


def contribution(power, exponent, acc_exponent):
    power = np.asarray(power, dtype=object)
    if exponent >= acc_exponent:
        scaled = (power * (1 << (2 * (exponent - acc_exponent)))) // 16
        return np.array([min(ACC_MAX, int(value)) for value in scaled], dtype=np.int64)
    shift = 4 + 2 * (acc_exponent - exponent)
    if shift >= 32:
        return np.zeros(len(power), dtype=np.int64)
    return np.array([int(value) >> shift for value in power], dtype=np.int64)


class Accumulator:
    def __init__(self):
        self.taps = np.zeros(WINDOW_TAPS, dtype=np.int64)
        self.exponent = 0
        self.profiles = 0

    def add(self, power, exponent):
        if self.profiles == 0:
            self.exponent = exponent
            self.taps = contribution(power, exponent, exponent)
        else:
            added = self.taps + contribution(power, exponent, self.exponent)
            self.taps = np.minimum(added, ACC_MAX)
        self.profiles += 1


def search_width(n, comb):
    return min(WINDOW_TAPS, n // comb)


def first_arrival(taps, width, threshold_shift):
    searched = [int(value) for value in taps[:width]]
    peak = max(searched)
    tau_peak = searched.index(peak)
    threshold = peak >> threshold_shift
    tau_first = next(tau for tau, value in enumerate(searched) if value >= threshold)
    return peak, tau_peak, tau_first


def report_word(trp, prediction_valid, acc_exponent, tau_first, tau_peak, profiles, peak):
    word = (trp & 7) << 61
    word |= (1 if prediction_valid else 0) << 60
    word |= (acc_exponent & 15) << 56
    word |= (tau_first & 255) << 48
    word |= (tau_peak & 255) << 40
    word |= min(profiles, 255) << 32
    word |= peak & ACC_MAX
    return word


def report_fields(word):
    return {
        "trp": (word >> 61) & 7,
        "prediction_valid": (word >> 60) & 1,
        "exponent": (word >> 56) & 15,
        "tau_first": (word >> 48) & 255,
        "tau_peak": (word >> 40) & 255,
        "profiles": (word >> 32) & 255,
        "peak": word & ACC_MAX,
    }
