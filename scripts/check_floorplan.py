#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from settings import lef_sizes, netlist_masters, numbers, read_settings  # noqa: E402

TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 0.5


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.scale for value in die]
        self.rows = []
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M
        ):
            self.rows.append((int(x) / self.scale, int(y) / self.scale, int(count_x), int(step_x) / self.scale))
        self.components = {}
        self.unplaced = 0
        for block in self.section(text, "COMPONENTS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)\s+(\S+)", block)
            if not name:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block)
            if not place:
                self.unplaced += 1
                continue
            status, x, y, orient = place.groups()
            self.components[name.group(1).replace("\\", "")] = (name.group(2), status, int(x) / self.scale, int(y) / self.scale, orient)
        self.pins = {}
        for block in self.section(text, "PINS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block)
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            use = re.search(r"\+\s+USE\s+(\S+)", block)
            self.pins[name.group(1).replace("\\", "")] = {
                "net": net.group(1) if net else name.group(1),
                "use": use.group(1) if use else "SIGNAL",
                "layers": [layer[0] for layer in layers],
                "place": (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None,
            }
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", self.section(text, "SPECIALNETS")))
        self.nets = {}
        self.wire_layers = set()
        for block in self.section(text, "NETS").split(";")[:-1]:
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            self.nets[name.group(1).replace("\\", "")] = [
                (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
            ]
            self.wire_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", block))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name, text, re.S | re.M)
        return match.group(1) if match else ""


def box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the floorplan")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = Layout(arguments.def_file)
    sizes = lef_sizes([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
    macro_master = settings["MACRO_MASTER"]
    # the core's scope in the instance names, where a wrapper holds it
    prefix = settings.get("INSTANCE_PREFIX", "")
    macro_width, macro_height = sizes[macro_master]
    halo_x, halo_y = numbers(settings["MACRO_PLACE_HALO"])
    check = Check()

    # outline
    die = numbers(settings["DIE_AREA"])
    core = numbers(settings["CORE_AREA"])
    check(all(abs(a - b) < TOLERANCE for a, b in zip(layout.die, die)), f"die {layout.die} is the settings' {die}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width - 2 * die_height) < TOLERANCE, f"die is 2:1 with the long side south ({die_width:.2f} x {die_height:.2f} um)")
    rows_box = (
        min(x for x, y, count, step in layout.rows),
        min(y for x, y, count, step in layout.rows),
        max(x + count * step for x, y, count, step in layout.rows),
        max(y for x, y, count, step in layout.rows) + 3.78,
    )
    check(all(abs(a - b) < 0.5 for a, b in zip(rows_box, core)), f"rows fill the settings' core {core}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization at floorplan: synthesized cells, flops as scan flops, and macros over the core
    masters = netlist_masters(arguments.netlist).values()
    scan_flop = settings["SCAN_FLOP"]
    flop = scan_flop.replace("sdf", "df")
    used = 0.0
    for master in masters:
        width, height = sizes[scan_flop if master == flop else master]
        used += width * height
    utilization = 100 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    frozen_max = settings.get("CORE_UTILIZATION_FROZEN_MAX", "")
    if frozen_max:
        # the outline was derived at the target from the netlist of its RTL freeze and is frozen; a later netlist
        # may fill the same core above the target, up to the settings' ceiling, and never below the target's band
        frozen_max = float(frozen_max)
        check(target - UTILIZATION_TOLERANCE <= utilization <= frozen_max,
              f"utilization at floorplan {utilization:.2f}% on the outline frozen at {target:.0f}%, "
              f"within {target - UTILIZATION_TOLERANCE:.1f}% to {frozen_max:.1f}%")
    else:
        check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
              f"utilization at floorplan {utilization:.2f}% against {target:.0f}%")
    placed = sum(
        sizes[master][0] * sizes[master][1]
        for master, *_ in layout.components.values()
        if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap"))
    )
    print(f"info  utilization as placed {100 * placed / core_area:.2f}%, {len(layout.components)} instances")
    check(layout.unplaced == 0, f"every instance is placed ({layout.unplaced} are not)")

    # macros: rows, orientations, columns, halos
    macros = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master == macro_master:
            bank = re.match(re.escape(prefix) + r"g_bank\[(\d+)\]", name)
            macros[int(bank.group(1)) if bank else name] = (x, y, orient, status, box(x, y, macro_width, macro_height, orient))
    check(sorted(macros) == list(range(8)), f"eight macros found by bank: {sorted(macros)}")
    for bank, (x, y, orient, status, outline) in sorted(macros.items()):
        north = bank % 2 == 0
        wanted = "N" if north else "FS"
        edge = abs(outline[3] - core[3]) < TOLERANCE if north else abs(outline[1] - core[1]) < TOLERANCE
        check(orient == wanted and edge, f"bank {bank}: {orient} at the {'north' if north else 'south'} core edge (wants {wanted})")
        check(status in ("FIXED", "FIRM"), f"bank {bank}: placement {status}")
    for row in (0, 1):
        banks = [bank for bank in sorted(macros) if bank % 2 == row and isinstance(bank, int)]
        xs = [macros[bank][0] for bank in banks]
        check(xs == sorted(xs), f"{'north' if row == 0 else 'south'} row holds banks {banks} west to east")
        if len(xs) == 4:
            check(
                abs(xs[0] - core[0]) < TOLERANCE and abs(xs[3] + macro_width - core[2]) < TOLERANCE,
                f"{'north' if row == 0 else 'south'} row: pairs flush with the west and east core edges",
            )
            check(
                xs[1] - (xs[0] + macro_width) >= 2 * halo_x - TOLERANCE and xs[3] - (xs[2] + macro_width) >= 2 * halo_x - TOLERANCE,
                f"{'north' if row == 0 else 'south'} row: macros of a pair two halos apart",
            )
    keep_outs = [(o[0] - halo_x, o[1] - halo_y, o[2] + halo_x, o[3] + halo_y) for *_, o in macros.values()]
    intruders = [
        name
        for name, (master, status, x, y, orient) in layout.components.items()
        if master != macro_master and master in sizes
        and any(overlaps(box(x, y, *sizes[master], orient), keep_out) for keep_out in keep_outs)
    ]
    check(not intruders, f"no cell inside a macro or its halo of {halo_x} x {halo_y} um ({len(intruders)}: {intruders[:3]})")
    rows_in = [row for row in layout.rows if any(overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + 3.78), keep_out) for keep_out in keep_outs)]
    check(not rows_in, f"no row inside a keep-out ({len(rows_in)})")

    # pins: south edge, inside the window between the south pairs
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    south = sorted((macros[bank][4] for bank in (1, 3, 5, 7) if bank in macros), key=lambda outline: outline[0])
    if len(south) == 4:
        window = (south[1][2] + halo_x, south[2][0] - halo_x)
        outside = [name for name, pin in signal_pins.items() if not pin["place"] or not window[0] <= pin["place"][0] <= window[1]]
        check(not outside, f"every port inside the window {window[0]:.2f} to {window[1]:.2f} um ({outside[:3]})")
    off_edge = [name for name, pin in signal_pins.items() if not pin["place"] or pin["place"][1] > die[1] + 1.0]
    check(not off_edge, f"every port on the south edge ({off_edge[:3]})")
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layers"] != [settings["IO_PLACER_V"]]]
    check(not wrong_layer, f"every port on {settings['IO_PLACER_V']} ({wrong_layer[:3]})")
    order = [signal_pins.get(f"bs_data[{bit}]", {}).get("place") for bit in range(32)]
    check(all(order) and all(a[0] < b[0] for a, b in zip(order, order[1:])), "bs_data in element order west to east")
    clock = signal_pins.get("clk", {}).get("place")
    check(clock is not None and len(south) == 4 and abs(clock[0] - sum(window) / 2) < 2.0, "clk at the centre of the window")

    # layers: signals up to TopMetal1, TopMetal2 left to the chip grid, supply pins on TopMetal1
    check(settings["MIN_ROUTING_LAYER"] == "Metal1" and settings["MAX_ROUTING_LAYER"] == "TopMetal1", "routing layers Metal1 to TopMetal1")
    used_layers = layout.special_layers | layout.wire_layers | {layer for pin in layout.pins.values() for layer in pin["layers"]}
    check("TopMetal2" not in used_layers, f"nothing on TopMetal2 (layers in use: {sorted(used_layers)})")
    supply = [pin for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")]
    check(supply and all(set(pin["layers"]) == {"TopMetal1"} for pin in supply), f"supply pins on TopMetal1 ({len(supply)})")

    # scan chains, traced through buffers from scan_in[i] to scan_out[i]
    loads = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    def following(net, port):
        """The flop whose SCD, or the port, that a net reaches through buffers alone."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if (instance, pin) == ("PIN", port):
                    return "PIN"
                if pin == "SCD":
                    return instance
                master = layout.components.get(instance, ("",))[0]
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append(net_of.get((instance, "X"), ""))
        return None

    lengths = []
    for chain in range(int(settings.get("SCAN_CHAINS", 8))):
        net = layout.pins.get(f"scan_in[{chain}]", {}).get("net", "").replace("\\", "")
        port = f"scan_out[{chain}]"
        flops = []
        reached = None
        while net and len(flops) <= len(layout.components):
            reached = following(net, port)
            if reached in (None, "PIN"):
                break
            flops.append(reached)
            net = net_of.get((reached, "Q"), "")
        check(reached == "PIN" and flops, f"chain {chain}: scan_in[{chain}] to {port} through {len(flops)} flops")
        if flops:
            last = flops[-1]
            data = net_of.get((last, "D"), "")
            tied = any(layout.components.get(instance, ("",))[0].startswith("sg13g2_tie") for instance, pin in loads.get(data, []))
            check(not (last.startswith(prefix + "u_reset.") and tied), f"chain {chain} does not end on the reset synchronizer's first stage ({last})")
        lengths.append(len(flops))
    flops_total = sum(1 for master, *_ in layout.components.values() if master.startswith("sg13g2_sdfrbpq"))
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths within one flop: {lengths}")
    check(sum(lengths) == flops_total, f"chains hold every scan flop ({sum(lengths)} of {flops_total})")
    # spare flip-flops stay out of the chains, with their clock tied off, until a change uses one
    plain = [name for name, (master, *_) in layout.components.items() if re.match(r"sg13g2_df", master)]
    spares = [name for name in plain if name.startswith("spare_")]
    check(len(plain) == len(spares), f"no flop without scan but the spares ({len(plain) - len(spares)})")
    tied = [name for name in spares
            if any(layout.components.get(instance, ("",))[0].startswith("sg13g2_tie")
                   for instance, _ in layout.nets.get(net_of.get((name, "CLK"), ""), []))]
    check(len(tied) == len(spares), f"spare flops with the clock on a tie cell ({len(tied)} of {len(spares)})")

    print(f"{check.failures} failed" if check.failures else "floorplan and scan targets met")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
