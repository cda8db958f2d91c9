#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed register cones as a layout edit list
# ----------------------------------------------------------------------------
import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# The class is the master name less its drive and threshold suffix, so that a
# resized or swapped cell counts as the synthesized one. A class is only used
# where all its masters have the same functions.
CLASS = re.compile(r"^(.*?)x(?:p?\d+)(?:p\d+)?[A-Za-z]*_ASAP7_75t_\w+$")
CLOCK_PINS = {"CLK", "clk"}
SIGNATURE_BITS = 1024
JUSTIFIED_PATTERNS = 6000
JUSTIFY_STEPS = 5000
JUSTIFY_TRIES = 8
PROOF_VARIABLES = 14
PROOF_STEPS = 64
PROOF_TRIES = 4
AND_LIMIT = 64
NEAR_LEVELS = 4
NEAR_FANOUT = 64
NEAR_LIMIT = 4000

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (\\\S+)
  | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+ | \d+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | ([()\[\]{},;:.\#=])
""", re.X | re.S)


def fail(text):
    raise SystemExit(f"eco_cones: {text}")


def cell_class(master):
    match = CLASS.match(master)
    return match.group(1) if match else master


def db_name(identifier):
    """Name as the layout database keeps it: escaped names get escaped brackets."""
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def tcl_word(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files."""
    functions = collections.defaultdict(dict)
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"^\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{")
    function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_start.match(line)
                if match:
                    cell, cell_depth = match.group(1), depth
                match = pin_start.match(line)
                if match and cell is not None:
                    pin, pin_depth = match.group(1), depth
                match = function.match(line)
                if match and pin is not None and depth == pin_depth + 1:
                    functions[cell][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return functions


def parse_function(text, pins):
    """Liberty function as a tree of var, const, not, and, or and xor."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = ("not", factor())
        elif token == "(":
            result = expression()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token in pins:
            result = ("var", pins.index(token))
        else:
            fail(f"function {text!r} names {token}, which is no input")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        terms = [factor()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", tuple(terms))

    def xor_term():
        terms = [term()]
        while peek() == "^":
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("xor", tuple(terms))

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    tree = expression()
    if position != len(tokens):
        fail(f"unread function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        elif kind == "xor":
            result ^= part
    if kind == "maj":
        result = (parts[0] & parts[1]) | (parts[0] & parts[2]) | (parts[1] & parts[2])
    return result


def variable_pattern(index, count, cache={}):
    """Truth table column of variable index among count variables."""
    key = (index, count)
    if key not in cache:
        width = 1 << count
        block = 1 << (index + 1)
        ones = ((1 << (1 << index)) - 1) << (1 << index)
        repeat = ((1 << width) - 1) // ((1 << block) - 1)
        cache[key] = ones * repeat
    return cache[key]


class Kind:
    """Function class of masters: input pins, output functions and their forms.

    An output that is the parity or the majority of all inputs, or the
    complement of one, gets that form, so that XOR and full adder cells meet
    their gate-level equivalents.
    """

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        count = len(inputs)
        self.mask = (1 << (1 << count)) - 1
        self.columns = [variable_pattern(index, count) for index in range(count)]
        self.forms = {pin: self.form(tree) for pin, tree in outputs.items()}
        self.constant = None
        self.follows = None
        if not inputs and len(outputs) == 1:
            self.constant = "1" if self.table(next(iter(outputs))) else "0"
        elif len(inputs) == 1 and len(outputs) == 1:
            self.follows = {0b10: "buffer", 0b01: "inverter"}.get(self.table(next(iter(outputs))))

    def table(self, pin):
        return evaluate(self.outputs[pin], self.columns, self.mask)

    def tables(self):
        return tuple(self.table(pin) for pin in sorted(self.outputs))

    def form(self, tree):
        count = len(self.inputs)
        if count < 2:
            return tree
        table = evaluate(tree, self.columns, self.mask)
        variables = tuple(("var", index) for index in range(count))
        parity = 0
        for column in self.columns:
            parity ^= column
        if table == parity:
            return ("xor", variables)
        if table == self.mask ^ parity:
            return ("not", ("xor", variables))
        if count == 3:
            majority = evaluate(("maj", variables), self.columns, self.mask)
            if table == majority:
                return ("maj", variables)
            if table == self.mask ^ majority:
                return ("not", ("maj", variables))
        return tree


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
class Library:
    def __init__(self, masters_path, liberty_paths):
        self.kind_of = {}
        self.type = {}
        self.sequential = set()
        self.pins = collections.defaultdict(dict)
        with open(masters_path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "master" and len(fields) == 4:
                    self.type[fields[1]] = fields[2]
                    if fields[3] == "1":
                        self.sequential.add(fields[1])
                elif fields[0] == "pin" and len(fields) == 5:
                    if fields[4] not in ("POWER", "GROUND"):
                        self.pins[fields[1]][fields[2]] = fields[3]
                else:
                    fail(f"unread line in {masters_path}: {line.rstrip()}")
        functions = liberty_functions(liberty_paths)
        kinds = {}
        for master in self.type:
            if self.is_state(master) or master not in functions:
                continue
            inputs = self.inputs(master)
            outputs = {pin: parse_function(text, inputs) for pin, text in functions[master].items()
                       if self.is_output(master, pin)}
            if not outputs:
                continue
            kind = Kind(cell_class(master), inputs, outputs)
            known = kinds.get(kind.name)
            if known is None:
                kinds[kind.name] = kind
            elif known.inputs != inputs or sorted(known.outputs) != sorted(outputs) or \
                    known.tables() != kind.tables():
                kind = Kind(master, inputs, outputs)
                kinds[master] = kind
            self.kind_of[master] = kinds[kind.name]

    def known(self, master):
        return master in self.type

    def is_state(self, master):
        return master in self.sequential or self.type.get(master) == "BLOCK"

    def is_output(self, master, pin):
        return self.pins[master].get(pin) == "OUTPUT"

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == "INPUT"]

    def kind(self, master):
        kind = self.kind_of.get(master)
        if kind is None:
            fail(f"no function known for {master}")
        return kind


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, library):
        self.path = path
        self.library = library
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        tokens = [next(t for t in match if t) for match in TOKEN.findall(text) if any(match)]
        self.parse(tokens, top)
        self.connect()

    def parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            end = tokens.index("endmodule", position)
            if db_name(tokens[position + 1]) == top:
                self.module(tokens[position + 2:end])
                found = True
            position = end + 1
        if not found:
            fail(f"no module {top} in {self.path}")

    def module(self, tokens):
        statements = []
        current = []
        depth = 0
        for token in tokens:
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
            if token == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declare(statement)
            elif keyword == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0] if statement[0] in ("input", "output", "inout") else None
        rest = [token for token in statement[1:] if token not in ("wire", "reg", "signed")]
        bounds = None
        if rest and rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = db_name(token)
            if bounds:
                self.vectors[name] = bounds
            if direction:
                for bit in self.bits_of(name):
                    self.ports[bit] = direction

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                position += 1
                continue
            name = db_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    position += 6
                else:
                    bits.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            bits.extend(self.bits_of(name))
            position += 1
        return bits

    def assign(self, tokens):
        equal = tokens.index("=")
        left = self.expression(tokens[:equal])
        right = self.expression(tokens[equal + 1:])
        if len(left) != len(right):
            fail(f"assign of {len(right)} bits to {len(left)} in {self.path}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                position += 1
                if depth == 0:
                    break
        name = db_name(statement[position])
        if not self.library.known(master):
            fail(f"{name} is a {master}, which is no library cell ({self.path})")
        body = statement[position + 2:-1]
        pins = {}
        depth = 0
        start = None
        pin = None
        for index, token in enumerate(body):
            if depth == 0 and token == "." and index + 2 < len(body) and body[index + 2] == "(":
                pin = body[index + 1]
                start = index + 3
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
                if depth == 0 and pin is not None and token == ")":
                    self.bind(name, master, pin, self.expression(body[start:index]), pins)
                    pin = None
        self.instances[name] = (master, pins)

    def bind(self, name, master, pin, bits, pins):
        if not bits:
            return
        known = self.library.pins[master]
        if len(bits) == 1 and pin in known:
            pins[pin] = bits[0]
            return
        for offset, bit in enumerate(bits):
            pin_bit = f"{pin}[{len(bits) - 1 - offset}]"
            if pin_bit not in known:
                fail(f"{master} has no pin {pin_bit} ({name})")
            pins[pin_bit] = bit

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                fail(f"assign loop at {net} in {self.path}")
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if self.library.is_output(master, pin):
                    if net in self.driver:
                        fail(f"{net} has two drivers in {self.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {}
        for port, direction in self.ports.items():
            net = self.resolve(port)
            self.port_net[port] = net
            if direction == "input":
                self.driver.setdefault(net, ("", port))

    def state_instances(self):
        return {name for name, (master, _) in self.instances.items() if self.library.is_state(master)}


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "d":
        text = f"{int(digits):b}"
    else:
        text = "".join(f"{int(digit, 8):03b}" for digit in digits)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


# ----------------------------------------------------------------------------
# Functional numbering
# ----------------------------------------------------------------------------
# Every net of the three netlists gets a node number, counted back to register
# and memory outputs, ports and constants. Cells are taken apart into AND,
# XOR and majority nodes with inverters, AND trees are flattened and inputs
# sorted, so that a different grouping of the same gates gives the same node.
# A cell output whose random simulation matches an existing node is proved
# equal to it by exhaustive simulation over a cut of the two cones. Only a
# proof merges nodes, so equal numbers always mean equal logic; a proof that
# fails leaves two numbers for one function, which costs cells only.
LEAVES = ("STATE", "PORT", "OPEN", "UNDRIVEN")


class Nodes:
    def __init__(self, library, patterns=None, proofs=True):
        self.library = library
        self.patterns = patterns or []
        self.use_proofs = proofs
        self.table = {}
        self.entries = []
        self.level = []
        self.signature = []
        self.buckets = collections.defaultdict(list)
        self.parents = collections.defaultdict(list)
        self.random = random.Random(1)
        self.width = SIGNATURE_BITS + len(self.patterns)
        self.mask = (1 << self.width) - 1
        self.proofs = collections.Counter()
        self.replaced = set()
        self.zero = self.node(("CONST", "0"))
        self.one = self.node(("CONST", "1"))

    # Nodes
    def node(self, key):
        number = self.table.get(key)
        if number is not None:
            return number
        number = len(self.entries)
        self.table[key] = number
        self.entries.append(key)
        kind = key[0]
        if kind in LEAVES or (kind == "CONST" and key[1] not in "01"):
            self.level.append(0)
            self.signature.append(self.leaf_signature(key))
        elif kind == "CONST":
            self.level.append(0)
            self.signature.append(self.mask if key[1] == "1" else 0)
        else:
            sources = self.inputs(number)
            self.level.append(1 + max(self.level[i] for i in sources))
            self.signature.append(self.value(key, {i: self.signature[i] for i in sources}, self.mask))
            for source in set(sources):
                self.parents[source].append(number)
        self.buckets[self.signature[-1]].append(number)
        return number

    def leaf_signature(self, key):
        """Random values, then the leaf's value in each justified pattern."""
        bits = self.random.getrandbits(SIGNATURE_BITS)
        for index, pattern in enumerate(self.patterns):
            value = pattern.get(key)
            if value is None:
                value = self.random.getrandbits(1)
            bits |= value << (SIGNATURE_BITS + index)
        return bits

    def value(self, key, values, mask):
        kind = key[0]
        if kind == "INV":
            return mask ^ values[key[1]]
        if kind == "AND":
            result = mask
            for literal in key[1]:
                result &= values[literal]
            return result
        if kind == "XOR":
            result = 0
            for source in key[1]:
                result ^= values[source]
            return result
        if kind == "MAJ":
            a, b, c = (values[source] for source in key[1])
            return (a & b) | (a & c) | (b & c)
        fail(f"no value for node {key[0]}")

    def inputs(self, number):
        key = self.entries[number]
        if key[0] == "INV":
            return (key[1],)
        if key[0] in ("AND", "XOR", "MAJ"):
            return key[1]
        return ()

    def complement(self, number):
        """The inverse node where it exists already, else None."""
        key = self.entries[number]
        if key[0] == "INV":
            return key[1]
        if number == self.zero:
            return self.one
        if number == self.one:
            return self.zero
        return self.table.get(("INV", number))

    def inverse(self, number):
        found = self.complement(number)
        return found if found is not None else self.node(("INV", number))

    def make_and(self, literals):
        flat = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            if literal == self.zero:
                return self.zero
            if literal == self.one:
                continue
            key = self.entries[literal]
            if key[0] == "AND" and len(flat) + len(pending) + len(key[1]) <= AND_LIMIT:
                pending.extend(key[1])
                continue
            flat.add(literal)
        for literal in flat:
            if self.complement(literal) in flat:
                return self.zero
        if not flat:
            return self.one
        if len(flat) == 1:
            return next(iter(flat))
        return self.node(("AND", tuple(sorted(flat))))

    def make_xor(self, sources):
        odd = collections.Counter()
        parity = 0
        pending = list(sources)
        while pending:
            source = pending.pop()
            key = self.entries[source]
            if key[0] == "INV":
                parity ^= 1
                source = key[1]
                key = self.entries[source]
            if source == self.one:
                parity ^= 1
                continue
            if source == self.zero:
                continue
            if key[0] == "XOR":
                pending.extend(key[1])
                continue
            odd[source] ^= 1
        remaining = sorted(source for source, count in odd.items() if count)
        if not remaining:
            result = self.zero
        elif len(remaining) == 1:
            result = remaining[0]
        else:
            result = self.node(("XOR", tuple(remaining)))
        return self.inverse(result) if parity else result

    def make_majority(self, sources):
        inverted = [self.entries[source][0] == "INV" for source in sources]
        flip = sum(inverted) >= 2
        if flip:
            sources = [self.inverse(source) for source in sources]
        a, b, c = sorted(sources)
        if a == b or a == c:
            result = a
        elif b == c:
            result = b
        elif self.complement(a) == b:
            result = c
        elif self.complement(a) == c:
            result = b
        elif self.complement(b) == c:
            result = a
        else:
            result = self.node(("MAJ", (a, b, c)))
        return self.inverse(result) if flip else result

    def build(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.one if tree[1] else self.zero
        if kind == "not":
            return self.inverse(self.build(tree[1], inputs))
        parts = [self.build(part, inputs) for part in tree[1]]
        if kind == "and":
            return self.make_and(parts)
        if kind == "or":
            return self.inverse(self.make_and([self.inverse(part) for part in parts]))
        if kind == "xor":
            return self.make_xor(parts)
        return self.make_majority(parts)

    def gate(self, kind, pin, inputs, hint=None):
        """Node of a cell output, merged with an equal node where one is proved."""
        if kind.constant is not None:
            return self.one if kind.constant == "1" else self.zero
        if kind.follows == "buffer":
            return inputs[0]
        if kind.follows == "inverter":
            return self.inverse(inputs[0])
        cell_key = ("CELL", kind, pin, tuple(inputs))
        if cell_key in self.table:
            return self.table[cell_key]
        first_new = len(self.entries)
        number = self.build(kind.forms[pin], inputs)
        plain = self.complement(number) if self.entries[number][0] == "INV" else None
        top = plain if plain is not None else number
        if top >= first_new and self.use_proofs:
            for candidate, inverted in self.candidates(top, hint):
                if self.prove(top, candidate, inverted):
                    self.replaced.add(top)
                    self.table[self.entries[top]] = self.inverse(candidate) if inverted else candidate
                    merged = self.table[self.entries[top]]
                    number = merged if top == number else self.inverse(merged)
                    break
        self.table[cell_key] = number
        return number

    def candidates(self, number, hint):
        """Nodes worth a proof: the hint, then nodes of the same simulation.

        Where many nodes share the simulation (signals that random values
        seldom raise), only those near the cone are tried: ancestors of the
        nodes a few levels under it.
        """
        signature = self.signature[number]
        complement = self.mask ^ signature
        found = []
        if hint is not None and hint != number and hint not in self.replaced:
            if self.signature[hint] == signature:
                found.append((hint, False))
            elif self.signature[hint] == complement:
                found.append((hint, True))
        level = self.level[number]
        for wanted, inverted in ((signature, False), (complement, True)):
            bucket = [other for other in self.buckets.get(wanted, [])
                      if other != number and other not in self.replaced]
            if len(bucket) <= PROOF_TRIES:
                found.extend((other, inverted) for other in reversed(bucket))
                continue
            near = [other for other in self.neighbours(number)
                    if other != number and other not in self.replaced and self.signature[other] == wanted
                    and abs(self.level[other] - level) <= NEAR_LEVELS]
            near.sort(key=lambda other: (abs(self.level[other] - level), -other))
            found.extend((other, inverted) for other in near[:PROOF_TRIES])
        seen = set()
        return [entry for entry in found if not (entry in seen or seen.add(entry))]

    def neighbours(self, number):
        below = set()
        layer = set(self.inputs(number))
        for _ in range(NEAR_LEVELS):
            below |= layer
            layer = {source for node in layer for source in self.inputs(node)} - below
            if len(below) > NEAR_LIMIT:
                break
        below |= layer
        above = set()
        layer = below
        for _ in range(NEAR_LEVELS + 1):
            layer = {parent for node in layer if len(self.parents[node]) <= NEAR_FANOUT
                     for parent in self.parents[node]} - above
            above |= layer
            if len(above) > NEAR_LIMIT:
                break
        return above

    # Patterns for rare nodes
    def rare(self):
        """Nodes that the random values never raise or never lower."""
        return [number for number, signature in enumerate(self.signature)
                if signature in (0, self.mask) and self.inputs(number)]

    def justify(self, target, rng):
        """Leaf values that give the target node the value it never took, or None."""
        wanted = 1 if self.signature[target] == 0 else 0
        assigned = {}
        stack = [(target, wanted)]
        steps = 0
        while stack:
            number, value = stack.pop()
            known = assigned.get(number)
            if known is not None:
                if known != value:
                    return None
                continue
            steps += 1
            if steps > JUSTIFY_STEPS:
                return None
            assigned[number] = value
            key = self.entries[number]
            kind = key[0]
            if kind == "CONST":
                if key[1] in "01" and int(key[1]) != value:
                    return None
            elif kind == "INV":
                stack.append((key[1], 1 - value))
            elif kind == "AND":
                if value:
                    stack.extend((literal, 1) for literal in key[1])
                else:
                    low = [literal for literal in key[1] if assigned.get(literal) == 0]
                    free = [literal for literal in key[1] if literal not in assigned]
                    choice = low or free or list(key[1])
                    stack.append((rng.choice(choice), 0))
            elif kind == "XOR":
                sources = list(key[1])
                rng.shuffle(sources)
                sources.sort(key=lambda source: source not in assigned)
                parity = value
                for source in sources[:-1]:
                    bit = assigned.get(source, rng.getrandbits(1))
                    parity ^= bit
                    stack.append((source, bit))
                stack.append((sources[-1], parity))
            elif kind == "MAJ":
                sources = list(key[1])
                rng.shuffle(sources)
                sources.sort(key=lambda source: assigned.get(source) != value)
                stack.extend((source, value) for source in sources[:2])
        return {self.entries[number]: value for number, value in assigned.items()
                if self.entries[number][0] in LEAVES}

    def justified_patterns(self, limit):
        rng = random.Random(2)
        patterns = []
        seen = set()
        for number in self.rare():
            if len(patterns) >= limit:
                break
            for _ in range(JUSTIFY_TRIES):
                pattern = self.justify(number, rng)
                if pattern is not None:
                    key = frozenset(pattern.items())
                    if key not in seen:
                        seen.add(key)
                        patterns.append(pattern)
                    break
        return patterns

    # Proofs
    def prove(self, first, second, inverted):
        """Proof that two nodes are equal, or inverse, over a cut of their cones.

        The cut starts at the two nodes. The highest node that only one side
        reaches is opened until the sides meet, and the cut is then simulated
        exhaustively. Where the sides still differ, nodes both reach are
        opened, down to register and port outputs. A cut too wide for this is
        left to the batch proof.
        """
        reach = collections.defaultdict(int)
        reach[first] |= 1
        reach[second] |= 2
        frontier = {first, second}
        internal = set()
        for _ in range(PROOF_STEPS):
            variables = sorted(number for number in frontier if number not in (self.zero, self.one))
            if len(variables) > PROOF_VARIABLES:
                self.proofs["too wide"] += 1
                return False
            openable = [number for number in frontier if self.inputs(number)]
            one_sided = [number for number in openable if reach[number] != 3]
            if not one_sided:
                if self.evaluate_cut(first, second, inverted, variables, internal):
                    self.proofs["proved"] += 1
                    return True
                if not openable:
                    self.proofs["different"] += 1
                    return False
            chosen = max(one_sided or openable, key=lambda n: (self.level[n], n))
            frontier.remove(chosen)
            internal.add(chosen)
            for source in self.inputs(chosen):
                reach[source] |= reach[chosen]
                if source not in internal:
                    frontier.add(source)
        self.proofs["unproved"] += 1
        return False

    def evaluate_cut(self, first, second, inverted, variables, internal):
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        values = {number: variable_pattern(index, count) for index, number in enumerate(variables)}
        values[self.zero] = 0
        values[self.one] = mask
        for number in sorted(internal, key=lambda n: self.level[n]):
            values[number] = self.value(self.entries[number], values, mask)
        return values[first] == values[second] ^ (mask if inverted else 0)

    # Netlists
    def number(self, netlist, hints=None):
        """Node of every net of a netlist, tried first against hints by net name."""
        hints = hints or {}
        library = self.library
        memo = {}
        state = {}
        roots = list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]
        for root in roots:
            if root in memo:
                continue
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net.startswith("1'b"):
                    memo[net] = self.node(("CONST", net[3:]))
                    stack.pop()
                    continue
                driver = netlist.driver.get(net)
                if driver is None:
                    memo[net] = self.node(("UNDRIVEN", netlist.path, net))
                    stack.pop()
                    continue
                name, pin = driver
                if name == "":
                    memo[net] = self.node(("PORT", pin))
                    stack.pop()
                    continue
                master, pins = netlist.instances[name]
                if library.is_state(master):
                    memo[net] = self.node(("STATE", name, pin))
                    stack.pop()
                    continue
                inputs = [pins.get(input_pin) for input_pin in library.inputs(master)]
                waiting = [source for source in inputs if source is not None and source not in memo]
                if waiting:
                    if state.get(net) == 1:
                        fail(f"combinational loop through {name} in {netlist.path}")
                    state[net] = 1
                    for source in waiting:
                        if state.get(source) == 1:
                            fail(f"combinational loop at {source} in {netlist.path}")
                    stack.extend(waiting)
                    continue
                stack.pop()
                values = [memo[source] if source is not None else self.node(("OPEN", name, netlist.path))
                          for source in inputs]
                memo[net] = self.gate(library.kind(master), pin, values, hints.get(net))
        return memo


# ----------------------------------------------------------------------------
# Batch proofs
# ----------------------------------------------------------------------------
# Pairs that simulation could not tell apart and the cut proofs did not settle
# go to ABC as one miter, an output for each pair, and are SAT-swept there.
# An output that comes back as constant zero is a proved pair; anything else,
# a difference or a limit, keeps the two nodes apart.
class Merges:
    def __init__(self):
        self.parent = {}

    def find(self, number):
        root = number
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(number, number) != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def batch_prove(nodes, pairs, path, abc):
    """Which of the pairs (first, second) ABC proves equal."""
    if not pairs:
        return []
    cone = set()
    stack = [number for pair in pairs for number in pair]
    while stack:
        number = stack.pop()
        if number in cone:
            continue
        cone.add(number)
        stack.extend(nodes.inputs(number))
    blif = path + ".blif"
    aiger = path + ".aig"
    with open(blif, "w") as handle:
        write = handle.write
        write(".model miter\n")
        leaves = sorted(number for number in cone if not nodes.inputs(number)
                        and number not in (nodes.zero, nodes.one))
        write(".inputs " + " ".join(f"n{number}" for number in leaves) + "\n")
        write(".outputs " + " ".join(f"o{index}" for index in range(len(pairs))) + "\n")
        write(f".names n{nodes.zero}\n.names n{nodes.one}\n1\n")
        for number in sorted(cone, key=lambda n: nodes.level[n]):
            key = nodes.entries[number]
            if key[0] == "INV":
                write(f".names n{key[1]} n{number}\n0 1\n")
            elif key[0] == "AND":
                write(".names " + " ".join(f"n{literal}" for literal in key[1]) + f" n{number}\n")
                write("1" * len(key[1]) + " 1\n")
            elif key[0] == "XOR":
                previous = f"n{key[1][0]}"
                for index, source in enumerate(key[1][1:]):
                    target = f"n{number}" if index == len(key[1]) - 2 else f"x{number}_{index}"
                    write(f".names {previous} n{source} {target}\n10 1\n01 1\n")
                    previous = target
            elif key[0] == "MAJ":
                write(".names " + " ".join(f"n{source}" for source in key[1]) + f" n{number}\n")
                write("11- 1\n1-1 1\n-11 1\n")
        for index, (first, second) in enumerate(pairs):
            write(f".names n{first} n{second} o{index}\n10 1\n01 1\n")
        write(".end\n")
    script = f"read_blif {blif}; strash; &get -n; &fraig; &put; write_aiger {aiger}"
    result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(aiger):
        fail(f"ABC did not sweep {blif}: {result.stdout[-400:]} {result.stderr[-400:]}")
    with open(aiger, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            fail(f"unread AIGER header in {aiger}")
        latches, outputs = int(header[3]), int(header[4])
        if outputs != len(pairs):
            fail(f"{aiger} has {outputs} outputs for {len(pairs)} pairs")
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(outputs)]
    return [literal == 0 for literal in literals]


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
def endpoints(netlist, numbers):
    """Data inputs of registers and memories, and output ports, with their nodes."""
    library = netlist.library
    found = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        if not library.is_state(master):
            continue
        for pin in library.inputs(master):
            net = pins.get(pin)
            if net is None:
                continue
            if pin in CLOCK_PINS:
                clocks[name] = numbers[net]
            else:
                found[(name, pin)] = numbers[net]
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("", port)] = numbers[netlist.port_net[port]]
    return found, clocks


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, new, new_numbers, layout, layout_numbers, nodes, merges, added):
        self.new = new
        self.numbers = new_numbers
        self.nodes = nodes
        self.merges = merges
        self.library = new.library
        self.added = set(added)
        # Output port nets are left out, since a port whose logic changes gets
        # another function on the same net.
        port_nets = {layout.port_net[port] for port, way in layout.ports.items() if way == "output"}
        self.layout_nets = collections.defaultdict(list)
        for net, number in layout_numbers.items():
            if net.startswith("1'b") or net not in layout.driver or net in port_nets:
                continue
            self.layout_nets[merges.find(number)].append(net)
        self.names = set(layout.instances) | set(layout.driver) | set(layout.loads)
        self.net_of = {}
        self.cells = []
        self.nets = []
        self.reused = {}
        self.register_outputs = collections.defaultdict(list)

    def fresh(self, name):
        candidate = "eco_" + name
        while candidate in self.names:
            candidate = "eco_" + candidate
        self.names.add(candidate)
        return candidate

    def missing(self, nets):
        """Nodes of the new cells that the nets would need."""
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            number = self.merges.find(self.numbers[net])
            if self.nodes.entries[number][0] != "CONST" and self.layout_nets.get(number):
                continue
            name, _ = self.new.driver.get(net, ("", ""))
            if name == "" or self.library.is_state(self.new.instances[name][0]):
                continue
            found.add(number)
            master, pins = self.new.instances[name]
            stack.extend(pins[pin] for pin in self.library.inputs(master) if pin in pins)
        return found

    def materialize(self, net):
        """Layout net that carries the new netlist's net, made if it is missing."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_of:
                stack.pop()
                continue
            number = self.merges.find(self.numbers[current])
            if self.nodes.entries[number][0] != "CONST" and self.layout_nets.get(number):
                candidates = self.layout_nets[number]
                self.net_of[current] = candidates[0]
                self.reused[candidates[0]] = candidates
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                fail(f"new net {current} has no driver")
            name, pin = driver
            if name == "":
                fail(f"port {pin} has no net in the layout")
            master, pins = self.new.instances[name]
            if self.library.is_state(master):
                if name not in self.added:
                    fail(f"output {pin} of {name} has no net in the layout")
                made = self.fresh(current)
                self.nets.append(made)
                self.register_outputs[name].append((pin, made))
                self.net_of[current] = made
                stack.pop()
                continue
            sources = [pins[input_pin] for input_pin in self.library.inputs(master) if input_pin in pins]
            waiting = [source for source in sources if source not in self.net_of]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            connections = []
            for cell_pin, target in pins.items():
                if not self.library.is_output(master, cell_pin):
                    connections.append((cell_pin, self.net_of[target]))
                    continue
                if target not in self.net_of:
                    made = self.fresh(target)
                    self.nets.append(made)
                    self.net_of[target] = made
                connections.append((cell_pin, self.net_of[target]))
            self.cells.append((self.fresh(name), master, connections))
        return self.net_of[net]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Edits that bring a layout to a new netlist")
    parser.add_argument("--library", required=True, help="masters and pins written by the layout tool")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--top", default="ds_mapper")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--work", required=True, help="folder for the miters")
    parser.add_argument("--abc", default="yosys-abc", help="ABC program")
    arguments = parser.parse_args()

    library = Library(arguments.library, arguments.liberty)
    reference = Netlist(arguments.reference, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)
    layout = Netlist(arguments.layout, arguments.top, library)

    # A structural pass finds the nodes that random values seldom raise, and
    # patterns that raise them are added to the random ones.
    sketch = Nodes(library, proofs=False)
    for netlist in (reference, new, layout):
        sketch.number(netlist)
    patterns = sketch.justified_patterns(JUSTIFIED_PATTERNS)
    del sketch

    # Proofs start with the second netlist: inside the reference they find
    # little but take as long as all the rest.
    nodes = Nodes(library, patterns, proofs=False)
    reference_numbers = nodes.number(reference)
    nodes.use_proofs = True
    new_numbers = nodes.number(new)
    layout_numbers = nodes.number(layout, reference_numbers)

    reference_ends, reference_clocks = endpoints(reference, reference_numbers)
    new_ends, new_clocks = endpoints(new, new_numbers)
    layout_ends, _ = endpoints(layout, layout_numbers)

    # Registers
    reference_state = reference.state_instances()
    new_state = new.state_instances()
    layout_state = layout.state_instances()
    missing = sorted(reference_state - layout_state)
    if missing:
        fail(f"{len(missing)} registers of the reference are not in the layout, {missing[0]} first: "
             "the layout was not built from this netlist")
    added = sorted(new_state - reference_state)
    removed = sorted(reference_state - new_state)
    for name in added:
        if name in layout.instances:
            fail(f"new register {name} is already a layout instance")
        if library.type.get(new.instances[name][0]) == "BLOCK":
            fail(f"new memory {name} cannot be added by this patch")
    for name in sorted(new_state & reference_state):
        old_master, new_master = reference.instances[name][0], new.instances[name][0]
        if cell_class(old_master) != cell_class(new_master):
            fail(f"{name} changes from {old_master} to {new_master}")
        if new_clocks.get(name) != reference_clocks.get(name):
            fail(f"the clock of {name} changes, which this patch does not handle")

    # Endpoint pairs that simulation cannot tell apart, and the layout against
    # its own reference as a check of the numbering
    merges = Merges()
    pairs = []
    for ends in (new_ends, layout_ends):
        for end, number in ends.items():
            if end[0] in added or end not in reference_ends:
                continue
            other = reference_ends[end]
            if other != number and nodes.signature[other] == nodes.signature[number]:
                pairs.append((other, number))
    for (first, second), proved in zip(pairs, batch_prove(nodes, pairs, arguments.work + "/endpoints", arguments.abc)):
        if proved:
            merges.union(first, second)
    same = lambda first, second: merges.find(first) == merges.find(second)
    unlike = sorted(end for end, number in reference_ends.items()
                    if end in layout_ends and not same(layout_ends[end], number))
    changed = sorted(end for end, number in new_ends.items()
                     if end[0] in added or end not in reference_ends or not same(reference_ends[end], number))

    # New cells are proved against layout nets of the same simulation, and
    # each proved one is left out of the patch.
    def end_net(name, pin):
        return new.port_net[pin] if name == "" else new.instances[name][1][pin]

    patch = Patch(new, new_numbers, layout, layout_numbers, nodes, merges, added)
    wanted = patch.missing(end_net(name, pin) for name, pin in changed)
    by_signature = collections.defaultdict(list)
    for number in patch.layout_nets:
        by_signature[nodes.signature[number]].append(number)
    pairs = []
    for number in sorted(wanted):
        candidates = sorted(by_signature.get(nodes.signature[number], []),
                            key=lambda other: abs(nodes.level[other] - nodes.level[number]))
        pairs.extend((number, other) for other in candidates[:PROOF_TRIES])
    reuse_pairs = len(pairs)
    reuse_proved = 0
    for (first, second), proved in zip(pairs, batch_prove(nodes, pairs, arguments.work + "/reuse", arguments.abc)):
        if proved and not same(first, second):
            merges.union(first, second)
            reuse_proved += 1

    patch = Patch(new, new_numbers, layout, layout_numbers, nodes, merges, added)
    connections = [(name, pin, patch.materialize(end_net(name, pin))) for name, pin in changed]

    # Clock leaves and scan enable nets of the layout: nets at the clock pins
    # of flip-flops, not of clock gates or memories
    leaves = collections.defaultdict(set)
    enables = set()
    for name, (master, pins) in layout.instances.items():
        if not library.is_state(master) or library.type.get(master) == "BLOCK":
            continue
        if not any(library.is_output(master, pin) for pin in ("Q", "QN")):
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                leaves[layout_numbers[net]].add(net)
            elif pin == "SE":
                enables.add(net)
    clock_keys = {}
    added_rows = []
    for name in added:
        number = new_clocks.get(name)
        if number is None or not leaves.get(number):
            fail(f"no clock leaf in the layout for new register {name}")
        key = clock_keys.setdefault(number, f"clock{len(clock_keys)}")
        added_rows.append((name, new.instances[name][0], key))

    # Edit list
    with open(arguments.edits, "w") as handle:
        write = handle.write
        write("set eco_removed_registers {\n")
        for name in removed:
            write(f"    {tcl_word(name)}\n")
        write("}\nset eco_added_registers {\n")
        for name, master, key in added_rows:
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in patch.register_outputs[name])
            write(f"    {{{tcl_word(name)} {master} {key} {{{pins}}}}}\n")
        write("}\nset eco_nets {\n")
        for net in patch.nets:
            write(f"    {tcl_word(net)}\n")
        write("}\nset eco_cells {\n")
        for cell, master, pins in patch.cells:
            text = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            write(f"    {{{tcl_word(cell)} {master} {{{text}}}}}\n")
        write("}\nset eco_endpoints {\n")
        for name, pin, net in connections:
            write(f"    {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        write("}\nset eco_reused {\n")
        for net, candidates in sorted(patch.reused.items()):
            write(f"    {tcl_word(net)} {{{' '.join(tcl_word(c) for c in sorted(candidates))}}}\n")
        write("}\nset eco_clock_leaves {\n")
        for number, key in clock_keys.items():
            write(f"    {key} {{{' '.join(tcl_word(net) for net in sorted(leaves[number]))}}}\n")
        write("}\nset eco_scan_enable_nets {\n")
        for net in sorted(enables):
            write(f"    {tcl_word(net)}\n")
        write("}\n")

    # Summary
    rows = [
        ("reference_registers", len(reference_state)),
        ("new_registers", len(new_state)),
        ("registers_added", len(added)),
        ("registers_removed", len(removed)),
        ("endpoints_changed", len(changed)),
        ("cells_added", len(patch.cells)),
        ("nets_added", len(patch.nets)),
        ("layout_nets_reused", len(patch.reused)),
        ("layout_endpoints_unlike_reference", len(unlike)),
        ("justified_patterns", len(patterns)),
        ("proofs_passed", nodes.proofs["proved"]),
        ("proofs_different", nodes.proofs["different"]),
        ("proofs_too_wide", nodes.proofs["too wide"]),
        ("proofs_open", nodes.proofs["unproved"]),
        ("reuse_pairs", reuse_pairs),
        ("reuse_proved", reuse_proved),
    ]
    masters = collections.Counter(master for _, master, _ in patch.cells)
    with open(arguments.report, "w") as handle:
        for label, value in rows:
            handle.write(f"{label:<36} {value:>8}\n")
        handle.write("\n# cells added by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"{master:<36} {count:>8}\n")
        handle.write("\n# endpoints changed\n")
        for name, pin in changed:
            handle.write(f"{name or 'port'} {pin}\n")
        handle.write("\n# layout endpoints unlike the reference\n")
        for name, pin in unlike:
            handle.write(f"{name or 'port'} {pin}\n")
    for label, value in rows:
        print(f"eco_cones: {label} {value}")


if __name__ == "__main__":
    sys.exit(main())
