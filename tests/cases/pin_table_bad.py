#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table_bad.py  Pin table copies without a port, with a stray row, off track
# ----------------------------------------------------------------------------
import os
import sys

DROPPED  = "credit_valid"
STRAY    = ("fec_take", "fec_parity")
SHIFTED  = "s_axis_tready"
OFFSET   = 0.010


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table_bad.py TABLE OUT_DIR")
    lines = open(sys.argv[1]).readlines()
    out_dir = sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)

    def row_of(name):
        rows = [index for index, line in enumerate(lines) if line.split("\t")[0] == name]
        if len(rows) != 1:
            sys.exit("pin_table_bad: %d rows for %s in %s" % (len(rows), name, sys.argv[1]))
        return rows[0]

    # Port without a row
    missing = [line for index, line in enumerate(lines) if index != row_of(DROPPED)]

    # Row without a port
    extra = list(lines) + [lines[row_of(STRAY[0])].replace(STRAY[0], STRAY[1], 1)]

    # Location between two tracks
    shifted = list(lines)
    fields = shifted[row_of(SHIFTED)].rstrip("\n").split("\t")
    fields[6] = "%.3f" % (float(fields[6]) + OFFSET)
    shifted[row_of(SHIFTED)] = "\t".join(fields) + "\n"

    for name, copy in (("missing", missing), ("extra", extra), ("offtrack", shifted)):
        with open(os.path.join(out_dir, name + ".tsv"), "w") as handle:
            handle.writelines(copy)


if __name__ == "__main__":
    main()
