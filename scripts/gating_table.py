#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_table.py  Clock gating and power by unit and class
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import sys

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETLIST_KEY  = "build/synth/ds_mapper.v"
LAYOUT_KEY   = "build/final/ds_mapper.def"
TAG          = re.compile(r"\$_([A-Z]+)_([A-Z0-9]+)_$")
INFERRED     = re.compile(r"^clockgate\$_[0-9]+$")
DIVIDER      = re.compile(r"^u_clock_reset\.u_gate_[a-z0-9]+\.u_icg$")
GATE_DETAIL  = "behind the clock gate "
TREE_PREFIX  = ("clkbuf", "memory_clock_buffer", "pclk_delay")
SEQUENTIAL   = re.compile(r"^(ASYNC_DFF|DFF|SDF|ICG|DHL|DLL)")
FLOP_CELL    = re.compile(r"^(DFF|SDF)")
MIXED        = "mixed"

CLASSES = [
    ("memories", "memories (Liberty)"),
    ("flops",    "flip-flops"),
    ("tree",     "clock-tree buffers"),
    ("inferred", "clock gates, inferred"),
    ("divider",  "clock gates, divider"),
    ("other",    "other logic"),
]


class Fail(Exception):
    pass


def milliwatts(watts):
    return watts * 1000.0


def opened(path, what):
    if not path:
        raise Fail(f"no {what} named")
    if not os.path.isfile(path):
        raise Fail(f"no {what} at {path}")
    return open(path, encoding="utf-8")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


# ----------------------------------------------------------------------------
# Register record
# ----------------------------------------------------------------------------
def read_record(path):
    registers = {}
    with opened(path, "register record") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            source, fate, instance, _pin, _polarity, detail = fields
            if fate == "removed" and instance == "-":
                continue
            tag = TAG.search(instance)
            if fate != "kept" or not source or not tag:
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            gate = ""
            if detail.startswith(GATE_DETAIL):
                gate = detail[len(GATE_DETAIL):]
                if DIVIDER.match(gate):
                    gate = ""
                elif not INFERRED.match(gate):
                    raise Fail(f"unparsed line {number} of {path}: unknown gate {gate!r}")
            elif detail != "-":
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            if instance in registers:
                raise Fail(f"line {number} of {path}: {instance} is listed twice")
            registers[instance] = {"unit": unit_of(source), "enabled": "E" in tag.group(1), "gate": gate}
    if not registers:
        raise Fail(f"{path} lists no kept register")
    return registers


# ----------------------------------------------------------------------------
# Power table and its run
# ----------------------------------------------------------------------------
def read_power(path):
    rows = {}
    lines = 0
    table_sum = 0.0
    with opened(path, "power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Fail(f"unparsed header of {path}: {header!r}")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            fields = line.split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            if not all(math.isfinite(value) for value in values):
                raise Fail(f"unparsed line {number} of {path}: {line!r}")
            rows[fields[0]] = (fields[1], values[3])
            lines += 1
            table_sum += values[3]
    if not lines:
        raise Fail(f"{path} holds no instance")
    return rows, lines, table_sum


# The sign-off run's report beside its power folder names the netlist it
# read, which must be the one synthesis wrote beside the register record.
def read_run(power_path, record_path):
    report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(power_path))), "report.json")
    with opened(report, "report.json of the power table's run") as handle:
        try:
            data = json.load(handle)
            power_mw = float(data["figures"]["power_mw"])
            netlist_hash = data["inputs"][NETLIST_KEY]
            layout_hash = data["inputs"].get(LAYOUT_KEY, "")
        except (ValueError, KeyError, TypeError):
            raise Fail(f"{report} holds no figures.power_mw or no input {NETLIST_KEY}")
    netlist = os.path.join(os.path.dirname(record_path), "ds_mapper.v")
    if not os.path.isfile(netlist):
        raise Fail(f"no netlist beside the register record at {netlist}")
    if sha256(netlist) != netlist_hash:
        raise Fail(f"{netlist} is not the netlist of the power run ({report} gives sha256 {netlist_hash[:12]})")
    return {"power_mw": power_mw, "netlist": netlist_hash, "layout": layout_hash}


# ----------------------------------------------------------------------------
# Figures of one release
# ----------------------------------------------------------------------------
def classify(name, cell, registers, gates, memory_cells):
    if name in registers or FLOP_CELL.match(cell):
        return "flops"
    if name in gates or INFERRED.match(name):
        return "inferred"
    if DIVIDER.match(name):
        return "divider"
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in memory_cells):
        return "memories"
    if name.startswith(TREE_PREFIX):
        return "tree"
    return "other"


