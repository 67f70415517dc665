#!/usr/bin/env python3
"""Spare groups of a layout and the free spares left for the next ECO."""

import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

# kinds of a group and their cells
KINDS = {
    "ff": "SDFHx1",
    "inv0": "INVx2",
    "inv1": "INVx2",
    "buf0": "BUFx4",
    "buf1": "BUFx4",
    "nand2": "NAND2x2",
    "nand3": "NAND3x2",
    "nor2": "NOR2x2",
    "nor3": "NOR3x2",
    "aoi": "AOI21x1",
    "oai": "OAI21x1",
    "xor": "XOR2x2",
    "tielo": "TIELOx1",
    "tiehi": "TIEHIx1",
}
# outputs of the cells that spares are made of, for a netlist read without the library
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
SPARE = re.compile(r"spare_(\d{3})_([a-z0-9]+)$")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
# about 15 um: the grid holds 14 um on the rows that it samples, and legalization moves the groups
LIMIT_UM = 15.5
SAMPLE_UM = 0.5
POWER_UNITS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}


def base_cell(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


# free or used for every instance named spare_: a spare is free while each input sits on its group's
# tie net and no output drives anything, and the tie cell, whose output is the tie net, while only
# free spares of its group load it, so an ECO that keeps one input of a used spare tied low uses the
# tie cell too. Without pins_of, a connected pin named in OUTPUT_PINS is an output and every other
# connected pin an input.
def spare_states(cells, connections, ports=(), pins_of=None):
    members = defaultdict(list)
    for instance, pins in connections.items():
        for pin, net in pins.items():
            if net:
                members[net].append((instance, pin))
    ports = set(ports)

    def others(instance, pin):
        net = connections.get(instance, {}).get(pin)
        if not net:
            return []
        found = [load for load, load_pin in members[net] if (load, load_pin) != (instance, pin)]
        return found + [""] * (net in ports)

    states = {}
    tie_cells = []
    for instance, cell in cells.items():
        if not instance.startswith("spare_"):
            continue
        match = SPARE.match(instance)
        if not match:
            states[instance] = "used"
            continue
        group = match.group(1)
        tie = "spare_%s_tie" % group
        pins = connections.get(instance, {})
        if pins_of:
            inputs, outputs = pins_of(cell)
        else:
            outputs = {pin for pin in pins if pin in OUTPUT_PINS}
            inputs = set(pins) - outputs
        free = all(pins.get(pin) == tie for pin in inputs)
        tie_output = None
        for pin in outputs:
            if pins.get(pin) == tie:
                tie_output = pin
            elif others(instance, pin):
                free = False
        if tie_output:
            tie_cells.append((instance, group, tie_output, free))
        else:
            states[instance] = "free" if free else "used"

    for instance, group, pin, free in tie_cells:
        for load in others(instance, pin):
            if not load.startswith("spare_%s_" % group) or states.get(load) != "free":
                free = False
        states[instance] = "free" if free else "used"
    return states


def netlist_spares(netlist):
    # the same states from a gate-level netlist as gate_netlist reads it
    connections = {instance: {pin: netlist.net(net) for pin, net in pins.items() if net.strip()}
                   for instance, pins in netlist.instances.items()}
    ports = {netlist.net(port) for port in netlist.inputs + netlist.outputs}
    return spare_states(netlist.cells, connections, ports)


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(paths):
    # size, class and signal pins of every macro, and the site sizes
    sizes = {}
    classes = {}
    pins = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        with opened(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    classes.setdefault(macro, None)
                    pins[macro] = (set(), set())
                elif words[0] == "PIN" and len(words) > 1 and macro is not None:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] in ("DIRECTION", "USE") and len(words) > 1 and pin is not None:
                    pin[words[0].lower()] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        inputs, outputs = pins[macro]
                        if pin["direction"] == "INPUT":
                            inputs.add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            outputs.add(pin["name"])
                    pin = None
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = None if words[1] == macro else macro
                    site = None if words[1] == site else site
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        sizes[macro] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and macro is not None and classes[macro] is None:
                    classes[macro] = words[1].rstrip(";")
    return sizes, classes, pins, sites


def read_liberty(paths):
    # leakage of each cell: cell_leakage_power where the cell has it, else the sum of its leakage_power
    # groups without a condition, in uW
    leakage = {}
    sources = {}
    units = set()
    for path in paths:
        factor = None
        cell = None
        depth = 0
        cell_depth = None
        group = None
        with opened(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?W)\s*"?\s*;', text)
                if match:
                    factor = float(match.group(1)) * POWER_UNITS[match.group(2)]
                    units.add(match.group(1) + match.group(2))
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    default = 0.0
                    found_default = False
                elif cell is not None and depth == cell_depth + 1:
                    match = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", text)
                    if match:
                        if factor is None:
                            raise ValueError("%s: cell_leakage_power of %s before leakage_power_unit" % (path, cell))
                        leakage[cell] = float(match.group(1)) * factor
                        sources[cell] = "cell_leakage_power"
                    if re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                        group = {"value": None, "when": False}
                elif group is not None and depth == cell_depth + 2:
                    match = re.match(r"value\s*:\s*([-\d.eE+]+)\s*;", text)
                    if match:
                        group["value"] = float(match.group(1))
                    group["when"] = group["when"] or text.startswith("when")
                depth += text.count("{") - text.count("}")
                if group is not None and depth == cell_depth + 1:
                    if not group["when"] and group["value"] is not None:
                        default += group["value"]
                        found_default = True
                    group = None
                if cell is not None and depth == cell_depth:
                    if found_default and sources.get(cell) != "cell_leakage_power":
                        if factor is None:
                            raise ValueError("%s: leakage of %s before leakage_power_unit" % (path, cell))
                        leakage[cell] = default * factor
                        sources[cell] = "leakage_power"
                    cell = None
        if factor is None:
            raise ValueError("%s has no leakage_power_unit" % path)
    return leakage, sources, units


class Layout:
    SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "SPECIALNETS",
               "BLOCKAGES", "FILLS", "SLOTS", "SCANCHAINS", "STYLES", "BEGINEXT"}
    SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID", "DIEAREA"}

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.regions = {}
        self.region_types = {}
        self.components = {}
        self.connections = defaultdict(dict)
        self.ports = set()
        self.nets = 0
        self.groups = {}
        readers = {"REGIONS": self.read_region, "COMPONENTS": self.read_component, "NETS": self.read_net,
                   "GROUPS": self.read_group}
        declared = {}
        section = None
        skipping = None
        statement = []
        in_routing = False
        ended = False
        with opened(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if skipping:
                    skipping = None if re.match(r"END\s+%s$" % skipping, text) else skipping
                    continue
                if section:
                    if re.match(r"END\s+%s$" % section, text):
                        if statement or in_routing:
                            raise ValueError("%s line %d: END %s inside a statement" % (path, number, section))
                        section = None
                        continue
                    # a net's pins come before its first option; the routing after it is not read
                    if section == "NETS" and in_routing:
                        in_routing = not text.endswith(";")
                        continue
                    if section == "NETS" and statement and text.startswith("+"):
                        self.read_net(" ".join(statement), number)
                        statement = []
                        in_routing = not text.endswith(";")
                        continue
                    statement.append(text)
                    if text.endswith(";"):
                        readers[section](" ".join(statement), number)
                        statement = []
                    continue
                words = text.split()
                if words[0] in self.SKIPPED:
                    skipping = words[0]
                elif words[0] in readers and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] in self.SINGLE and text.endswith(";"):
                    pass
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    self.dbu = float(words[3])
                elif words[0] == "ROW":
                    self.read_row(text, number)
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                else:
                    raise ValueError("%s line %d: unread statement %s" % (path, number, text[:60]))
        if not ended:
            raise ValueError("%s ends without END DESIGN" % path)
        if self.dbu is None:
            raise ValueError("%s has no UNITS DISTANCE MICRONS" % path)
        found = {"REGIONS": len(self.regions), "COMPONENTS": len(self.components), "NETS": self.nets,
                 "GROUPS": len(self.groups)}
        for section, count in declared.items():
            if found[section] != count:
                raise ValueError("%s: %s declares %d, %d read" % (path, section, count, found[section]))
        for name, (_, region) in self.groups.items():
            if region is not None and region not in self.regions:
                raise ValueError("%s: group %s names region %s, which is not in REGIONS" % (path, name, region))

    def read_row(self, text, number):
        match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+[^;]*)?;$", text)
        if not match:
            raise ValueError("%s line %d: unread row %s" % (self.path, number, text[:60]))
        name, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        self.rows.append((name, site, int(x), int(y), int(count_x or 1), int(count_y or 1),
                          int(step_x or 0), int(step_y or 0)))

    def read_region(self, text, number):
        match = re.match(r"-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)(.*);$", text)
        points = [int(value) for value in re.findall(r"-?\d+", match.group(2))] if match else []
        if not match or len(points) % 4:
            raise ValueError("%s line %d: unread region %s" % (self.path, number, text[:60]))
        kind = re.search(r"\+\s*TYPE\s+(\w+)", match.group(3))
        self.region_types[match.group(1)] = kind.group(1).lower() if kind else "untyped"
        self.regions[match.group(1)] = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]

    def read_component(self, text, number):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
        if not match:
            raise ValueError("%s line %d: unread component %s" % (self.path, number, text[:60]))
        name, master, options = match.groups()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", options)
        if placed:
            self.components[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
        elif re.search(r"\+\s*UNPLACED\b", options) or "+" not in options:
            self.components[name] = (master, None, None, None)
        else:
            raise ValueError("%s line %d: unread placement of %s" % (self.path, number, name))

    def read_net(self, text, number):
        match = re.match(r"-\s+(\S+)\s*((?:\([^()]*\)\s*)*)(.*)$", text)
        rest = match.group(3).strip() if match else ""
        if not match or not (rest == "" or rest.startswith("+") or rest == ";"):
            raise ValueError("%s line %d: unread net %s" % (self.path, number, text[:60]))
        name = match.group(1)
        for pin in re.findall(r"\(([^()]*)\)", match.group(2)):
            words = pin.split()
            if words[2:] == ["+", "SYNTHESIZED"]:
                words = words[:2]
            if len(words) != 2 or words[0] == "*":
                raise ValueError("%s line %d: unread pin ( %s ) of net %s" % (self.path, number, pin.strip(), name))
            if words[0] == "PIN":
                self.ports.add(name)
            else:
                self.connections[words[0]][words[1]] = name
        self.nets += 1

    def read_group(self, text, number):
        match = re.match(r"-\s+(\S+)((?:\s+[^+;\s]\S*)*)\s*(\+.*)?;$", text)
        if not match:
            raise ValueError("%s line %d: unread group %s" % (self.path, number, text[:60]))
        region = re.search(r"\+\s*REGION\s+(\S+)", match.group(3) or "")
        self.groups[match.group(1)] = (match.group(2).split(), region.group(1) if region else None)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    # the first component of a hierarchical name; a dot after a backslash is part of a name
    match = re.match(r"((?:[^.\\]|\\.)+)\.", name)
    return unescape(match.group(1)) if match else None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def row_samples(layout, sites):
    # centres of the sites along each row, every SAMPLE_UM or closer, both ends included
    for name, site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise ValueError("row %s has site %s, which no LEF gives" % (name, site))
        width, height = sites[site]
        horizontal = count_y == 1
        count = count_x if horizontal else count_y
        step = (step_x if horizontal else step_y) / layout.dbu or (width if horizontal else height)
        first = (x / layout.dbu + width / 2, y / layout.dbu + height / 2)
        length = (count - 1) * step
        pieces = max(1, math.ceil(length / SAMPLE_UM))
        for index in range(pieces + 1):
            offset = length * index / pieces
            yield name, (first[0] + offset, first[1]) if horizontal else (first[0], first[1] + offset)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--standby-log")
    parser.add_argument("--free-list", required=True)
    args = parser.parse_args()
    try:
        return report(args)
    except (ValueError, OSError, KeyError) as error:
        print("error: %s" % error)
        print("FAIL")
        return 1


def report(args):
    sizes, classes, pins, sites = read_lef(args.lef)
    leakage, sources, power_units = read_liberty(args.liberty)
    layout = Layout(args.layout)
    dbu = layout.dbu
    unknown = sorted({master for master, _, _, _ in layout.components.values()} - set(sizes))
    if unknown:
        raise ValueError("cells in no LEF read: %s" % " ".join(unknown[:8]))
    failures = []

    def centre(name):
        master, x, y, orient = layout.components[name]
        if x is None:
            raise ValueError("%s is not placed" % name)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu + width / 2, y / dbu + height / 2)

    def box_of(name):
        _, x, y, _ = layout.components[name]
        centre_x, centre_y = centre(name)
        return (x / dbu, y / dbu, 2 * centre_x - x / dbu, 2 * centre_y - y / dbu)

    # groups and kinds
    spares = sorted(name for name in layout.components if name.startswith("spare_"))
    members = defaultdict(lambda: defaultdict(list))
    strays = []
    for name in spares:
        match = SPARE.match(name)
        if match and match.group(2) in KINDS:
            members[match.group(1)][match.group(2)].append(name)
        else:
            strays.append(name)
    cells_by_kind = {kind: sum(len(kinds[kind]) for kinds in members.values()) for kind in KINDS}
    print("spare cells: %d in %d groups, by kind %s" % (
        len(spares), len(members), ", ".join("%s %d" % (kind, count) for kind, count in cells_by_kind.items())))
    print("FIGURE spare_groups %d" % len(members))
    print("FIGURE spare_cells %d" % len(spares))
    for kind, count in cells_by_kind.items():
        print("FIGURE spare_cells_%s %d" % (kind, count))
    if not spares:
        failures.append("spare cells: none named spare_ in %s" % args.layout)
    if strays:
        failures.append("spare cells of no kind: %d, %s" % (len(strays), " ".join(strays[:8])))

    incomplete = []
    for group in sorted(members):
        problems = []
        for kind, cell in KINDS.items():
            found = members[group][kind]
            if not found:
                problems.append("no %s" % kind)
            elif len(found) > 1:
                problems.append("%d %s" % (len(found), kind))
            elif base_cell(layout.components[found[0]][0]) != cell:
                problems.append("%s is %s" % (kind, layout.components[found[0]][0]))
        if problems:
            incomplete.append("%s (%s)" % (group, ", ".join(problems)))
    print("FIGURE spare_groups_incomplete %d" % len(incomplete))
    if incomplete:
        failures.append("spare groups incomplete: %d, %s" % (len(incomplete), "; ".join(incomplete[:10])))

    not_lvt = [name for name in spares if not layout.components[name][0].endswith("_ASAP7_75t_L")]
    print("FIGURE spare_cells_not_lvt %d" % len(not_lvt))
    if not_lvt:
        failures.append("spare cells not LVT: %d, %s" % (len(not_lvt), ", ".join(
            "%s %s" % (name, layout.components[name][0]) for name in not_lvt[:10])))

    # leakage at SS_aged
    missing = sorted({layout.components[name][0] for name in spares} - set(leakage))
    if missing:
        raise ValueError("no leakage for %s in the Liberty read" % ", ".join(missing))
    total_uw = sum(leakage[layout.components[name][0]] for name in spares)
    from_default = sum(sources[layout.components[name][0]] == "leakage_power" for name in spares)
    print("spare leakage at SS_aged: %.3f uW (Liberty unit %s; the unconditioned leakage_power groups of %d cells "
          "that have no cell_leakage_power, cell_leakage_power of %d)" % (
              total_uw, " ".join(sorted(power_units)), from_default, len(spares) - from_default))
    print("FIGURE spare_leakage_uw_ss_aged %.3f" % total_uw)
    standby_mw = None
    if args.standby_log and not os.path.exists(args.standby_log):
        print("spare leakage: no standby figure, %s is missing" % args.standby_log)
    elif args.standby_log and os.path.getmtime(args.standby_log) < os.path.getmtime(args.layout):
        print("spare leakage: no standby figure, %s is older than the layout" % args.standby_log)
    elif args.standby_log:
        for line in open(args.standby_log):
            match = re.match(r"FIGURE cell_power_idle_mw_ss_aged (\S+)$", line.strip())
            if match:
                standby_mw = float(match.group(1))
        if standby_mw is None:
            print("spare leakage: no standby figure in %s" % args.standby_log)
    if standby_mw:
        share = 100.0 * total_uw / (standby_mw * 1e3)
        print("spare leakage: %.2f%% of the standby standard-cell power at SS_aged, %.3f mW" % (share, standby_mw))
        print("FIGURE spare_leakage_standby_pct_ss_aged %.2f" % share)

    # reach over the rows
    centres = {}
    for group, kinds in members.items():
        places = [centre(name) for names in kinds.values() for name in names]
        centres[group] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    points = sorted(centres.items())
    farthest = (0.0, None, None, None)
    samples = 0
    for row, (x, y) in row_samples(layout, sites):
        samples += 1
        nearest = (math.inf, None)
        for group, (centre_x, centre_y) in points:
            distance = math.hypot(x - centre_x, y - centre_y)
            if distance < nearest[0]:
                nearest = (distance, group)
        if nearest[0] > farthest[0]:
            farthest = (nearest[0], (x, y), row, nearest[1])
    if samples == 0:
        raise ValueError("%s has no rows" % args.layout)
    distance, place, row, group = farthest
    if points:
        print("spare reach: farthest row site %.1f um from a group centre, at %.2f %.2f on %s, group %s nearest; "
              "%d samples, limit %.1f um" % (distance, place[0], place[1], row, group, samples, LIMIT_UM))
        print("FIGURE spare_reach_um %.1f" % distance)
        if distance > LIMIT_UM:
            failures.append("spare reach: %.1f um at %.2f %.2f on %s, over %.1f um" % (
                distance, place[0], place[1], row, LIMIT_UM))
    else:
        print("spare reach: no group")

    # regions and units
    region_groups = defaultdict(list)
    for name, (_, region) in layout.groups.items():
        if region is not None:
            region_groups[region].append(name)
    if not layout.regions:
        print("spare regions: the layout has none")
    for region, boxes in sorted(layout.regions.items()):
        scaled = [tuple(value / dbu for value in box) for box in boxes]
        count = sum(any(inside(point, box) for box in scaled) for _, point in points)
        kind = "" if layout.region_types[region] == "untyped" else layout.region_types[region] + ", "
        print("spare groups in region %s (%sfor group %s): %d" % (
            region, kind, " ".join(region_groups[region]) or "none", count))
        if count == 0:
            failures.append("region %s: no spare group" % region)

    # clock gates belong to the tree; buffers and registers of the top have no unit
    extents = {}
    left_out = 0
    for name, (master, _, _, _) in layout.components.items():
        if classes[master] != "CORE" or re.match(r"(FILLER|DECAP|TAPCELL)", master) or name.startswith("spare_"):
            continue
        unit = unit_of(name)
        if unit is None or master.startswith("ICG"):
            left_out += 1
            continue
        box = box_of(name)
        if unit in extents:
            low_x, low_y, high_x, high_y = extents[unit]
            box = (min(low_x, box[0]), min(low_y, box[1]), max(high_x, box[2]), max(high_y, box[3]))
        extents[unit] = box
    print("spare units: %s; %d cells of no unit and clock gates left out" % (
        " ".join(sorted(extents)) or "none found", left_out))
    if not extents:
        failures.append("units: no cell with a hierarchical name")
    for unit, box in sorted(extents.items()):
        count = sum(inside(point, box) for _, point in points)
        print("spare groups in unit %s (cells within %.1f %.1f to %.1f %.1f): %d" % ((unit,) + box + (count,)))
        if count == 0:
            failures.append("unit %s: no spare group" % unit)

    # used and free
    states = spare_states({name: layout.components[name][0] for name in spares}, layout.connections, layout.ports,
                          pins.get)
    used = [name for name in spares if states[name] == "used"]
    free = [name for name in spares if states[name] == "free"]
    for name in used:
        master, x, y, orient = layout.components[name]
        print("spare used: %s %s at %.3f %.3f %s" % (name, master, x / dbu, y / dbu, orient))
    free_kinds = defaultdict(int)
    for name in free:
        match = SPARE.match(name)
        free_kinds[match.group(2)] += 1
    print("spare cells free: %d, used: %d; free by kind %s" % (len(free), len(used), ", ".join(
        "%s %d" % (kind, free_kinds[kind]) for kind in KINDS)))
    print("FIGURE spare_free_cells %d" % len(free))
    print("FIGURE spare_used_cells %d" % len(used))
    with open(args.free_list, "w") as handle:
        handle.write("# free spare cells of %s, written by scripts/spare_report.py: instance, cell, lower left "
                     "corner x y in um\n" % os.path.basename(args.layout))
        for name in free:
            master, x, y, _ = layout.components[name]
            handle.write("%s %s %.3f %.3f\n" % (name, master, x / dbu, y / dbu))
    print("spare free list: %d cells in %s, each with its cell and its lower left corner in um" % (
        len(free), args.free_list))

    for failure in failures:
        print("FAIL %s" % failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
