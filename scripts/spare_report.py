"""Spare cells of a layout: count by kind and region, which are used, how far the standard-cell area is from a
cluster, and a picture of where they sit. Fails on a spare that is missing, not fixed, or a cluster that is
too far from part of the area."""
import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
REGIONS = ("spine", "bank", "west", "east")
REGION_TITLES = {"spine": "spine", "bank": "controllers", "west": "west banks", "east": "east banks"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("spares: no COMPONENTS in %s" % path)
    components = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        status, x, y = (place.group(1), float(place.group(2)) / units, float(place.group(3)) / units) if place else (None, None, None)
        components[name.replace("\\", "")] = (master, status, x, y)
    return die, components


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_plan(path):
    clusters = {}
    for match in re.finditer(r"\{(\w+) (\S+) (\S+) \{((?:\{\w+ \w+ \d+\} ?)+)\}\}", open(path).read()):
        name, _, _, kinds = match.groups()
        members = []
        for kind, master, number in re.findall(r"\{(\w+) (\w+) (\d+)\}", kinds):
            members += [(f"spare_{name}_{kind}_{n}", master) for n in range(int(number))]
        clusters[name] = members
    if not clusters:
        raise SystemExit("spares: no clusters in %s" % path)
    return clusters


def used_spares(netlist):
    """Spares with any output pin connected in the netlist."""
    used = set()
    text = open(netlist).read()
    for match in re.finditer(r"^\s*\w+\s+\\?(spare_\w+)\s*\((.*?)\);", text, re.S | re.M):
        name, pins = match.groups()
        connected = set(re.findall(r"\.(\w+)\s*\(\s*[^\s)]", pins))
        if connected & OUTPUT_PINS:
            used.add(name)
    return used


def region_of(cluster):
    return cluster.split("_")[0].rstrip("0123456789")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


COLOURS = {
    "nand2": (220, 50, 47), "nor2": (203, 75, 22), "inv": (181, 137, 0), "a21oi": (133, 153, 0),
    "o21ai": (42, 161, 152), "xor2": (38, 139, 210), "xnor2": (108, 113, 196), "mux2": (211, 54, 130),
    "buf1": (88, 110, 117), "buf4": (0, 43, 54), "dfrbp": (0, 0, 0), "tie": (160, 160, 160),
}


def picture(path, die, core, macros, spares, used, scale):
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def box(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                row[3 * x:3 * x + 3] = colour

    box(core[0], core[1], core[2], core[3], (238, 238, 230))
    for x0, y0, x1, y1 in macros:
        box(x0, y0, x1, y1, (190, 200, 215))
    for name, (kind, x, y) in spares.items():
        size = 6.0 if name in used else 3.0
        colour = (255, 0, 0) if name in used else COLOURS[kind]
        box(x - size, y - size, x + size, y + size, colour)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the cluster plan that the flow placed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", required=True, help="core box in um")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--netlist", help="final netlist, to count the spares in use")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance from the cell area to a cluster")
    parser.add_argument("--picture")
    parser.add_argument("--step", type=float, default=4.0)
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef)
    plan = read_plan(arguments.plan)
    core = [float(value) for value in arguments.core.split()]
    used = used_spares(arguments.netlist) if arguments.netlist else set()
    errors = []

    centres = {}
    spares = {}
    table = defaultdict(lambda: defaultdict(int))
    used_table = defaultdict(lambda: defaultdict(int))
    for cluster, members in plan.items():
        region = region_of(cluster)
        points = []
        for name, master in members:
            if name not in components:
                errors.append(f"{name}: not in the layout")
                continue
            placed_master, status, x, y = components[name]
            if placed_master != master:
                errors.append(f"{name}: {placed_master}, planned {master}")
            if status != "FIXED":
                errors.append(f"{name}: {status}, not FIXED")
            w, h = sizes.get(placed_master, (0.0, 0.0))
            kind = name[len(f"spare_{cluster}_"):].rsplit("_", 1)[0]
            spares[name] = (kind, x + w / 2, y + h / 2)
            points.append((x + w / 2, y + h / 2))
            table[kind][region] += 1
            if name in used:
                used_table[kind][region] += 1
        if points:
            centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    ties = [name for name in components if re.match(r"spare_\w+_tie_\d+$", name)]
    for name in ties:
        if components[name][1] != "FIXED":
            errors.append(f"{name}: {components[name][1]}, not FIXED")
    extra = [name for name in components if name.startswith("spare_") and name not in spares and name not in ties]
    for name in extra:
        errors.append(f"{name}: not in the plan")
    for name in used:
        if name not in spares:
            errors.append(f"{name}: used but not a planned spare")

    macros = []
    for name, (master, status, x, y) in components.items():
        if master in sizes and sizes[master][0] > 100:
            w, h = sizes[master]
            macros.append((x, y, x + w, y + h))
    if not macros:
        errors.append("no macros found in the layout")

    # the farthest point of the cell area, the macros and their halos aside, from its nearest cluster
    farthest = (0.0, None)
    y = core[1] + arguments.step / 2
    while y < core[3]:
        x = core[0] + arguments.step / 2
        while x < core[2]:
            inside = any(x0 - arguments.halo <= x <= x1 + arguments.halo and y0 - arguments.halo <= y <= y1 + arguments.halo
                         for x0, y0, x1, y1 in macros)
            if not inside and centres:
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
            x += arguments.step
        y += arguments.step
    if not centres:
        errors.append("no clusters placed")
    elif farthest[0] > arguments.reach:
        errors.append("cell area at (%.0f, %.0f) um is %.1f um from the nearest cluster, over %.0f"
                      % (farthest[1][0], farthest[1][1], farthest[0], arguments.reach))

    kinds = sorted(table, key=lambda kind: list(COLOURS).index(kind) if kind in COLOURS else 99)
    print("spare cells by kind and region (used in brackets)")
    print("%-8s" % "kind" + "".join("%13s" % REGION_TITLES[region] for region in REGIONS) + "%10s" % "total")
    for kind in kinds:
        cells = []
        for region in REGIONS:
            text = str(table[kind][region])
            if used:
                text += "(%d)" % used_table[kind][region]
            cells.append("%13s" % text)
        total = sum(table[kind].values())
        total_text = str(total) + ("(%d)" % sum(used_table[kind].values()) if used else "")
        print("%-8s" % kind + "".join(cells) + "%10s" % total_text)
    print("spare cells %d, tie cells %d, clusters %d, used %d" % (len(spares), len(ties), len(centres), len(used & set(spares))))
    print("farthest point of the cell area from a cluster: %.1f um at (%.0f, %.0f)" % (farthest[0], *(farthest[1] or (0, 0))))
    if arguments.picture:
        picture(arguments.picture, die, core, macros, spares, used, 0.5)
    for error in errors[:50]:
        print("ERROR:", error)
    if errors:
        print("spares: %d errors" % len(errors))
        sys.exit(1)


if __name__ == "__main__":
    main()