def figures(record_path, power_path, memory_cells, tolerance_mw):
    registers = read_record(record_path)
    rows, lines, table_sum = read_power(power_path)
    run = read_run(power_path, record_path)

    # Registers and gates against the layout
    missing = sorted(name for name in registers if name not in rows)
    if missing:
        raise Fail(f"{len(missing)} of {len(registers)} registers of {record_path} are not in {power_path}, "
                   f"the first {missing[0]}")
    wrong = sorted(name for name in registers if not FLOP_CELL.match(rows[name][0]))
    if wrong:
        raise Fail(f"{len(wrong)} of {len(registers)} registers of the record are no flip-flops in {power_path}, "
                   f"the first {wrong[0]} ({rows[wrong[0]][0]})")
    gate_units = {}
    for register in registers.values():
        if register["gate"]:
            gate_units.setdefault(register["gate"], set()).add(register["unit"])
    missing = sorted(gate for gate in gate_units if gate not in rows)
    if missing:
        raise Fail(f"{len(missing)} of {len(gate_units)} clock gates of {record_path} are not in {power_path}, "
                   f"the first {missing[0]}")

    # Power by class
    classes = {key: [0, 0.0] for key, _label in CLASSES}
    for name, (cell, total) in rows.items():
        key = classify(name, cell, registers, gate_units, memory_cells)
        if key == "inferred" and name not in gate_units:
            raise Fail(f"clock gate {name} of {power_path} gates no register of {record_path}")
        if key == "other" and SEQUENTIAL.match(cell):
            raise Fail(f"{name} ({cell}) of {power_path} is neither a flip-flop nor a known clock gate")
        classes[key][0] += 1
        classes[key][1] += total
    class_sum = sum(power for _count, power in classes.values())
    if abs(milliwatts(class_sum - table_sum)) > tolerance_mw:
        raise Fail(f"class totals {milliwatts(class_sum):.3f} mW differ from the sum of {power_path}, "
                   f"{milliwatts(table_sum):.3f} mW, by more than {tolerance_mw} mW "
                   f"({len(rows)} instances in {lines} lines)")

    # Registers and gates by unit
    units = {}

    def unit_entry(unit):
        return units.setdefault(unit, {"flops": 0, "cells": 0, "enabled": 0, "gated": 0, "gates": 0,
                                       "gate_bits": 0, "flop_w": 0.0, "gate_w": 0.0})

    owner = {gate: (next(iter(found)) if len(found) == 1 else MIXED) for gate, found in gate_units.items()}
    for name, register in registers.items():
        entry = unit_entry(register["unit"])
        entry["flops"] += 1
        entry["enabled"] += register["enabled"]
        entry["flop_w"] += rows[name][1]
        if register["gate"]:
            entry["gated"] += 1
            unit_entry(owner[register["gate"]])["gate_bits"] += 1

    # Flip-flops that the RTL instantiates (the synchronizers) have no record.
    for name, (cell, total) in rows.items():
        if name in registers or not FLOP_CELL.match(cell):
            continue
        entry = unit_entry(unit_of(name))
        entry["flops"] += 1
        entry["cells"] += 1
        entry["flop_w"] += total

    for gate, unit in owner.items():
        entry = unit_entry(unit)
        entry["gates"] += 1
        entry["gate_w"] += rows[gate][1]

    return {"units": units, "classes": classes, "lines": lines, "table_sum": table_sum, "run": run}


# ----------------------------------------------------------------------------
# Release 2.0 figures file
# ----------------------------------------------------------------------------
def write_base(path, data, record_path, power_path, source_lines):
    rule = "# " + "-" * 76
    run = data["run"]
    with open(path, "w", encoding="utf-8") as handle:
        def line(text=""):
            print(text, file=handle)
        line(rule)
        line(f"# {os.path.basename(path)}  Release 2.0 flip-flop and class power")
        line(rule)
        line("# Generated by scripts/gating_table.py --write-base (make gating-base-figures)")
        line("# from a register record and a power table:")
        for text in source_lines:
            line(f"#   {text}")
        line(f"#   register record  sha256 {sha256(record_path)}")
        line(f"#   netlist          sha256 {run['netlist']}")
        line(f"#   final DEF        sha256 {run['layout'] or 'not named by the run'}")
        line(f"#   power table      sha256 {sha256(power_path)}")
        line("# unit: flip-flops, of them enabled, flip-flop power (mW)")
        line("# class: instances, power (mW)")
        line("# sum: lines and power of the power table, report: the run's power_mw")
        for unit in sorted(data["units"]):
            entry = data["units"][unit]
            line(f"unit\t{unit}\t{entry['flops']}\t{entry['enabled']}\t{milliwatts(entry['flop_w']):.6f}")
        for key, _label in CLASSES:
            count, power = data["classes"][key]
            line(f"class\t{key}\t{count}\t{milliwatts(power):.6f}")
        line(f"sum\ttable\t{data['lines']}\t{milliwatts(data['table_sum']):.6f}")
        line(f"report\tpower_mw\t{run['power_mw']:.6f}")


