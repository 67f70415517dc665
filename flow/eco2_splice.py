#!/usr/bin/env python3
"""Takes the wires of the touched nets from the route session's DEF into the edited base's DEF."""

import argparse
import re
import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def net_entries(lines, start, end):
    """Each net of the NETS section by name, as the list of its lines."""
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in entries:
                raise ValueError("net %s is listed twice" % current)
            entries[current] = []
            order.append(current)
        if current is None:
            raise ValueError("line outside a net: %s" % line.rstrip())
        entries[current].append(line)
    return entries, order


def connections(entry):
    head = " ".join(entry).split("+ ROUTED")[0].split("+ FIXED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit")
    parser.add_argument("session")
    parser.add_argument("touched")
    parser.add_argument("out")
    args = parser.parse_args()

    touched = [name.strip() for name in open(args.touched) if name.strip()]
    edit = open(args.edit).read().splitlines(keepends=True)
    session = open(args.session).read().splitlines(keepends=True)
    edit_start, edit_end = nets_section(edit)
    session_start, session_end = nets_section(session)
    edit_nets, order = net_entries(edit, edit_start, edit_end)
    session_nets, _ = net_entries(session, session_start, session_end)

    # the def writer escapes names, which the list of touched nets holds bare
    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    failed = 0
    for name in touched:
        key = name if name in edit_nets else escaped(name)
        if key not in edit_nets or key not in session_nets:
            print("error: touched net %s is missing from %s" % (name, "the edit" if key not in edit_nets else "the session"))
            failed += 1
            continue
        if connections(edit_nets[key]) != connections(session_nets[key]):
            print("error: touched net %s connects otherwise in the session" % name)
            failed += 1
            continue
        if not any("ROUTED" in line for line in session_nets[key]):
            print("error: touched net %s has no wire in the session" % name)
            failed += 1
            continue
        edit_nets[key] = session_nets[key]
    if failed:
        print("FAIL")
        return 1

    with open(args.out, "w") as out:
        out.writelines(edit[:edit_start + 1])
        for name in order:
            out.writelines(edit_nets[name])
        out.writelines(edit[edit_end:])
    print("spliced %d touched nets into %s" % (len(touched), args.out))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
