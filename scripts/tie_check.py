#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_check.py  Metal-revision ties traced to their read bits
# ----------------------------------------------------------------------------
import argparse
import collections
import gzip
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire"}
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE_NAME = "u_apb_regs.gen_metal_revision[{bit}].u_tie.u_tie_{kind}"
READ_NAME = re.compile(r"^u_apb_regs\.response_data\[(\d+)\](\$.*)?$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|direction\s*:\s*"?(\w+)"?|area\s*:\s*([0-9.eE+-]+)')
SEQUENTIAL_GROUPS = {"ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"}


def read_liberty(paths):
    """Cells by name: pin directions, area and whether the cell holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        for match in GROUP.finditer(text):
            kind, name, direction, area = match.groups()
            if kind is not None:
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "area": 0.0, "sequential": False})
                elif cell is not None and kind in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
                elif cell is not None and kind == "clock_gating_integrated_cell":
                    cell["sequential"] = True
            elif direction is not None:
                if cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                    cell["pins"][stack[-1][1]] = direction
            elif area is not None:
                if cell is not None and stack and stack[-1][0] == "cell":
                    cell["area"] = float(area)
            elif stack:
                kind, name = stack.pop()
                if kind == "cell":
                    cell = None
        if not cells:
            raise Failure(f"no cells read from {path}")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no netlist {path}: {error.strerror}")
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed line {line} of {path}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.parent = {}
        self.items = tokens(path)
        self.index = 0
        self.parse()

    # Token stream
    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", 0)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            self.unparsed(item)
        self.index += 1
        return item

    def unparsed(self, item):
        line = item[2] if item[2] else (self.items[-1][2] if self.items else 0)
        raise Failure(f"unparsed line {line} of {self.path}")

    # Nets joined by assign
    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"more than one module in {self.path}")
                self.take()
                self.name()
                if self.peek()[1] == "(":
                    self.take("(")
                    while self.peek()[1] != ")":
                        self.name()
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                self.take(";")
            elif value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.unparsed((kind, value, line))
                for first, second in zip(left, right):
                    self.join(first, second)
            elif value == "endmodule":
                self.take()
            elif kind in ("word", "escaped"):
                self.instance()
            else:
                self.unparsed(self.peek())
        if not modules:
            raise Failure(f"no module in {self.path}")

    def name(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "word":
            return value
        self.unparsed((kind, value, line))

    def bounds(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def declaration(self):
        direction = self.take()[1]
        span = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            self.ranges[name] = span
            if direction != "wire":
                bits = [name] if span is None else self.bits(name, span)
                for bit in bits:
                    self.ports[bit] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    @staticmethod
    def bits(name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """The bits of a connection, most significant first; constants as '0', '1' or 'x'."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                width = int(size) if size else len(digits)
                return [f"'x"] * width
            number = int(digits, base)
            width = int(size) if size else max(number.bit_length(), 1)
            return [f"'{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if kind in ("word", "escaped"):
            name = self.name()
            if kind == "word" and self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    return self.bits(name, (high, low))
                self.take("]")
                return [f"{name}[{high}]"]
            span = self.ranges.get(name)
            return [name] if span is None else self.bits(name, span)
        self.unparsed((kind, value, line))

    def instance(self):
        master = self.name()
        name = self.name()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise Failure(f"instance {name} given twice in {self.path}")
        self.instances[name] = {"master": master, "pins": pins}

    # Connectivity
    def connect(self, cells):
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for name, instance in self.instances.items():
            library = cells.get(instance["master"])
            instance["library"] = library
            instance["out"] = []
            for pin, bits in instance["pins"]:
                direction = library["pins"].get(pin) if library else None
                for offset, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    net = self.root(bit)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if direction == "output":
                        instance["out"].append((label, net))
                    else:
                        self.loads[net].append((name, label, direction))
        for port, direction in self.ports.items():
            if direction != "input":
                self.loads[self.root(port)].append((None, port, "output port"))

    def pin_net(self, name, pin):
        for label, bits in self.instances[name]["pins"]:
            if label == pin and len(bits) == 1:
                return None if bits[0].startswith("'") else self.root(bits[0])
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def rtl_revision(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no RTL {path}: {error.strerror}")
    match = re.search(r"\bMETAL_REVISION\s*=\s*4'([hbd])([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise Failure(f"no METAL_REVISION in {path}")
    return int(match.group(2).replace("_", ""), {"h": 16, "b": 2, "d": 10}[match.group(1)])


def read_register(netlist, bit):
    found = [name for name in netlist.instances
             if (m := READ_NAME.match(name)) and int(m.group(1)) == bit]
    if len(found) != 1:
        raise Failure(f"bit {bit}: {len(found)} registers u_apb_regs.response_data[{bit}] in {netlist.path}")
    return found[0]


def trace(netlist, start, target):
    """Depth of the first path from the net to the target's D pin through logic cells, or None."""
    seen = {start}
    pending = collections.deque([(start, 0)])
    while pending:
        net, depth = pending.popleft()
        for name, pin, direction in netlist.loads.get(net, []):
            if name is None:
                continue
            instance = netlist.instances[name]
            if name == target and pin == "D":
                return depth
            library = instance["library"]
            if library is None:
                raise Failure(f"{name} ({instance['master']}) has no timing view")
            if library["sequential"]:
                continue
            for label, output in instance["out"]:
                if output not in seen:
                    seen.add(output)
                    pending.append((output, depth + 1))
    return None


def check_bit(netlist, bit, value, reference):
    ties = {}
    for kind, pin, family in (("hi", "H", "TIEHI"), ("lo", "L", "TIELO")):
        name = TIE_NAME.format(bit=bit, kind=kind)
        instance = netlist.instances.get(name)
        if instance is None:
            raise Failure(f"bit {bit}: tie {name} is missing")
        if not instance["master"].startswith(family):
            raise Failure(f"bit {bit}: tie {name} is a {instance['master']}")
        ties[kind] = (name, netlist.pin_net(name, pin))

    used, spare = ("hi", "lo") if value else ("lo", "hi")
    tie, net = ties[used]
    other, other_net = ties[spare]
    loads = [load for load in netlist.loads.get(net, []) if load[0] != tie] if net else []
    if not loads:
        raise Failure(f"bit {bit} not reached: {tie} drives nothing")
    other_loads = [load for load in netlist.loads.get(other_net, []) if load[0] != other] if other_net else []
    if other_loads:
        raise Failure(f"bit {bit}: the unused tie {other} drives {len(other_loads)} loads")

    target = read_register(netlist, bit)
    depth = trace(netlist, net, target)
    if depth is None:
        raise Failure(f"bit {bit} not reached: {net} does not reach {target}/D through logic cells")

    first = loads[0]
    load = f"{first[0] or 'port'}/{first[1]}"
    if reference is not None:
        here = sorted((name, pin) for name, pin, _ in loads)
        ref_tie = reference.instances.get(tie)
        ref_net = reference.pin_net(tie, "H" if used == "hi" else "L") if ref_tie else None
        there = sorted((name, pin) for name, pin, _ in reference.loads.get(ref_net, []) if name != tie) \
            if ref_net else []
        if here != there:
            raise Failure(f"bit {bit}: the loads of {net} differ from synthesis "
                          f"({', '.join(f'{n}/{p}' for n, p in here)} against "
                          f"{', '.join(f'{n}/{p}' for n, p in there) or 'none'})")
    master = netlist.instances[first[0]]["master"] if first[0] else "port"
    print(f"bit {bit}  value {value}  tie {tie}  net {net}  load {load} ({master})  "
          f"depth {depth + 1}  read {target}/D")


def spare_census(netlist, group_file, top_file, cells):
    try:
        group_text = open(group_file).read()
        top_text = open(top_file).read()
    except OSError as error:
        raise Failure(f"no RTL {error.filename}: {error.strerror}")
    members = re.findall(r"^\s*\(\* keep \*\)\s*([A-Za-z]\w*_ASAP7_75t_[RL])\s+(u_\w+)\s*\(", group_text, re.M)
    groups = re.findall(r"^\s*cell_spare_group\s+(\w+)\s*\(", top_text, re.M)
    if not members or not groups:
        raise Failure(f"no spare cells in {group_file} or no groups in {top_file}")
    missing = []
    spare_area = 0.0
    for group in groups:
        for master, member in members:
            name = f"{group}.{member}"
            instance = netlist.instances.get(name)
            twin = master.startswith("DFFHQN") and instance is not None and instance["master"].startswith("SDFH")
            if instance is None or (instance["master"] != master and not twin):
                missing.append(name if instance is None else f"{name} ({instance['master']})")
                continue
            spare_area += instance["library"]["area"] if instance["library"] else 0.0
    if missing:
        raise Failure(f"{len(missing)} spare cells missing or changed, first {', '.join(missing[:3])}")
    cell_area = sum(instance["library"]["area"] for instance in netlist.instances.values()
                    if instance["library"] and not FILLERS.match(instance["master"])
                    and not instance["master"].startswith("fakeram"))
    count = len(groups) * len(members)
    print(f"spares  {len(groups)} groups  {count} cells  {spare_area:.1f} um2  "
          f"{100 * spare_area / cell_area:.2f} % of {cell_area:.1f} um2 of standard cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", help="synthesized netlist whose tie loads the netlist must keep")
    parser.add_argument("--rtl", required=True, help="the APB registers' RTL, for METAL_REVISION")
    parser.add_argument("--spare-group", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    try:
        value = rtl_revision(options.rtl)
        cells = read_liberty(options.liberty)
        netlist = Netlist(options.netlist)
        netlist.connect(cells)
        reference = None
        if options.reference:
            reference = Netlist(options.reference)
            reference.connect(cells)
        spare_census(netlist, options.spare_group, options.top, cells)
    except Failure as failure:
        print(f"FAIL tie check: {failure}")
        return 1

    failed = 0
    for bit in range(4):
        try:
            check_bit(netlist, bit, (value >> bit) & 1, reference)
        except Failure as failure:
            print(f"FAIL tie check: {failure}")
            failed += 1
    if failed:
        print(f"FAIL tie check: {failed} of 4 metal-revision bits fail in {options.netlist}")
        return 1
    print(f"PASS tie check: 4 metal-revision bits reach their read registers in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
