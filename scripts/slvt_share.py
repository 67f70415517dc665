#!/usr/bin/env python3
"""SLVT cells over all standard cells of a netlist, with the LVT and RVT shares beside it."""

import argparse
import re
import sys

from gate_netlist import Netlist
from spare_report import netlist_spares

LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, "mre_slice")
    except (ValueError, OSError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1

    flavours = {}
    for cell in netlist.cells.values():
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    cells = sum(flavours.values())
    unknown = [cell for cell in set(netlist.cells.values()) if not re.search(r"_ASAP7_75t_(R|L|SL)$|^fake", cell)]
    if netlist.unread or unknown or cells == 0:
        print("error: %d unread statements, cells of no known kind: %s" % (len(netlist.unread), " ".join(sorted(unknown)[:5])))
        print("FAIL")
        return 1

    spares = netlist_spares(netlist)
    free = [name for name, state in spares.items() if state == "free"]
    lvt = sum(netlist.cells[name].endswith("_ASAP7_75t_L") for name in spares)
    print("spare cells counted: %d named spare_, %d free, %d LVT" % (len(spares), len(free), lvt))

    share = 100.0 * flavours.get("SL", 0) / cells
    for flavour in sorted(flavours):
        print("FIGURE cells_%s %d" % (flavour, flavours[flavour]))
    print("FIGURE standard_cells %d" % cells)
    print("FIGURE slvt_share_pct %.2f" % share)
    print("FIGURE lvt_share_pct %.2f" % (100.0 * flavours.get("L", 0) / cells))
    print("FIGURE rvt_share_pct %.2f" % (100.0 * flavours.get("R", 0) / cells))
    print("PASS" if share <= LIMIT_PCT else "FAIL")
    return 0 if share <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
