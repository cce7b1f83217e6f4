# Compression tests

import numpy as np

from model import compress


def test_round_trip_error_below_one_exponent_step():
    rng = np.random.default_rng(4)
    for scale in (0, 100, 1 << 12, 1 << 20, (1 << 32) - 1):
        taps = rng.integers(0, scale + 1, 256)
        words = compress.compress_profile(taps, 3, True, 5)
        for group, word in enumerate(words):
            fields = compress.word_fields(word)
            expanded = np.array(compress.expand_word(word))
            original = taps[16 * group:16 * group + 16]
            assert np.all(expanded <= original)
            assert np.all(original - expanded < (1 << fields["exponent"]))
            assert max(fields["mantissas"]) >= 64 or fields["exponent"] == 0
        print(f"taps up to {scale}: every group expands to within one step of 2^x below the original")


def test_exponent_rule():
    for largest, exponent in [(0, 0), (127, 0), (128, 1), (255, 1), (256, 2), ((1 << 32) - 1, 25)]:
        _, got = compress.compress_group([largest] + [0] * 15)
        print(f"largest tap {largest}: exponent {got}")
        assert got == exponent


def test_word_fields():
    taps = list(range(16))
    word = compress.group_word(taps, 6, 9, True, 13)
    fields = compress.word_fields(word)
    print(f"word {word:#034x}: trp {fields['trp']}, group {fields['group']}, window {fields['window_count']}")
    assert fields["mantissas"] == taps and fields["trp"] == 6 and fields["group"] == 9
    assert fields["valid"] == 1 and fields["window_count"] == 5 and fields["exponent"] == 0
    empty = compress.group_word([1000] * 16, 2, 4, False, 1)
    print(f"TRP without a profile: {empty:#034x}")
    assert empty == (2 << 117) | (4 << 120) | (1 << 125)


def test_store_address():
    print("address {region, trp, group}")
    assert compress.store_address(1, 7, 15) == 0xFF and compress.store_address(0, 2, 3) == 0x23
