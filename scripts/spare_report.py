#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py  Spare groups and revision ties of a layout
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

UNITS = ["u_ingress", "u_write_side", "u_queue_memory", "u_length_memory", "u_scheduler", "u_map_pages",
         "u_apb_regs", "u_dequeue", "u_realigner", "u_output_stage", "u_clock_reset"]
REVISION_BITS = 4
REVISION_TIE = "u_apb_regs.gen_metal_revision[%d].u_tie.%s"
REVISION_TIE_CELLS = ["u_tie_hi", "u_tie_lo"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Limits
AREA_SHARE_LEAST = 1.0
AREA_SHARE_MOST = 2.0
TIE_DISTANCE_MOST = 5.0


def fail(message):
    sys.exit("spare_report: " + message)


def cell_type(master):
    found = re.match(r"^([A-Z0-9]+?)x", master)
    return found.group(1) if found else master


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_components(path):
    """Master, location, orientation and status of every placed instance."""
    components = {}
    inside = False
    units = None
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                found = pattern.search(line)
                if not found:
                    fail("%s line %d: unparsed or unplaced component: %s" % (path, number, line.strip()))
                name = found.group(1).replace("\\", "")
                components[name] = {"master": found.group(2), "status": found.group(3),
                                    "x": int(found.group(4)) / units, "y": int(found.group(5)) / units,
                                    "orient": found.group(6)}
    if not components or units is None:
        fail("no components in %s" % path)
    return components


def read_netlist(path):
    """Master and pin connections of every instance of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"^\s*" + identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for chunk in text.split(";"):
        found = statement.match(chunk)
        if not found or found.group(1) in keywords:
            continue
        pins = {pin: (net or "").replace("\\", "") for pin, net in connection.findall(found.group(3))}
        instances[found.group(2).replace("\\", "")] = {"master": found.group(1), "pins": pins}
    if not instances:
        fail("no instances read from %s" % path)
    return instances


def read_groups(path):
    groups = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail("unparsed line in %s: %s" % (path, line.strip()))
            groups[fields[0]] = (float(fields[2]), float(fields[3]))
    if not groups:
        fail("no spare groups in %s" % path)
    return groups


def read_composition(path):
    cells = collections.OrderedDict()
    pattern = re.compile(r"^\s*\(\* keep \*\)\s+(\w+)\s+(u_\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                cells[found.group(2)] = found.group(1)
    if not cells:
        fail("no kept cells in %s" % path)
    return cells


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def centre(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2.0, component["y"] + height / 2.0


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--group-cell", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, args.sites, args.group_cell] + args.lef:
        if not os.path.isfile(path):
            fail("no file %s" % path)
    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    instances = read_netlist(args.netlist)
    groups = read_groups(args.sites)
    composition = read_composition(args.group_cell)
    faults = []

    # Standard cells of the DEF, with their netlist connections
    def standard(master):
        return master in sizes and not PHYSICAL.match(master)

    placed = {name for name, component in components.items() if standard(component["master"])}
    listed = {name for name, instance in instances.items() if standard(instance["master"])}
    for names, where, other in ((listed - placed, args.netlist, args.def_file),
                                (placed - listed, args.def_file, args.netlist)):
        if names:
            faults.append("%d cells of %s are not in %s: %s" % (len(names), where, other, " ".join(sorted(names)[:8])))
    cells = {}
    for name in placed & listed:
        if components[name]["master"] != instances[name]["master"]:
            faults.append("%s is %s in %s and %s in %s" % (name, instances[name]["master"], args.netlist,
                                                           components[name]["master"], args.def_file))
        cells[name] = instances[name]
    spare = {name for name in cells if name.startswith("spare_")}
    design = set(cells) - spare

    print("spare report: %s and %s" % (args.def_file, args.netlist))

    # ------------------------------------------------------------------------
    # By type
    # ------------------------------------------------------------------------
    spare_types = collections.Counter(cell_type(cells[name]["master"]) for name in spare)
    design_types = collections.Counter(cell_type(cells[name]["master"]) for name in design)
    print("")
    print("Spare cells by type, against the design's own logic cells")
    print("%-10s %7s %7s %9s %7s" % ("type", "spare", "share", "design", "share"))
    for kind in sorted(spare_types, key=lambda kind: (-spare_types[kind], kind)):
        print("%-10s %7d %6.1f%% %9d %6.2f%%" % (
            kind, spare_types[kind], 100.0 * spare_types[kind] / max(1, len(spare)),
            design_types[kind], 100.0 * design_types[kind] / max(1, len(design))))
    print("%-10s %7d %7s %9d" % ("total", len(spare), "", len(design)))

    # ------------------------------------------------------------------------
    # By group
    # ------------------------------------------------------------------------
    print("")
    print("Spare cells by group (named cells of %s, copies added by the layout tool)" % args.group_cell)
    print("%-14s %5s %5s %5s %6s %8s %8s %8s  %s" % (
        "group", "cells", "named", "fixed", "copies", "x_um", "y_um", "off_site", "missing"))
    flops = []
    group_centres = {}
    group_faults = collections.defaultdict(list)
    found_groups = {name.split(".")[0] for name in spare}
    for name in sorted(found_groups - set(groups)):
        faults.append("spare group %s is not in %s" % (name, args.sites))
    for group, site in groups.items():
        members = [name for name in spare if name.split(".")[0] == group]
        named = [group + "." + cell for cell in composition if group + "." + cell in cells]
        missing = [cell for cell in composition if group + "." + cell not in cells]
        fixed = [name for name in named if components[name]["status"] == "FIXED"]
        if not named:
            print("%-14s %5d %5d %5d %6d %8s %8s %8s  all" % (group, len(members), 0, 0, len(members), "-", "-", "-"))
            faults.append("spare group %s has none of its %d cells" % (group, len(composition)))
            continue
        points = [centre(components[name], sizes) for name in named]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        group_centres[group] = middle
        for cell in ("u_flop_a", "u_flop_b"):
            if group + "." + cell in cells:
                flops.append(centre(components[group + "." + cell], sizes))
        print("%-14s %5d %5d %5d %6d %8.3f %8.3f %8.3f  %s" % (
            group, len(members), len(named), len(fixed), len(members) - len(named), middle[0], middle[1],
            distance(middle, site), ",".join(missing) or "-"))
        if missing:
            group_faults["lack %s" % ",".join(missing)].append(group)
        if len(fixed) != len(named):
            group_faults["have %d of %d cells not FIXED" % (len(named) - len(fixed), len(named))].append(group)
    for fault, names in group_faults.items():
        faults.append("%d spare groups %s: %s" % (len(names), fault, " ".join(names)))

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------
    def area(names):
        return sum(sizes[cells[name]["master"]][0] * sizes[cells[name]["master"]][1] for name in names)

    spare_area = area(spare)
    cell_area = area(cells)
    share = 100.0 * spare_area / cell_area
    print("")
    print("area spare %.3f um2 of %.3f um2 of standard cells, %.2f %% (limit %.2f to %.2f %%)" % (
        spare_area, cell_area, share, AREA_SHARE_LEAST, AREA_SHARE_MOST))
    if not AREA_SHARE_LEAST <= share <= AREA_SHARE_MOST:
        faults.append("spare area is %.2f %% of the standard cells, outside %.2f to %.2f %%" % (
            share, AREA_SHARE_LEAST, AREA_SHARE_MOST))

    # ------------------------------------------------------------------------
    # Reach from each unit
    # ------------------------------------------------------------------------
    print("")
    print("Largest distance from a register of each unit (Manhattan, cell centres)")
    print("%-16s %9s %14s %15s" % ("unit", "registers", "to_flop_um", "to_group_um"))
    for unit in UNITS:
        registers = [centre(components[name], sizes) for name in design
                     if name.startswith(unit + ".") and REGISTER.match(cells[name]["master"])]
        if not registers or not flops or not group_centres:
            faults.append("no distance measured for %s: %d registers, %d spare flops, %d groups" % (
                unit, len(registers), len(flops), len(group_centres)))
            continue
        to_flop = max(min(distance(register, flop) for flop in flops) for register in registers)
        to_group = max(min(distance(register, point) for point in group_centres.values()) for register in registers)
        print("%-16s %9d %14.3f %15.3f" % (unit, len(registers), to_flop, to_group))

    # ------------------------------------------------------------------------
    # Revision ties
    # ------------------------------------------------------------------------
    print("")
    print("Revision ties against the load of their bit (Manhattan, cell centres, limit %.1f um)" % TIE_DISTANCE_MOST)
    print("%-4s %-9s %-12s %-28s %12s" % ("bit", "tie", "drives", "load", "distance_um"))
    for bit in range(REVISION_BITS):
        ties = [REVISION_TIE % (bit, cell) for cell in REVISION_TIE_CELLS]
        absent = [tie for tie in ties if tie not in cells]
        if absent:
            faults.append("revision bit %d has no tie %s" % (bit, ",".join(absent)))
            continue
        loads = {}
        for tie in ties:
            nets = set(cells[tie]["pins"].values())
            loads[tie] = sorted(name for name, cell in cells.items() if name != tie and nets & set(cell["pins"].values()))
        driving = [tie for tie in ties if loads[tie]]
        if len(driving) != 1:
            faults.append("revision bit %d has %d ties with a load, 1 expected" % (bit, len(driving)))
            continue
        targets = [centre(components[name], sizes) for name in loads[driving[0]]]
        for tie in ties:
            point = centre(components[tie], sizes)
            nearest = min(distance(point, target) for target in targets)
            label = "revision bit" if tie == driving[0] else "nothing"
            print("%-4d %-9s %-12s %-28s %12.3f" % (bit, tie.split(".")[-1], label, loads[driving[0]][0], nearest))
            if nearest > TIE_DISTANCE_MOST:
                faults.append("revision bit %d: %s is %.3f um from its load %s, over %.1f um" % (
                    bit, tie, nearest, loads[driving[0]][0], TIE_DISTANCE_MOST))

    print("")
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("FAIL spare-report: %d faults" % len(faults))
        sys.exit(1)
    print("PASS spare-report: %d groups complete and FIXED, spare area %.2f %%, revision ties within %.1f um" % (
        len(groups), share, TIE_DISTANCE_MOST))


if __name__ == "__main__":
    main()