def read_base(path, tolerance_mw):
    units, classes = {}, {}
    lines, table_sum, power_mw = None, None, None
    with opened(path, "release 2.0 figures file") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if fields[0] == "unit" and len(fields) == 5 and fields[1] not in units:
                    units[fields[1]] = {"flops": int(fields[2]), "enabled": int(fields[3]),
                                        "flop_w": float(fields[4]) / 1000.0}
                    continue
                if fields[0] == "class" and len(fields) == 4 and fields[1] in dict(CLASSES):
                    classes[fields[1]] = [int(fields[2]), float(fields[3]) / 1000.0]
                    continue
                if fields[0] == "sum" and len(fields) == 4 and table_sum is None:
                    lines, table_sum = int(fields[2]), float(fields[3]) / 1000.0
                    continue
                if fields[0] == "report" and len(fields) == 3 and power_mw is None:
                    power_mw = float(fields[2])
                    continue
            except ValueError:
                pass
            raise Fail(f"unparsed line {number} of {path}: {line!r}")
    absent = [key for key, _label in CLASSES if key not in classes]
    absent += ["unit lines"] if not units else []
    absent += ["the sum line"] if table_sum is None else []
    absent += ["the report line"] if power_mw is None else []
    if absent:
        raise Fail(f"{path} lacks " + ", ".join(absent))
    class_sum = sum(power for _count, power in classes.values())
    if abs(milliwatts(class_sum - table_sum)) > tolerance_mw:
        raise Fail(f"class totals of {path} differ from its table sum by more than {tolerance_mw} mW")
    return {"units": units, "classes": classes, "lines": lines, "table_sum": table_sum,
            "run": {"power_mw": power_mw}}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def optional(value, width, digits):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def print_units(new, base):
    print("Clock gating by unit, flip-flop and gate power at the workload (TT, mW)")
    print()
    header = (f"{'unit':<16} {'flops':>6} {'enabled':>7} {'gated':>6} {'gates':>6} {'bits/gate':>9}"
              f" {'flops':>8} {'gates':>8} {'2.0 flops':>10} {'change':>8}")
    print(header)
    print("-" * len(header))
    empty = {"flops": 0, "cells": 0, "enabled": 0, "gated": 0, "gates": 0, "gate_bits": 0,
             "flop_w": 0.0, "gate_w": 0.0}
    totals = dict(empty, base_w=0.0)
    for name in sorted(set(new["units"]) | set(base["units"]), key=lambda name: (name == MIXED, name)):
        entry = new["units"].get(name, empty)
        base_w = base["units"].get(name, {}).get("flop_w", 0.0)
        per_gate = entry["gate_bits"] / entry["gates"] if entry["gates"] else None
        change = entry["flop_w"] + entry["gate_w"] - base_w
        if name == MIXED:
            print(f"{name:<16} {'':>6} {'':>7} {entry['gate_bits']:>6} {entry['gates']:>6} {optional(per_gate, 9, 1)}"
                  f" {'':>8} {milliwatts(entry['gate_w']):8.3f} {'':>10} {milliwatts(change):+8.3f}")
        else:
            print(f"{name:<16} {entry['flops']:>6} {entry['enabled']:>7} {entry['gated']:>6} {entry['gates']:>6}"
                  f" {optional(per_gate, 9, 1)} {milliwatts(entry['flop_w']):8.3f} {milliwatts(entry['gate_w']):8.3f}"
                  f" {milliwatts(base_w):10.3f} {milliwatts(change):+8.3f}")
        for key in empty:
            if name != MIXED or key in ("gates", "gate_w"):
                totals[key] += entry[key]
        totals["base_w"] += base_w
    print("-" * len(header))
    per_gate = totals["gated"] / totals["gates"] if totals["gates"] else None
    change = totals["flop_w"] + totals["gate_w"] - totals["base_w"]
    print(f"{'all units':<16} {totals['flops']:>6} {totals['enabled']:>7} {totals['gated']:>6} {totals['gates']:>6}"
          f" {optional(per_gate, 9, 1)} {milliwatts(totals['flop_w']):8.3f} {milliwatts(totals['gate_w']):8.3f}"
          f" {milliwatts(totals['base_w']):10.3f} {milliwatts(change):+8.3f}")
    print()
    base_flops = sum(entry["flops"] for entry in base["units"].values())
    base_enabled = sum(entry["enabled"] for entry in base["units"].values())
    cells = ", ".join(f"{name} {entry['cells']}" for name, entry in sorted(new["units"].items()) if entry["cells"])
    print(f"Release 2.0 had {base_flops} flip-flops, {base_enabled} of them enabled, and no inferred gate.")
    if cells:
        print(f"The flip-flops include {totals['cells']} instantiated flip-flops (synchronizers and spare flip-flops), which the register record "
              f"does not list ({cells}).")
    print("The change is this layout's flip-flops and gates against release 2.0's flip-flops. Release 2.0's")
    print("enable multiplexers are other logic and are not given by unit.")


