#!/usr/bin/env python3
# Descrambler record checked against the reference model

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import datapath, gold, window  # noqa: E402


def read_jobs(path):
    jobs = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "job":
            keys = ("n", "n_id", "n_s", "l", "comb", "comb_offset", "l_start", "k_prime", "k_start",
                    "n_prb", "count")
            jobs.append({"header": dict(zip(keys, map(int, words[1:]))), "res": []})
        elif words[0] == "re":
            jobs[-1]["res"].append(tuple(map(int, words[1:])))
    return jobs


def check_job(job):
    head = job["header"]
    trp = window.TrpConfig(enable=True, comb=head["comb"], comb_offset=head["comb_offset"],
                           l_start=head["l_start"], l_prs=12, n_id=head["n_id"],
                           k_start=head["k_start"], n_prb=head["n_prb"])
    problems = []

    # comb offset and positions
    k_prime = window.comb_offset_in_symbol(trp, head["l"])
    if k_prime != head["k_prime"]:
        problems.append(f"k' {head['k_prime']}, model {k_prime}")
    count = datapath.comb_count(head["n_prb"], head["comb"])
    indices = datapath.comb_indices(head["k_start"], head["n_prb"], head["comb"], k_prime)
    indices = indices[indices < head["n"]]
    res = np.array(job["res"], dtype=np.int64).reshape(-1, 6)
    if count != head["count"] or not np.array_equal(res[:, 1], indices):
        problems.append("comb positions differ")
        return problems, 0

    # sequence and descrambling
    bits = gold.symbol_sequence(head["n_id"], head["n_s"], head["l"], 2 * count)
    a, b = gold.qpsk_signs(bits, count)
    m = res[:, 0]
    i_d, q_d = datapath.descramble(res[:, 2], res[:, 3], a[m], b[m])
    clamped = (i_d == 32767) & (res[:, 2] * a[m] + res[:, 3] * b[m] >= 65535)
    clamped |= (q_d == 32767) & (res[:, 3] * a[m] - res[:, 2] * b[m] >= 65535)
    bad = np.nonzero((i_d != res[:, 4]) | (q_d != res[:, 5]))[0]
    for row in bad[:5]:
        problems.append(f"m {m[row]} k {res[row, 1]} in ({res[row, 2]}, {res[row, 3]}): "
                        f"RTL ({res[row, 4]}, {res[row, 5]}), model ({i_d[row]}, {q_d[row]})")
    return problems, int(np.count_nonzero(clamped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", type=Path, help="record written with +dump=FILE")
    args = parser.parse_args()

    jobs = read_jobs(args.dump)
    print(f"ctx_vectors: {len(jobs)} profiles from {args.dump}")
    failed = 0
    clamped = 0
    for number, job in enumerate(jobs):
        problems, job_clamped = check_job(job)
        clamped += job_clamped
        if problems:
            failed += 1
            head = job["header"]
            print(f"ctx_vectors: profile {number} (n_ID {head['n_id']}, n_s {head['n_s']}, l {head['l']}):")
            for problem in problems:
                print(f"  {problem}")

    print(f"ctx_vectors: {clamped} descrambled parts saturated")
    print(f"ctx_vectors: {len(jobs) - failed} profiles agree, {failed} differ")
    ok = failed == 0 and len(jobs) > 0
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
