"""Cells and power of the power check's runs by class and by unit, and the shape of the clock tree."""
import argparse
import json
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import CORNERS, RUNS, CheckError, Netlist, digest, local_name, owners, read_lef  # noqa: E402

RUN_NAMES = {"idle": "idle", "quarter": "quarter", "workload": "full"}
JUDGED = "slow"
CLOCK_PORT = "clk"
NET_PORTS = {"rst_n": "reset", "scan_en": "scan enable", "test_mode": "test mode"}
# the power check's limits: instances that the netlist lacks, and its instances against its report
LAYOUT_ONLY_SHARE = 0.01
REPORT_TOLERANCE = 0.001
# the power check records its figures to 0.001 mW
RECORD_TOLERANCE_MW = 0.0005 + 1e-6
BROADCAST_PLACES = 2

NET_CLASSES = ("reset", "scan enable", "test mode", "broadcast", "data")
DESIGN_RULE = tuple(f"design-rule buffers, {net_class}" for net_class in NET_CLASSES)
PHYSICAL = ("antenna cells", "fill cells", "decap cells", "tap cells")
CLASSES = ("registers", "clock gates", "clock-tree buffers", "hold buffers", *DESIGN_RULE, "tie cells", "logic",
           "spare cells", *PHYSICAL, "layout-only cells")
MACROS = "SRAM macros"
NAMED_CLASSES = ("registers", "clock gates", "tie cells")
SINKS = ("registers", "clock gates", MACROS)
CROSS_COLUMNS = (("regs", ("registers",)), ("gates", ("clock gates",)), ("clk buf", ("clock-tree buffers",)),
                 ("hold", ("hold buffers",)), ("DR buf", DESIGN_RULE), ("ties", ("tie cells",)),
                 ("logic", ("logic",)), ("spare", ("spare cells",)), ("other", (*PHYSICAL, "layout-only cells")))

UNIT_NAMES = (
    (r"g_channel\[(\d+)\]\.u_packer\.", "channel packer", "channel"),
    (r"g_channel\[(\d+)\]\.u_recursion\.", "focus recursion", "channel"),
    (r"g_channel\[(\d+)\]\.u_stage\.", "channel stage", "channel"),
    (r"g_bank\[(\d+)\]\.u_controller\.", "bank controller", "bank"),
    (r"g_bank\[(\d+)\]\.u_memory\.", "delay memory", "bank"),
    (r"g_bank\[(\d+)\]\.u_sum\.", "bank sum", "bank"),
    (r"g_bank\[(\d+)\]\.u_input\.", "bank line register", "bank"),
    (r"u_bitstream\.", "bitstream input", None),
    (r"u_command\.g_channel_table\[", "channel tables", None),
    (r"u_command\.g_coefficient\[", "FIR coefficients", None),
    (r"u_command\.", "command decoder", None),
    (r"u_line\.", "line control", None),
    (r"u_memtest\.", "memory test port", None),
    (r"u_reset\.", "reset", None),
    (r"u_sum\.", "apodization sum", None),
    (r"u_cic\.", "CIC", None),
    (r"u_halfband\.", "halfband", None),
    (r"u_fir\.", "FIR", None),
)
UNIT_PATTERNS = [(re.compile(pattern), unit, place) for pattern, unit, place in UNIT_NAMES]
GLUE = "top-level glue"
PHYSICAL_UNIT = "physical cells"
LAYOUT_ONLY_UNIT = "layout only"
UNITS = tuple(unit for _, unit, _ in UNIT_NAMES)
UNIT_ORDER = ("bitstream input", "channel packer", "focus recursion", "channel stage", "bank controller",
              "delay memory", "bank line register", "bank sum", "apodization sum", "CIC", "halfband", "FIR", "command decoder",
              "channel tables", "FIR coefficients", "line control", "memory test port", "reset", GLUE)

HOLD_NAME = re.compile(r"hold\d+$")
DESIGN_RULE_NAME = re.compile(r"(wire|split|max_cap|max_length|load_slew|rebuffer|fanout|repeater|output|input)"
                              r"\d+$|.*_input\d*$")
TREE_BUILDER_NAME = re.compile(r"clkbuf_")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\s]+)\s*;')
REPORT_ROW = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


# inputs

def read_record(folder):
    if not os.path.isdir(folder):
        raise CheckError(f"no power folder {folder}: run the power check (make power-ratio) first")
    path = os.path.join(folder, "power_ratio.txt")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing: the power check did not finish in {folder}")
    values = {}
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        key, equals, value = text.partition("=")
        if not equals or not re.fullmatch(r"[a-z0-9_]+", key):
            raise CheckError(f"{path}:{number}: unparsed line: {text[:80]}")
        values[key] = value
    if values.get("result") not in ("PASS", "MISS"):
        raise CheckError(f"{path}: the power check ended with {values.get('result', 'no result')}, "
                         "so its figures are incomplete")
    return path, values


