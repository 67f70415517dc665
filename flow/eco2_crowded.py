#!/usr/bin/env python3
"""Spare groups beside the violations that a route session left, for the next mapping to pass over."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("edit_def")
    parser.add_argument("--reach-um", type=float, default=5.0)
    args = parser.parse_args()

    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.violations).read()):
        boxes.append(tuple(float(value) for value in match.groups()))
    if not boxes:
        print("error: no violation in %s" % args.violations, file=sys.stderr)
        return 1

    units = None
    groups = set()
    for line in open(args.edit_def):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*- spare_(\d+)_\w+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if found and units:
            x, y = int(found.group(2)) / units, int(found.group(3)) / units
            for x0, y0, x1, y1 in boxes:
                if x0 - args.reach_um <= x <= x1 + args.reach_um and y0 - args.reach_um <= y <= y1 + args.reach_um:
                    groups.add(found.group(1))
    if not groups:
        print("error: no spare group within %.1f um of a violation" % args.reach_um, file=sys.stderr)
        return 1
    print(" ".join(sorted(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
