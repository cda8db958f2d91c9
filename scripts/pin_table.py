#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin table and outline from a layout's DEF
# ----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys

COLUMNS = ["name", "direction", "use", "edge", "layer", "x_um", "y_um", "x1_um", "y1_um", "x2_um", "y2_um"]


def um(value, units):
    return "%.3f" % (int(value) / units)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    """Die, core and pins of a DEF, in database units."""
    units = None
    die = None
    rows = []
    pins = []
    declared = None
    pin = None
    section = None
    header = re.compile(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)$")
    shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section == "PINS":
                if text == "END PINS":
                    section = None
                    continue
                found = header.match(text)
                if found:
                    if pin is not None:
                        sys.exit("pin_table: %s line %d: pin %s has no location" % (path, number, pin["name"]))
                    pin = {"name": found.group(1).replace("\\", ""), "direction": found.group(2),
                           "use": found.group(3), "shapes": []}
                    continue
                if text == "+ PORT":
                    continue
                found = shape.match(text)
                if found and pin is not None:
                    pin["shapes"].append((found.group(1),) + tuple(int(found.group(i)) for i in range(2, 6)))
                    continue
                found = place.match(text)
                if found and pin is not None:
                    if found.group(4) != "N":
                        sys.exit("pin_table: %s line %d: pin %s has orientation %s" %
                                 (path, number, pin["name"], found.group(4)))
                    pin["location"] = (int(found.group(2)), int(found.group(3)))
                    pins.append(pin)
                    pin = None
                    continue
                sys.exit("pin_table: %s line %d: unparsed pin line: %s" % (path, number, text))
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    sys.exit("pin_table: %s line %d: the die is not a rectangle" % (path, number))
                die = tuple(numbers)
            elif text.startswith("ROW "):
                fields = text.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif text.startswith("PINS "):
                section = "PINS"
                declared = int(text.split()[1])
    if units is None or die is None:
        sys.exit("pin_table: %s has no units or no die area" % path)
    if declared is None or len(pins) != declared:
        sys.exit("pin_table: %s declares %s pins, %d read" % (path, declared, len(pins)))
    if not rows:
        sys.exit("pin_table: %s has no rows" % path)

    # Rows stop under the macros, so the core is the box around all of them.
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + row_height)
    return units, die, core, pins


def edge_of(pin, die):
    x, y = pin["location"]
    left = min(x + shape[1] for shape in pin["shapes"])
    bottom = min(y + shape[2] for shape in pin["shapes"])
    right = max(x + shape[3] for shape in pin["shapes"])
    top = max(y + shape[4] for shape in pin["shapes"])
    if pin["use"] in ("POWER", "GROUND"):
        return "grid"
    if left <= die[0]:
        return "west"
    if right >= die[2]:
        return "east"
    if top >= die[3]:
        return "north"
    if bottom <= die[1]:
        return "south"
    return "inside"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layout", required=True, help="which layout the DEF is, for the header")
    args = parser.parse_args()

    units, die, core, pins = read_def(args.def_file)
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    print("# pins_release_2_1.tsv  Pins and outline of release 2.1")
    print("# Generated by scripts/pin_table.py; do not edit. Command:")
    print("#   python3 scripts/pin_table.py --def %s \\" % args.def_file)
    print("#       --layout \"%s\" > flow/pins_release_2_1.tsv" % args.layout)
    print("# Layout: %s, final DEF sha256 %s" % (args.layout, digest))
    print("# Locations and shapes are in um. A shape is relative to its pin's location,")
    print("# and a supply pin has one row for each of its shapes.")
    print("# outline die  %s" % " ".join(um(value, units) for value in die))
    print("# outline core %s" % " ".join(um(value, units) for value in core))
    print("\t".join(COLUMNS))
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if not pin["shapes"]:
            sys.exit("pin_table: pin %s has no shape" % pin["name"])
        edge = edge_of(pin, die)
        if edge == "inside":
            sys.exit("pin_table: signal pin %s lies on no edge" % pin["name"])
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            print("\t".join([pin["name"], pin["direction"], pin["use"], edge, layer] +
                            [um(value, units) for value in pin["location"] + (x1, y1, x2, y2)]))


if __name__ == "__main__":
    main()