def print_classes(new, base):
    print("Power by class at the workload (TT, mW)")
    print()
    header = f"{'class':<24} {'instances':>9} {'this layout':>12} {'instances':>9} {'release 2.0':>12} {'change':>8}"
    print(header)
    print("-" * len(header))
    for key, label in CLASSES:
        count, power = new["classes"][key]
        base_count, base_power = base["classes"][key]
        print(f"{label:<24} {count:>9} {milliwatts(power):12.3f} {base_count:>9} {milliwatts(base_power):12.3f}"
              f" {milliwatts(power - base_power):+8.3f}")
    print("-" * len(header))
    new_total = sum(power for _count, power in new["classes"].values())
    base_total = sum(power for _count, power in base["classes"].values())
    print(f"{'total':<24} {new['lines']:>9} {milliwatts(new_total):12.3f} {base['lines']:>9}"
          f" {milliwatts(base_total):12.3f} {milliwatts(new_total - base_total):+8.3f}")
    print(f"{'power table sum':<24} {'':>9} {milliwatts(new['table_sum']):12.3f} {'':>9}"
          f" {milliwatts(base['table_sum']):12.3f}")
    new_mw, base_mw = new["run"]["power_mw"], base["run"]["power_mw"]
    print(f"{'sign-off power figure':<24} {'':>9} {new_mw:12.3f} {'':>9} {base_mw:12.3f} {new_mw - base_mw:+8.3f}")
    print()
    print("The power table holds the memories' Liberty power alone. The sign-off figure adds the memories'")
    print(f"stated power of the configuration, {new_mw - milliwatts(new['table_sum']):.3f} mW in this layout and "
          f"{base_mw - milliwatts(base['table_sum']):.3f} mW in release 2.0.")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock gating and power by unit and class")
    parser.add_argument("--registers", default="", help="register record of synthesis")
    parser.add_argument("--power", default="", help="instances.tsv of the sign-off power check")
    parser.add_argument("--base", default="", help="release 2.0 figures file")
    parser.add_argument("--base-registers", default="", help="release 2.0 register record")
    parser.add_argument("--base-power", default="", help="release 2.0 instances.tsv")
    parser.add_argument("--write-base", default="", help="write the figures of --registers and --power here")
    parser.add_argument("--source", action="append", default=[], help="header line of the written file")
    parser.add_argument("--memory-cells", default="fakeram*", help="memory cells, comma-separated patterns")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()
    memory_cells = [pattern for pattern in args.memory_cells.split(",") if pattern]

    try:
        new = figures(args.registers, args.power, memory_cells, args.tolerance_mw)
        if args.write_base:
            write_base(args.write_base, new, args.registers, args.power, args.source)
            read_base(args.write_base, args.tolerance_mw)
            print(f"PASS gating table: figures of {args.registers} and {args.power} written to {args.write_base}")
            return 0
        if args.base_registers or args.base_power:
            base = figures(args.base_registers, args.base_power, memory_cells, args.tolerance_mw)
        else:
            base = read_base(args.base, args.tolerance_mw)
    except Fail as fault:
        print(f"FAIL gating table: {fault}")
        return 1

    print_units(new, base)
    print()
    print_classes(new, base)
    print()
    gated = sum(entry["gated"] for entry in new["units"].values())
    gates = sum(entry["gates"] for entry in new["units"].values())
    print(f"PASS gating table: {gated} register bits behind {gates} inferred gates, every register of the record "
          f"in the power table, class totals within {args.tolerance_mw} mW of the table's sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
