#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_bad.py  Abstract copies with one pin moved, relayered or removed
# ----------------------------------------------------------------------------
import os
import sys

MOVED   = "s_axis_tready"
LAYERED = "fec_take"
REMOVED = "scan_out[7]"
TRACK   = 0.048


def pin_block(lines, name):
    start = lines.index("  PIN %s\n" % name)
    end = lines.index("  END %s\n" % name, start)
    return start, end


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_bad.py ABSTRACT OUT_DIR")
    lines = open(sys.argv[1]).readlines()
    out_dir = sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)

    # One M4 track north
    moved = list(lines)
    start, end = pin_block(moved, MOVED)
    for index in range(start, end):
        words = moved[index].split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            moved[index] = "        RECT  %g %g %g %g ;\n" % (x1, round(y1 + TRACK, 3), x2, round(y2 + TRACK, 3))

    # M4 to M5
    layered = list(lines)
    start, end = pin_block(layered, LAYERED)
    for index in range(start, end):
        layered[index] = layered[index].replace("LAYER M4 ;", "LAYER M5 ;")

    # Whole pin block
    removed = list(lines)
    start, end = pin_block(removed, REMOVED)
    del removed[start:end + 1]

    for name, copy in (("moved", moved), ("layer", layered), ("removed", removed)):
        if copy == lines:
            sys.exit("pin_bad: the %s copy equals %s" % (name, sys.argv[1]))
        with open(os.path.join(out_dir, name + ".lef"), "w") as handle:
            handle.writelines(copy)


if __name__ == "__main__":
    main()
