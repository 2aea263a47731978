"""Derives the strap pitch of the power grid from the full-load power and writes it into the flow settings."""
import argparse
import math
import re

from settings import lef_sizes, numbers, read_settings

SUPPLY = 1.08
DROP_SHARE = 0.03
RAIL_RESISTANCE = 0.135 / 0.44  # ohm/um, Metal1 rail of 0.44 um
RAIL_PITCH = 7.56  # um of core that one rail of a net feeds
STACK_RESISTANCE = 4 * 20 / 4 + 4.0  # ohm, Via1 to Via4 with four cuts each and one TopVia1
PEAK = 3.0  # densest region over the mean
STRAP_PITCH = 2.28  # TopMetal1 tracks


def grid_block(settings, power_mw):
    core = numbers(settings["CORE_AREA"])
    width, height = lef_sizes(settings["ADDITIONAL_LEFS"].split())[settings["MACRO_MASTER"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_region = core_area - 8 * width * height

    # rail between two straps, fed at both ends, with a via stack at each: i (r s^2 / 8 + R s) = dV
    budget = DROP_SHARE * SUPPLY / 2
    density = PEAK * power_mw / 1000 / SUPPLY / cell_region
    per_um = density * RAIL_PITCH
    a = per_um * RAIL_RESISTANCE / 8
    b = per_um * STACK_RESISTANCE
    reach = (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)
    # each macro needs two straps of each net over its Metal5 stripes
    macro_limit = width / 2
    pitch = math.floor(min(reach, macro_limit) / (2 * STRAP_PITCH)) * 2 * STRAP_PITCH
    drop = per_um * (RAIL_RESISTANCE * pitch ** 2 / 8 + STACK_RESISTANCE * pitch)

    lines = [
        f"# grid from the full-load standard-cell power of {power_mw:.1f} mW at the slow corner (flow/grid.py)",
        f"#   {PEAK:.0f} x the mean current density over {cell_region:.0f} um2 of cell rows: {density * 1e9:.2f} nA/um2",
        f"#   rail of {RAIL_RESISTANCE:.3f} ohm/um feeding {RAIL_PITCH} um, via stack of {STACK_RESISTANCE:.0f} ohm",
        f"#   half of the 3% drop ({1000 * budget:.1f} mV) allows straps {reach:.0f} um apart;",
        f"#   two straps of each net over every macro ({width} um) allow {macro_limit:.0f} um;",
        f"#   pitch {pitch:.2f} um on the TopMetal1 track pair, rail drop {1000 * drop:.2f} mV",
        f"export PDN_STRAP_PITCH = {pitch:.2f}",
        "export PDN_STRAP_WIDTH = 4.0",
        "export PDN_STRIPE_WIDTH = 2.0",
        "export PDN_MACRO_STRIPE_PITCH = 20.0",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--write", action="store_true", help="replace the grid settings in the settings file")
    arguments = parser.parse_args()

    block = grid_block(read_settings(arguments.settings), arguments.power_mw)
    if not arguments.write:
        print(block, end="")
        return
    text = open(arguments.settings).read()
    old = re.compile(r"# grid from .*?\nexport PDN_MACRO_STRIPE_PITCH = [^\n]*\n", re.S)
    text = old.sub(lambda match: block, text) if old.search(text) else text.rstrip("\n") + "\n\n" + block
    open(arguments.settings, "w").write(text)


if __name__ == "__main__":
    main()
