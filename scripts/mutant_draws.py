#!/usr/bin/env python3
"""One mutant across several sign-off folders: drawn or not, its verdict, and how its analyses ended."""

import argparse
import csv
import os
import re
import sys


def ending(path):
    """How one analysis log of the sign-off's mutant proofs ended, with its wall time from the command
    file's time to the log's."""
    if not os.path.exists(path):
        return "no log"
    command = path + ".cmd"
    wall = ""
    if os.path.exists(command):
        wall = ", %.0f s wall" % (os.path.getmtime(path) - os.path.getmtime(command))
    return verdict(path) + wall


def verdict(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if re.search(r"^Property proved", text, re.M):
        seconds = re.findall(r"^Property proved\.\s+Time =\s+([\d.]+) sec", text, re.M)
        return "proved" + (" (PDR %s s)" % seconds[-1] if seconds else "")
    if re.search(r"^SATISFIABLE", text, re.M) or re.search(r"Output \d+ of miter .* was asserted", text):
        return "counterexample"
    if re.search(r"^UNSATISFIABLE", text, re.M):
        return "unsatisfiable"
    if re.search(r"[Cc]ounter-?example|cex", text.splitlines()[-1] if text.strip() else ""):
        return "counterexample"
    times = re.findall(r"([\d.]+) sec\s*$", text, re.M)
    limit = re.search(r"--cpu=(\d+)", open(path + ".cmd").read()) if os.path.exists(path + ".cmd") else None
    return "did not finish" + (" (last line at %s s" % times[-1] if times else " (no line") + \
        (", CPU limit %s s)" % limit.group(1) if limit else ")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("number", help="mutant number in mutants.csv")
    parser.add_argument("folders", nargs="+", help="sign-off output folders")
    args = parser.parse_args()
    missing = 0
    print("configuration\tdrawn\tverdict\tproof\tspread\tspread_strict\tchange")
    for folder in args.folders:
        name = os.path.basename(os.path.normpath(folder))
        table = os.path.join(folder, "mutants", "mutants.csv")
        if not os.path.exists(table):
            print("%s\tno mutants.csv" % name)
            missing += 1
            continue
        with open(table, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row["number"] == args.number]
        if not rows:
            print("%s\tnot drawn" % name)
            continue
        row = rows[0]
        proofs = os.path.join(folder, "mutants", "proofs")
        change = re.sub(r"^(\.\./)+(var/cache/)?[^/]+/", "build/", row["change"])
        print("\t".join([name, row["draw"], row["verdict"] + (" (%s)" % row["run"] if row["run"] else ""),
                         ending(os.path.join(proofs, "proof%s.log" % args.number)),
                         ending(os.path.join(proofs, "spread%s.log" % args.number)),
                         ending(os.path.join(proofs, "spread%s_strict.log" % args.number)), change]))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
