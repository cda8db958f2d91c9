#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_bad.py  DEF copies without one spare group or with a tie moved
# ----------------------------------------------------------------------------
import os
import re
import sys

GROUP = "spare_c11"
TIE   = r"u_apb_regs.gen_metal_revision\[2\].u_tie.u_tie_lo"
SHIFT = 50000


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_bad.py DEF OUT_DIR")
    lines = open(sys.argv[1]).readlines()
    out_dir = sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    first = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    last = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    # Every component of the group
    kept = [line for line in lines[first + 1:last] if not line.lstrip().startswith("- %s." % GROUP)]
    dropped = len(lines[first + 1:last]) - len(kept)
    count = int(lines[first].split()[1]) - dropped
    without = lines[:first] + ["COMPONENTS %d ;\n" % count] + kept + lines[last:]

    # Tie 50 um east
    moved = list(lines)
    pattern = re.compile(r"(- %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % re.escape(TIE))
    hits = 0
    for index in range(first + 1, last):
        found = pattern.search(moved[index])
        if found:
            moved[index] = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + SHIFT) + match.group(3),
                                       moved[index])
            hits += 1

    if dropped == 0:
        sys.exit("spare_bad: no component of %s in %s" % (GROUP, sys.argv[1]))
    if hits != 1:
        sys.exit("spare_bad: %d placements of %s in %s" % (hits, TIE, sys.argv[1]))
    for name, copy in (("group", without), ("tie", moved)):
        with open(os.path.join(out_dir, name + ".def"), "w") as handle:
            handle.writelines(copy)


if __name__ == "__main__":
    main()
