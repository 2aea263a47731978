"""Counts a synthesized netlist and splits its full-load power between the banks and the spine."""
import argparse
import json
import re
import sys

from settings import lef_sizes, liberty_areas, netlist_masters, read_settings


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def bank_part(name, prefix):
    return re.match(re.escape(prefix) + r"g_(bank|channel)\[", name) is not None


def connections(path):
    """Instance name to {pin: net} for a flat structural netlist."""
    text = open(path).read()
    found = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        found[name.lstrip("\\")] = {pin: net.strip() for pin, net in pins.items()}
    return found


def bank_cells(path, masters, prefix):
    """Names of the cells of the banks: their registers and macros, and the logic that feeds only them."""
    sys.setrecursionlimit(100000)
    pins = connections(path)
    loads = {}
    for name, pin_nets in pins.items():
        for pin, net in pin_nets.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                loads.setdefault(net, []).append(name)
    core = re.escape(prefix)
    named = {name for name in pins if re.match(core + r"g_(bank|channel)\[", name) or re.match(core + r"u_\w+\.", name)}
    owner = {}

    def reach(name, seen):
        if name in owner:
            return owner[name]
        if name in named:
            return bank_part(name, prefix)
        if name in seen:
            return None
        seen.add(name)
        votes = []
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS:
                votes += [reach(load, seen) for load in loads.get(net, [])]
        votes = [vote for vote in votes if vote is not None]
        return sum(votes) * 2 > len(votes) if votes else None

    for name in pins:
        if name not in named:
            owner[name] = bool(reach(name, set()))
    return {name for name in pins if (name in named and bank_part(name, prefix)) or owner.get(name)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power of each instance as JSON")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)

    areas = liberty_areas(settings["LIB_FILES"].split())
    macros = lef_sizes(settings["ADDITIONAL_LEFS"].split())
    masters = netlist_masters(arguments.netlist)
    cells = [master for master in masters.values() if master not in macros]
    buffers = sum(bool(re.match(r"sg13g2_(buf|inv)_", master)) for master in cells)
    ties = sum(master.startswith("sg13g2_tie") for master in cells)
    flops = sum(bool(re.match(r"sg13g2_s?dfrbpq?_", master)) for master in cells)
    gates = sum(master == "sg13g2_slgcp_1" for master in cells)
    area = sum(areas[master] for master in cells)

    power = json.load(open(arguments.power))
    macro_names = {name for name, master in masters.items() if master in macros}
    banks = bank_cells(arguments.netlist, masters, settings.get("INSTANCE_PREFIX", ""))
    bank = rest = 0.0
    for item in power:
        name = item["name"].replace("\\", "")
        if name in macro_names:
            continue
        if name in banks:
            bank += item["total"]
        else:
            rest += item["total"]
    print(
        f"{arguments.label}\t{len(cells)}\t{len(cells) - buffers - ties}\t{flops}\t{gates}\t{area:.0f}"
        f"\t{1000 * (bank + rest):.2f}\t{100 * rest / (bank + rest):.1f}"
    )


if __name__ == "__main__":
    main()
