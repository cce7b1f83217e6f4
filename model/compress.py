# Profile compression

from model.ifft import WINDOW_TAPS

GROUP_TAPS = 16
GROUPS = WINDOW_TAPS // GROUP_TAPS
MANTISSA_BITS = 7


def compress_group(taps):
    largest = max(int(value) for value in taps)
    exponent = max(0, largest.bit_length() - MANTISSA_BITS)
    mantissas = [int(value) >> exponent for value in taps]
    return mantissas, exponent


def group_word(taps, trp, group, valid, window_count):
    if valid:
        mantissas, exponent = compress_group(taps)
    else:
        mantissas, exponent = [0] * GROUP_TAPS, 0
    word = 0
    for i, mantissa in enumerate(mantissas):
        word |= mantissa << (MANTISSA_BITS * i)
    word |= exponent << 112
    word |= (trp & 7) << 117
    word |= (group & 15) << 120
    word |= (1 if valid else 0) << 124
    word |= (window_count & 7) << 125
    return word


def store_address(region, trp, group):
    return ((region & 1) << 7) | ((trp & 7) << 4) | (group & 15)


def compress_profile(taps, trp, valid, window_count):
    return [group_word(taps[GROUP_TAPS * group:GROUP_TAPS * (group + 1)], trp, group, valid, window_count)
            for group in range(GROUPS)]


def word_fields(word):
    mantissas = [(word >> (MANTISSA_BITS * i)) & 127 for i in range(GROUP_TAPS)]
    return {
        "mantissas": mantissas,
        "exponent": (word >> 112) & 31,
        "trp": (word >> 117) & 7,
        "group": (word >> 120) & 15,
        "valid": (word >> 124) & 1,
        "window_count": (word >> 125) & 7,
    }


def expand_word(word):
    fields = word_fields(word)
    return [mantissa << fields["exponent"] for mantissa in fields["mantissas"]]
