"""The pin table script on a small layout written here, and on faulty copies of it."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def layout(pins, end=True):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
             f"PINS {len(pins) + 1} ;"]
    for name, direction, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  "        + LAYER Metal2 ( -100 -400 ) ( 100 400 )", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT",
              "        + LAYER TopMetal1 ( -2000 -20000 ) ( 2000 20000 )",
              "        + LAYER TopMetal1 ( 18000 -20000 ) ( 22000 20000 )", "        + FIXED ( 30000 25000 ) N ;"]
    if end:
        lines.append("END PINS")
    return "\n".join(lines + ["END DESIGN"]) + "\n"


def bus(x):
    return [(f"bs_data[{bit}]", "INPUT", x + 1920 * bit, 400) for bit in range(8)] + [("rf_valid", "OUTPUT", x - 1920, 400)]


def pin_table(tmp_path, text, *extra):
    path = tmp_path / "small.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, "scripts/pin_table.py", "--def", str(path), *extra], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result


def test_pin_table_groups_a_bus_from_west_to_east(tmp_path):
    result = pin_table(tmp_path, layout(bus(40000)), "--split", "bs_data=4")
    assert result.returncode == 0
    assert "``bs_data[0:3]``" in result.stdout and "``bs_data[4:7]``" in result.stdout
    assert result.stdout.index("rf_valid") < result.stdout.index("bs_data[0:3]")
    assert "38.08" in result.stdout and "at a pitch of 1.92 um" in result.stdout


def test_pin_table_fails_on_a_pin_off_the_south_edge(tmp_path):
    pins = bus(40000)
    pins[3] = ("bs_data[3]", "INPUT", 400, 20000)
    result = pin_table(tmp_path, layout(pins))
    assert result.returncode == 1
    assert "bs_data[3] is not on the south edge" in result.stderr


def test_pin_table_cannot_run_on_a_cut_layout(tmp_path):
    result = pin_table(tmp_path, layout(bus(40000), end=False))
    assert result.returncode == 2
    assert "no complete PINS section" in result.stderr


def test_pin_table_cannot_update_a_document_without_its_place(tmp_path):
    document = tmp_path / "notes.rst"
    document.write_text("Notes\n=====\n")
    result = pin_table(tmp_path, layout(bus(40000)), "--update", str(document))
    assert result.returncode == 2
    assert document.read_text() == "Notes\n=====\n"