def recorded(values, key, path):
    if key not in values:
        raise CheckError(f"{path}: no {key}")
    return values[key]


def read_ports(path):
    ports = {"input": set(), "output": set(), "inout": set()}
    for direction, high, low, names in PORT.findall(open(path).read()):
        for name in names.replace(",", " ").split():
            if high:
                step = -1 if int(high) >= int(low) else 1
                ports[direction].update(f"{name}[{index}]" for index in range(int(high), int(low) + step, step))
            else:
                ports[direction].add(name)
    return ports


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                classes[macro] = ""
            elif macro and words[:1] == ["CLASS"] and not classes[macro]:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words == ["END", macro]:
                macro = None
    return classes


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        groups = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                groups.append(group)
                argument = argument.strip().strip('"')
                if group == "cell" and len(groups) == 2:
                    cell = cells[argument] = {"pins": {}, "register": False, "gate": False, "filler": False,
                                              "decap": False, "asynchronous": set()}
                elif cell is not None and group == "pin" and (groups[1:] == ["cell", "pin"]
                                                              or groups[1:] == ["cell", "bus", "pin"]):
                    pin = cell["pins"].setdefault(argument, {})
                elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank") and len(groups) == 3:
                    cell["register"] = True
            elif close:
                if not groups:
                    raise CheckError(f"{path}: a brace closes no group")
                closed = groups.pop()
                if closed == "pin":
                    pin = None
                elif closed == "cell" and len(groups) == 1:
                    cell = None
            else:
                value = value.strip('"')
                if pin is not None and groups[-1] == "pin":
                    pin[attribute] = value
                elif cell is not None and len(groups) == 2:
                    if attribute == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif attribute in ("is_filler_cell", "is_decap_cell") and value == "true":
                        cell["filler" if attribute == "is_filler_cell" else "decap"] = True
                elif cell is not None and len(groups) == 3 and groups[2] in ("ff", "latch") \
                        and attribute in ("clear", "preset"):
                    cell["asynchronous"].update(re.findall(r"[A-Za-z_]\w*", value))
        if groups:
            raise CheckError(f"{path}: {len(groups)} groups left open at the end")
        if not cells:
            raise CheckError(f"{path}: no cells read")
    return cells


def read_components(path):
    components = {}
    declared = None
    section = False
    statement = ""
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not section:
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 2 or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                declared = int(words[1])
                section = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        parts = statement.split()
        statement = ""
        if len(parts) < 3 or parts[0] != "-":
            raise CheckError(f"{path}:{number}: unparsed line: {' '.join(parts)[:80]}")
        components[parts[1].replace("\\", "")] = parts[2]
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, the section declares {declared}")
    return components


def read_power_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    groups = {}
    total = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        words = text.split()
        if not text or set(text) == {"-"} or words == ["Group", "Internal", "Switching", "Leakage", "Total"] \
                or words == ["Power", "Power", "Power", "Power", "(Watts)"] \
                or re.fullmatch(r"[\d.]+%(\s+[\d.]+%){2}", text):
            continue
        match = REPORT_ROW.fullmatch(text)
        try:
            figures = [1000.0 * float(value) for value in match.groups()[1:]] if match else None
        except ValueError:
            figures = None
        if figures is None:
            raise CheckError(f"{path}:{number}: unparsed line: {text[:80]}")
        if match.group(1) == "Total":
            total = figures
        else:
            groups[match.group(1)] = figures
    if total is None:
        raise CheckError(f"{path}: no Total line")
    added = sum(figures[3] for figures in groups.values())
    if abs(added - total[3]) > REPORT_TOLERANCE * total[3]:
        raise CheckError(f"{path}: the groups add up to {added:.4f} mW, the Total line says {total[3]:.4f} mW")
    return groups, total


