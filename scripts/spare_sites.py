#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py  Spare group sites and clocks from a routed layout
# ----------------------------------------------------------------------------
# Writes the table of spare groups: one for each tile of about 30 x 30 um of
# the standard-cell area, and one beside the registers of each named unit.
# A group's site is the centre of its tile, or the centroid of its unit's
# registers. Its two flip-flops take the two clocks that clock most registers
# of its tile (or unit); a tile with one clock gives both flops that clock,
# and a tile without registers takes its nearest neighbour's.
#
# Inputs: the routed DEF of a layout and that layout's clock report figures
# at TT in function (make clock-report), whose clock_of entry gives each
# register's clock.
#
#   python3 scripts/spare_sites.py --def FINAL.def --clocks func_TT.txt \
#       --source "TEXT" > flow/spare_sites.tsv
# ----------------------------------------------------------------------------
import argparse
import collections
import math
import re
import subprocess
import sys

# Core and keep-outs of the frozen outline (Specification, section 7.1)
CORE = (2.160, 2.160, 147.852, 193.860)
BAND_TOP = 86.724
UPPER_COLUMNS = 5
UPPER_ROWS = 3
CHANNELS = [(19.312, 33.572), (67.876, 82.136), (116.440, 130.700)]
CHANNEL_ROWS = 2

# Named groups: register name patterns whose centroid gives the site
UNITS = [
    ("spare_apb",     r"u_apb_regs\."),
    ("spare_output",  r"u_output_stage\."),
    ("spare_east",    r"u_output_stage\.(take|sync)_registered"),
    ("spare_ingress", r"u_ingress\."),
]

# Clock names of the table, as the RTL's clock nets
CLOCK_NET = {"clk_core": "clk_core_gated", "clk_div2": "clk_div2",
             "clk_div4": "clk_div4", "pclk": "pclk_root"}


def read_def(path):
    places = {}
    inside = False
    pattern = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = pattern.match(line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(3)) / 1000.0,
                                                                int(found.group(4)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    # The figures are a Tcl dictionary, read back by tclsh.
    script = ("set handle [open [lindex $argv 0]]; set figures [read $handle]; close $handle\n"
              "dict for {name clock} [dict get $figures clock_of] { puts \"$name\\t$clock\" }\n")
    table = subprocess.run(["tclsh", "/dev/stdin", args.clocks], input=script, capture_output=True, text=True)
    if table.returncode != 0:
        sys.exit("spare_sites: no clock_of entry read from %s: %s" % (args.clocks, table.stderr.strip()))
    clock_of = {}
    for number, line in enumerate(table.stdout.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in CLOCK_NET:
            sys.exit("spare_sites: unparsed clock_of entry %d of %s" % (number, args.clocks))
        clock_of[fields[0]] = fields[1]
    if not clock_of:
        sys.exit("spare_sites: %s gives no register clocks" % args.clocks)
    places = read_def(args.def_file)
    missing = [name for name in clock_of if name not in places]
    if missing:
        sys.exit("spare_sites: %d registers are not in %s, first %s" % (len(missing), args.def_file, missing[0]))

    tiles = []
    width = (CORE[2] - CORE[0]) / UPPER_COLUMNS
    height = (CORE[3] - BAND_TOP) / UPPER_ROWS
    for row in range(UPPER_ROWS):
        for column in range(UPPER_COLUMNS):
            tiles.append(("spare_u%d%d" % (row, column), CORE[0] + column * width, BAND_TOP + row * height,
                          CORE[0] + (column + 1) * width, BAND_TOP + (row + 1) * height))
    height = (BAND_TOP - CORE[1]) / CHANNEL_ROWS
    for index, (left, right) in enumerate(CHANNELS):
        for row in range(CHANNEL_ROWS):
            tiles.append(("spare_c%d%d" % (index, row), left, CORE[1] + row * height,
                          right, CORE[1] + (row + 1) * height))

    def two_clocks(counts):
        ranked = [clock for clock, _ in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
        return (ranked + ranked)[:2] if ranked else []

    groups = []
    for name, x1, y1, x2, y2 in tiles:
        counts = collections.Counter(clock_of[register] for register in clock_of
                                     if x1 <= places[register][0] < x2 and y1 <= places[register][1] < y2)
        groups.append([name, "tile", (x1 + x2) / 2, (y1 + y2) / 2, two_clocks(counts), sum(counts.values())])
    for group in groups:
        if not group[4]:
            nearest = min((other for other in groups if other[4]),
                          key=lambda other: math.hypot(other[2] - group[2], other[3] - group[3]))
            group[4] = list(nearest[4])
    for name, pattern in UNITS:
        members = [register for register in clock_of if re.match(pattern, register)]
        if not members:
            sys.exit("spare_sites: no register matches %s" % pattern)
        x = sum(places[register][0] for register in members) / len(members)
        y = sum(places[register][1] for register in members) / len(members)
        counts = collections.Counter(clock_of[register] for register in members)
        groups.append([name, "unit", x, y, two_clocks(counts), len(members)])

    print("# spare_sites.tsv  Spare groups: name, kind, site x and y (um), clocks of its two flip-flops")
    print("# Generated by scripts/spare_sites.py; do not edit. Source:")
    for line in args.source:
        print("#   " + line)
    print("# name\tkind\tx_um\ty_um\tclock_a\tclock_b\tregisters")
    for name, kind, x, y, clocks, count in groups:
        print("%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d" % (name, kind, x, y, CLOCK_NET[clocks[0]], CLOCK_NET[clocks[1]], count))


if __name__ == "__main__":
    main()
