#!/usr/bin/env python3
"""Builds a metal-only ECO on a routed netlist from the synthesized netlist of changed RTL, using spare cells."""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import numpy as np

SPARE_MASTERS = (
    "sg13g2_nand2_1",
    "sg13g2_nor2_1",
    "sg13g2_inv_1",
    "sg13g2_a21oi_1",
    "sg13g2_o21ai_1",
    "sg13g2_xor2_1",
    "sg13g2_xnor2_1",
    "sg13g2_mux2_1",
    "sg13g2_buf_1",
    "sg13g2_buf_4",
    "sg13g2_dfrbp_1",
)
SPARE_PREFIX = "spare_"
INVERTER = "sg13g2_inv_1"
NEW_NET_PREFIX = "eco_net_"
PATCH_MODULE = "eco_patch"


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # one value token, as some files end the line without a semicolon
            if position + 2 >= count or tokens[position + 2] in ("{", "}", ";", "(", ")"):
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                fail(f"{path}: unclosed ( after {token}")
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, args)
        else:
            fail(f"{path}: cannot read the statement at {token!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    return root


# boolean functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|\S")


def parse_function(text, where):
    tokens = FUNCTION_TOKEN.findall(text)
    for token in tokens:
        if not (token[0].isalnum() or token[0] == "_" or token in "()!'*&+|^"):
            fail(f"{where}: cannot read {token!r} in function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{where}: function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def starts_factor(token):
        return token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_")

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif not starts_factor(token):
                return left
            left = ("and", left, exclusive())

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        term = primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def primary():
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                fail(f"{where}: unbalanced parentheses in {text!r}")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token[0].isalpha() or token[0] == "_":
            return ("var", token)
        fail(f"{where}: cannot read {token!r} in function {text!r}")

    if not tokens:
        fail(f"{where}: empty function")
    tree = either()
    if position != len(tokens):
        fail(f"{where}: cannot read function {text!r} after {tokens[position]!r}")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            function_variables(branch, found)
    return found


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    if kind == "not":
        return f"(~{python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


COMPILED = {}
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ZEROS = np.uint64(0)


def compile_function(tree, variables, substitute=None):
    key = (repr(tree), tuple(variables), tuple(sorted((substitute or {}).items())))
    if key not in COMPILED:
        names = {name: f"v{number}" for number, name in enumerate(variables)}
        names.update(substitute or {})
        source = f"lambda {', '.join(names[name] for name in variables)}: {python_expression(tree, names)}"
        COMPILED[key] = eval(source, {"ONES": ONES, "ZEROS": ZEROS})
    return COMPILED[key]


def constant_value(tree):
    return tree[1] if tree[0] == "const" else None


# cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.data_pin = None
        self.states = ()
        self.next_state = None
        self.buses = {}

    def pins(self):
        return set(self.inputs) | set(self.outputs)


class Library:
    def __init__(self, paths):
        self.groups = {}
        self.bus_types = {}
        self.cells = {}
        for path in paths:
            root = parse_liberty(path)
            libraries = root.children("library")
            if not libraries:
                fail(f"{path}: no library group")
            for library in libraries:
                for group in library.children("type"):
                    if group.args:
                        self.bus_types[group.args[0]] = group.attributes
                for group in library.children("cell"):
                    if group.args:
                        self.groups.setdefault(group.args[0], (path, group))

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.groups:
            fail(f"cell {name} is in no Liberty file given")
        path, group = self.groups[name]
        cell = self.read_cell(name, group, f"{os.path.basename(path)}: cell {name}")
        self.cells[name] = cell
        return cell

    def bus_bits(self, bus, where):
        type_name = bus.attributes.get("bus_type")
        attributes = self.bus_types.get(type_name)
        if attributes is None:
            fail(f"{where}: bus {bus.args[0]} has unknown bus_type {type_name}")
        first = int(attributes.get("bit_from", "0"))
        last = int(attributes.get("bit_to", "0"))
        step = -1 if first > last else 1
        return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]

    def read_cell(self, name, group, where):
        cell = Cell(name)
        functions = {}
        declared = []
        for pin in group.children("pin"):
            declared.extend((pin_name, pin.attributes) for pin_name in pin.args)
        for bus in group.children("bus"):
            bits = self.bus_bits(bus, where)
            cell.buses[bus.args[0]] = bits
            nested = bus.children("pin")
            direction = bus.attributes.get("direction") or (nested[0].attributes.get("direction") if nested else None)
            declared.extend((bit, {"direction": direction}) for bit in bits)
        for pin_name, attributes in declared:
            direction = attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                fail(f"{where}: pin {pin_name} has no readable direction")
            if direction == "internal":
                continue
            if attributes.get("clock") == "true":
                cell.clock_pins.add(pin_name)
            kind = attributes.get("nextstate_type", "")
            if kind in ("scan_in", "scan_enable") or attributes.get("signal_type", "").startswith("test_"):
                cell.scan_pins.add(pin_name)
            if kind == "data":
                cell.data_pin = pin_name
            if direction == "output":
                if "function" in attributes:
                    functions[pin_name] = parse_function(attributes["function"], f"{where} pin {pin_name}")
                elif "state_function" in attributes:
                    functions[pin_name] = "state"
                else:
                    functions[pin_name] = None
            else:
                cell.inputs.append(pin_name)

        storage = group.children("ff") + group.children("latch")
        if group.children("ff_bank") or group.children("latch_bank") or len(storage) > 1:
            fail(f"{where}: banked or multiple storage groups are not read")
        if storage:
            state = storage[0]
            cell.kind = state.kind
            cell.states = tuple(state.args)
            key = "next_state" if state.kind == "ff" else "data_in"
            if key not in state.attributes:
                fail(f"{where}: {state.kind} group has no {key}")
            cell.next_state = parse_function(state.attributes[key], f"{where} {key}")
            for attribute in ("clocked_on", "enable"):
                if attribute in state.attributes:
                    clock = parse_function(state.attributes[attribute], f"{where} {attribute}")
                    cell.clock_pins.update(function_variables(clock))
            for attribute in ("clear", "preset"):
                if attribute in state.attributes:
                    parse_function(state.attributes[attribute], f"{where} {attribute}")
            if cell.data_pin is None:
                candidates = [pin for pin in function_variables(cell.next_state) if pin not in cell.scan_pins]
                if len(candidates) != 1:
                    fail(f"{where}: cannot tell the data pin from {state.attributes[key]!r}")
                cell.data_pin = candidates[0]
        elif group.children("statetable"):
            cell.kind = "state"
        elif group.children("memory") or group.attributes.get("is_macro_cell") == "true":
            cell.kind = "macro"

        for pin_name, tree in functions.items():
            if tree is None and cell.kind not in ("macro", "state"):
                fail(f"{where}: output {pin_name} has no function")
            if tree == "state" and cell.kind != "state":
                fail(f"{where}: output {pin_name} has a state function outside a state table")
            if isinstance(tree, tuple):
                allowed = set(cell.inputs) | set(cell.states)
                unknown = [variable for variable in function_variables(tree) if variable not in allowed]
                if unknown:
                    fail(f"{where}: function of {pin_name} names unknown pins {unknown}")
                if cell.kind in ("state", "macro"):
                    tree = None
            cell.outputs[pin_name] = tree
        return cell


# structural verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S
)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def constant_bits(token, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if not match:
        fail(f"{where}: cannot read constant {token}")
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.escaped = set()

    def port_bits(self, direction):
        for name, port_direction in self.ports:
            if port_direction == direction:
                yield from self.expand(name)

    def expand(self, name):
        if name not in self.widths:
            return [name]
        first, last = self.widths[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


class VerilogReader:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.library = library
        self.tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def take(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            fail(f"{self.path}: expected {wanted!r} but read {token!r} (token {self.position})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self, token, netlist):
        if token.startswith("\\"):
            netlist.escaped.add(token[1:])
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            fail(f"{self.path}: expected a name but read {token!r}")
        return token

    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek() and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    fail(f"{self.path}: replication in a concatenation is not read")
                bits.extend(self.expression(netlist))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{self.path}: expected , or }} but read {token!r}")
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token, self.path)
        name = self.name(token, netlist)
        if self.peek() != "[":
            return netlist.expand(name)
        self.take()
        first = int(self.take())
        token = self.take()
        if token == ":":
            last = int(self.take())
            self.expect("]")
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        if token != "]":
            fail(f"{self.path}: cannot read the select of {name}")
        return [f"{name}[{first}]"]

    def read(self):
        netlist = Netlist()
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                if netlist.name is not None:
                    fail(f"{self.path}: more than one module, a flat netlist is expected")
                netlist.name = self.name(self.take(), netlist)
                while (token := self.take()) != ";":
                    if token in DECLARATIONS:
                        fail(f"{self.path}: ports declared in the module header are not read")
            elif token == "endmodule":
                continue
            elif token in DECLARATIONS:
                width = None
                if self.peek() == "[":
                    self.take()
                    first = int(self.take())
                    self.expect(":")
                    last = int(self.take())
                    self.expect("]")
                    width = (first, last)
                while True:
                    name = self.name(self.take(), netlist)
                    if width:
                        netlist.widths[name] = width
                    if token in ("input", "output", "inout"):
                        netlist.ports.append((name, token))
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        fail(f"{self.path}: cannot read the declaration of {name}")
            elif token == "assign":
                left = self.expression(netlist)
                self.expect("=")
                right = self.expression(netlist)
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
            else:
                self.instance(token, netlist)
        if netlist.name is None:
            fail(f"{self.path}: no module")
        return netlist

    def instance(self, master_token, netlist):
        master = self.name(master_token, netlist)
        if self.peek() == "#":
            fail(f"{self.path}: parameters on {master} are not read")
        instance = self.name(self.take(), netlist)
        cell = self.library.cell(master)
        pins = {}
        self.expect("(")
        if self.peek() == ")":
            self.take()
        else:
            while True:
                if self.take() != ".":
                    fail(f"{self.path}: {instance} connects by position")
                pin = self.take()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression(netlist)
                self.expect(")")
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if bits and len(bits) != len(names):
                        fail(f"{self.path}: {instance} connects {len(bits)} bits to bus {pin} of {len(names)}")
                    for bit, net in zip(names, bits):
                        pins[bit] = net
                else:
                    if pin not in cell.pins():
                        fail(f"{self.path}: {instance} ({master}) has no pin {pin}")
                    if len(bits) > 1:
                        fail(f"{self.path}: {instance} connects {len(bits)} bits to pin {pin}")
                    pins[pin] = bits[0] if bits else None
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    fail(f"{self.path}: cannot read the connections of {instance}")
        self.expect(";")
        if instance in netlist.instances:
            fail(f"{self.path}: instance {instance} appears twice")
        netlist.instances[instance] = [master, pins]


def read_verilog(path, library):
    return VerilogReader(path, library).read()


def def_name(name, escaped):
    if name in escaped:
        return re.sub(r"([\[\]/\\])", r"\\\1", name)
    return name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# placement

ROW_HEIGHT_UM = 3.78
SPARE_WIDTHS_UM = {
    "sg13g2_nand2_1": 1.92,
    "sg13g2_nor2_1": 1.92,
    "sg13g2_inv_1": 1.44,
    "sg13g2_a21oi_1": 2.4,
    "sg13g2_o21ai_1": 2.4,
    "sg13g2_xor2_1": 3.84,
    "sg13g2_xnor2_1": 3.84,
    "sg13g2_mux2_1": 4.8,
    "sg13g2_buf_1": 1.92,
    "sg13g2_buf_4": 3.84,
    "sg13g2_dfrbp_1": 13.92,
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
        if not sizes:
            fail(f"{path}: no MACRO with a SIZE")
    return sizes


def cell_size(master, sizes):
    if sizes and master in sizes:
        return sizes[master]
    if master in SPARE_WIDTHS_UM:
        return SPARE_WIDTHS_UM[master], ROW_HEIGHT_UM
    return None


def read_def(path, sizes=None, unsized=None):
    units = 1000.0
    places = {}
    sections_done = set()
    statement = []
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                if len(sections_done) == 2:
                    break
                continue
            if stripped.startswith("END "):
                sections_done.add(section)
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: cannot read {text[:80]!r}")
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                continue
            point = (int(match.group(1)) / units, int(match.group(2)) / units)
            if section == "components":
                size = cell_size(words[2], sizes)
                if size is None:
                    if unsized is not None:
                        unsized[words[2]] = unsized.get(words[2], 0) + 1
                else:
                    width, height = size[::-1] if match.group(3) in ("E", "W", "FE", "FW") else size
                    point = (point[0] + width / 2, point[1] + height / 2)
                places[("inst", unescape(words[1]))] = point
            else:
                places[("port", unescape(words[1]))] = point
    if sections_done != {"components", "pins"}:
        fail(f"{path}: no COMPONENTS or PINS section")
    return places


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# simulation model

SUPPORT_WORDS = 16
EXACT_INPUTS = 20

# words cycle through one-probabilities of 1/2, 1/2, 1/4, 3/4, 1/8, 7/8 and on to 1/32, 31/32, the same for every
# variable in a word, so that wide OR and AND terms also toggle
BIAS_SCHEDULE = ((0, 0), (0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1))


def random_words(seed, key, words):
    depth = max(level for level, _ in BIAS_SCHEDULE) + 1
    digest = hashlib.shake_256(f"{seed}/{key}".encode()).digest(8 * words * depth)
    uniform = np.frombuffer(digest, dtype=np.uint64).reshape(depth, words)
    low = np.bitwise_and.accumulate(uniform, axis=0)
    high = np.bitwise_or.accumulate(uniform, axis=0)
    columns = np.arange(words)
    levels = np.array([BIAS_SCHEDULE[word % len(BIAS_SCHEDULE)][0] for word in range(words)])
    polarity = np.array([BIAS_SCHEDULE[word % len(BIAS_SCHEDULE)][1] for word in range(words)], bool)
    return np.where(polarity, high[levels, columns], low[levels, columns])


def enumeration(count):
    patterns = 1 << count
    words = max(1, patterns // 64)
    index = np.arange(words * 64, dtype=np.uint64) % np.uint64(patterns)
    rows = []
    for bit in range(count):
        bits = ((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)
        rows.append(np.packbits(bits, bitorder="little").view(np.uint64))
    return rows, words


def support_position(key):
    digest = hashlib.blake2b(repr(key).encode(), digest_size=8).digest()
    return int.from_bytes(digest, "little") % (64 * SUPPORT_WORDS)


def is_flat(row):
    return not row.any() or not (~row).any()


def is_spare(name, master):
    return name.startswith(SPARE_PREFIX) and master in SPARE_MASTERS


def is_spare_tie(name):
    return re.fullmatch(re.escape(SPARE_PREFIX) + r".+_tie_\d+", name) is not None


def is_spare_tie_net(name):
    return name is not None and is_spare_tie(name[:-4]) and name.endswith("_net")


class Design:
    def __init__(self, netlist, library, holds=None, ignore_ports=()):
        self.netlist = netlist
        self.library = library
        self.index = {}
        self.names = []
        self.driver = {}
        self.free = {}
        self.constant = {}
        self.held = {}
        self.points = {}
        self.clock_points = set()
        self.scan_checks = []
        self.loads = {}
        self.spare_nets = set()
        self.parent = {}
        self.support_memo = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.read_ports(holds or {}, set(ignore_ports))
        items = []
        for instance, (master, pins) in netlist.instances.items():
            self.read_instance(instance, master, pins, items)
        self.order = self.sort(items)
        self.producer = {output: inputs for _, inputs, output in self.order}
        self.free_key = {number: key for key, number in self.free.items()}

    def canonical(self, name):
        root = name
        while root in self.parent:
            root = self.parent[root]
        while name in self.parent and self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, left, right):
        left_root, right_root = self.canonical(left), self.canonical(right)
        if left_root == right_root:
            return
        if left_root.startswith("1'b") and right_root.startswith("1'b"):
            fail(f"{self.netlist.name}: an assign ties {left} to two constants")
        if left_root.startswith("1'b"):
            self.parent[right_root] = left_root
        else:
            self.parent[left_root] = right_root

    def net(self, name):
        name = self.canonical(name)
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
            if name in ("1'b0", "1'b1"):
                self.drive(number, ("const", int(name[-1])))
                self.constant[number] = int(name[-1])
        return number

    def number(self, name):
        return self.index.get(self.canonical(name))

    def drive(self, number, source):
        if number in self.driver and self.driver[number] != source:
            fail(f"{self.netlist.name}: net {self.names[number]} has two drivers")
        self.driver[number] = source

    def load(self, number):
        self.loads[number] = self.loads.get(number, 0) + 1

    def read_ports(self, holds, ignore_ports):
        inputs = list(self.netlist.port_bits("input"))
        outputs = list(self.netlist.port_bits("output"))
        if list(self.netlist.port_bits("inout")):
            fail(f"{self.netlist.name}: inout ports are not read")
        for name in holds:
            if name not in inputs and not any(bit.startswith(name + "[") for bit in inputs):
                fail(f"{self.netlist.name}: held input {name} is no input port")
        for name in ignore_ports:
            if name not in outputs and not any(bit.startswith(name + "[") for bit in outputs):
                fail(f"{self.netlist.name}: ignored output {name} is no output port")
        for bit in inputs:
            number = self.net(bit)
            self.drive(number, ("port", bit))
            held = holds.get(bit, holds.get(bit.split("[")[0]))
            if held is None:
                self.free[("port", bit)] = number
            else:
                self.held[number] = held
        for bit in outputs:
            number = self.net(bit)
            self.load(number)
            if bit not in ignore_ports and bit.split("[")[0] not in ignore_ports:
                self.points[("port", "", bit)] = number

    def read_instance(self, instance, master, pins, items):
        cell = self.library.cell(master)
        spare = is_spare(instance, master) or is_spare_tie(instance)
        connected = {pin: self.net(name) for pin, name in pins.items() if name is not None}
        for pin in cell.inputs:
            if pin in connected:
                self.load(connected[pin])
        outputs = [(pin, tree) for pin, tree in cell.outputs.items() if pin in connected]

        if cell.kind == "comb":
            for pin, tree in outputs:
                output = connected[pin]
                self.drive(output, ("gate", instance, pin))
                value = constant_value(tree)
                if value is not None:
                    self.constant[output] = value
                variables = function_variables(tree)
                missing = [variable for variable in variables if variable not in connected]
                if missing:
                    fail(f"{self.netlist.name}: {instance} ({master}) has unconnected inputs {missing}")
                items.append((compile_function(tree, variables), [connected[v] for v in variables], output))
        elif cell.kind in ("ff", "latch"):
            state = self.net(f"{instance} (state)")
            self.drive(state, ("state", instance))
            self.free[("state", instance)] = state
            substitute = {cell.states[0]: "v0"}
            if len(cell.states) > 1:
                substitute[cell.states[1]] = "(~v0)"
            for pin, tree in outputs:
                if any(variable not in cell.states for variable in function_variables(tree)):
                    fail(f"{self.netlist.name}: output {pin} of {master} reads inputs directly")
                self.drive(connected[pin], ("storage", instance, pin))
                items.append((compile_function(tree, [cell.states[0]], substitute), [state], connected[pin]))
            if cell.scan_pins and not spare:
                variables = function_variables(cell.next_state)
                if any(variable not in connected for variable in variables):
                    fail(f"{self.netlist.name}: {instance} has unconnected scan or data pins")
                self.scan_checks.append((instance, compile_function(cell.next_state, variables),
                                         [connected[v] for v in variables], connected[cell.data_pin]))
        else:
            for pin, _ in outputs:
                self.drive(connected[pin], ("free", instance, pin))
                self.free[("pin", instance, pin)] = connected[pin]

        if spare:
            self.spare_nets.update(connected[pin] for pin, _ in outputs)
            return
        if cell.kind == "comb":
            return
        for pin in cell.inputs:
            if pin in cell.scan_pins:
                continue
            if pin not in connected:
                fail(f"{self.netlist.name}: input {pin} of {instance} ({master}) is unconnected")
            self.points[("pin", instance, pin)] = connected[pin]
            if pin in cell.clock_pins:
                self.clock_points.add(("pin", instance, pin))

    def sort(self, items):
        produced = {output for _, _, output in items}
        users = {}
        waiting = []
        for position, (_, inputs, _) in enumerate(items):
            count = 0
            for number in inputs:
                if number not in self.driver:
                    fail(f"{self.netlist.name}: net {self.names[number]} is read but never driven")
                if number in produced:
                    users.setdefault(number, []).append(position)
                    count += 1
            waiting.append(count)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(items[position])
            for user in users.get(items[position][2], ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(items):
            stuck = next(items[position][2] for position, count in enumerate(waiting) if count)
            fail(f"{self.netlist.name}: combinational loop through net {self.names[stuck]}")
        return order

    def simulate(self, words, seed=0, fixed=None):
        values = np.zeros((len(self.names), words), np.uint64)
        for key, number in self.free.items():
            values[number] = fixed[key] if fixed and key in fixed else random_words(seed, key, words)
        for number, value in list(self.held.items()) + list(self.constant.items()):
            values[number] = ONES if value else ZEROS
        for function, inputs, output in self.order:
            values[output] = function(*[values[number] for number in inputs])
        for instance, function, inputs, data in self.scan_checks:
            if not np.array_equal(function(*[values[number] for number in inputs]), values[data]):
                fail(f"{self.netlist.name}: scan flop {instance} does not load its data pin, so scan is not held off "
                     "(give --hold for the scan enable)")
        return values

    def support_bits(self):
        bits = np.zeros((len(self.names), SUPPORT_WORDS), np.uint64)
        for key, number in self.free.items():
            position = support_position(key)
            bits[number, position // 64] |= np.uint64(1) << np.uint64(position % 64)
        for _, inputs, output in self.order:
            if inputs:
                bits[output] = np.bitwise_or.reduce(bits[inputs], axis=0)
        return bits

    def support(self, number):
        memo = self.support_memo
        stack = [(number, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs = self.producer.get(current)
            if inputs is None:
                key = self.free_key.get(current)
                memo[current] = frozenset([key]) if key else frozenset()
            elif expanded:
                memo[current] = frozenset().union(*(memo[member] for member in inputs))
            else:
                stack.append((current, True))
                stack.extend((member, False) for member in inputs if member not in memo)
        return memo[number]

    def cone(self, numbers, boundary=()):
        seen = set()
        stack = list(numbers)
        while stack:
            current = stack.pop()
            if current not in seen:
                seen.add(current)
                if current not in boundary:
                    stack.extend(self.producer.get(current, ()))
        return seen

    def evaluate_cone(self, numbers, fixed, words, boundary=None):
        boundary = boundary or {}
        nets = self.cone(numbers, boundary)
        values = {}
        for number in nets:
            if number in boundary:
                values[number] = boundary[number]
                continue
            if number in self.producer:
                continue
            key = self.free_key.get(number)
            if key is not None and key in fixed:
                values[number] = fixed[key]
            elif number in self.held or number in self.constant:
                value = self.held.get(number, self.constant.get(number))
                values[number] = np.full(words, ONES if value else ZEROS)
            else:
                fail(f"{self.netlist.name}: the cone of {self.names[numbers[0]]} reads net {self.names[number]}")
        for function, inputs, output in self.order:
            if output in nets and output not in boundary:
                result = function(*[values[number] for number in inputs])
                values[output] = result if np.ndim(result) else np.full(words, result)
        return values

    def unconnected_outputs(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin in self.library.cell(master).outputs:
            name = pins.get(pin)
            if name is not None and self.loads.get(self.number(name), 0):
                return False
        return True


def gate_inputs(design, instance, pin):
    master, pins = design.netlist.instances[instance]
    tree = design.library.cell(master).outputs[pin]
    return [design.number(pins[variable]) for variable in function_variables(tree)]


# compare

def point_label(key):
    kind, instance, pin = key
    return pin if kind == "port" else f"{instance}/{pin}"


def compare(base, new, base_values, new_values, base_support, new_support):
    shared = sorted(set(base.points) & set(new.points))
    base_rows = [base.points[key] for key in shared]
    new_rows = [new.points[key] for key in shared]
    value_differs = np.any(base_values[base_rows] != new_values[new_rows], axis=1)
    support_differs = np.any(base_support[base_rows] != new_support[new_rows], axis=1)
    differing = {}
    for position, key in enumerate(shared):
        if value_differs[position]:
            differing[key] = "value"
        elif support_differs[position]:
            differing[key] = "support"
    only_base = sorted(set(base.points) - set(new.points))
    only_new = sorted(set(new.points) - set(base.points))
    return differing, only_base, only_new


# patch search

class Patch:
    def __init__(self):
        self.cuts = {}
        self.gates = []
        self.outputs = {}
        self.visited = set()


def driver_place(design, number, places):
    source = design.driver.get(number)
    if source is None or source[0] == "const":
        return None
    if source[0] == "port":
        return places.get(("port", source[1]))
    return places.get(("inst", source[1]))


def point_place(key, places):
    kind, instance, pin = key
    return places.get(("port", pin)) if kind == "port" else places.get(("inst", instance))


def signature_index(base, values):
    index = {}
    for number in range(len(base.names)):
        source = base.driver.get(number)
        if source is None or source[0] in ("const", "state"):
            continue
        if number in base.spare_nets or number in base.constant:
            continue
        row = values[number]
        if not is_flat(row):
            index.setdefault(row.tobytes(), []).append(number)
    return index


MAX_FANOUT = 8


def choose_cut(base, new, number, row, index, places, anchor):
    if number in new.constant:
        return ("const", new.constant[number])
    if is_flat(row):
        source = new.driver.get(number)
        if source and source[0] == "port":
            base_number = base.number(source[1])
            if base_number is not None and base.driver.get(base_number) == source:
                return ("net", base_number, False)
        return None
    wanted = new.support(number)
    for inverted, lookup in ((False, row), (True, ~row)):
        candidates = index.get(lookup.tobytes(), [])

        def distance(candidate):
            place = driver_place(base, candidate, places)
            return manhattan(place, anchor) if place is not None and anchor is not None else float("inf")

        for candidate in sorted(candidates, key=lambda candidate: (distance(candidate), base.names[candidate])):
            # a net at the kit's fanout limit takes no further load
            if base.support(candidate) == wanted and base.loads.get(candidate, 0) < MAX_FANOUT:
                return ("net", candidate, inverted)
    return None


def find_patch(base, new, base_values, new_values, differing, places):
    index = signature_index(base, base_values)
    patch = Patch()
    gates = set()
    for key in differing:
        anchor = point_place(key, places)
        patch.outputs[key] = new.points[key]
        stack = [new.points[key]]
        while stack:
            number = stack.pop()
            if number in patch.visited:
                continue
            patch.visited.add(number)
            cut = choose_cut(base, new, number, new_values[number], index, places, anchor)
            if cut is not None:
                patch.cuts[number] = cut
                continue
            source = new.driver.get(number)
            if source is None or source[0] != "gate":
                fail(f"no net of the base netlist carries {new.names[number]} of the new netlist")
            if (source[1], source[2]) not in gates:
                gates.add((source[1], source[2]))
                patch.gates.append((source[1], source[2], number))
            stack.extend(gate_inputs(new, source[1], source[2]))
    return patch


# patch netlist

def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def build_patch(path, new, patch, differing):
    inputs = {}
    wires = {}
    logic = Netlist()
    logic.name = PATCH_MODULE
    expressions = []

    def wire(number):
        if number not in wires:
            wires[number] = f"n{len(wires)}"
        return wires[number]

    def signal(number):
        cut = patch.cuts.get(number)
        if cut is None:
            return wire(number)
        if cut[0] == "const":
            return f"1'b{cut[1]}"
        if cut[2]:
            return wire(number)
        return inputs.setdefault(cut[1], f"cut{len(inputs)}")

    inverter = new.library.cell(INVERTER)
    inverter_output = next(iter(inverter.outputs))
    for number, cut in sorted(patch.cuts.items()):
        if cut[0] == "net" and cut[2]:
            name = inputs.setdefault(cut[1], f"cut{len(inputs)}")
            logic.instances[f"inverter{len(logic.instances)}"] = [
                INVERTER, {inverter.inputs[0]: name, inverter_output: wire(number)}]
            expressions.append(f"  assign {wire(number)} = ~{name};")
    for position, (instance, pin, output) in enumerate(patch.gates):
        master, pins = new.netlist.instances[instance]
        cell = new.library.cell(master)
        names = {input_pin: signal(new.number(pins[input_pin]))
                 for input_pin in cell.inputs if pins.get(input_pin) is not None}
        logic.instances[f"gate{position}"] = [master, {**names, pin: wire(output)}]
        expressions.append(f"  assign {wire(output)} = {verilog_expression(cell.outputs[pin], names)};")
    outputs = {}
    for position, key in enumerate(differing):
        outputs[key] = f"point{position}"
        logic.assigns.append((outputs[key], signal(patch.outputs[key])))
        expressions.append(f"  assign {outputs[key]} = {signal(patch.outputs[key])};")
    logic.ports = [(name, "input") for name in inputs.values()] + [(name, "output") for name in outputs.values()]

    lines = [f"module {PATCH_MODULE} ({', '.join(name for name, _ in logic.ports)});"]
    lines += [f"  {direction} {name};" for name, direction in logic.ports]
    lines += [f"  wire {name};" for name in wires.values()]
    lines += expressions
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return logic, {name: number for number, name in inputs.items()}, outputs


# mapping onto spare kinds

def run_mapper(template, source, target, folder, log, sdc=None):
    if os.path.exists(target):
        os.remove(target)
    if sdc is None and "{sdc}" in template:
        fail("the mapping command takes {sdc}, which needs --arrivals")
    if sdc is not None and "{sdc}" not in template:
        fail("--arrivals is given but the mapping command has no {sdc} to take the constraints")
    command = template
    for field, value in (("{input}", source), ("{output}", target), ("{dir}", folder), ("{top}", PATCH_MODULE),
                         ("{sdc}", sdc or "")):
        command = command.replace(field, value)
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(f"# {command}\n{result.stdout}")
    if result.returncode != 0:
        fail(f"the mapping command failed with exit {result.returncode}, see {log}")
    if not os.path.exists(target):
        fail(f"the mapping command wrote no {target}")


def read_patch(path, library, cut_ports, output_ports):
    netlist = read_verilog(path, library)
    if netlist.name != PATCH_MODULE:
        fail(f"{path}: module {netlist.name}, expected {PATCH_MODULE}")
    missing = (set(cut_ports) | set(output_ports)) - {name for name, _ in netlist.ports}
    if missing:
        fail(f"{path}: ports {sorted(missing)} are missing")
    return netlist


def check_mapped_kinds(path, netlist, library):
    for instance, (master, _) in netlist.instances.items():
        if master not in SPARE_MASTERS:
            fail(f"{path}: gate {instance} is a {master}, which is no spare kind")
        if library.cell(master).kind != "comb":
            fail(f"{path}: gate {instance} is a {master}, a storage cell in a combinational patch")


def read_arrivals(path, base):
    nets = {}
    required = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "net" and len(words) == 3:
                    number = base.number(words[1])
                    if number is None:
                        fail(f"{path}:{line_number}: net {words[1]} is not in the base netlist")
                    nets[number] = float(words[2])
                    continue
                if words[0] == "point" and len(words) == 4:
                    required[("pin", words[1], words[2])] = float(words[3])
                    continue
            except ValueError:
                pass
            fail(f"{path}:{line_number}: cannot read {line.strip()!r}")
    return nets, required


def write_sdc(path, base, arrivals, cut_ports, output_ports, differing):
    nets, required = arrivals
    missing = [base.names[number] for number in cut_ports.values() if number not in nets]
    if missing:
        fail(f"the arrival file gives no time for cut nets {', '.join(sorted(missing))}")
    missing = [point_label(key) for key in differing if key not in required]
    if missing:
        fail(f"the arrival file gives no required time for points {', '.join(missing)}")
    period = max(required[key] for key in differing)
    lines = [f"create_clock -name eco_virtual -period {period:.4f}"]
    for name, number in sorted(cut_ports.items(), key=lambda item: int(item[0][3:])):
        lines.append(f"set_input_delay -clock eco_virtual {nets[number]:.4f} [get_ports {name}]")
    # a point due before the period gets the difference as output delay
    for key in differing:
        lines.append(f"set_output_delay -clock eco_virtual {period - required[key]:.4f} [get_ports {output_ports[key]}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return period


def write_cuts(path, base, cut_ports, output_ports, differing):
    lines = [f"cut {name} {base.names[number]}" for name, number in sorted(cut_ports.items(), key=lambda item: int(item[0][3:]))]
    lines += [f"point {output_ports[key]} {key[1]} {key[2]}" for key in differing]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare_patches(logic, mapped, cut_ports, words, seed):
    keys = [("port", name) for name in cut_ports]
    if len(keys) <= EXACT_INPUTS:
        rows, width = enumeration(len(keys))
        fixed, exact = dict(zip(keys, rows)), True
    else:
        width = words
        fixed, exact = {key: random_words(seed, key, words) for key in keys}, False
    logic_values = logic.simulate(width, seed, fixed)
    mapped_values = mapped.simulate(width, seed, fixed)
    wrong = [key for key in logic.points
             if not np.array_equal(logic_values[logic.points[key]], mapped_values[mapped.points[key]])]
    return wrong, exact, width * 64 if not exact else 1 << len(keys)


# allocation

REPEATER = "sg13g2_buf_4"
REPEATER_STEP_UM = 200.0
FIRST_REPEATER_UM = 150.0
FIRST_DETOUR_UM = 30.0
CRITICAL_WEIGHT = 4.0


class Edits:
    def __init__(self):
        self.spares = []
        self.new_nets = []
        self.reconnect = []
        self.distances = []
        self.moves = 0
        self.costs = (0.0, 0.0)
        self.repeaters = []
        self.nets = []
        self.gates = []
        self.line = None


def free_spare_table(base, places):
    table = {}
    for instance, (master, _) in base.netlist.instances.items():
        if not is_spare(instance, master) or not base.unconnected_outputs(instance):
            continue
        place = places.get(("inst", instance))
        if place is None:
            fail(f"spare {instance} has no placement in the DEF")
        table.setdefault(master, []).append((instance, place))
    return table


def nearest_tie(base, places, place, value):
    best = None
    for instance, (master, pins) in base.netlist.instances.items():
        if is_spare_tie(instance) or is_spare(instance, master):
            continue
        cell = base.library.cell(master)
        if cell.kind != "comb" or cell.inputs:
            continue
        for pin, tree in cell.outputs.items():
            where = places.get(("inst", instance))
            if constant_value(tree) == value and pins.get(pin) and where is not None:
                distance = manhattan(where, place) if place is not None else 0.0
                if best is None or distance < best[0]:
                    best = (distance, base.canonical(pins[pin]))
    if best is None:
        fail(f"no placed tie cell for constant {value} in the base netlist")
    return best[1]


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def line_distance(point, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    length = dx * dx + dy * dy
    fraction = 0.0 if length == 0 else max(0.0, min(1.0, ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / length))
    return ((point[0] - start[0] - fraction * dx) ** 2 + (point[1] - start[1] - fraction * dy) ** 2) ** 0.5


class Layout:
    def __init__(self, base, mapped, cut_ports, output_ports, places):
        self.base = base
        self.places = places
        self.base_of = {mapped.number(name): number for name, number in cut_ports.items()}
        self.names = dict(enumerate(mapped.names))
        self.gates = {}
        self.order = list(dict.fromkeys(mapped.driver[output][1] for _, _, output in mapped.order
                                        if mapped.driver[output][0] == "gate"))
        for gate in self.order:
            master, pins = mapped.netlist.instances[gate]
            self.gates[gate] = [master, {pin: self.net(mapped, name) for pin, name in pins.items()}]
        self.points = {key: self.net(mapped, port) for key, port in output_ports.items()}
        self.chosen = {}

    @staticmethod
    def net(mapped, name):
        if name is None:
            return None
        number = mapped.number(name)
        canonical = mapped.names[number]
        return canonical if canonical.startswith("1'b") else number

    def new_net(self):
        number = max(self.names) + 1
        self.names[number] = f"repeater_net{number}"
        return number

    def position(self, end):
        if end[0] == "gate":
            return self.chosen[end[1]][1] if end[1] in self.chosen else None
        if end[0] == "point":
            return point_place(end[1], self.places)
        return end[1]

    def nets(self):
        table = {}
        library = self.base.library
        for gate, (master, pins) in self.gates.items():
            cell = library.cell(master)
            for pin, net in pins.items():
                if net is None or isinstance(net, str):
                    continue
                entry = table.setdefault(net, [None, []])
                if pin in cell.outputs:
                    entry[0] = ("gate", gate, pin)
                else:
                    entry[1].append(("gate", gate, pin))
        for key, net in self.points.items():
            if not isinstance(net, str):
                table.setdefault(net, [None, []])[1].append(("point", key))
        for net, entry in table.items():
            if net in self.base_of:
                entry[0] = ("base", driver_place(self.base, self.base_of[net], self.places))
        return table

    def touching(self, table):
        found = {gate: [] for gate in self.gates}
        for net, (driver, loads) in table.items():
            for end in [driver] + loads:
                if end and end[0] == "gate" and net not in found[end[1]]:
                    found[end[1]].append(net)
        return found

    def ends(self, entry):
        return [end for end in [entry[0]] + entry[1] if end is not None]

    def net_cost(self, entry):
        return span([place for place in map(self.position, self.ends(entry)) if place is not None])

    def cone(self, table, starts, forward):
        reached = set(starts)
        stack = list(starts)
        while stack:
            net = stack.pop()
            driver, loads = table.get(net, (None, []))
            ends = loads if forward else [driver] if driver else []
            for end in ends:
                if end[0] != "gate":
                    continue
                master, pins = self.gates[end[1]]
                outputs = self.base.library.cell(master).outputs
                for pin, other in pins.items():
                    if other is None or isinstance(other, str) or other in reached:
                        continue
                    if (pin in outputs) == forward:
                        reached.add(other)
                        stack.append(other)
        return reached


def critical_nets(layout, table, arrivals):
    cuts = [net for net in table if net in layout.base_of]
    if not cuts:
        return set(), None
    point_nets = [net for net in layout.points.values() if not isinstance(net, str)]
    backward = layout.cone(table, point_nets, False)

    def reach(net):
        start = table[net][0][1]
        places = [point_place(key, layout.places) for key, other in layout.points.items()
                  if other in layout.cone(table, [net], True)]
        return max((manhattan(start, place) for place in places if start and place), default=0.0)

    if arrivals:
        latest = max(arrivals[0].get(layout.base_of[net], float("-inf")) for net in cuts)
        critical = [net for net in cuts if arrivals[0].get(layout.base_of[net], float("-inf")) >= latest - 1e-9]
    else:
        farthest = max(reach(net) for net in cuts)
        critical = [net for net in cuts if reach(net) >= farthest - 1e-9]
    nets = layout.cone(table, critical, True) & backward
    first = max(critical, key=lambda net: (reach(net), layout.names[net]))
    forward = layout.cone(table, [first], True)
    ends = [point_place(key, layout.places) for key, net in sorted(layout.points.items()) if net in forward]
    line = (table[first][0][1], ends[0]) if ends and table[first][0][1] is not None else None
    return nets, (first, line)


def greedy(layout, free_spares, table):
    destinations = {}
    for key, net in layout.points.items():
        destinations.setdefault(net, []).append(point_place(key, layout.places))
    library = layout.base.library
    for gate in reversed(layout.order):
        master, pins = layout.gates[gate]
        cell = library.cell(master)
        reach = [place for pin in cell.outputs if pins.get(pin) is not None
                 for place in destinations.get(pins[pin], [])]
        for pin in cell.inputs:
            if pins.get(pin) is not None and not isinstance(pins[pin], str):
                destinations.setdefault(pins[pin], []).extend(reach)

    distances = []
    for gate in layout.order:
        master, pins = layout.gates[gate]
        cell = library.cell(master)
        points = []
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None or isinstance(net, str):
                continue
            place = layout.position(table[net][0]) if table[net][0] else None
            if place is not None:
                points.append(place)
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                points += [place for place in dict.fromkeys(destinations.get(pins[pin], [])) if place is not None]
        if not points:
            fail(f"gate {gate} of the patch has no placed pin to aim at")
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        spare, place = min(free_spares[master], key=lambda spare: (manhattan(spare[1], centre), spare[0]))
        free_spares[master] = [entry for entry in free_spares[master] if entry[0] != spare]
        layout.chosen[gate] = (spare, place)
        distances.append((gate, master, spare, manhattan(place, centre), centre))
    return distances


# a critical net also pays for its length squared, so that its gates split a long path evenly rather than
# leave one weak gate to drive most of it
SQUARE_UM = 200.0


def weighted_cost(layout, table, weights, nets=None):
    total = 0.0
    for net in (table if nets is None else nets):
        cost = layout.net_cost(table[net])
        weight = weights.get(net, 1.0)
        total += weight * (cost + cost * cost / SQUARE_UM if weight > 1.0 else cost)
    return total


def relax(layout, free_spares, table, weights, rounds=100):
    touching = layout.touching(table)
    moves = 0
    for _ in range(rounds):
        moved = False
        for gate in layout.order:
            master = layout.gates[gate][0]
            current = layout.chosen[gate]
            candidates = [(None, spare) for spare in free_spares[master]]
            candidates += [(other, layout.chosen[other]) for other in layout.order
                           if other != gate and layout.gates[other][0] == master]
            best = (None, current)
            best_gain = 1e-6
            for other, spare in candidates:
                nets = set(touching[gate]) | (set(touching[other]) if other else set())
                before = weighted_cost(layout, table, weights, nets)
                layout.chosen[gate] = spare
                if other:
                    layout.chosen[other] = current
                gain = before - weighted_cost(layout, table, weights, nets)
                layout.chosen[gate] = current
                if other:
                    layout.chosen[other] = spare
                if gain > best_gain:
                    best_gain, best = gain, (other, spare)
            other, spare = best
            if spare == current:
                continue
            layout.chosen[gate] = spare
            if other:
                layout.chosen[other] = current
            else:
                free_spares[master] = [entry for entry in free_spares[master] if entry != spare] + [current]
            moves += 1
            moved = True
        if not moved:
            break
    return moves


def add_repeaters(layout, free_spares, table, threshold, first=()):
    added = []
    # the critical path's nets take the repeaters first, the others longest first
    for net in sorted(table, key=lambda net: (net not in first, -layout.net_cost(table[net]), layout.names[net])):
        driver, loads = table[net]
        start = layout.position(driver) if driver else None
        placed = [(end, layout.position(end)) for end in loads]
        placed = [(end, place) for end, place in placed if place is not None]
        if start is None or not placed:
            continue
        far = max(placed, key=lambda item: manhattan(start, item[1]))[1]
        length = manhattan(start, far)
        if length <= (threshold * 0.6 if net in first else threshold):
            continue
        count = max(1, int(np.ceil(length / REPEATER_STEP_UM)) - 1)
        chain = []
        tap = start
        for step in range(count):
            remaining = count - step

            # the repeater must bring the signal closer to the far load, and the stages stay even
            def stage(entry):
                return (max(manhattan(tap, entry[1]), manhattan(entry[1], far) / remaining), entry[0])

            slack_um = FIRST_DETOUR_UM if step == 0 else 0.0
            usable = [entry for entry in free_spares.get(REPEATER, [])
                      if manhattan(entry[1], far) < manhattan(tap, far) + slack_um]
            # the drivers are weak: the first repeater stands close to its driver and takes the long wire,
            # or there is none
            if step == 0:
                usable = [entry for entry in usable if manhattan(entry[1], start) <= FIRST_REPEATER_UM]
            if not usable:
                break
            if step == 0:
                spare = min(usable, key=lambda entry: (manhattan(entry[1], start), entry[0]))
            else:
                spare = min(usable, key=stage)
            free_spares[REPEATER] = [entry for entry in free_spares[REPEATER] if entry != spare]
            chain.append(spare)
            tap = spare[1]
        if not chain:
            added.append((net, length, None))
            continue
        cell = layout.base.library.cell(REPEATER)
        input_pin, output_pin = cell.inputs[0], next(iter(cell.outputs))
        taps = [start] + [place for _, place in chain]
        attach = {}
        for end, place in placed:
            attach.setdefault(min(range(len(taps)), key=lambda tap: (manhattan(taps[tap], place), -tap)), []).append(end)
        while chain and not attach.get(len(chain)):
            free_spares[REPEATER].append(chain.pop())
        if not chain:
            added.append((net, length, None))
            continue
        previous = net
        for position, spare in enumerate(chain, 1):
            output = layout.new_net()
            name = f"repeater{len(layout.gates)}"
            layout.gates[name] = [REPEATER, {input_pin: previous, output_pin: output}]
            layout.chosen[name] = spare
            for end in attach.get(position, []):
                if end[0] == "gate":
                    layout.gates[end[1]][1][end[2]] = output
                else:
                    layout.points[end[1]] = output
            previous = output
            added.append((net, length, (name, spare[0], spare[1])))
    return added


def build_edits(layout, edits):
    base = layout.base
    library = base.library
    existing = set(base.index)
    new_net = {}

    def net_for(number):
        if number in layout.base_of:
            return base.names[layout.base_of[number]]
        if number not in new_net:
            name = f"{NEW_NET_PREFIX}{len(new_net)}"
            while name in existing:
                name += "_"
            new_net[number] = name
            edits.new_nets.append(name)
        return new_net[number]

    for gate, (master, pins) in layout.gates.items():
        cell = library.cell(master)
        spare, place = layout.chosen[gate]
        spare_pins = base.netlist.instances[spare][1]
        connections = []
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None or net == "1'b0":
                connections.append((pin, spare_pins.get(pin)))
            elif net == "1'b1":
                connections.append((pin, nearest_tie(base, layout.places, place, 1)))
            else:
                connections.append((pin, net_for(net)))
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                connections.append((pin, net_for(pins[pin])))
        edits.spares.append((spare, master, connections))

    for key, net in layout.points.items():
        if isinstance(net, str):
            target = nearest_tie(base, layout.places, point_place(key, layout.places), int(net[-1]))
        else:
            target = net_for(net)
        _, instance, pin = key
        edits.reconnect.append((instance, pin, base.netlist.instances[instance][1][pin], target))
    return net_for


def allocate(base, mapped, cut_ports, output_ports, places, free_spares, arrivals=None, repeat_um=None,
             critical_weight=CRITICAL_WEIGHT):
    layout = Layout(base, mapped, cut_ports, output_ports, places)
    needed = {}
    for gate in layout.order:
        master = layout.gates[gate][0]
        needed[master] = needed.get(master, 0) + 1
    short = [f"{master} needs {count}, {len(free_spares.get(master, []))} free"
             for master, count in sorted(needed.items()) if count > len(free_spares.get(master, []))]
    if short:
        fail("not enough free spares: " + ", ".join(short))

    edits = Edits()
    table = layout.nets()
    critical, line = critical_nets(layout, table, arrivals)
    weights = {net: critical_weight for net in critical}
    edits.distances = greedy(layout, free_spares, table)
    greedy_cost = weighted_cost(layout, table, weights)
    edits.moves = relax(layout, free_spares, table, weights)
    edits.costs = (greedy_cost, weighted_cost(layout, table, weights))
    edits.greedy = {gate: spare for gate, master, spare, _, _ in edits.distances}

    if repeat_um is not None:
        edits.repeaters = add_repeaters(layout, free_spares, table, repeat_um, critical)
        table = layout.nets()
        critical = layout.cone(table, [net for net in critical if net in layout.base_of], True) & \
            layout.cone(table, [net for net in layout.points.values() if not isinstance(net, str)], False)
        # the gates settle again around the repeaters
        weights = {net: critical_weight for net in critical}
        edits.moves += relax(layout, free_spares, table, weights)
    net_for = build_edits(layout, edits)
    edits.repeaters = [(net_for(net), length, repeater) for net, length, repeater in edits.repeaters]

    for net, entry in sorted(table.items(), key=lambda item: net_for(item[0])):
        start = layout.position(entry[0]) if entry[0] else None
        loads = [place for place in map(layout.position, entry[1]) if place is not None]
        star = sum(manhattan(start, place) for place in loads) if start else 0.0
        farthest = max((manhattan(start, place) for place in loads), default=0.0) if start else 0.0
        driver = entry[0][1] if entry[0] and entry[0][0] == "gate" else "base"
        loads = [end[1] if end[0] == "gate" else point_label(end[1]) for end in entry[1]]
        edits.nets.append((net_for(net), driver, loads, star, farthest, net in critical))
    edits.line = (net_for(line[0]), line[1]) if line and line[1] else None
    for gate, (master, _) in layout.gates.items():
        spare, place = layout.chosen[gate]
        away = line_distance(place, *line[1]) if line and line[1] else None
        edits.gates.append((gate, master, spare, place, away, edits.greedy.get(gate)))
    return edits


# self-check

def apply_edits(netlist, library, edits):
    changed = Netlist()
    changed.name = netlist.name
    changed.ports = netlist.ports
    changed.widths = netlist.widths
    changed.escaped = netlist.escaped
    changed.assigns = netlist.assigns
    changed.instances = dict(netlist.instances)
    for spare, master, connections in edits.spares:
        if spare not in changed.instances or changed.instances[spare][0] != master:
            fail(f"an edit names {spare} as a {master}, which the base netlist does not hold")
        pins = dict(changed.instances[spare][1])
        cell = library.cell(master)
        for pin, net in connections:
            if pin in cell.outputs and pins.get(pin) is not None:
                fail(f"spare {spare} drives {pins[pin]} already")
            if pin in cell.inputs and pins.get(pin) != net and not is_spare_tie_net(pins.get(pin)):
                fail(f"spare {spare} pin {pin} is on {pins.get(pin)}, not on a spare tie")
            pins[pin] = net
        changed.instances[spare] = [master, pins]
    for instance, pin, old, new in edits.reconnect:
        if instance not in changed.instances:
            fail(f"an edit names unknown instance {instance}")
        master, pins = changed.instances[instance]
        if pins.get(pin) != old:
            fail(f"the edit of {instance}/{pin} expects net {old} but finds {pins.get(pin)}")
        pins = dict(pins)
        pins[pin] = new
        changed.instances[instance] = [master, pins]
    return changed


def exhaustive_equal(first, first_number, second, second_number, inverted=False):
    support = sorted(first.support(first_number) | second.support(second_number))
    if len(support) > EXACT_INPUTS:
        return None
    rows, words = enumeration(len(support))
    fixed = dict(zip(support, rows))
    first_row = first.evaluate_cone([first_number], fixed, words)[first_number]
    second_row = second.evaluate_cone([second_number], fixed, words)[second_number]
    return bool(np.array_equal(first_row, ~second_row if inverted else second_row))


def touched_pins(edits, differing):
    allowed = {(instance, pin) for _, instance, pin in differing}
    return [f"{instance}/{pin}" for instance, pin, _, _ in edits.reconnect if (instance, pin) not in allowed]


def local_check(base, patched, logic, cut_ports, output_ports, differing, words, seed):
    names = sorted(cut_ports, key=lambda name: int(name[3:]))
    if len(names) <= EXACT_INPUTS:
        rows, width = enumeration(len(names))
    else:
        width = words
        rows = [random_words(seed, ("port", name), words) for name in names]
    logic_values = logic.simulate(width, seed, {("port", name): row for name, row in zip(names, rows)})
    boundary = {}
    for name, row in zip(names, rows):
        number = patched.number(base.names[cut_ports[name]])
        if number is None:
            fail(f"cut net {base.names[cut_ports[name]]} is missing from the patched netlist")
        boundary[number] = row
    wrong = {}
    for key in differing:
        number = patched.points[key]
        try:
            value = patched.evaluate_cone([number], {}, width, boundary)[number]
        except EcoError as error:
            wrong[key] = str(error)
            continue
        if not np.array_equal(value, logic_values[logic.points[("port", "", output_ports[key])]]):
            wrong[key] = "differs from the patch logic"
    return wrong, len(names) <= EXACT_INPUTS, width * 64 if len(names) > EXACT_INPUTS else 1 << len(names)


def self_check(base, new, logic, edits, patch, cut_ports, output_ports, differing, holds, ignore_ports, words, seed):
    lines = []
    stray = touched_pins(edits, differing)
    if stray:
        lines.append(f"edits touch pins that are neither spare pins nor patched points: {', '.join(stray[:10])}")
    patched = Design(apply_edits(base.netlist, base.library, edits), base.library, holds, ignore_ports)

    local, exact, patterns = local_check(base, patched, logic, cut_ports, output_ports, differing, words, seed)
    lines.append(f"patched cones cut at the {len(cut_ports)} cut nets against the patch logic: "
                 f"{len(differing) - len(local)} of {len(differing)} equal over "
                 f"{'every one of ' if exact else ''}{patterns} values of the cut nets")
    lines += [f"  {point_label(key)}: {reason}" for key, reason in sorted(local.items())]

    patched_values = patched.simulate(words, seed)
    new_values = new.simulate(words, seed)
    wrong, only_base, only_new = compare(patched, new, patched_values, new_values,
                                         patched.support_bits(), new.support_bits())
    lines += [f"simulation and support: {len(set(patched.points) & set(new.points))} compare points, "
             f"{words * 64} patterns, seed {seed}, {len(wrong)} differ, "
             f"{len(only_base) + len(only_new)} in one netlist only"]
    lines += [f"  {point_label(key)} ({reason})" for key, reason in sorted(wrong.items())[:50]]

    proved = 0
    for key in differing:
        if patched.support(patched.points[key]) != new.support(new.points[key]):
            wrong[key] = "exact support"
        result = exhaustive_equal(patched, patched.points[key], new, new.points[key])
        if result is False:
            wrong[key] = "all input values"
        proved += result is True
    lines.append(f"patched points: {len(differing)}, exact supports compared, {proved} checked over every value "
                 f"of their support (at most {EXACT_INPUTS} variables)")

    cut_total = cut_proved = 0
    for number, cut in sorted(patch.cuts.items()):
        if cut[0] != "net":
            continue
        cut_total += 1
        result = exhaustive_equal(base, cut[1], new, number, cut[2])
        if result is False:
            wrong[("cut", "", new.names[number])] = "all input values"
            lines.append(f"  cut {base.names[cut[1]]} is not {new.names[number]}")
        cut_proved += result is True
    lines.append(f"cut nets: {cut_total}, {cut_proved} checked over every value of their support, "
                 "the rest matched by simulation and exact support")
    passed = not wrong and not only_base and not only_new and not local and not stray
    return passed, lines


# output

def tcl_word(text):
    if text is None:
        return "{}"
    if "{" in text or "}" in text:
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}" if re.search(r"[\s$\[\]\\;\"]", text) else text


def write_edits(path, base, edits):
    def name(text):
        return tcl_word(None if text is None else def_name(text, base.netlist.escaped))

    lines = ["set eco_spares {"]
    for spare, master, connections in edits.spares:
        pins = " ".join(f"{pin} {name(net)}" for pin, net in connections)
        lines.append(f"  {{{name(spare)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_new_nets {" + " ".join(tcl_word(net) for net in edits.new_nets) + "}")
    lines.append("set eco_reconnect {")
    for instance, pin, old, new in edits.reconnect:
        lines.append(f"  {{{name(instance)} {tcl_word(pin)} {name(old)} {name(new)}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def count_lines(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return [f"  {master} {count}" for master, count in sorted(counts.items())]


class Report:
    def __init__(self, folder):
        self.path = os.path.join(folder, "report.txt")
        self.lines = []

    def add(self, *lines):
        if not lines:
            return
        self.lines.extend(lines)
        print("\n".join(lines), flush=True)
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def parse_holds(entries):
    holds = {}
    for entry in entries:
        match = re.fullmatch(r"([^=]+)=([01])", entry)
        if not match:
            fail(f"--hold {entry}: expected NAME=0 or NAME=1")
        holds[match.group(1)] = int(match.group(2))
    return holds


def run(arguments):
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("edits.tcl", "patch.v", "patch_logic.v", "eco_netlist_check.txt", "patch.sdc"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))
    report = Report(arguments.out)
    holds = parse_holds(arguments.hold)
    ignore_ports = set(arguments.ignore_port)
    words = arguments.words
    if words < 1:
        fail("--words must be at least 1")

    # read
    library = Library(arguments.liberty)
    base = Design(read_verilog(arguments.base, library), library, holds, ignore_ports)
    new = Design(read_verilog(arguments.new, library), library, holds, ignore_ports)
    if arguments.repeat_um <= 0:
        fail("--repeat-um must be above 0")
    unsized = {}
    places = read_def(arguments.def_file, read_lef_sizes(arguments.lef), unsized)
    report.add(f"base {arguments.base}: {len(base.netlist.instances)} instances, {len(base.names)} nets",
               f"new {arguments.new}: {len(new.netlist.instances)} instances, {len(new.names)} nets")
    if unsized:
        report.add(f"placed by the lower left corner, as no size is known: {sum(unsized.values())} instances of "
                   f"{', '.join(sorted(unsized)[:5])}{' and others' if len(unsized) > 5 else ''}")

    # compare
    base_values = base.simulate(words, arguments.seed)
    new_values = new.simulate(words, arguments.seed)
    differing, only_base, only_new = compare(base, new, base_values, new_values,
                                             base.support_bits(), new.support_bits())
    report.add(f"compare points: {len(set(base.points) & set(new.points))}, {words * 64} patterns, "
               f"seed {arguments.seed}", f"differing points: {len(differing)}")
    report.add(*[f"  {point_label(key)} ({reason})" for key, reason in sorted(differing.items())])
    for title, keys in (("points in the base netlist only", only_base), ("points in the new netlist only", only_new)):
        if keys:
            report.add(f"{title}: {len(keys)}", *[f"  {point_label(key)}" for key in keys[:20]])
    if only_base or only_new:
        fail("the netlists do not have the same registers, clock gates, macros and outputs; "
             "an ECO that adds or removes them is out of scope")
    for title, keys in (("clock pins", [key for key in differing if key in new.clock_points]),
                        ("primary outputs", [key for key in differing if key[0] == "port"])):
        if keys:
            fail(f"{title} differ ({', '.join(point_label(key) for key in keys[:5])}), which this patch cannot change")
    if not differing:
        fail("no point differs, so there is nothing to patch")
    differing = sorted(differing)

    # patch
    patch = find_patch(base, new, base_values, new_values, differing, places)
    logic_path = os.path.join(arguments.out, "patch_logic.v")
    logic_netlist, cut_ports, output_ports = build_patch(logic_path, new, patch, differing)
    report.add(f"cut nets: {len(cut_ports)}")
    for name, number in sorted(cut_ports.items(), key=lambda item: int(item[0][3:])):
        uses = {cut[2] for cut in patch.cuts.values() if cut[0] == "net" and cut[1] == number}
        polarity = "both polarities" if len(uses) == 2 else "inverted" if True in uses else "direct"
        report.add(f"  {name} = {base.names[number]} ({polarity}, {len(base.support(number))} support variables)")
    constants = sum(1 for cut in patch.cuts.values() if cut[0] == "const")
    if constants:
        report.add(f"  constants: {constants}")
    report.add(f"patch gates taken from the new netlist: {len(patch.gates)}",
               *count_lines([new.netlist.instances[instance][0] for instance, _, _ in patch.gates]))

    if arguments.cuts_only:
        write_cuts(arguments.cuts_only, base, cut_ports, output_ports, differing)
        report.add(f"cuts and points written to {arguments.cuts_only}", f"time: {time.time() - start:.1f} s")
        return 0

    # map
    arrivals = None
    sdc_path = None
    if arguments.arrivals:
        arrivals = read_arrivals(arguments.arrivals, base)
        sdc_path = os.path.abspath(os.path.join(arguments.out, "patch.sdc"))
        period = write_sdc(sdc_path, base, arrivals, cut_ports, output_ports, differing)
        report.add(f"mapping constraints {sdc_path}: virtual clock of {period:.3f} ns, cut arrivals "
                   f"{min(arrivals[0][number] for number in cut_ports.values()):.3f} to "
                   f"{max(arrivals[0][number] for number in cut_ports.values()):.3f} ns")
    mapped_path = os.path.join(arguments.out, "patch.v")
    run_mapper(arguments.map_run, os.path.abspath(logic_path), os.path.abspath(mapped_path),
               os.path.abspath(arguments.out), os.path.join(arguments.out, "map.log"), sdc_path)
    logic = Design(logic_netlist, library)
    mapped = Design(read_patch(mapped_path, library, cut_ports, output_ports.values()), library)
    check_mapped_kinds(mapped_path, mapped.netlist, library)
    wrong, exact, patterns = compare_patches(logic, mapped, cut_ports, words, arguments.seed)
    if wrong:
        fail(f"{mapped_path} differs from {logic_path} at {', '.join(point_label(key) for key in wrong)}")
    report.add(f"mapped patch gates: {len(mapped.netlist.instances)}, equal to the patch logic over "
               f"{'every one of ' if exact else ''}{patterns} input values",
               *count_lines([master for master, _ in mapped.netlist.instances.values()]))

    # allocate
    free_spares = free_spare_table(base, places)
    report.add("free spares: " + ", ".join(f"{master} {len(free_spares.get(master, []))}"
                                           for master in SPARE_MASTERS))
    edits = allocate(base, mapped, cut_ports, {key: output_ports[key] for key in differing}, places, free_spares,
                     arrivals=arrivals, repeat_um=arguments.repeat_um, critical_weight=arguments.critical_weight)
    report.add("greedy choice, with the manhattan distance in um to the centre of the pins each gate connects to:")
    report.add(*[f"  {gate} {master} -> {spare} {distance:.1f} (centre {centre[0]:.1f} {centre[1]:.1f})"
                 for gate, master, spare, distance, centre in edits.distances])
    report.add(f"relaxation: {edits.moves} moves, weighted wire {edits.costs[0]:.1f} -> {edits.costs[1]:.1f} um "
               f"(critical nets weighted {arguments.critical_weight:g})")
    if edits.line:
        origin, end = edits.line[1]
        report.add(f"critical line from the driver of {edits.line[0]} ({origin[0]:.1f} {origin[1]:.1f}) "
                   f"to the point ({end[0]:.1f} {end[1]:.1f})")
    report.add("chosen spares (cell centre in um, distance to the critical line):")
    for gate, master, spare, place, away, first in edits.gates:
        moved = "" if first is None or first == spare else f", greedy {first}"
        away_text = "-" if away is None else f"{away:.1f}"
        report.add(f"  {gate} {master} -> {spare} ({place[0]:.1f} {place[1]:.1f}) {away_text}{moved}")
    report.add(f"repeaters (nets longer than {arguments.repeat_um:g} um): {sum(1 for *_, item in edits.repeaters if item)}")
    for net, length, item in edits.repeaters:
        if item is None:
            report.add(f"  {net} {length:.1f} um: no free {REPEATER} left")
        else:
            report.add(f"  {net} {length:.1f} um: {item[0]} -> {item[1]} ({item[2][0]:.1f} {item[2][1]:.1f})")
    report.add("patch nets (driver -> loads: star and driver to farthest load manhattan length in um):")
    report.add(*[f"  {net} {driver} -> {' '.join(loads)}: {star:.1f} {farthest:.1f}{' critical' if critical else ''}"
                 for net, driver, loads, star, farthest, critical in edits.nets])
    spare_pins = sum(len(connections) for _, _, connections in edits.spares)
    report.add(f"new nets: {len(edits.new_nets)}, spare pins connected: {spare_pins}, "
               f"patched pins moved: {len(edits.reconnect)}")

    # self-check
    check_seed = arguments.seed + 1
    try:
        passed, lines = self_check(base, new, logic, edits, patch, cut_ports, output_ports, differing,
                                   holds, ignore_ports, words, check_seed)
    except EcoError as error:
        passed, lines = False, [f"the edits cannot be applied: {error}"]
    lines.append("result: PASS" if passed else "result: FAIL")
    with open(os.path.join(arguments.out, "eco_netlist_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report.add("self-check:", *[f"  {line}" for line in lines])
    if not passed:
        fail("the patched base netlist does not match the new netlist")
    write_edits(os.path.join(arguments.out, "edits.tcl"), base, edits)
    report.add(f"time: {time.time() - start:.1f} s")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, given once for each")
    parser.add_argument("--map-run", required=True, help="mapping command with {input}, {output}, {top} and {dir}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=64, help="64-bit words of patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="input held constant, as NAME=0 or NAME=1")
    parser.add_argument("--ignore-port", action="append", default=[], help="output left out of the compare")
    parser.add_argument("--cuts-only", help="write the cut nets and points to this file and stop")
    parser.add_argument("--arrivals", help="net and point times in ns at the slow corner, for the mapping's {sdc}")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for cell sizes, given once for each")
    parser.add_argument("--repeat-um", type=float, default=250.0, help="net length above which repeaters go in")
    parser.add_argument("--critical-weight", type=float, default=CRITICAL_WEIGHT)
    arguments = parser.parse_args(argv)
    try:
        return run(arguments)
    except EcoError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