def read_instances(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    # the same unescaping as the power check, which reads these names
    text = re.sub(r'\\(?=[^"\\/bfnrtu])', "", open(path).read())
    try:
        items = json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: unreadable JSON ({error})")
    if not isinstance(items, list) or not items:
        raise CheckError(f"{path}: no list of instances")
    power = {}
    for item in items:
        try:
            name = item["name"].replace("\\", "")
            figures = tuple(1000.0 * float(item[key]) for key in ("internal", "switching", "leakage", "total"))
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError(f"{path}: unreadable instance entry {str(item)[:80]}")
        if name in power:
            raise CheckError(f"{path}: {name} is listed twice")
        if not math.isclose(sum(figures[:3]), figures[3], rel_tol=1e-6, abs_tol=1e-12):
            raise CheckError(f"{path}: {name}: internal, switching and leakage do not add up to its total")
        power[name] = figures
    return power


# classes

def cell_kind(info):
    if info["filler"]:
        return "fill"
    if info["decap"]:
        return "decap"
    if info["gate"]:
        return "gate"
    if info["register"]:
        return "register"
    inputs = [name for name, pin in info["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in info["pins"].values() if pin.get("direction") == "output"]
    if len(outputs) == 1:
        function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
        if not inputs and function in ("0", "1"):
            return "tie"
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


def master_kind(master, lef_classes, liberty, blocks):
    if master not in lef_classes:
        raise CheckError(f"unknown cell master {master}: no LEF")
    lef_class = lef_classes[master]
    info = liberty.get(master)
    if master in blocks or lef_class.startswith("BLOCK"):
        if info is None:
            raise CheckError(f"unknown cell master {master}: a macro with no Liberty")
        return "macro"
    if lef_class == "CORE SPACER" or info and (info["filler"] or info["decap"]):
        return "decap" if (info and info["decap"]) or "decap" in master else "fill"
    if lef_class in ("CORE WELLTAP", "ENDCAP") or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class == "CORE ANTENNACELL":
        return "antenna"
    if info is None:
        raise CheckError(f"unknown cell master {master}: no Liberty")
    return cell_kind(info)


def named_unit(name, prefix=""):
    local = local_name(name, prefix)
    if local is None:
        return None
    for pattern, unit, place in UNIT_PATTERNS:
        match = pattern.match(local)
        if match:
            return unit, f"{place} {match.group(1)}" if place else None
    path = local.split(".")[:-1]
    depth = next((index + 1 for index, level in enumerate(path) if level.startswith("u_")), len(path))
    return re.sub(r"\[\d+\]", "", ".".join(path[:depth])), None


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """Class, unit and bank-or-spine part of every instance, and the clock tree."""

    def __init__(self, netlist, ports, outputs, blocks, lef_classes, liberty, components, prefix=""):
        self.netlist = netlist
        self.prefix = prefix
        self.liberty = liberty
        self.outputs = outputs
        missing = sorted(name for name in netlist.cells if name not in components)
        if missing:
            raise CheckError(f"{len(missing)} netlist instances are not in the layout, e.g. {missing[0]}")
        masters = set(netlist.cells.values()) | set(components.values())
        self.kinds = {master: master_kind(master, lef_classes, liberty, blocks) for master in sorted(masters)}
        self.kind = {name: self.kinds[master] for name, master in netlist.cells.items()}

        self.drivers = {name: (None, name) for name in ports["input"] | ports["inout"]}
        self.loads = defaultdict(list)
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs[netlist.cells[name]]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.clock_tree()
        self.part = owners(netlist, outputs, prefix)
        self.spine_source = {}
        self.units()
        # a scope that the names do not start with would leave every unit unnamed
        if not {unit for unit, _ in self.unit.values()} & set(UNITS):
            raise CheckError(f"no instance names a unit below the core's scope '{prefix}'")
        self.classes()

        self.key = {}
        for name, master in components.items():
            if name in netlist.cells:
                part = "macro" if self.kind[name] == "macro" else self.part[name]
                self.key[name] = (self.cell_class[name], self.unit[name][0], part)
            elif self.kinds[master] in ("antenna", "fill", "decap", "tap"):
                self.key[name] = (f"{self.kinds[master]} cells", PHYSICAL_UNIT, "spine")
            else:
                self.key[name] = ("layout-only cells", LAYOUT_ONLY_UNIT, "spine")
        self.counts = Counter(self.key.values())
        self.layout_only = len(components) - len(netlist.cells)

    def pin_info(self, name, pin):
        return self.liberty.get(self.netlist.cells[name], {"pins": {}})["pins"].get(base_pin(pin), {})

    def is_clock_pin(self, name, pin):
        return self.pin_info(name, pin).get("clock") == "true"

    def driven(self, name):
        return [net for pin, net in self.netlist.pins[name].items()
                if net is not None and pin in self.outputs[self.netlist.cells[name]]]

    def input_net(self, name):
        info = self.liberty[self.netlist.cells[name]]
        pin = next(pin for pin, values in info["pins"].items() if values.get("direction") == "input")
        return self.netlist.pins[name].get(pin)

    def is_buffer(self, name):
        return self.kind[name] in ("buffer", "inverter")

    # the clock network from the port through buffers, inverters and clock gates
    def clock_tree(self):
        if not self.loads.get(CLOCK_PORT):
            raise CheckError(f"the clock port {CLOCK_PORT} drives nothing in the netlist")
        self.clock_buffers = {}
        self.sinks = defaultdict(list)
        self.clock_strays = []
        pending = [(CLOCK_PORT, 0, 0)]
        while pending:
            net, depth, gates = pending.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind[name]
                if kind in ("buffer", "inverter"):
                    if name not in self.clock_buffers:
                        self.clock_buffers[name] = depth + 1
                        pending += [(output, depth + 1, gates) for output in self.driven(name)]
                elif kind == "gate" and self.is_clock_pin(name, pin):
                    self.sinks["clock gates"].append((depth, gates))
                    pending += [(output, depth, gates + 1) for output in self.driven(name)]
                elif self.is_clock_pin(name, pin):
                    self.sinks[MACROS if kind == "macro" else "registers"].append((depth, gates))
                else:
                    self.clock_strays.append((name, pin))

        # buffers off the port's network whose every load is a clock pin or a clock buffer
        self.off_network = set()
        changed = True
        while changed:
            changed = False
            for name in self.netlist.cells:
                if not self.is_buffer(name) or name in self.clock_buffers:
                    continue
                ends = [load for net in self.driven(name) for load in self.loads.get(net, [])]
                if ends and all(load in self.clock_buffers or self.is_clock_pin(load, pin) for load, pin in ends):
                    self.clock_buffers[name] = None
                    self.off_network.add(name)
                    changed = True

        following = {}
        for name in self.clock_buffers:
            ends = [load for net in self.driven(name) for load, _ in self.loads.get(net, [])]
            if len(ends) == 1 and ends[0] in self.clock_buffers:
                following[name] = ends[0]
        self.chained = len(following)
        targets = set(following.values())
        self.longest_chain = 0
        for start in following:
            if start in targets:
                continue
            length = 1
            current = start
            while current in following:
                current = following[current]
                length += 1
            self.longest_chain = max(self.longest_chain, length)

    # units by name; cells without one go with most of their loads, as the power check's parts do
    def units(self):
        fixed = {}
        for name in self.netlist.cells:
            if self.kind[name] in ("antenna", "fill", "decap", "tap"):
                fixed[name] = (PHYSICAL_UNIT, None)
            else:
                fixed[name] = named_unit(name, self.prefix)
        followers = {}
        for name in self.netlist.cells:
            if fixed[name] is None:
                followers[name] = list(dict.fromkeys(
                    load for net in self.driven(name) for load, _ in self.loads.get(net, [])
                    if fixed.get(load) is None or fixed[load][0] != PHYSICAL_UNIT))

        order = {unit: index for index, unit in enumerate(UNITS)}
        self.unit = {}
        for start in self.netlist.cells:
            if start in self.unit:
                continue
            stack = [start]
            open_names = {start}
            while stack:
                name = stack[-1]
                own = fixed[name]
                following = followers.get(name, [])
                waiting = [load for load in following if load not in self.unit and load not in open_names]
                if not own and waiting:
                    stack.extend(waiting)
                    open_names.update(waiting)
                    continue
                if not own:
                    votes = [self.unit[load] for load in following if load in self.unit]
                    if votes:
                        counts = Counter(unit for unit, _ in votes)
                        unit = min(counts, key=lambda unit: (-counts[unit], order.get(unit, len(order)), unit))
                        places = Counter(place for voted, place in votes if voted == unit and place)
                        place = min(places, key=lambda place: (-places[place], place)) if places else None
                        own = (unit, place)
                    else:
                        own = (GLUE, None)
                self.unit[name] = own
                stack.pop()
                open_names.discard(name)

    def tree_ends(self, net):
        ends = []
        pending = [net]
        seen = set()
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if self.is_buffer(name):
                    if name not in seen:
                        seen.add(name)
                        pending += self.driven(name)
                else:
                    ends.append((name, pin))
        return ends

    def root(self, name):
        seen = set()
        while True:
            seen.add(name)
            net = self.input_net(name)
            driver = self.drivers.get(net)
            if driver is None:
                return ("net", net)
            instance, pin = driver
            if instance is None:
                return ("port", pin)
            if self.is_buffer(instance) and instance not in seen:
                name = instance
                continue
            return ("cell", instance, net)

    # true when no bank or channel register or macro feeds the cell, through any logic
    def from_spine(self, start):
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            if name in self.spine_source:
                stack.pop()
                continue
            kind = self.kind[name]
            if kind in ("register", "gate", "macro"):
                self.spine_source[name] = self.part[name] == "spine"
                stack.pop()
                continue
            sources = [self.drivers[net][0] for pin, net in self.netlist.pins[name].items()
                       if net is not None and pin not in self.outputs[self.netlist.cells[name]]
                       and self.drivers.get(net, (None,))[0] is not None]
            waiting = [source for source in sources if source not in self.spine_source and source not in visiting]
            if waiting:
                visiting.update(waiting)
                stack.extend(waiting)
                continue
            self.spine_source[name] = all(self.spine_source.get(source, True) for source in sources)
            stack.pop()
        return self.spine_source[start]

    # the class of a design-rule buffer comes from the root of its buffer tree and the tree's end loads
    def net_class(self, root, ends):
        if root[0] == "port" and root[1] in NET_PORTS:
            return NET_PORTS[root[1]]
        if root[0] == "cell" and self.unit[root[1]][0] == "reset":
            return "reset"
        asynchronous = sum(1 for name, pin in ends
                           if base_pin(pin) in self.liberty.get(self.netlist.cells[name], {}).get("asynchronous", ()))
        if ends and 2 * asynchronous >= len(ends):
            return "reset"
        if root[0] == "port" or root[0] == "cell" and self.from_spine(root[1]):
            places = {self.unit[name][1] for name, _ in ends if self.unit[name][1]}
            if len(places) >= BROADCAST_PLACES:
                return "broadcast"
        return "data"

    def classes(self):
        self.cell_class = {}
        roots = {}
        for name, kind in self.kind.items():
            # spare cells and their ties, in use or not, by the names that the flow gives them
            if name.startswith("spare_"):
                cell_class = "spare cells"
            elif kind == "macro":
                cell_class = MACROS
            elif kind in ("antenna", "fill", "decap", "tap"):
                cell_class = f"{kind} cells"
            elif kind == "register":
                cell_class = "registers"
            elif kind == "gate":
                cell_class = "clock gates"
            elif kind == "tie":
                cell_class = "tie cells"
            elif name in self.clock_buffers:
                cell_class = "clock-tree buffers"
            elif kind == "buffer" and HOLD_NAME.match(name):
                cell_class = "hold buffers"
            elif kind in ("buffer", "inverter") and DESIGN_RULE_NAME.match(name) \
                    or kind == "buffer" and "." not in name:
                roots.setdefault(self.root(name), []).append(name)
                continue
            else:
                cell_class = "logic"
            self.cell_class[name] = cell_class
        self.trees = Counter()
        for root, names in roots.items():
            ends = self.tree_ends(root[-1]) if root[-1] is not None else []
            net_class = self.net_class(root, ends)
            self.trees[net_class] += 1
            for name in names:
                self.cell_class[name] = f"design-rule buffers, {net_class}"


# power

def tally(design, power, path):
    unknown = sorted(name for name in power if name not in design.key)
    if unknown:
        raise CheckError(f"{path}: {len(unknown)} instances are not in the layout, e.g. {unknown[0]}")
    absent = sorted(name for name in design.netlist.cells if name not in power)
    if absent:
        raise CheckError(f"{path}: {len(absent)} netlist instances have no power, e.g. {absent[0]}")
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    layout_only = 0.0
    for name, figures in power.items():
        entry = sums[design.key[name]]
        for index in range(4):
            entry[index] += figures[index]
        if name not in design.netlist.cells:
            layout_only += figures[3]
    return sums, layout_only


def power_by(sums, select):
    result = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for key, figures in sums.items():
        group = select(*key)
        if group is not None:
            for index in range(4):
                result[group][index] += figures[index]
    return result


def cells_by(counts, select):
    result = Counter()
    for key, number in counts.items():
        group = select(*key)
        if group is not None:
            result[group] += number
    return result


def by_class(cell_class, unit, part):
    return cell_class


def by_unit(cell_class, unit, part):
    return unit if part != "macro" else None


def by_part(cell_class, unit, part):
    return part


def by_kind(cell_class, unit, part):
    return MACROS if part == "macro" else "standard cells"


def check_run(sums, layout_only, report_total, values, record, run, corner, path):
    kinds = power_by(sums, by_kind)
    cells = kinds["standard cells"][3]
    if layout_only > LAYOUT_ONLY_SHARE * cells:
        raise CheckError(f"{path}: instances that the netlist lacks draw {layout_only:.3f} mW, over "
                         f"{100 * LAYOUT_ONLY_SHARE:.0f}% of the cells' power")
    everything = cells + kinds[MACROS][3]
    if abs(everything - report_total) > REPORT_TOLERANCE * report_total:
        raise CheckError(f"{path}: instance power adds up to {everything:.4f} mW, the power report's Total "
                         f"says {report_total:.4f} mW")
    parts = power_by(sums, by_part)
    for name, value in (("cells", cells), ("macro", kinds[MACROS][3]), ("bank", parts["bank"][3]),
                        ("spine", parts["spine"][3])):
        key = f"{corner}_{run}_{name}_mw"
        figure = float(recorded(values, key, record))
        if abs(value - figure) > RECORD_TOLERANCE_MW:
            raise CheckError(f"{path}: {name} power adds up to {value:.4f} mW, the power check recorded "
                             f"{key}={figure:.3f}")
    for name, select in (("classes", by_class), ("units", by_unit)):
        added = sum(figures[3] for group, figures in power_by(sums, select).items() if group != MACROS)
        if not math.isclose(added, cells, rel_tol=1e-9, abs_tol=1e-9):
            raise CheckError(f"{path}: the {name} add up to {added:.4f} mW of {cells:.4f} mW")


# report

def mw(value):
    return f"{value:.3f}" if abs(value) >= 0.0005 else "0.000"


def row(label, cells, width=34, size=10):
    return f"{label:<{width}}" + "".join(f"{cell:>{size}}" for cell in cells)


def class_table(design, results, corner):
    lines = [row("class", ["cells", "idle", "quarter", "full", "internal", "switching", "leakage"]),
             row("", ["", "mW", "mW", "mW", "full mW", "full mW", "full mW"])]
    counts = cells_by(design.counts, by_class)
    kind_counts = cells_by(design.counts, by_kind)
    figures = {run: power_by(results[run, corner][0], by_class) for run in RUNS}
    kind_figures = {run: power_by(results[run, corner][0], by_kind) for run in RUNS}
    for cell_class in CLASSES + ("standard cells", MACROS):
        source, number = (kind_figures, kind_counts[cell_class]) if cell_class in ("standard cells", MACROS) \
            else (figures, counts[cell_class])
        if not number and cell_class in ("decap cells", "tap cells", "layout-only cells"):
            continue
        full = source["workload"][cell_class]
        lines.append(row(cell_class, [f"{number:,}", *(mw(source[run][cell_class][3]) for run in RUNS),
                                      *(mw(value) for value in full[:3])]))
    return lines


def unit_rows(design):
    units = {unit for cell_class, unit, part in design.counts if part != "macro"}
    extra = sorted(units - set(UNIT_ORDER) - {PHYSICAL_UNIT, LAYOUT_ONLY_UNIT})
    return [unit for unit in UNIT_ORDER + tuple(extra) + (PHYSICAL_UNIT, LAYOUT_ONLY_UNIT) if unit in units]


def unit_table(design, results, corner):
    copies = defaultdict(set)
    for name, (unit, place) in design.unit.items():
        if named_unit(name, design.prefix):
            copies[unit].add(place)
    counts = cells_by(design.counts, by_unit)
    registers = cells_by(design.counts, lambda cell_class, unit, part: unit if cell_class == "registers" else None)
    figures = {run: power_by(results[run, corner][0], by_unit) for run in RUNS}
    named = power_by(results["workload", corner][0],
                     lambda cell_class, unit, part: unit if cell_class in NAMED_CLASSES else None)
    lines = [row("unit", ["copies", "cells", "regs", "idle", "quarter", "full", "per copy", "named"], 24, 9),
             row("", ["", "", "", "mW", "mW", "mW", "full mW", "full mW"], 24, 9)]
    for unit in unit_rows(design):
        number = len(copies[unit]) or 1
        lines.append(row(unit, [number if unit in UNITS else "", f"{counts[unit]:,}", f"{registers[unit]:,}",
                                *(mw(figures[run][unit][3]) for run in RUNS),
                                mw(figures["workload"][unit][3] / number), mw(named[unit][3])], 24, 9))
    kind_figures = {run: power_by(results[run, corner][0], by_kind) for run in RUNS}
    lines.append(row("standard cells", ["", f"{cells_by(design.counts, by_kind)['standard cells']:,}",
                                        f"{sum(registers.values()):,}",
                                        *(mw(kind_figures[run]['standard cells'][3]) for run in RUNS), "",
                                        mw(sum(named[unit][3] for unit in named))], 24, 9))

    # the power check counts the instances of its netlist, and charges the layout's own cells to the spine
    netlist_counts = cells_by(design.counts, lambda cell_class, unit, part: part if unit != LAYOUT_ONLY_UNIT
                              and cell_class != "fill cells" else None)
    part_registers = cells_by(design.counts, lambda cell_class, unit, part: part if cell_class == "registers" else None)
    part_figures = {run: power_by(results[run, corner][0], by_part) for run in RUNS}
    for part in ("bank", "spine"):
        lines.append(row(f"{part}, power check", ["", f"{netlist_counts[part]:,}", f"{part_registers[part]:,}",
                                                  *(mw(part_figures[run][part][3]) for run in RUNS)], 24, 9))
    return lines


def cross_tables(design, sums):
    column = {cell_class: label for label, classes in CROSS_COLUMNS for cell_class in classes}

    def select(cell_class, unit, part):
        return (unit, column[cell_class]) if part != "macro" else None

    figures = power_by(sums, select)
    counts = cells_by(design.counts, select)
    labels = [label for label, _ in CROSS_COLUMNS]
    power_lines = [row("unit, full load mW", labels, 24, 9)]
    cell_lines = [row("unit, cells", labels, 24, 9)]
    for unit in unit_rows(design):
        power_lines.append(row(unit, [mw(figures[unit, label][3]) if counts[unit, label] else "-"
                                      for label in labels], 24, 9))
        cell_lines.append(row(unit, [f"{counts[unit, label]:,}" if counts[unit, label] else "-"
                                     for label in labels], 24, 9))
    return power_lines, cell_lines


def clock_lines(design, tree_power):
    buffers = design.clock_buffers
    builder = tree_power["tree builder"][0]
    stray = design.clock_strays[0] if design.clock_strays else None
    lines = [f"clock buffers and inverters      {len(buffers):,} ({builder:,} from the tree builder, "
             f"{len(buffers) - builder:,} placed by the flow script, {len(design.off_network)} off the "
             f"{CLOCK_PORT} network)",
             f"in fanout-1 chains               {design.chained:,} (each drives exactly one load, itself a "
             "clock buffer)",
             f"longest fanout-1 chain           {design.longest_chain} buffers",
             f"clock on other pins              {len(design.clock_strays)}"
             + (f" (e.g. {stray[0]}/{stray[1]})" if stray else ""),
             "",
             row("sink class", ["sinks", "buf min", "buf max", "gate min", "gate max"], 24)]
    for sink in SINKS:
        found = design.sinks.get(sink, [])
        if found:
            depths = [depth for depth, _ in found]
            gates = [levels for _, levels in found]
            lines.append(row(sink, [f"{len(found):,}", min(depths), max(depths), min(gates), max(gates)], 24))
        else:
            lines.append(row(sink, ["0", "-", "-", "-", "-"], 24))
    lines += ["", f"Clock buffer power, full load at the {JUDGED} corner:"]
    for origin, (number, figures) in tree_power.items():
        lines.append(f"  {origin:<14}{number:>6,} cells {mw(figures[3]):>9} mW")
    return lines


def clock_power(design, power):
    groups = {"tree builder": [], "flow script": []}
    for name in design.clock_buffers:
        groups["tree builder" if TREE_BUILDER_NAME.match(name) else "flow script"].append(name)
    return {origin: (len(names), [sum(power[name][index] for name in names) for index in range(4)])
            for origin, names in groups.items()}


def tsv_rows(design, results, tree_power):
    rows = [("section", "unit", "class", "run", "corner", "cells", "internal_mw", "switching_mw", "leakage_mw",
             "total_mw")]
    sections = (("class", lambda cell_class, unit, part: ("all", cell_class)),
                ("unit", lambda cell_class, unit, part: (unit, "all") if part != "macro" else None),
                ("cross", lambda cell_class, unit, part: (unit, cell_class) if part != "macro" else None),
                ("part", lambda cell_class, unit, part: (part, "all")))
    for (run, corner), (sums, _, groups) in results.items():
        for section, select in sections:
            counts = cells_by(design.counts, select)
            for (unit, cell_class), figures in sorted(power_by(sums, select).items()):
                rows.append((section, unit, cell_class, RUN_NAMES[run], corner, counts[unit, cell_class],
                             *(f"{value:.6f}" for value in figures)))
        for group, figures in groups.items():
            rows.append(("report", group, "all", RUN_NAMES[run], corner, "", *(f"{value:.6f}" for value in figures)))
    for origin, (number, figures) in tree_power.items():
        rows.append(("clock", origin, "clock-tree buffers", RUN_NAMES["workload"], JUDGED, number,
                     *(f"{value:.6f}" for value in figures)))
    for sink in SINKS:
        depths = [depth for depth, _ in design.sinks.get(sink, [])] or [""]
        rows += [("clock", f"{sink} sinks", "", "", "", len(design.sinks.get(sink, [])), "", "", "", ""),
                 ("clock", f"{sink} depth min", "", "", "", min(depths), "", "", "", ""),
                 ("clock", f"{sink} depth max", "", "", "", max(depths), "", "", "", "")]
    for label, value in (("clock buffers", len(design.clock_buffers)), ("fanout-1 chained buffers", design.chained),
                         ("longest fanout-1 chain", design.longest_chain)):
        rows.append(("clock", label, "", "", "", value, "", "", "", ""))
    return rows


def report(arguments, values, design, results, tree_power, synthesized):
    cells = sum(1 for kind in design.kind.values() if kind != "macro")
    macros = len(design.kind) - cells
    hold = Counter(re.sub(r"_\d+$", "", design.netlist.cells[name])
                   for name, cell_class in design.cell_class.items() if cell_class == "hold buffers")
    groups = results["workload", JUDGED][2]
    lines = [f"Power and cells of {arguments.netlist} ({values['netlist_sha256']}) on {arguments.def_file} "
             f"({values['layout_sha256']}),",
             f"from the power check in {arguments.power} (result {values['result']}, "
             f"{JUDGED} parasitics {values.get(f'{JUDGED}_parasitics', 'not recorded')}).",
             "Power is in mW, full is the workload run, and the standard-cell and macro totals are the power "
             "check's.",
             f"The netlist holds {cells:,} standard cells and {macros} macros"
             + (f", against {synthesized:,} standard cells after synthesis" if synthesized else "")
             + f", and the layout adds {design.layout_only:,} cells that the netlist lacks.",
             "", f"By class at the {JUDGED} corner", ""]
    lines += class_table(design, results, JUDGED)
    lines += ["",
              "The power report's own groups, full load: "
              + ", ".join(f"{group} {mw(figures[3])}" for group, figures in groups.items() if figures[3]) + " mW.",
              "Hold buffers by cell: " + ", ".join(f"{master} {number:,}" for master, number in hold.most_common())
              + ".",
              "Design-rule buffers take the class of the net at the root of their buffer tree, traced back through "
              "buffers",
              "and inverters. The tree is reset when its root is rst_n or in the reset unit, or when most of its "
              "end loads",
              "are asynchronous clear or preset pins. It is scan enable or test mode when its root is that port. "
              "It is",
              "broadcast when no bank or channel register feeds its root and its end loads lie in "
              f"{BROADCAST_PLACES} or more of",
              "the 32 channels and 8 banks. Every other tree is data. Trees by class: "
              + ", ".join(f"{net_class} {design.trees[net_class]:,}" for net_class in NET_CLASSES) + ".",
              "", "By class at the typical corner", ""]
    lines += class_table(design, results, "typical")
    lines += ["", f"By unit at the {JUDGED} corner", "",
              "Registers, clock gates and tie cells keep their RTL path, and the named column sums them. Every "
              "other cell",
              "(synthesized logic, clock, hold and design-rule buffers) goes to the unit that most of its loads "
              "belong to,",
              "as the power check parts bank and spine, or to top-level glue when it drives ports alone.", ""]
    lines += unit_table(design, results, JUDGED)
    power_lines, cell_lines = cross_tables(design, results["workload", JUDGED][0])
    lines += ["", f"Class by unit, full load at the {JUDGED} corner", ""] + power_lines + [""] + cell_lines
    lines += ["", f"Clock tree from {CLOCK_PORT}", ""] + clock_lines(design, tree_power)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder that the power check wrote")
    parser.add_argument("--netlist", required=True, help="netlist that the power check ran on")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the power check ran on")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the judged corner")
    parser.add_argument("--synthesized", help="synthesized netlist, for its cell count")
    parser.add_argument("--prefix", default="", help="scope of the core in the instance names, as the power check "
                        "took it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    started = time.time()
    text_path = os.path.join(arguments.output, "breakdown.txt")
    table_path = os.path.join(arguments.output, "breakdown.tsv")
    for path in (text_path, table_path):
        if os.path.exists(path):
            os.remove(path)
    try:
        record, values = read_record(arguments.power)
        inputs = [arguments.netlist, arguments.def_file, *arguments.lef, *arguments.liberty]
        inputs += [arguments.synthesized] if arguments.synthesized else []
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")

        # the power check's own inputs, or its figures are stale
        for key, path in (("netlist_sha256", arguments.netlist), ("layout_sha256", arguments.def_file)):
            if digest(path) != recorded(values, key, record):
                raise CheckError(f"{path} is not the file that the power check ran on ({key} {digest(path)}, "
                                 f"recorded {values[key]}): run the power check again")
        names = " ".join(os.path.basename(path) for path in arguments.liberty)
        if names != recorded(values, f"{JUDGED}_liberty", record):
            raise CheckError(f"Liberty {names} is not the power check's {JUDGED} corner "
                             f"({values[f'{JUDGED}_liberty']})")

        netlist = Netlist(arguments.netlist)
        if int(recorded(values, "instances", record)) != len(netlist.cells):
            raise CheckError(f"the netlist has {len(netlist.cells)} instances, the power check counted "
                             f"{values['instances']}")
        outputs, blocks = read_lef(arguments.lef)
        if values.get("prefix", "") != arguments.prefix:
            raise CheckError(f"the power check parted the instances below '{values.get('prefix', '')}', "
                             f"not below '{arguments.prefix}'")
        design = Design(netlist, read_ports(arguments.netlist), outputs, blocks, read_lef_classes(arguments.lef),
                        read_liberty(arguments.liberty), read_components(arguments.def_file), arguments.prefix)

        results = {}
        record_time = os.path.getmtime(record)
        for run in RUNS:
            for corner in CORNERS:
                report_path = os.path.join(arguments.power, f"{run}.{corner}.power.rpt")
                instances = os.path.join(arguments.power, f"{run}.{corner}.instances.json")
                groups, total = read_power_report(report_path)
                power = read_instances(instances)
                for path in (report_path, instances):
                    if os.path.getmtime(path) > record_time + 1:
                        raise CheckError(f"{path} is newer than {record}: a later power check did not finish")
                sums, layout_only = tally(design, power, instances)
                check_run(sums, layout_only, total[3], values, record, run, corner, instances)
                results[run, corner] = (sums, total, groups)
                if (run, corner) == ("workload", JUDGED):
                    tree_power = clock_power(design, power)
        synthesized = None
        if arguments.synthesized:
            synthesized = sum(1 for master in Netlist(arguments.synthesized).cells.values() if master not in blocks)

        lines = report(arguments, values, design, results, tree_power, synthesized)
        rows = tsv_rows(design, results, tree_power)
    except CheckError as error:
        failure = str(error)
    # a fault of this script fails the target as well
    except Exception as error:
        failure = f"{type(error).__name__}: {error}"
    else:
        failure = None
    if failure:
        print(f"error={failure}")
        print("POWER BREAKDOWN ERROR")
        sys.exit(2)

    os.makedirs(arguments.output, exist_ok=True)
    lines += ["", f"Made in {time.time() - started:.0f} s by scripts/power_breakdown.py."]
    open(text_path, "w").write("\n".join(lines) + "\n")
    open(table_path, "w").write("".join("\t".join(str(cell) for cell in line) + "\n" for line in rows))
    print("\n".join(lines))
    print("POWER BREAKDOWN PASS")


if __name__ == "__main__":
    main()
