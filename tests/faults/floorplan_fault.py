import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def spoil(text):
    # turn the north macro of column 1 upside down and move clk onto TopMetal2
    text, turned = re.subn(r"(- g_bank\\\[2\\\]\.u_memory\.u_sram \S+ \+ FIXED \( [0-9-]+ [0-9-]+ \) )N ;",
                           r"\1FS ;", text)
    text, moved = re.subn(r"(- clk \+ NET clk .*?\+ LAYER )Metal2", r"\1TopMetal2", text, flags=re.S)
    if turned != 1 or moved != 1:
        sys.exit(f"floorplan fault: could not plant the faults (macro {turned}, pin {moved})")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--settings", default="flow/settings.mk")
args = parser.parse_args()

with tempfile.TemporaryDirectory() as folder:
    bad = Path(folder) / "bad.def"
    bad.write_text(spoil(Path(args.def_file).read_text()))
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--settings", args.settings,
                             "--def", str(bad), "--netlist", args.netlist],
                            capture_output=True, text=True)

failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failures))
if result.returncode != 1 or not any("bank 2" in line for line in failures) \
        or not any("TopMetal2" in line for line in failures):
    sys.exit("floorplan fault: the check did not catch the planted faults")
print("floorplan check fails on the planted faults, as it should")
