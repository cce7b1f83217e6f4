#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist, turning the named ports into inner wires")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--port", action="append", required=True, help="port to take off, once for each")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        sys.exit(f"strip_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of the netlist")

    # port list without them
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # declarations become wires
    for port in args.port:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                              count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: {port} taken off")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"strip_ports: wrote {args.out}")


if __name__ == "__main__":
    main()
