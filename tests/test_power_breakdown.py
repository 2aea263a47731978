"""Power breakdown on a small written design, and on faulty copies of its inputs."""
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import power_ratio  # noqa: E402

MASTERS = {
    "sg13g2_buf_1": ("CORE", {"A": "input", "X": "output"}),
    "sg13g2_inv_1": ("CORE", {"A": "input", "Y": "output"}),
    "sg13g2_nand2_1": ("CORE", {"A": "input", "B": "input", "Y": "output"}),
    "sg13g2_sdfrbpq_1": ("CORE", {"CLK": "input", "D": "input", "RESET_B": "input", "SCD": "input",
                                  "SCE": "input", "Q": "output"}),
    "sg13g2_slgcp_1": ("CORE", {"CLK": "input", "GATE": "input", "SCE": "input", "GCLK": "output"}),
    "sg13g2_tielo": ("CORE", {"L_LO": "output"}),
    "sg13g2_antennanp": ("CORE ANTENNACELL", {"A": "input"}),
    "sg13g2_fill_1": ("CORE SPACER", {}),
    "sg13g2_mystery_1": ("CORE", {"A": "input", "X": "output"}),
    "RAM": ("BLOCK", {"CLK": "input", "D": "input", "Q": "output"}),
}

LIBERTY = """library (small) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "(SCE*SCD)+(!SCE*D)"; clear : "!RESET_B"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    test_cell () {
      ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
      pin (D) { direction : input; }
    }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input; }
  }
  cell (sg13g2_fill_1) {
    is_filler_cell : true;
  }
  cell (RAM) {
    pin (CLK) { direction : input; clock : "true"; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }
  }
}
"""

# name, master, connections, full-load power in mW at the slow corner
CELLS = [
    ("clkbuf_0_clk", "sg13g2_buf_1", "A(clk) X(clock_0)", 0.30),
    ("clkbuf_1_0", "sg13g2_buf_1", "A(clock_0) X(clock_1)", 0.20),
    (r"\u_line.u_gate", "sg13g2_slgcp_1", "CLK(clock_1) GATE(line_enable) SCE(scan_buffered) GCLK(clock_line)",
     0.05),
    (r"\u_line.count$_DFF_", "sg13g2_sdfrbpq_1",
     "CLK(clock_line) D(count_next) RESET_B(reset_buffered) SCD(scan_in) SCE(scan_buffered) Q(count)", 0.40),
    (r"\g_channel[0].u_packer.word$_DFF_", "sg13g2_sdfrbpq_1",
     "CLK(clock_1) D(count_buffered) RESET_B(reset_buffered) SCD(count) SCE(scan_buffered) Q(word_0)", 0.35),
    (r"\g_channel[1].u_packer.word$_DFF_", "sg13g2_sdfrbpq_1",
     "CLK(clock_1) D(count_buffered) RESET_B(reset_buffered) SCD(word_0) SCE(scan_buffered) Q(word_1)", 0.35),
    (r"\u_reset.stages[1]$_DFF_", "sg13g2_sdfrbpq_1",
     "CLK(clock_0) D(one) RESET_B(rst_n) SCD(word_1) SCE(scan_buffered) Q(synchronized)", 0.10),
    ("fanout1", "sg13g2_buf_1", "A(count) X(count_buffered)", 0.08),
    ("load_slew2", "sg13g2_buf_1", "A(scan_en) X(scan_buffered)", 0.01),
    ("rebuffer3", "sg13g2_buf_1", "A(synchronized) X(reset_buffered)", 0.01),
    ("hold4", "sg13g2_buf_1", "A(data_in) X(data_held)", 0.02),
    ("_10_", "sg13g2_nand2_1", "A(count) B(data_held) Y(count_next)", 0.06),
    ("_11_", "sg13g2_inv_1", "A(word_1) Y(data_out)", 0.03),
    (r"\u_line.tie_1", "sg13g2_tielo", "L_LO(line_enable)", 0.0),
    ("_12_", "sg13g2_tielo", "L_LO(one)", 0.0),
    ("ANTENNA_1", "sg13g2_antennanp", "A(count)", 0.0),
    (r"\g_bank[0].u_memory.u_sram", "RAM", "CLK(clock_1) D(word_0) Q(ram_out)", 1.50),
]
FILLERS = ["FILLER_0_1", "FILLER_0_2"]
# the idle and quarter runs draw a share of the full load, the typical corner a little more
SHARES = {"idle": 0.1, "quarter": 0.4, "workload": 1.0}
CORNER_SCALE = {"slow": 1.0, "typical": 1.2}


