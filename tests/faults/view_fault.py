import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
from pathlib import Path


def replace(path, pattern, replacement, flags=0):
    text = path.read_text()
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"view fault: could not plant the fault in {path.name} ({pattern[:60]})")
    path.write_text(text)


def pin_group(text, name):
    start = text.index(f'    pin("{name}") {{')
    end = text.index("\n    pin(", start + 1)
    return start, end


def table_values(match):
    rows = re.findall(r'"([^"]*)"', match.group(0))
    width = len(rows[0].split(","))
    return ' values(' + ",\\\n ".join('"' + ",".join(["5.0"] * width) + '"' for _ in rows) + ');'


def late_output(folder, design, corner, name):
    # every clock-to-output table of the pin, early and late, set to 5 ns
    path = folder / f"{design}_{corner}.lib"
    text = path.read_text()
    start, end = pin_group(text, name)
    group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n)\s*values\((?:[^;]*)\);",
                   lambda match: match.group(1) + table_values(re.search(r"values\([^;]*\);", match.group(0))), text[start:end])
    if group == text[start:end]:
        sys.exit(f"view fault: no clock-to-output tables on {name}")
    path.write_text(text[:start] + group + text[end:])


def slow_into_fast(folder, design, name):
    slow = (folder / f"{design}_slow.lib").read_text()
    path = folder / f"{design}_fast.lib"
    fast = path.read_text()
    slow_start, slow_end = pin_group(slow, name)
    fast_start, fast_end = pin_group(fast, name)
    if re.search(r"template_\d+", slow[slow_start:slow_end]) is None:
        sys.exit("view fault: no tables to carry over")
    # the slow pin's tables need the slow templates, which are carried over under new names
    templates = {}
    for template in set(re.findall(r"\((template_\d+)\)", slow[slow_start:slow_end])):
        body = re.search(r"  lu_table_template\(" + template + r"\) \{.*?\n  \}\n", slow, re.S).group(0)
        templates[template] = body.replace(template, "slow_" + template)
    group = re.sub(r"\((template_\d+)\)", r"(slow_\1)", slow[slow_start:slow_end])
    fast = fast[:fast_start] + group + fast[fast_end:]
    anchor = fast.index("  lu_table_template(")
    path.write_text(fast[:anchor] + "".join(templates.values()) + fast[anchor:])


def record(kind, data=b""):
    data += b"\0" * (len(data) % 2)
    return struct.pack(">HH", len(data) + 4, kind) + data


def other_layout(folder, design):
    # a layout of one empty cell named as the other product, where the design's own should be
    other = "como_rbf" if design != "como_rbf" else "como_rbf_d4k"
    path = folder / f"{design}.gds"
    path.unlink()
    path.write_bytes(record(0x0002, struct.pack(">H", 600)) + record(0x0102, b"\0" * 24) + record(0x0206, b"views")
                     + record(0x0305, bytes(16)) + record(0x0502, b"\0" * 24) + record(0x0606, other.encode())
                     + record(0x0700) + record(0x0400))


def other_parasitics(folder, design, corner):
    path = folder / f"{design}_{corner}.spef"
    text = path.read_text()
    path.unlink()
    text, count = re.subn(r'^\*DESIGN "[^"]*"', '*DESIGN "como_rbf_other"', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"view fault: no design line in {path.name}")
    path.write_text(text)


def faults(design):
    return {
        "a pin moved 40 um off the south edge in the abstract": (
            lambda folder: replace(folder / f"{design}.lef", r"(PIN rf_valid\n(?:.*\n)*?\s+RECT\s+\S+) 0 (\S+) 0\.8 ;",
                                   r"\1 40 \2 40.8 ;"),
            "south edge"),
        "a slow clock-to-output of 5 ns on cmd_ready": (
            lambda folder: late_output(folder, design, "slow", "cmd_ready"),
            "slow func: clock-to-output"),
        "a fast hold of 1.5 ns on bs_data[3]": (
            lambda folder: replace(folder / f"{design}_fast.lib",
                                   r'(pin\("bs_data\[3\]"\) \{(?:(?!pin\().)*?timing_type : hold_rising;\s*rise_constraint\(\w+\) \{\s*values\(")[^"]*',
                                   lambda match: match.group(1) + ",".join(["1.5"] * (match.group(0)[len(match.group(1)):].count(",") + 1)),
                                   flags=re.S),
            "fast func: input hold"),
        "the slow rf_valid timing in the fast view": (
            lambda folder: slow_into_fast(folder, design, "rf_valid"),
            "fast clock-to-output below the slow one"),
        "rf_first missing from the fast view": (
            lambda folder: replace(folder / f"{design}_fast.lib", r'    pin\("rf_first"\) \{.*?\n    \}\n(?=    pin\()', "",
                                   flags=re.S),
            "fast timing view pins are the netlist's ports"),
        "a layout whose top cell is the other product's": (
            lambda folder: other_layout(folder, design),
            "GDS view has the one top cell"),
        "fast parasitics of another design": (
            lambda folder: other_parasitics(folder, design, "fast"),
            "SPEF fast view is the parasitics of"),
        "a line the abstract reader does not know": (
            lambda folder: replace(folder / f"{design}.lef", r"\n  OBS\n", "\n  OBSTRUCTION\n  OBS\n"),
            "can't check the views"),
    }


def run_check(arguments, folder):
    command = [sys.executable, "scripts/check_views.py", "--views", str(folder), "--design", arguments.design,
               "--def", arguments.def_file, "--settings", arguments.settings, "--tech-lef", arguments.tech_lef,
               "--modes", *arguments.modes]
    return subprocess.run(command, capture_output=True, text=True)


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", default="flow/settings.mk")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--modes", nargs="+", required=True, metavar="MODE=SDC")
arguments = parser.parse_args()

views = Path(arguments.views)
names = [path.name for path in views.iterdir() if path.is_file()]
missed = []
with tempfile.TemporaryDirectory() as scratch:
    for title, (plant, expected) in {"no fault": (None, None), **faults(arguments.design)}.items():
        folder = Path(scratch) / re.sub(r"\W+", "_", title)
        folder.mkdir()
        # the layout and parasitics are only looked at, so they are linked rather than copied
        for name in names:
            if name.endswith((".gds", ".spef")):
                os.symlink(os.path.abspath(views / name), folder / name)
            else:
                (folder / name).write_bytes((views / name).read_bytes())
        if plant:
            plant(folder)
        result = run_check(arguments, folder)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if plant is None:
            caught = result.returncode == 0 and not failures
            print(f"{'pass' if caught else 'FAIL'}  the check passes on the views as built (exit {result.returncode})")
        else:
            caught = result.returncode != 0 and any(expected in line for line in failures)
            print(f"{'pass' if caught else 'FAIL'}  {title}: exit {result.returncode}, "
                  f"{failures[0][6:] if failures else 'no failure'}")
        if not caught:
            missed.append(title)
            print(result.stdout[-2000:], result.stderr[-2000:])

if missed:
    sys.exit(f"view fault: the check did not catch {missed}")
print("the views check fails on every planted fault, as it should")
