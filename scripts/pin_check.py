#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_check.py  Abstract pins and outline against release 2.1
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import COLUMNS, edge_of, read_def  # noqa: E402

EDGES = ["west", "north", "east", "south", "grid", "inside"]


def nm(text):
    return int(round(float(text) * 1000))


def size_text(box):
    return "%.3f x %.3f um" % ((box[2] - box[0]) / 1000.0, (box[3] - box[1]) / 1000.0)


# ----------------------------------------------------------------------------
# Release 2.1's pins
# ----------------------------------------------------------------------------
def read_table(path):
    outline = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            found = re.match(r"# outline (die|core)\s+(\S+) (\S+) (\S+) (\S+)$", text)
            if found:
                outline[found.group(1)] = tuple(nm(found.group(i)) for i in range(2, 6))
                continue
            if text.startswith("#") or not text:
                continue
            fields = text.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                sys.exit("pin_check: %s line %d: unparsed row" % (path, number))
            name, direction, use, edge, layer = fields[:5]
            x, y, x1, y1, x2, y2 = (nm(value) for value in fields[5:])
            pin = pins.setdefault(name, {"direction": direction, "use": use, "edge": edge, "shapes": []})
            pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
    for key in ("die", "core"):
        if key not in outline:
            sys.exit("pin_check: %s has no outline %s line" % (path, key))
    if not pins:
        sys.exit("pin_check: %s has no pins" % path)
    return outline, pins


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.rstrip(";").split()
            if not words or words[0] == "#":
                continue
            if in_obstruction:
                if words == ["END"]:
                    in_obstruction = False
                continue
            if pin is None:
                if words[0] == "SIZE":
                    size = (nm(words[1]), nm(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                elif words[0] == "OBS":
                    in_obstruction = True
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                pin["shapes"].append((layer,) + tuple(nm(value) for value in words[1:]))
            elif words == ["PORT"]:
                layer = None
            elif words == ["END"]:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                if pin["name"] in pins:
                    sys.exit("pin_check: %s line %d: pin %s given twice" % (path, number, pin["name"]))
                pins[pin["name"]] = pin
                pin = None
            else:
                sys.exit("pin_check: %s line %d: unparsed line in pin %s: %s" % (path, number, pin["name"], text))
    if size is None:
        sys.exit("pin_check: %s has no SIZE" % path)
    if pin is not None:
        sys.exit("pin_check: %s ends inside pin %s" % (path, pin["name"]))
    return size, pins


def shape_text(shapes):
    return ", ".join("%s (%.3f %.3f %.3f %.3f)" % ((shape[0],) + tuple(value / 1000.0 for value in shape[1:]))
                     for shape in shapes)


def difference(name, want, have):
    """One line for a pin whose abstract differs from release 2.1."""
    if have["direction"] != want["direction"]:
        return "pin %s is %s, release 2.1 %s" % (name, have["direction"], want["direction"])
    want_shapes = sorted(want["shapes"])
    have_shapes = sorted(have["shapes"])
    if want_shapes == have_shapes:
        return None
    want_layers = sorted({shape[0] for shape in want_shapes})
    have_layers = sorted({shape[0] for shape in have_shapes})
    if want_layers != have_layers:
        return "pin %s is on %s, release 2.1 on %s" % (name, ",".join(have_layers), ",".join(want_layers))
    if len(want_shapes) == 1 and len(have_shapes) == 1:
        moved_x = (have_shapes[0][1] - want_shapes[0][1]) / 1000.0
        moved_y = (have_shapes[0][2] - want_shapes[0][2]) / 1000.0
        width = have_shapes[0][3] - have_shapes[0][1]
        height = have_shapes[0][4] - have_shapes[0][2]
        if (width, height) == (want_shapes[0][3] - want_shapes[0][1], want_shapes[0][4] - want_shapes[0][2]):
            return "pin %s moved by %+.3f um in x and %+.3f um in y from release 2.1's %s" % (
                name, moved_x, moved_y, shape_text(want_shapes))
    return "pin %s has %s, release 2.1 %s" % (name, shape_text(have_shapes), shape_text(want_shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.table):
        if not os.path.isfile(path):
            sys.exit("pin_check: no file %s" % path)
    outline, release = read_table(args.table)
    size, abstract = read_lef(args.lef)
    units, die, core, _ = read_def(args.def_file)
    if units != 1000:
        sys.exit("pin_check: %s has %d units per um, 1000 expected" % (args.def_file, units))

    faults = []
    counts = collections.defaultdict(collections.Counter)

    # Pins by edge
    for name in sorted(release):
        want = release[name]
        counts[want["edge"]]["release"] += 1
        if name not in abstract:
            faults.append("pin %s of the %s edge is missing from the abstract" % (name, want["edge"]))
            counts[want["edge"]]["missing"] += 1
            continue
        fault = difference(name, want, abstract[name])
        if fault:
            faults.append(fault)
            counts[want["edge"]]["differ"] += 1
        else:
            counts[want["edge"]]["equal"] += 1
    for name in sorted(set(abstract) - set(release)):
        pin = abstract[name]
        box = {"location": (0, 0), "use": pin["use"], "shapes": pin["shapes"]}
        edge = edge_of(box, (0, 0) + size) if pin["shapes"] else "inside"
        faults.append("pin %s on the %s edge of the abstract is not in release 2.1" % (name, edge))
        counts[edge]["extra"] += 1
    for edge in EDGES:
        count = counts[edge]
        if not sum(count.values()):
            continue
        label = "supply" if edge == "grid" else edge
        print("edge %-7s %3d pins in release 2.1, %3d equal, %d differ, %d missing, %d extra" % (
            label, count["release"], count["equal"], count["differ"], count["missing"], count["extra"]))

    # Outline
    want_die = outline["die"]
    want_core = outline["core"]
    if size != (want_die[2] - want_die[0], want_die[3] - want_die[1]):
        faults.append("abstract SIZE %.3f x %.3f um, release 2.1 %s" % (size[0] / 1000.0, size[1] / 1000.0,
                                                                          size_text(want_die)))
    if die != want_die:
        faults.append("final DEF die %s at (%.3f %.3f), release 2.1 %s at (%.3f %.3f)" % (
            size_text(die), die[0] / 1000.0, die[1] / 1000.0, size_text(want_die),
            want_die[0] / 1000.0, want_die[1] / 1000.0))
    if core != want_core:
        faults.append("final DEF core %s at (%.3f %.3f), release 2.1 %s at (%.3f %.3f)" % (
            size_text(core), core[0] / 1000.0, core[1] / 1000.0, size_text(want_core),
            want_core[0] / 1000.0, want_core[1] / 1000.0))
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    print("outline abstract %.3f x %.3f um, die %s, core %s, margins %s um" % (
        size[0] / 1000.0, size[1] / 1000.0, size_text(die), size_text(core),
        " ".join("%.3f" % (margin / 1000.0) for margin in margins)))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("FAIL pin-check: %d faults against release 2.1 in %s" % (len(faults), args.lef))
        sys.exit(1)
    print("PASS pin-check: %d pins and the outline of %s equal release 2.1's" % (len(release), args.lef))


if __name__ == "__main__":
    main()