def write_lef(path):
    lines = []
    for master, (lef_class, pins) in MASTERS.items():
        lines += [f"MACRO {master}", f"  CLASS {lef_class} ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    path.write_text("\n".join(lines) + "\nEND LIBRARY\n")


def write_netlist(path, cells):
    nets = sorted({word.split("(")[1].rstrip(")") for _, _, pins, _ in cells for word in pins.split()}
                  - {"clk", "rst_n", "scan_en", "scan_in", "data_in", "data_out"})
    lines = ["module como_rbf (clk, rst_n, scan_en, scan_in, data_in, data_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input scan_in;", " input data_in;",
             " output data_out;"]
    lines += [f" wire {net};" for net in nets]
    for name, master, pins, _ in cells:
        connections = ", ".join(f".{word}" for word in pins.split())
        lines.append(f" {master} {name} ({connections});")
    path.write_text("\n".join(lines) + "\nendmodule\n")


def write_def(path, cells):
    components = [(name.lstrip("\\"), master) for name, master, _, _ in cells]
    components += [(name, "sg13g2_fill_1") for name in FILLERS]
    lines = ["VERSION 5.8 ;", "DESIGN como_rbf ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} "
              f"+ PLACED ( 0 0 ) N ;" for name, master in components]
    path.write_text("\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")


def power_items(cells, run, corner):
    items = []
    for name, master, _, full in cells:
        total = full * SHARES[run] * CORNER_SCALE[corner] / 1000.0
        leakage = 1e-9 if total else 0.0
        internal = 0.6 * (total - leakage)
        items.append({"name": name.lstrip("\\").replace("[", "\\[").replace("]", "\\]"), "internal": internal,
                      "switching": total - leakage - internal, "leakage": leakage, "total": total})
    items += [{"name": name, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for name in FILLERS]
    return items


def write_instances(path, items):
    # written as the power tool writes it, with the brackets of names escaped
    text = "[\n" + "\n,\n".join(json.dumps(item, indent=2) for item in items) + "\n]\n"
    path.write_text(text.replace("\\\\[", "\\[").replace("\\\\]", "\\]"))


def write_report(path, items):
    totals = [sum(item[key] for item in items) for key in ("internal", "switching", "leakage", "total")]
    row = "".join(f"{value:13.6e}" for value in totals)
    path.write_text("Group                    Internal    Switching      Leakage        Total\n"
                    "                            Power        Power        Power        Power (Watts)\n"
                    + "-" * 72 + "\n"
                    f"Sequential          {row} 100.0%\n"
                    + "-" * 72 + "\n"
                    f"Total               {row} 100.0%\n"
                    "                            60.0%        40.0%         0.0%\n")


def build(folder, cells=CELLS, layout_cells=None, prefix=""):
    """The inputs of the breakdown, with a power folder as the power check leaves it."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = {name: folder / name for name in ("cells.lef", "cells.lib", "netlist.v", "layout.def")}
    write_lef(paths["cells.lef"])
    paths["cells.lib"].write_text(LIBERTY)
    write_netlist(paths["netlist.v"], cells)
    layout_cells = cells if layout_cells is None else layout_cells
    write_def(paths["layout.def"], layout_cells)

    netlist = power_ratio.Netlist(str(paths["netlist.v"]))
    outputs, blocks = power_ratio.read_lef([str(paths["cells.lef"])])
    part = power_ratio.owners(netlist, outputs, prefix)
    power = folder / "power"
    power.mkdir()
    values = {"netlist": str(paths["netlist.v"]), "layout": str(paths["layout.def"]),
              "slow_liberty": "cells.lib", "netlist_sha256": power_ratio.digest(str(paths["netlist.v"])),
              "layout_sha256": power_ratio.digest(str(paths["layout.def"])), "instances": len(netlist.cells),
              "prefix": prefix}
    for run in power_ratio.RUNS:
        for corner in power_ratio.CORNERS:
            items = power_items(layout_cells, run, corner)
            write_instances(power / f"{run}.{corner}.instances.json", items)
            write_report(power / f"{run}.{corner}.power.rpt", items)
            figures = {"bank": 0.0, "spine": 0.0, "macro": 0.0}
            for item in items:
                name = item["name"].replace("\\", "")
                if name not in netlist.cells:
                    figures["spine"] += item["total"]
                elif netlist.cells[name] in blocks:
                    figures["macro"] += item["total"]
                else:
                    figures[part[name]] += item["total"]
            values[f"{corner}_{run}_cells_mw"] = f"{1000 * (figures['bank'] + figures['spine']):.3f}"
            for key in ("bank", "spine", "macro"):
                values[f"{corner}_{run}_{key}_mw"] = f"{1000 * figures[key]:.3f}"
    values["result"] = "PASS"
    (power / "power_ratio.txt").write_text("# generated by scripts/power_ratio.py\n"
                                           + "".join(f"{key}={value}\n" for key, value in values.items()))
    return paths, power


def breakdown(paths, power, output, *extra):
    result = subprocess.run([sys.executable, "scripts/power_breakdown.py", "--power", str(power),
                             "--netlist", str(paths["netlist.v"]), "--def", str(paths["layout.def"]),
                             "--lef", str(paths["cells.lef"]), "--liberty", str(paths["cells.lib"]),
                             "--output", str(output), *extra], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result.returncode, result.stdout


def test_breakdown_passes_and_sorts_the_cells(tmp_path):
    paths, power = build(tmp_path / "good")
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 0
    assert "POWER BREAKDOWN PASS" in printed
    text = (tmp_path / "out" / "breakdown.txt").read_text()
    slow = text.split("By class at the slow corner")[1].split("By class at the typical corner")[0]
    rows = {line[:34].strip(): line[34:].split() for line in slow.splitlines() if len(line) > 34}
    assert rows["registers"][:4] == ["4", "0.120", "0.480", "1.200"]
    assert rows["clock gates"][0] == "1"
    assert rows["clock-tree buffers"][:4] == ["2", "0.050", "0.200", "0.500"]
    assert rows["hold buffers"][0] == "1"
    assert rows["design-rule buffers, broadcast"][0] == "1"
    assert rows["design-rule buffers, scan enable"][0] == "1"
    assert rows["design-rule buffers, reset"][0] == "1"
    assert rows["tie cells"][0] == "2"
    assert rows["logic"][0] == "2"
    assert rows["fill cells"][0] == "2"
    assert rows["standard cells"][:4] == ["18", "0.196", "0.784", "1.960"]
    assert rows["SRAM macros"][:4] == ["1", "0.150", "0.600", "1.500"]
    table = (tmp_path / "out" / "breakdown.tsv").read_text().splitlines()
    assert table[0].split("\t")[:3] == ["section", "unit", "class"]
    assert "class\tall\tregisters\tfull\tslow\t4\t" in "\n".join(table)


def wrapped(cells, prefix):
    """The same cells inside a wrapper, so that every RTL path starts with the core's scope."""
    return [("\\" + prefix + name.lstrip("\\") if "." in name else name, *rest) for name, *rest in cells]


def test_breakdown_parts_a_wrapped_core_as_the_bare_one(tmp_path):
    paths, power = build(tmp_path / "bare")
    assert breakdown(paths, power, tmp_path / "bare_out")[0] == 0
    paths, power = build(tmp_path / "wrapped", wrapped(CELLS, "u_core."), prefix="u_core.")
    status, printed = breakdown(paths, power, tmp_path / "wrapped_out", "--prefix", "u_core.")
    assert status == 0
    bare = (tmp_path / "bare_out" / "breakdown.txt").read_text()
    text = (tmp_path / "wrapped_out" / "breakdown.txt").read_text()
    section = "By class at the slow corner"
    assert text.split(section)[1].split("Made in")[0] == bare.split(section)[1].split("Made in")[0]
    assert "channel packer" in text and "u_core" not in text.split(section)[1]


def test_breakdown_fails_on_a_wrapped_core_without_its_scope(tmp_path):
    paths, power = build(tmp_path / "unscoped", wrapped(CELLS, "u_core."))
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 2
    assert "no instance names a unit below the core's scope ''" in printed


def test_breakdown_fails_on_another_scope_than_the_power_checks(tmp_path):
    paths, power = build(tmp_path / "bare")
    status, printed = breakdown(paths, power, tmp_path / "out", "--prefix", "u_core.")
    assert status == 2
    assert "the power check parted the instances below ''" in printed


def test_parts_fail_on_a_name_outside_the_scope(tmp_path):
    with pytest.raises(power_ratio.CheckError, match="lies outside the core's scope 'u_top.'"):
        build(tmp_path / "outside", wrapped(CELLS, "u_core."), prefix="u_top.")


def rewrite(path, text):
    # as of the power check's record, so that the faults stay the only difference
    path.write_text(text)
    record = path.parent / "power_ratio.txt"
    os.utime(path, (record.stat().st_atime, record.stat().st_mtime))


def test_written_figures_are_the_power_checks(tmp_path):
    paths, power = build(tmp_path / "good")
    netlist = power_ratio.Netlist(str(paths["netlist.v"]))
    outputs, blocks = power_ratio.read_lef([str(paths["cells.lef"])])
    part = power_ratio.owners(netlist, outputs)
    values = dict(line.split("=", 1) for line in (power / "power_ratio.txt").read_text().splitlines()[1:])
    _, figures = power_ratio.read_power(str(power / "workload.slow.power.rpt"),
                                        str(power / "workload.slow.instances.json"), netlist, part, blocks)
    assert f"{figures['bank'] + figures['spine']:.3f}" == values["slow_workload_cells_mw"]
    assert f"{figures['macro']:.3f}" == values["slow_workload_macro_mw"]


def truncate_json(power):
    path = power / "workload.slow.instances.json"
    text = path.read_text()
    rewrite(path, text[:len(text) // 2])


def drop_report(power):
    (power / "quarter.typical.power.rpt").unlink()


def shift_record(power):
    path = power / "power_ratio.txt"
    path.write_text(path.read_text().replace("slow_workload_cells_mw=1.960", "slow_workload_cells_mw=1.970"))


def shift_report_total(power):
    path = power / "idle.slow.power.rpt"
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] in (["Sequential"], ["Total"]):
            fields[4] = f"{1.01 * float(fields[4]):.6e}"
            line = " ".join(fields)
        lines.append(line)
    rewrite(path, "\n".join(lines) + "\n")


def garble_report(power):
    path = power / "workload.slow.power.rpt"
    rewrite(path, path.read_text() + "Sequential power not annotated\n")


def failed_power_check(power):
    path = power / "power_ratio.txt"
    path.write_text(path.read_text().replace("result=PASS", "result=ERROR"))


def stranger_in_json(power):
    path = power / "quarter.slow.instances.json"
    items = json.loads(path.read_text().replace("\\[", "[").replace("\\]", "]"))
    items.append({"name": "stranger", "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    write_instances(path, items)
    rewrite(path, path.read_text())


def later_json(power):
    path = power / "idle.typical.instances.json"
    later = (power / "power_ratio.txt").stat().st_mtime + 60
    os.utime(path, (later, later))


@pytest.mark.parametrize("fault, message", [
    (truncate_json, "unreadable JSON"),
    (drop_report, "quarter.typical.power.rpt is missing"),
    (shift_record, "the power check recorded slow_workload_cells_mw=1.970"),
    (shift_report_total, "the power report's Total"),
    (garble_report, "unparsed line"),
    (failed_power_check, "ended with ERROR"),
    (stranger_in_json, "not in the layout"),
    (later_json, "a later power check did not finish"),
])
def test_breakdown_fails_on_faulty_power_files(tmp_path, fault, message):
    paths, power = build(tmp_path / "faulty")
    fault(power)
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 2
    assert message in printed
    assert not (tmp_path / "out" / "breakdown.txt").exists()


def test_breakdown_fails_without_the_power_folder(tmp_path):
    paths, power = build(tmp_path / "missing")
    status, printed = breakdown(paths, tmp_path / "nowhere", tmp_path / "out")
    assert status == 2
    assert "run the power check" in printed


def test_breakdown_fails_on_another_netlist(tmp_path):
    paths, power = build(tmp_path / "stale")
    paths["netlist.v"].write_text(paths["netlist.v"].read_text().replace("_11_", "_13_"))
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 2
    assert "is not the file that the power check ran on" in printed


def test_breakdown_fails_on_an_unknown_master(tmp_path):
    cells = CELLS + [("_20_", "sg13g2_mystery_1", "A(word_1) X(spare)", 0.01)]
    paths, power = build(tmp_path / "unknown", cells)
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 2
    assert "unknown cell master sg13g2_mystery_1: no Liberty" in printed


def test_breakdown_fails_on_busy_cells_that_the_netlist_lacks(tmp_path):
    layout_cells = CELLS + [("place_extra", "sg13g2_buf_1", "", 0.05)]
    paths, power = build(tmp_path / "layout_only", CELLS, layout_cells)
    status, printed = breakdown(paths, power, tmp_path / "out")
    assert status == 2
    assert "instances that the netlist lacks draw" in printed
