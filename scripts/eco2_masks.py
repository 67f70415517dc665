#!/usr/bin/env python3
"""Layers on which an ECO layout's wiring differs from its base's, and the nets that differ."""

import argparse
import re
import sys
from collections import Counter


def nets(path):
    """Each net of the NETS section with the layers and vias of its wiring."""
    found = {}
    section = False
    name = None
    for line in open(path):
        if re.match(r"^NETS \d+ ;", line):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            found[name] = []
            continue
        if name is None:
            raise ValueError("line outside a net: %s" % line.rstrip())
        found[name].append(line.strip())
    if not section:
        raise ValueError("no NETS section in %s" % path)
    return found


def layers(lines):
    used = Counter()
    for line in lines:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", line):
            used[layer] += 1
        for via in re.findall(r"\b(VIA\d\d)\b", line):
            used["V" + via[3]] += 1
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()
    try:
        base = nets(args.base)
        eco = nets(args.eco)
    except (OSError, ValueError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1

    changed = [name for name in eco if name in base and base[name] != eco[name]]
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    touched = Counter()
    for name in changed + added + removed:
        for layer, count in (layers(base.get(name, [])) + layers(eco.get(name, []))).items():
            touched[layer] += count
    order = sorted(touched, key=lambda layer: (layer[0], int(layer[1:])))
    print("nets changed %d, added %d, removed %d" % (len(changed), len(added), len(removed)))
    print("layers with changed wiring: %s" % ", ".join(order))
    for layer in order:
        print("FIGURE changed_%s_segments %d" % (layer, touched[layer]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
