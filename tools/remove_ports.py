#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports made into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    missing = sorted(set(args.port) - set(ports))
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    new_header = "module " + args.top + " (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # the declaration becomes a wire, so the assigns to the port stay legal and drive nothing
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: {len(ports)} ports, {', '.join(args.port)} made into wires")


if __name__ == "__main__":
    main()
