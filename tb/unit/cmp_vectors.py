#!/usr/bin/env python3
# Compression record checked against the reference model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import compress  # noqa: E402


def main(path):
    store = {}
    count = 0
    words = 0
    errors = 0
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "window":
            count = int(fields[1])
            print(f"window {count}")
        elif fields[0] == "group":
            trp, group, valid = (int(w) for w in fields[1:4])
            taps = [int(w) for w in fields[4:20]]
            address = compress.store_address(count % 2, trp, group)
            store[address] = compress.group_word(taps, trp, group, bool(valid), count)
        elif fields[0] == "word":
            address = int(fields[1])
            word = int(fields[2], 16)
            words += 1
            if word != store.get(address):
                errors += 1
                want = store.get(address)
                print(f"  word {address:02x}: unit {word:032x}, model {want if want is None else format(want, '032x')}")
    print(f"{words} store words compared, {errors} differ")
    print(f"{0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cmp_vectors.py RECORD")
    sys.exit(main(sys.argv[1]))
