"""Sizes the die and core from a synthesized netlist and writes them into the flow settings."""
import argparse
import math
import re
import sys

from settings import lef_sizes, liberty_areas, netlist_masters, read_settings

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# rows start on multiples of the row height from the die origin
MARGIN_Y = 3 * ROW_HEIGHT
MARGIN_X = 24 * SITE_WIDTH


def outline(settings, netlist):
    areas = liberty_areas(settings["LIB_FILES"].split())
    sizes = lef_sizes(settings["ADDITIONAL_LEFS"].split())
    masters = netlist_masters(netlist)
    scan_flop = settings["SCAN_FLOP"]
    flop = scan_flop.replace("sdf", "df")

    cell_area = 0.0
    macro_area = 0.0
    macro_count = 0
    flops = 0
    for master in masters.values():
        if master in sizes:
            width, height = sizes[master]
            macro_area += width * height
            macro_count += 1
        elif master in areas:
            cell_area += areas[master]
            flops += master == flop
        else:
            sys.exit(f"outline: no area for {master}")
    scan_area = cell_area + flops * (areas[scan_flop] - areas[flop])

    utilization = float(settings["CORE_UTILIZATION"]) / 100
    core_need = (scan_area + macro_area) / utilization

    # die 2:1: core width = 2 * (core height + 2 * margin y) - 2 * margin x
    offset = 4 * MARGIN_Y - 2 * MARGIN_X
    height = (-offset + math.sqrt(offset ** 2 + 8 * core_need)) / 4
    rows = math.ceil(height / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * MARGIN_Y
    die_width = 2 * die_height
    core_width = math.floor((die_width - 2 * MARGIN_X) / SITE_WIDTH) * SITE_WIDTH
    core_area = core_width * core_height

    width, height = next(iter(sizes.values()))
    lines = [
        f"# outline from the synthesized netlist at FIR_TAPS = {settings['FIR_TAPS']}, frozen with the RTL (flow/outline.py)",
        f"#   standard cells {cell_area:.0f} um2 in {len(masters) - macro_count} cells, of which {flops} flops",
        f"#     counted as scan flops ({areas[flop]:.2f} -> {areas[scan_flop]:.2f} um2): {scan_area:.0f} um2",
        f"#   macros {macro_count} x {width} x {height} um = {macro_area:.0f} um2",
        f"#   core at least ({scan_area:.0f} + {macro_area:.0f}) / {utilization} = {core_need:.0f} um2",
        f"#   die 2:1 with margins of {MARGIN_X:.2f} um (x) and {MARGIN_Y:.2f} um (y): {rows} rows of {ROW_HEIGHT} um,",
        f"#   core {core_width:.2f} x {core_height:.2f} um""",
        f"#   = {core_area:.0f} um2, utilization {100 * (scan_area + macro_area) / core_area:.2f}%",
        f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}",
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--write", action="store_true", help="replace the outline in the settings file")
    arguments = parser.parse_args()

    block = outline(read_settings(arguments.settings), arguments.netlist)
    if not arguments.write:
        print(block, end="")
        return
    text = open(arguments.settings).read()
    old = re.compile(r"# outline from .*?\nexport DIE_AREA = [^\n]*\n", re.S)
    text = old.sub(lambda match: block, text) if old.search(text) else text.rstrip("\n") + "\n\n" + block
    open(arguments.settings, "w").write(text)


if __name__ == "__main__":
    main()
