#!/usr/bin/env python3
"""Vectors for the IFFT unit testbench.

The golden transform below follows the datapath arithmetic of the design plan
directly, one butterfly at a time. When the reference model can be imported,
every case is also run through it and the two must agree bit for bit.

Files written into the output folder, all hexadecimal for $readmemh:
  ifft_cases.hex   eight words per case: half, w0, trp, exponent, load gap
                   mode (0 none, 1 random, 2 every other cycle, 3 none and
                   the first half-word with start), abort cycle (0: none),
                   check flag, seed
  ifft_input.hex   4,096 points per case, {im, re}, zero past N at half rate
  ifft_taps.hex    256 expected taps per case, {im, re}
"""

import argparse
import math
import pathlib
import random
import sys

TABLE_SIZE = 4096
TAPS = 256
MAX_POINTS = 4096

GAP_NONE = 0
GAP_RANDOM = 1
GAP_ALTERNATE = 2
GAP_WITH_START = 3


def round_half_away(x):
    if x >= 0:
        return math.floor(x + 0.5)
    return -math.floor(-x + 0.5)


TWIDDLE = [(round_half_away(32767 * math.cos(2 * math.pi * t / TABLE_SIZE)),
            round_half_away(32767 * math.sin(2 * math.pi * t / TABLE_SIZE))) for t in range(TABLE_SIZE)]


def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def radix_list(half):
    return [2, 4, 4, 4, 4, 4] if half else [4, 4, 4, 4, 4, 4]


def golden_ifft(points, half):
    """In-place DIF transform; returns memory positions and the exponent."""
    size = 2048 if half else 4096
    x = list(points[:size])
    length = size
    exponent = 0
    for radix in radix_list(half):
        folded = 0
        for re, im in x:
            for value in (re, im):
                folded |= value if value >= 0 else -value - 1
        shift = max(0, folded.bit_length() - (12 if radix == 4 else 13))
        exponent += shift
        x = [(rshift(re, shift), rshift(im, shift)) for re, im in x]
        stride = length // radix
        for block in range(0, size, length):
            for j in range(stride):
                a = [x[block + j + m * stride] for m in range(radix)]
                if radix == 2:
                    y = [(a[0][0] + a[1][0], a[0][1] + a[1][1]),
                         (a[0][0] - a[1][0], a[0][1] - a[1][1])]
                else:
                    y = [(a[0][0] + a[1][0] + a[2][0] + a[3][0], a[0][1] + a[1][1] + a[2][1] + a[3][1]),
                         (a[0][0] - a[1][1] - a[2][0] + a[3][1], a[0][1] + a[1][0] - a[2][1] - a[3][0]),
                         (a[0][0] - a[1][0] + a[2][0] - a[3][0], a[0][1] - a[1][1] + a[2][1] - a[3][1]),
                         (a[0][0] + a[1][1] - a[2][0] - a[3][1], a[0][1] - a[1][0] - a[2][1] + a[3][0])]
                for q in range(radix):
                    re, im = y[q]
                    assert -32768 <= re <= 32767 and -32768 <= im <= 32767, "butterfly overflow"
                    if q:
                        t = q * j * size // length
                        cosine, sine = TWIDDLE[2 * t if half else t]
                        re, im = rshift(re * cosine - im * sine, 15), rshift(re * sine + im * cosine, 15)
                        assert -32768 <= re <= 32767 and -32768 <= im <= 32767, "twiddle overflow"
                    x[block + j + q * stride] = (re, im)
        length = stride
    return x, exponent


