#!/usr/bin/env python3
"""Holds the hand-off views to the final layout, to each other and to the port budgets of the constraints."""
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from macros import pin_window  # noqa: E402
from pins import PIN_SIZE  # noqa: E402
from settings import read_settings  # noqa: E402

TOLERANCE = 0.001
MODES = ("func", "capture", "shift")
CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unreadable(text)


def read(path):
    need(os.path.isfile(path), f"{path} is missing")
    return open(path).read()


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def info(text):
    print("info  " + text)


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}():;,])|([^\s{}():;,"]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        need(match, f"{path}: can't read the text at '{text[position:position + 40]}'")
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted))
        elif mark:
            tokens.append(("mark", mark))
        elif word:
            tokens.append(("word", word))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read(path), path)
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        need(position < len(tokens), f"{path}: ends early")
        token = tokens[position]
        need((kind is None or token[0] == kind) and (value is None or token[1] == value),
             f"{path}: '{token[1]}' where {value or kind} was expected")
        position += 1
        return token[1]

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def statements(group):
        while peek() != ("mark", "}"):
            kind, name = peek()
            need(kind == "word", f"{path}: '{name}' where a name was expected")
            take()
            if peek() == ("mark", ":"):
                take()
                group.attributes[name] = take()
                if peek() == ("mark", ";"):
                    take()
                continue
            take("mark", "(")
            arguments = []
            while peek() != ("mark", ")"):
                if peek() == ("mark", ","):
                    take()
                    continue
                arguments.append(take())
            take("mark", ")")
            if peek() == ("mark", "{"):
                take()
                child = Group(name, arguments)
                statements(child)
                take("mark", "}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, arguments)
                if peek() == ("mark", ";"):
                    take()

    kind = take("word")
    take("mark", "(")
    arguments = [] if peek() == ("mark", ")") else [take()]
    take("mark", ")")
    take("mark", "{")
    library = Group(kind, arguments)
    statements(library)
    take("mark", "}")
    need(position == len(tokens), f"{path}: text after the library")
    need(library.kind == "library", f"{path}: no library group")
    return library


def numbers(values):
    try:
        return [float(word) for text in values for word in text.split(",") if word.strip()]
    except ValueError as error:
        raise Unreadable(f"table value {error}")


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name(), Group("lu_table_template", []))
        need(group.name() == "scalar" or group.name() in templates, f"table template {group.name()} is not defined")
        variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        indexes = [numbers(group.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}", []))) for n in (1, 2)]
        values = numbers(group.attributes.get("values", []))
        need(values, f"table {group.kind} has no values")
        self.axes = [(variable, index) for variable, index in zip(variables, indexes) if variable]
        columns = len(indexes[1]) if self.axes and len(self.axes) == 2 else 1
        rows = len(indexes[0]) if self.axes else 1
        need(rows * columns == len(values), f"table {group.kind} has {len(values)} values for {rows} x {columns}")
        self.rows = [values[row * columns:(row + 1) * columns] for row in range(rows)]

    def values(self):
        return [value for row in self.rows for value in row]

    def at(self, points):
        """The values at the given points of some axes, one for each point of the axes left free."""
        grid = self.rows
        if len(self.axes) == 2 and self.axes[1][0] in points:
            grid = [[interpolate(self.axes[1][1], row, points[self.axes[1][0]])] for row in grid]
        if self.axes and self.axes[0][0] in points:
            grid = [[interpolate(self.axes[0][1], [row[column] for row in grid], points[self.axes[0][0]])
                     for column in range(len(grid[0]))]]
        return [value for row in grid for value in row]


def interpolate(index, line, at):
    if len(index) == 1:
        return line[0]
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return line[upper - 1] + (line[upper] - line[upper - 1]) * (at - low) / (high - low)


class Liberty:
    def __init__(self, path, design):
        self.path = path
        library = parse_liberty(path)
        self.library = library
        templates = {group.name(): group for group in library.children("lu_table_template")}
        types = {group.name(): group for group in library.children("type")}
        cells = library.children("cell")
        need(len(cells) == 1, f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        need(self.cell.name() == design, f"{path}: cell {self.cell.name()}, not {design}")
        self.pins = {}
        self.buses = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group, templates)
            elif group.kind == "bus":
                kind = types.get(group.attributes.get("bus_type"))
                need(kind, f"{path}: bus {group.name()} has no type")
                width = int(kind.attributes.get("bit_width", 0))
                ends = sorted((int(kind.attributes.get("bit_from", -1)), int(kind.attributes.get("bit_to", -1))))
                self.buses[group.name()] = (width, ends)
                for pin in group.children("pin"):
                    self.add_pin(pin, templates, group.attributes.get("direction"))
        self.supplies = {group.name(): group.attributes.get("pg_type") for group in self.cell.children("pg_pin")}

    def add_pin(self, group, templates, direction=None):
        arcs = []
        for timing in group.children("timing"):
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append({
                "related": timing.attributes.get("related_pin", ""),
                "type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        self.pins[group.name()] = {
            "direction": group.attributes.get("direction", direction),
            "capacitance": float(group.attributes.get("capacitance", "nan")),
            "clock": group.attributes.get("clock") == "true",
            "arcs": arcs,
        }

    def attribute(self, name):
        value = self.library.attributes.get(name, self.cell.attributes.get(name))
        return value[0] if isinstance(value, list) else value

    def arcs(self, pin):
        return self.pins.get(pin, {"arcs": []})["arcs"]

    def constraint(self, pin, kind):
        """Setup or hold against an ideal clock edge, the worst over every data slew in the tables, or None."""
        values = [value for arc in self.arcs(pin) if arc["type"] == kind
                  for name, table in arc["tables"].items() if name.endswith("_constraint")
                  for value in table.at({"related_pin_transition": 0.0})]
        return max(values) if values else None

    def clock_to_output(self, pin, load, early):
        """Clock-to-output from an ideal clock edge into the given load outside the pin: the latest of the late
        arcs, or the earliest of the early ones."""
        if pin not in self.pins:
            return None
        total = load + self.pins[pin]["capacitance"]
        values = []
        for arc in self.arcs(pin):
            if arc["type"] != "rising_edge" or arc["early"] != early:
                continue
            for name in ("cell_rise", "cell_fall"):
                table = arc["tables"].get(name)
                need(table, f"{self.path}: {pin} has no {name}")
                values += table.at({"input_net_transition": 0.0, "total_output_net_capacitance": total})
        if not values:
            return None
        return min(values) if early else max(values)


# lef, def, netlist, technology

def parse_lef(path, design):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "SYMMETRY", "SITE", "SHAPE") \
                or keyword.startswith("ANTENNA"):
            continue
        if keyword == "END":
            name = words[1] if len(words) > 1 else ""
            if pin and name == pin["name"]:
                pin = None
            elif section and not name:
                section = None
            continue
        if keyword == "MACRO":
            need(words[1] == design, f"{where}: macro {words[1]}, not {design}")
            macro["name"] = words[1]
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN"):
            macro[keyword.lower()] = words[1:]
        elif keyword == "SIZE":
            need(len(words) == 4 and words[2] == "BY", f"{where}: can't read SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": [], "direction": None, "use": "SIGNAL"}
            need(words[1] not in macro["pins"], f"{where}: pin {words[1]} twice")
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin:
            section = "port"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section and layer:
            need(len(words) == 5, f"{where}: can't read RECT")
            rect = tuple(float(word) for word in words[1:])
            if section == "port":
                pin["shapes"].append((layer, rect))
            else:
                macro["obstructions"].setdefault(layer, []).append(rect)
        else:
            raise Unreadable(f"{where}: can't read '{line.strip()}'")
    need("name" in macro and "size" in macro, f"{path}: no macro {design} with a size")
    return macro


def parse_def(path):
    die = None
    scale = None
    supplies = {}
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                need(len(values) == 4 and scale, f"{path}: can't read DIEAREA")
                die = tuple(value / scale for value in values)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += line
                if statement.rstrip().endswith(";"):
                    if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                        name = re.search(r"-\s+(\S+)", statement).group(1)
                        origin = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
                        need(origin, f"{path}: supply pin {name} is not placed upright")
                        x, y = int(origin.group(1)), int(origin.group(2))
                        for layer, *corners in re.findall(
                                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                            left, bottom, right, top = (int(value) for value in corners)
                            supplies.setdefault(name, []).append(
                                (layer, ((x + left) / scale, (y + bottom) / scale, (x + right) / scale, (y + top) / scale)))
                    statement = ""
    need(die, f"{path}: no DIEAREA")
    return die, supplies


def netlist_ports(path, design):
    text = read(path)
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\b.*?\);(.*?)\bendmodule", text, re.S)
    need(module, f"{path}: no module {design}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 module.group(1), re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, sorted((int(msb), int(lsb))) if msb else None)
    need(ports, f"{path}: module {design} has no ports")
    return ports


def routing_layers(path):
    layers = []
    name = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name:
            layers.append(name)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    need(layers, f"{path}: no routing layers")
    return layers


def gds_top_cells(path):
    """Structures of a GDS that no other structure places."""
    data = read_bytes(path)
    names, placed = set(), set()
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        need(length >= 4, f"{path}: broken record at byte {position}")
        # STRNAME, SNAME and ENDLIB records
        if kind in (0x06, 0x12):
            (names if kind == 0x06 else placed).add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif kind == 0x04:
            break
        position += length
    need(names, f"{path}: no structures")
    return sorted(names - placed)


def read_bytes(path):
    need(os.path.isfile(path), f"{path} is missing")
    return open(path, "rb").read()


def spef_design(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?\s*$', line)
            if match:
                return match.group(1)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return None


def bits_of(ports):
    """Bit names and directions of netlist ports, and each bus's lowest and highest index."""
    bits = {}
    for name, (direction, ends) in ports.items():
        if ends:
            for bit in range(ends[0], ends[1] + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def bus_ends(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: (min(indexes), max(indexes), len(indexes)) for name, indexes in buses.items()}


# constraints

def sdc_lines(folder, name, depth=0):
    need(depth < 5, f"{name}: sources too deep")
    lines = []
    for number, line in enumerate(read(os.path.join(folder, name)).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        local = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", text)
        if local:
            lines += sdc_lines(folder, local.group(1), depth + 1)
        else:
            lines.append((f"{name}:{number}", text))
    return lines


KNOWN = {"set", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_max_fanout",
         "set_max_transition", "set_case_analysis", "source", "set_driving_cell", "set_load", "set_input_delay",
         "set_output_delay", "set_max_delay", "set_false_path", "set_multicycle_path", "if", "}"}
# values that name no port or budget: inner pins and cells for exceptions, and a clock arrival read from the layout
INNER = re.compile(r"set \w+ (\[(get_pins|get_cells|mean_clock_arrival|at_mean_arrival) .*\]|\$clock_arrival)")


def port_pattern(text):
    """Port names of an SDC pattern, in which only * and ? are wild and brackets stand for bus bits."""
    return [re.compile(re.escape(word).replace(r"\*", ".*").replace(r"\?", ".")) for word in text.strip("{}").split()]


class Mode:
    def __init__(self, path, name):
        self.name = name
        self.values = {}
        self.collections = {}
        self.delays = []
        self.cases = {}
        self.hold_false = set()
        self.clock = None
        self.uncertainty = {}
        self.derates = {}
        self.load = None
        for where, text in sdc_lines(os.path.dirname(path), os.path.basename(path)):
            command = text.split()[0]
            need(command in KNOWN, f"{where}: can't read '{text}'")
            value = re.fullmatch(r"set (\w+) (-?[\d.]+)", text)
            collection = re.fullmatch(r"set (\w+) \[get_ports (\{[^}]*\}|\S+)\]", text)
            clock = re.fullmatch(r"create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", text)
            uncertainty = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", text)
            case = re.fullmatch(r"set_case_analysis ([01]) \[get_ports (\w+)\]", text)
            delay = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$\w+ -(max|min) (\S+) (.+)", text)
            load = re.fullmatch(r"set_load ([\d.]+) \[all_outputs\]", text)
            false_hold = re.fullmatch(r"set_false_path -hold -from \[get_ports (\w+)\]", text)
            derate = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+) -cell_delay", text)
            if value:
                self.values[value.group(1)] = float(value.group(2))
            elif collection:
                self.collections[collection.group(1)] = port_pattern(collection.group(2))
            elif clock:
                self.clock = (clock.group(1), self.number(clock.group(2), where), clock.group(3))
            elif uncertainty:
                self.uncertainty[uncertainty.group(1)] = float(uncertainty.group(2))
            elif case:
                self.cases[case.group(2)] = int(case.group(1))
            elif delay:
                target = delay.group(4)
                ports = re.fullmatch(r"\[get_ports (\{[^}]*\}|\S+)\]", target)
                if target.startswith("$"):
                    need(target[1:] in self.collections, f"{where}: no collection {target}")
                    patterns = self.collections[target[1:]]
                else:
                    need(ports, f"{where}: can't read the ports of '{text}'")
                    patterns = port_pattern(ports.group(1))
                kind = "input" if delay.group(1) == "set_input_delay" else "output"
                self.delays.append((kind, delay.group(2), self.number(delay.group(3), where), patterns))
            elif load:
                self.load = float(load.group(1))
            elif false_hold:
                self.hold_false.add(false_hold.group(1))
            elif derate:
                self.derates[derate.group(1)] = float(derate.group(2))
            elif command == "set" and not INNER.fullmatch(text):
                raise Unreadable(f"{where}: can't read '{text}'")
        need(self.clock and set(self.uncertainty) == {"setup", "hold"} and set(self.derates) == {"early", "late"}
             and self.load is not None, f"{name}: no clock, uncertainty, cell derates or output load")
        need(self.delays, f"{name}: no port delays")

    def number(self, word, where):
        if word.startswith("$"):
            need(word[1:] in self.values, f"{where}: {word} is not set")
            return self.values[word[1:]]
        try:
            return float(word)
        except ValueError:
            raise Unreadable(f"{where}: can't read the value {word}")

    def budget(self, port, kind, side):
        found = [value for delay_kind, delay_side, value, patterns in self.delays
                 if delay_kind == kind and delay_side == side and any(pattern.fullmatch(port) for pattern in patterns)]
        need(len(found) <= 1, f"{self.name}: {port} has {len(found)} {side} {kind} delays")
        return found[0] if found else None

    def period(self):
        return self.clock[1]


def view_arrivals(path):
    text = read(path)
    figures = {corner: re.findall(rf"^set clock_arrival_{corner} ([\d.]+)\s*$", text, re.M) for corner in CORNERS}
    need(all(len(values) == 1 for values in figures.values()), f"{path}: no single clock arrival for each corner")
    return {corner: float(values[0]) for corner, values in figures.items()}, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--modes", nargs=len(MODES), required=True, metavar="MODE=SDC",
                        help="each mode's constraints, as the views were written from them")
    arguments = parser.parse_args()
    check = Check()
    try:
        run(arguments, check)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  can't check the views: {error}")
        sys.exit(2)
    print(f"{check.failures} failed" if check.failures else "views check passed")
    sys.exit(1 if check.failures else 0)


def run(arguments, check):
    settings = read_settings(arguments.settings)
    view = os.path.join(arguments.views, arguments.design)
    die, def_supplies = parse_def(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    lef = parse_lef(view + ".lef", arguments.design)
    libraries = {corner: Liberty(f"{view}_{corner}.lib", arguments.design) for corner in CORNERS}
    ports = netlist_ports(view + ".v", arguments.design)
    sources = dict(item.partition("=")[::2] for item in arguments.modes)
    need(set(sources) == set(MODES),
         f"constraints given for {sorted(sources)}, one file for each of {list(MODES)} needed")
    modes = {mode: Mode(sources[mode], mode) for mode in MODES}
    arrivals = {}
    for mode in MODES:
        arrivals[mode], text = view_arrivals(f"{view}_{mode}.sdc")
        outside = re.findall(r"^\s*(?:source|read_\w+)\b.*$|at_mean_arrival|mean_clock_arrival|::env", text, re.M)
        check(not outside, f"{mode} view constraints read alone ({outside[:2]})")
        budgets = dict(re.findall(r"^set (\w+) (-?[\d.]+)\s*$", text, re.M))
        same = all(abs(float(budgets.get(name, "nan")) - value) < 1e-9 for name, value in modes[mode].values.items())
        check(same, f"{mode} view constraints keep the budgets of the {mode} constraints")
    for name in ("GDS", "SPEF slow", "SPEF fast"):
        suffix = {"GDS": ".gds", "SPEF slow": "_slow.spef", "SPEF fast": "_fast.spef"}[name]
        path = view + suffix
        check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{name} view {path}")
    # the chip's layout and parasitics hold every block by its cell name, so each view names the design alone
    tops = gds_top_cells(view + ".gds")
    check(tops == [arguments.design], f"GDS view has the one top cell {arguments.design} ({tops[:3]})")
    for corner in CORNERS:
        design = spef_design(f"{view}_{corner}.spef")
        check(design == arguments.design, f"SPEF {corner} view is the parasitics of {arguments.design} ({design})")

    # outline
    check(lef.get("class") == ["BLOCK"], f"abstract is a block ({lef.get('class')})")
    check(abs(lef["size"][0] - width) < TOLERANCE and abs(lef["size"][1] - height) < TOLERANCE,
          f"abstract size {lef['size'][0]} x {lef['size'][1]} um is the die's {width} x {height} um")
    check(lef.get("foreign", [None])[1:] in ([], ["0", "0"]) and lef.get("origin", ["0", "0"]) == ["0", "0"],
          "abstract origin at the die's corner")

    # ports of the abstract, both timing views and the netlist
    netlist_bits = bits_of(ports)
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_bits = {name: pin["direction"].lower() for name, pin in lef_signals.items()}
    check(set(lef_bits) == set(netlist_bits),
          f"abstract pins are the netlist's ports ({len(lef_bits)} and {len(netlist_bits)}; "
          f"differ {sorted(set(lef_bits) ^ set(netlist_bits))[:4]})")
    wrong = [name for name in lef_bits if netlist_bits.get(name) != lef_bits[name]]
    check(not wrong, f"abstract pin directions are the netlist's ({wrong[:3]})")
    netlist_buses = {name: (ends[0], ends[1], ends[1] - ends[0] + 1) for name, (_, ends) in ports.items() if ends}
    check(bus_ends(lef_bits) == netlist_buses, f"abstract buses are the netlist's ({len(netlist_buses)} buses)")
    for corner, liberty in libraries.items():
        liberty_bits = {name: pin["direction"] for name, pin in liberty.pins.items()}
        check(set(liberty_bits) == set(netlist_bits),
              f"{corner} timing view pins are the netlist's ports ({len(liberty_bits)}; "
              f"differ {sorted(set(liberty_bits) ^ set(netlist_bits))[:4]})")
        wrong = [name for name in liberty_bits if netlist_bits.get(name) != liberty_bits[name]]
        check(not wrong, f"{corner} timing view pin directions are the netlist's ({wrong[:3]})")
        buses = {name: (ends[0], ends[1], size) for name, (size, ends) in liberty.buses.items()}
        check(buses == netlist_buses and bus_ends(liberty_bits) == netlist_buses,
              f"{corner} timing view buses are the netlist's")
        check(liberty.supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
              f"{corner} timing view supplies VDD and VSS ({liberty.supplies})")
        area = float(liberty.attribute("area") or "nan")
        check(abs(area - width * height) < 0.01, f"{corner} timing view area {area:.2f} um2 is the die's")
        leakage = float(liberty.attribute("cell_leakage_power") or "nan")
        check(leakage > 0, f"{corner} timing view leakage {leakage:.4g} {liberty.attribute('leakage_power_unit')}")
        clock = liberty.pins.get("clk", {})
        check(clock.get("clock") and clock.get("capacitance", 0) > 0,
              f"{corner} timing view: clk is a clock pin of {clock.get('capacitance', 0) * 1000:.1f} fF")

    # each timing view at its own corner, as the settings' libraries name it
    for corner, variable in (("slow", "LIB_FILES"), ("fast", "FAST_LIB_FILES")):
        match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C\.lib", settings[variable].split()[0])
        need(match, f"{variable}: can't read the corner of {settings[variable].split()[0]}")
        voltage = float(f"{match.group(1)}.{match.group(2)}")
        temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
        liberty = libraries[corner]
        seen = (float(liberty.attribute("nom_voltage")), float(liberty.attribute("nom_temperature")))
        check(seen == (voltage, temperature), f"{corner} timing view at {seen[0]} V, {seen[1]} C")

    # pins on the south edge inside the window
    window = pin_window(settings)
    layer = settings["IO_PLACER_V"]
    misplaced = []
    for name, pin in sorted(lef_signals.items()):
        shapes = pin["shapes"]
        ok = len(shapes) == 1 and shapes[0][0] == layer
        if ok:
            left, bottom, right, top = shapes[0][1]
            ok = abs(bottom - die[1]) < TOLERANCE and abs(right - left - PIN_SIZE[0]) < TOLERANCE \
                and abs(top - bottom - PIN_SIZE[1]) < TOLERANCE and window[0] <= left and right <= window[1]
        if not ok:
            misplaced.append(f"{name} {shapes}")
    check(not misplaced, f"every signal pin a {PIN_SIZE[0]} x {PIN_SIZE[1]} um {layer} shape on the south edge "
                         f"inside the window {window[0]:.2f} to {window[1]:.2f} um ({misplaced[:2]})")

    # supplies and obstructions
    layers = routing_layers(arguments.tech_lef)
    used = layers[layers.index(settings["MIN_ROUTING_LAYER"]):layers.index(settings["MAX_ROUTING_LAYER"]) + 1]
    free = layers[layers.index(settings["MAX_ROUTING_LAYER"]) + 1:]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name, {"shapes": [], "use": None})
        shapes = sorted((shape_layer, tuple(round(value, 3) for value in rect)) for shape_layer, rect in pin["shapes"])
        wanted = sorted((shape_layer, tuple(round(value, 3) for value in rect)) for shape_layer, rect in def_supplies.get(name, []))
        check(pin["use"] == use and shapes and shapes == wanted and {shape[0] for shape in shapes} == {settings["MAX_ROUTING_LAYER"]},
              f"{name} is a {use.lower()} pin of {len(shapes)} {settings['MAX_ROUTING_LAYER']} straps, as in the layout ({len(wanted)})")
    covered = [name for name in used if any(rect[0] <= die[0] + TOLERANCE and rect[1] <= die[1] + TOLERANCE
                                            and rect[2] >= die[2] - TOLERANCE and rect[3] >= die[3] - TOLERANCE
                                            for rect in lef["obstructions"].get(name, []))]
    check(covered == used, f"obstructions over the whole block on {used[0]} to {used[-1]} ({covered})")
    on_free = [name for name in free if name in lef["obstructions"]
               or any(shape[0] == name for pin in lef["pins"].values() for shape in pin["shapes"])]
    check(not on_free, f"nothing on {', '.join(free)} ({on_free})")
    info(f"abstract: {len(lef['pins'])} pins ({len(lef_signals)} signal, "
         f"{len(lef['pins']) - len(lef_signals)} supply), obstructions on {len(lef['obstructions'])} layers")

    timing(check, libraries, modes, arrivals, netlist_bits)


def timing(check, libraries, modes, arrivals, bits):
    """Port timing of both views against the budgets, which count from the mean clock arrival at the registers."""
    func = modes["func"]
    clock_port = func.clock[2]
    inputs = sorted(name for name, direction in bits.items() if direction == "input" and name != clock_port)
    outputs = sorted(name for name, direction in bits.items() if direction == "output")
    static = sorted(name for name in inputs if all(name in mode.cases for mode in modes.values()))
    hold_free = sorted(name for name in inputs if all(name in mode.hold_false for mode in modes.values()))

    # a port held by case analysis in every mode is judged in the modes in which it takes another value
    def judged(mode, port):
        if port in static:
            return mode.cases[port] != func.cases[port]
        return port not in mode.cases

    for corner, liberty in libraries.items():
        arrival = float(liberty.attribute("mean_clock_arrival") or "nan")
        check(arrival > 0, f"{corner} timing view: mean clock arrival {arrival:.3f} ns")
        # the constraints' driving cell on clk delays the registers' clock by a few tens of ps
        for mode in MODES:
            check(0 <= arrivals[mode][corner] - arrival < 0.1,
                  f"{corner} {mode} view constraints: mean clock arrival {arrivals[mode][corner]:.3f} ns, "
                  f"the timing view's with the clock driver")
        missing = [name for name in inputs if name not in static and liberty.constraint(name, "setup_rising") is None]
        missing += [name for name in inputs if name not in static + hold_free and liberty.constraint(name, "hold_rising") is None]
        missing += [name for name in outputs if liberty.clock_to_output(name, 0.0, False) is None
                    or liberty.clock_to_output(name, 0.0, True) is None]
        check(not missing, f"{corner} timing view: setup and hold of every input, clock-to-output of every output ({missing[:3]})")
        through = [f"{name} from {arc['related']}" for name in inputs + outputs for arc in liberty.arcs(name)
                   if arc["related"] != clock_port]
        check(not through, f"{corner} timing view: every arc is related to {clock_port} ({through[:3]})")

        for mode in modes.values():
            period = mode.period()
            setup_room = period - mode.uncertainty["setup"]
            worst = {}
            for name in inputs:
                if not judged(mode, name):
                    continue
                setup = liberty.constraint(name, "setup_rising")
                budget = mode.budget(name, "input", "max")
                if setup is not None and budget is not None:
                    worst.setdefault("setup", []).append((setup + budget + arrival - setup_room, name, setup, budget))
                hold = liberty.constraint(name, "hold_rising")
                least = mode.budget(name, "input", "min")
                if hold is not None and least is not None and name not in mode.hold_false:
                    worst.setdefault("hold", []).append((hold + mode.uncertainty["hold"] - arrival - least, name, hold, least))
            # the clock-to-output arcs carry no derates, which the top applies to them as to any cell, while
            # the views' setup and hold hold them already
            for name in outputs:
                if liberty.clock_to_output(name, mode.load, False) is None or liberty.clock_to_output(name, mode.load, True) is None:
                    continue
                late = liberty.clock_to_output(name, mode.load, False) * mode.derates["late"]
                early = liberty.clock_to_output(name, mode.load, True) * mode.derates["early"]
                budget = mode.budget(name, "output", "max")
                least = mode.budget(name, "output", "min")
                if budget is not None:
                    worst.setdefault("output", []).append((late - arrival + budget - setup_room, name, late, budget))
                if least is not None:
                    worst.setdefault("output hold", []).append((arrival + mode.uncertainty["hold"] - least - early, name, early, least))
            for kind in ("setup", "hold", "output", "output hold"):
                need(kind in worst, f"{corner} {mode.name}: no port to judge for {kind}")
                excess, name, value, budget = max(worst[kind])
                failing = [entry[1] for entry in worst[kind] if entry[0] > 1e-9]
                if kind == "setup":
                    text = (f"input setup {value:.3f} ns ({name}) + budget {budget} + mean clock arrival {arrival:.3f} "
                            f"within {period} - {mode.uncertainty['setup']} ns")
                elif kind == "hold":
                    text = (f"input hold {value:.3f} ns ({name}) + {mode.uncertainty['hold']} ns within the mean clock "
                            f"arrival {arrival:.3f} + minimum input delay {budget}")
                elif kind == "output":
                    text = (f"clock-to-output {value:.3f} ns derated ({name}) - mean clock arrival {arrival:.3f} "
                            f"+ budget {budget} within {period} - {mode.uncertainty['setup']} ns")
                else:
                    text = (f"earliest clock-to-output {value:.3f} ns derated ({name}) at least the mean clock arrival "
                            f"{arrival:.3f} + {mode.uncertainty['hold']} ns - minimum output delay {budget}")
                check(not failing, f"{corner} {mode.name}: {text}, margin {-excess:.3f} ns ({len(failing)} fail: {failing[:3]})")

        # the views' own figures, and the budgets counted from the edge at clk instead
        setups = max((value, name) for name in inputs if name not in static
                      for value in [liberty.constraint(name, "setup_rising")] if value is not None)
        holds = max((value, name) for name in inputs if name not in static + hold_free
                    for value in [liberty.constraint(name, "hold_rising")] if value is not None)
        lates = max((value, name) for name in outputs for value in [liberty.clock_to_output(name, func.load, False)]
                    if value is not None)
        earlies = min((value, name) for name in outputs for value in [liberty.clock_to_output(name, func.load, True)]
                      if value is not None)
        tree = {arc["type"]: arc["tables"]["cell_rise"].at({"input_net_transition": 0.0})[0]
                for arc in liberty.arcs(clock_port) if arc["type"].endswith("clock_tree_path")}
        info(f"{corner}: worst input setup {setups[0]:.3f} ns ({setups[1]}), hold {holds[0]:.3f} ns ({holds[1]}), "
             f"clock-to-output {lates[0]:.3f} ns ({lates[1]}), earliest {earlies[0]:.3f} ns ({earlies[1]}), "
             f"into {func.load * 1000:.0f} fF from an ideal clock edge, clock-to-output without derates")
        info(f"{corner}: clock tree {tree.get('min_clock_tree_path', float('nan')):.3f} to "
             f"{tree.get('max_clock_tree_path', float('nan')):.3f} ns without derates, mean register arrival {arrival:.3f} ns")
        room = func.period() - func.uncertainty["setup"]
        worst_in = max((value + func.budget(name, "input", "max"), name) for name in inputs if name not in static
                       for value in [liberty.constraint(name, "setup_rising")] if value is not None)
        worst_out = max((value * func.derates["late"] + func.budget(name, "output", "max"), name) for name in outputs
                        for value in [liberty.clock_to_output(name, func.load, False)] if value is not None)
        info(f"{corner} func counted from the edge at clk: setup + budget {worst_in[0]:.3f} ns ({worst_in[1]}), "
             f"clock-to-output + budget {worst_out[0]:.3f} ns ({worst_out[1]}) against {room:.3f} ns, "
             f"hold + {func.uncertainty['hold']} ns {holds[0] + func.uncertainty['hold']:.3f} ns against 0")

    # the fast view must not carry the slow corner's delays
    slower = [name for name in outputs if None not in (libraries["fast"].clock_to_output(name, func.load, False),
                                                       libraries["slow"].clock_to_output(name, func.load, False))
              and libraries["fast"].clock_to_output(name, func.load, False)
              >= libraries["slow"].clock_to_output(name, func.load, False)]
    check(not slower, f"fast clock-to-output below the slow one for every output ({slower[:3]})")

    info(f"{clock_port}: the clock, judged by its pin, capacitance and mean arrival above")
    for name in static:
        arcs = sum(len(liberty.arcs(name)) for liberty in libraries.values())
        changes = [mode.name for mode in modes.values() if mode.cases[name] != func.cases[name]]
        info(f"{name}: held by case analysis in every mode; {arcs} arcs in the views, judged in {changes}, "
             f"where it takes another value than in func")
    for name in hold_free:
        info(f"{name}: asynchronous, no hold check in the constraints; its release is judged as setup against "
             f"its budget, the max_delay from the pin is not judged here")
    scan = [name for name in inputs + outputs if name.startswith("scan_")]
    info(f"{len(scan)} scan ports: judged against the budgets that each mode gives them "
         f"(func {func.values.get('test_input')} / {func.values.get('test_output')} ns, "
         f"shift {modes['shift'].values.get('test_input')} / {modes['shift'].values.get('test_output')} ns)")


if __name__ == "__main__":
    main()
