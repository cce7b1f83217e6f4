#!/usr/bin/env python3
# Rotator record checked against the reference model

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import datapath  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", type=Path, help="record written with +dump=FILE")
    args = parser.parse_args()

    rows = np.loadtxt(args.dump, dtype=np.int64, ndmin=2)
    if rows.shape[0] == 0:
        print("rot_vectors: empty dump")
        print("0 passed, 1 failed")
        return 1
    print(f"rot_vectors: {rows.shape[0]} rotated REs from {args.dump}")

    failed = 0
    for (n, step), group in _groups(rows):
        k, i_d, q_d, i_r, q_r = (group[:, c] for c in range(2, 7))
        model_i, model_q = datapath.rotate(i_d, q_d, k, step, n)
        bad = np.nonzero((model_i != i_r) | (model_q != q_r))[0]
        for row in bad[:5]:
            print(f"rot_vectors: N {n} step {step:#010x} k {k[row]} in ({i_d[row]}, {q_d[row]}): "
                  f"RTL ({i_r[row]}, {q_r[row]}), model ({model_i[row]}, {model_q[row]})")
        failed += len(bad)

    print(f"rot_vectors: {rows.shape[0] - failed} REs agree, {failed} differ")
    print(f"{int(failed == 0)} passed, {int(failed != 0)} failed")
    return 0 if failed == 0 else 1


def _groups(rows):
    keys = {}
    for index, (n, step) in enumerate(rows[:, :2]):
        keys.setdefault((int(n), int(step)), []).append(index)
    for key, indices in keys.items():
        yield key, rows[indices]


if __name__ == "__main__":
    sys.exit(main())
