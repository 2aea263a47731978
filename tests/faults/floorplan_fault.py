import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))

from settings import read_settings  # noqa: E402


def spoil(text, prefix):
    # turn the north macro of column 1 upside down and move clk onto TopMetal2
    text, turned = re.subn(r"(- %sg_bank\\\[2\\\]\.u_memory\.(?:\S+\.)?u_sram \S+ \+ FIXED \( [0-9-]+ [0-9-]+ \) )N ;"
                           % re.escape(prefix), r"\1FS ;", text)
    text, moved = re.subn(r"(- clk \+ NET clk .*?\+ LAYER )Metal2", r"\1TopMetal2", text, flags=re.S)
    # a plain flop that is no spare, and a spare flop whose clock no tie cell holds
    text, stray = re.subn(r"\bspare_bank3_dfrbp_0\b", "stray_bank3_dfrbp_0", text)
    clock = re.search(r"- (\S+) [^;]*\( spare_bank5_dfrbp_0 CLK \)", text)
    tie = re.search(r"\( (spare_bank5_tie_\d+) L_LO \)", clock.group(0)) if clock else None
    retied = 0
    if tie:
        text, retied = re.subn(r"(- %s )sg13g2_tielo\b" % re.escape(tie.group(1)), r"\1sg13g2_buf_1", text)
    if turned != 1 or moved != 1 or stray < 2 or retied != 1:
        sys.exit(f"floorplan fault: could not plant the faults (macro {turned}, pin {moved}, "
                 f"stray flop {stray}, spare clock {retied})")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--settings", default="flow/settings.mk")
args = parser.parse_args()

prefix = read_settings(args.settings).get("INSTANCE_PREFIX", "")
text = Path(args.def_file).read_text()
# one spare flop leaves the spares and another loses its tied clock
spares = len(re.findall(r"^\s*- spare_\w+_dfrbp_\d+ ", text, re.M)) - 1
with tempfile.TemporaryDirectory() as folder:
    bad = Path(folder) / "bad.def"
    bad.write_text(spoil(text, prefix))
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--settings", args.settings,
                             "--def", str(bad), "--netlist", args.netlist],
                            capture_output=True, text=True)

failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failures))
if result.returncode != 1 or not any("bank 2" in line for line in failures) \
        or not any("TopMetal2" in line for line in failures) \
        or not any("no flop without scan but the spares (1)" in line for line in failures) \
        or not any(f"spare flops with the clock on a tie cell ({spares - 1} of {spares})" in line for line in failures):
    sys.exit("floorplan fault: the check did not catch the planted faults")
print("floorplan check fails on the planted faults, as it should")

# the unspoilt placement against a ceiling on the frozen outline's utilization that lies below the band's floor
ceiling = float(read_settings(args.settings)["CORE_UTILIZATION"]) - 0.6
result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--settings", args.settings,
                         "--def", args.def_file, "--netlist", args.netlist],
                        capture_output=True, text=True, env=dict(os.environ, CORE_UTILIZATION_FROZEN_MAX=f"{ceiling:.1f}"))
failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failures))
if result.returncode != 1 or len(failures) != 1 or "utilization at floorplan" not in failures[0]:
    sys.exit("floorplan fault: the check did not catch a utilization over the frozen outline's ceiling")
print("floorplan check fails on a utilization over its ceiling, as it should")