def digit_reverse_inverse(n, half):
    """Memory position of time sample n."""
    radices = radix_list(half)
    sample_weight = 1
    position = 0
    position_weight = 2048 if half else 4096
    for radix in radices:
        position_weight //= radix
        position += ((n // sample_weight) % radix) * position_weight
        sample_weight *= radix
    return position


def window(memory, w0, half):
    size = 2048 if half else 4096
    return [memory[digit_reverse_inverse((w0 + tau) % size, half)] for tau in range(TAPS)]


def comb_input(rng, size, comb, offset, amplitude, count=None):
    points = [(0, 0)] * MAX_POINTS
    indices = list(range(offset, size, comb))
    if count is not None:
        start = rng.randrange(0, max(1, len(indices) - count))
        indices = indices[start:start + count]
    for k in indices:
        points[k] = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
    return points


def full_scale_input(rng, size):
    points = [(0, 0)] * MAX_POINTS
    for k in range(size):
        points[k] = (rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                     rng.choice((-32768, 32767, rng.randint(-32768, 32767))))
    return points


def build_cases(seed):
    rng = random.Random(seed)
    cases = []

    def add(name, half, w0, points, gap=GAP_NONE, abort=0, check=1):
        cases.append(dict(name=name, half=half, w0=w0, points=points, gap=gap, abort=abort, check=check,
                          trp=len(cases) % 8, seed=rng.randrange(1 << 31)))

    add("full comb 4, random", 0, 100, comb_input(rng, 4096, 4, 1, 3000))
    add("full scale, random, w0 wraps", 0, 4000, full_scale_input(rng, 4096))
    add("full all zero, load with start", 0, 0, [(0, 0)] * MAX_POINTS, gap=GAP_WITH_START)
    add("half comb 2, random, w0 wraps", 1, 1900, comb_input(rng, 2048, 2, 0, 20000))
    add("half full scale, w0 above N", 1, 3000, full_scale_input(rng, 2048))
    add("half comb 12, load gaps", 1, 7, comb_input(rng, 2048, 12, 5, 32767), gap=GAP_RANDOM)
    add("full single RE at full scale, w0 = N - 1", 0, 4095,
        [(0, 0)] * 1234 + [(-32768, 32767)] + [(0, 0)] * (MAX_POINTS - 1235))
    add("full, abort in pass 2", 0, 512, comb_input(rng, 4096, 2, 0, 32767),
        abort=1024 + 2 * 1035 + 517, check=0)
    add("full comb 6 after an abort", 0, 3840, comb_input(rng, 4096, 6, 3, 32767, count=1632),
        gap=GAP_ALTERNATE)
    add("half, abort in the load", 1, 0, comb_input(rng, 2048, 4, 2, 1000), abort=200, check=0)
    add("half comb 4 after an abort", 1, 2047, comb_input(rng, 2048, 4, 2, 1000), gap=GAP_ALTERNATE)
    add("full DC at full scale", 0, 0, [(32767, -32768)] * 4096)
    add("full, abort in the unload", 0, 77, comb_input(rng, 4096, 12, 11, 32767),
        abort=1024 + 6 * 1035 + 100, check=0)
    add("full small comb 2, back to back", 0, 2000, comb_input(rng, 4096, 2, 1, 5, count=100))
    add("half small values", 1, 1024, comb_input(rng, 2048, 6, 0, 40, count=200), gap=GAP_RANDOM)
    add("half comb 2, load with start", 1, 300, comb_input(rng, 2048, 2, 1, 32767), gap=GAP_WITH_START)
    return cases


def reference_model():
    root = pathlib.Path(__file__).resolve().parents[2]
    sys.path.insert(0, str(root))
    try:
        from model import ifft
    except ImportError:
        return None
    return ifft


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="IFFT unit test vectors")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = reference_model()
    if model is None:
        print("ifft_vectors: reference model not found, golden only")

    cases = build_cases(args.seed)
    case_lines = []
    input_lines = []
    tap_lines = []
    for number, case in enumerate(cases):
        half = case["half"]
        size = 2048 if half else 4096
        memory, exponent = golden_ifft(case["points"], half)
        taps = window(memory, case["w0"], half)

        # compare with the reference model
        if model is not None:
            re_in = [p[0] for p in case["points"][:size]]
            im_in = [p[1] for p in case["points"][:size]]
            tap_re, tap_im, model_exponent = model.profile_window(re_in, im_in, case["w0"] % size, bool(half))
            model_taps = list(zip((int(v) for v in tap_re), (int(v) for v in tap_im)))
            if model_taps != taps or model_exponent != exponent:
                first = next((tau for tau in range(TAPS) if model_taps[tau] != taps[tau]), None)
                sys.exit(f"ifft_vectors: case {number} ({case['name']}) differs from the reference model: "
                         f"exponent {exponent} against {model_exponent}, first tap {first}")

        print(f"ifft_vectors: case {number:2d} {case['name']}: exponent {exponent}, "
              f"peak {max(max(abs(re), abs(im)) for re, im in taps)}")
        case_lines += [f"{value:08x}" for value in (half, case["w0"], case["trp"], exponent, case["gap"],
                                                     case["abort"], case["check"], case["seed"])]
        input_lines += [f"{word(re, im):08x}" for re, im in case["points"]]
        tap_lines += [f"{word(re, im):08x}" for re, im in taps]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "ifft_cases.hex").write_text("\n".join(case_lines) + "\n")
    (args.out / "ifft_input.hex").write_text("\n".join(input_lines) + "\n")
    (args.out / "ifft_taps.hex").write_text("\n".join(tap_lines) + "\n")
    if model is not None:
        print(f"ifft_vectors: all {len(cases)} cases agree with the reference model")
    print(f"ifft_vectors: wrote {len(cases)} cases to {args.out}")


if __name__ == "__main__":
    main()
