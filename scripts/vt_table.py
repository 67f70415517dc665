#!/usr/bin/env python3
"""Writes, for each cell of the slow corner's libraries, its average leakage and a typical delay.

The table ranks flavour swaps: leakage saved against delay lost between twins of one footprint.
The delay is the mean of every rise and fall table at the third slew and third load index.
"""
import argparse
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_(L|SL|R)"?\s*\)')
DELAY = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')
LEAKAGE = re.compile(r'^\s*value\s*:\s*([-\d.eE+]+)\s*;')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().split("\n")


def cells_of(lines):
    cell = None
    in_leakage = False
    has_when = False
    leakage_value = None
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            if cell:
                yield cell
            cell = {"base": match.group(1), "flavour": match.group(2), "leakage": None, "delays": []}
            continue
        if cell is None:
            continue
        if re.match(r'^\s*leakage_power\s*\(\s*\)', line):
            in_leakage, has_when, leakage_value = True, False, None
            continue
        if in_leakage:
            if "when" in line:
                has_when = True
            match = LEAKAGE.match(line)
            if match:
                leakage_value = float(match.group(1))
            if line.strip() == "}":
                if not has_when and leakage_value is not None and "VSS" not in lines[number - 1]:
                    cell["leakage"] = (cell["leakage"] or 0.0) + leakage_value
                in_leakage = False
            continue
        if DELAY.match(line):
            rows = []
            started = False
            for text in lines[number + 1:number + 16]:
                started = started or "values" in text
                if started:
                    rows.extend(re.findall(r'"([^"]*)"', text))
                    if ");" in text:
                        break
            if len(rows) >= 3:
                values = [float(value) for value in rows[2].split(",")]
                if len(values) >= 3:
                    cell["delays"].append(values[2])
    if cell:
        yield cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    table = {}
    for path in args.libs:
        for cell in cells_of(read(path)):
            if cell["leakage"] is None:
                print(f"error: no average leakage for {cell['base']}_{cell['flavour']} in {path}", file=sys.stderr)
                return 1
            delay = sum(cell["delays"]) / len(cell["delays"]) if cell["delays"] else 0.0
            table[(cell["base"], cell["flavour"])] = (cell["leakage"], delay)
    bases = sorted({base for base, _ in table})
    complete = 0
    with open(args.out, "w") as out:
        for base in bases:
            for flavour in ("SL", "L", "R"):
                if (base, flavour) in table:
                    leakage, delay = table[(base, flavour)]
                    out.write(f"{base}_ASAP7_75t_{flavour} {base} {flavour} {leakage:.4f} {delay:.4f}\n")
            complete += all((base, flavour) in table for flavour in ("SL", "L", "R"))
    print(f"vt table: {len(table)} cells, {complete} of {len(bases)} footprints in all three flavours")
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
