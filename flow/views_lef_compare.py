"""Compares the footprint of two abstracts of one block: size, origin, and every pin with its
direction, use, layers and shapes. Supply pins must match in name, direction and use; their shapes
follow each layout's grid and are counted, not compared."""
import argparse
import sys

SUPPLY_USES = {"POWER", "GROUND"}


class Fault(Exception):
    pass


def read_lef(path, top):
    macro = {"size": None, "origin": None, "pins": {}}
    inside = False
    pin = None
    layer = None
    in_obs = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == top
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                macro["size"] = (words[1], words[3])
            elif keyword == "ORIGIN":
                macro["origin"] = (words[1], words[2])
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) > 1 and words[1] == top:
                inside = False
            elif keyword == "END" and in_obs:
                in_obs = False
            elif pin and keyword == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and keyword == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and keyword == "LAYER":
                layer = words[1]
            elif pin and keyword == "RECT":
                macro["pins"][pin]["shapes"].add((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif pin and keyword not in ("PORT", "END", "SHAPE", "CLASS"):
                raise Fault(f"{path} line {number}: unread '{line.strip()}'")
    if macro["size"] is None or not macro["pins"]:
        raise Fault(f"no macro {top} with a size and pins in {path}")
    return macro


def compare(reference, other):
    faults = []
    for key in ("size", "origin"):
        if reference[key] != other[key]:
            faults.append(f"{key}: {' '.join(reference[key] or ())} against {' '.join(other[key] or ())}")
    names = set(reference["pins"]) | set(other["pins"])
    signal = supply = 0
    for name in sorted(names):
        first = reference["pins"].get(name)
        second = other["pins"].get(name)
        if first is None or second is None:
            faults.append(f"pin {name}: only in the {'second' if first is None else 'first'} abstract")
            continue
        for key in ("direction", "use"):
            if first[key] != second[key]:
                faults.append(f"pin {name}: {key} {first[key]} against {second[key]}")
        if first["use"] in SUPPLY_USES:
            supply += 1
            continue
        signal += 1
        for layer, box in sorted(first["shapes"] - second["shapes"]):
            faults.append(f"pin {name}: shape {layer} {box} only in the first abstract")
        for layer, box in sorted(second["shapes"] - first["shapes"]):
            faults.append(f"pin {name}: shape {layer} {box} only in the second abstract")
    return faults, signal, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference, args.top)
        other = read_lef(args.other, args.top)
    except (Fault, OSError) as error:
        print(f"FAIL {error}")
        print("FAIL")
        return 1
    faults, signal, supply = compare(reference, other)
    print(f"size: {' x '.join(reference['size'])} um against {' x '.join(other['size'])} um")
    print(f"pins: {signal} signal pins compared shape by shape, {supply} supply pins by name and use")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print("FAIL")
        return 1
    print("PASS footprint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
