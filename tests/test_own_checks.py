"""Own checks on good inputs and on faulty copies of them, all taken from the flow's outputs of one level."""
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the level comes from its settings, and make passes its flow folder
SETTINGS = os.environ.get("OWN_CHECKS_SETTINGS", "flow/settings.mk")


def make_value(name):
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", f"SETTINGS={SETTINGS}", "--eval",
                             "show-%: ; @echo $($*)", f"show-{name}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


FLOW = os.path.join(ROOT, os.environ.get("OWN_CHECKS_FLOW") or make_value("FLOW_OUT"))
DESIGN = make_value("DESIGN_NAME")
PREFIX = make_value("INSTANCE_PREFIX")
SDC = make_value("CHECKS_SDC")
# a metal-only change keeps the base release's placement and stitched netlist (make passes their folder)
PLACED_FLOW = os.path.join(ROOT, os.environ.get("OWN_CHECKS_PLACED_FLOW") or FLOW)
STITCHED = os.path.join(PLACED_FLOW, "3_2_scan.v")
SYNTHESIZED = os.path.join(FLOW, "synth", f"{DESIGN}.v")
PLACED = os.path.join(PLACED_FLOW, "3_3_place_detail.def")
ROUTED = os.path.join(FLOW, "final", f"{DESIGN}.def")
FLOP = re.compile(r"(sg13g2_sdfrbpq_\d+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def need(path):
    if not os.path.isfile(path):
        pytest.fail(f"{path} is missing: run the flow to the final layout first")
    return path


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result.returncode


def linked_flops(text):
    """Pairs of scan flops in which the first one's Q drives the second one's SCD directly."""
    flops = []
    for match in FLOP.finditer(text):
        flops.append((match, {pin: net.strip() for pin, net in PIN.findall(match.group(3))}))
    by_output = {pins["Q"]: (match, pins) for match, pins in flops}
    return [(by_output[pins["SCD"]], (match, pins)) for match, pins in flops if pins["SCD"] in by_output]


def rewire(text, match, pin, net):
    body = re.sub(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda found: f".{pin}({net})", match.group(0))
    return text[:match.start()] + body + text[match.end():]


def scan_shift(netlist, output):
    return run(["scripts/scan_shift.py", "--netlist", netlist, "--simulator", make_value("SIM_RUN"),
                "--models", *make_value("CELL_MODELS").split(), "--bench", "tests/scan/scan_shift_tb.sv",
                "--lef", *make_value("CHECKS_LEFS").split(), "--prefix", PREFIX, "--output", str(output)])


def xcheck(netlist, output, stimulus=None):
    stimulus = stimulus or os.path.join(make_value("CASES_DIR"), "first_line.stim")
    return run(["scripts/xcheck.py", "--netlist", netlist, "--simulator", make_value("SIM_RUN"),
                "--models", *make_value("CELL_MODELS").split(), "--bench", "tests/xcheck/xcheck_tb.sv",
                "--stimulus", str(stimulus), "--output", str(output)])


def test_scan_shift_passes_on_the_stitched_netlist(tmp_path):
    assert scan_shift(need(STITCHED), tmp_path) == 0


def test_scan_shift_fails_on_a_broken_chain(tmp_path):
    text = open(need(STITCHED)).read()
    (before, after) = linked_flops(text)[700]
    netlist = tmp_path / "broken.v"
    netlist.write_text(rewire(text, after[0], "SCD", ""))
    assert scan_shift(str(netlist), tmp_path / "out") == 1
    assert "scan_out repeats scan_in at no lag" in (tmp_path / "out" / "scan_shift.txt").read_text()


def test_scan_shift_fails_on_a_shortened_chain(tmp_path):
    text = open(need(STITCHED)).read()
    (before, after) = linked_flops(text)[700]
    netlist = tmp_path / "shortened.v"
    netlist.write_text(rewire(text, after[0], "SCD", before[1]["SCD"] + " "))
    assert scan_shift(str(netlist), tmp_path / "out") == 1
    assert "chains hold" in (tmp_path / "out" / "scan_shift.txt").read_text()


def test_scan_shift_fails_when_flops_keep_a_one_through_reset(tmp_path):
    text = open(need(STITCHED)).read()
    high = re.search(r"sg13g2_tiehi\s+(\\\S+\s|\S+)\s*\(\.L_HI\(([^()\s]+)\)\);", text).group(2)
    flops = list(FLOP.finditer(text))
    tied, follower = flops[700], flops[5000]
    # test_mode stays high through the pulse, so only the simulation can tell that flop from a reset one
    text = rewire(text, follower, "RESET_B", "test_mode")
    netlist = tmp_path / "unreset.v"
    netlist.write_text(rewire(text, tied, "RESET_B", high))
    assert scan_shift(str(netlist), tmp_path / "out") == 1
    report = (tmp_path / "out" / "scan_shift.txt").read_text()
    assert "1 flops without a reset" in report and tied.group(2).strip().lstrip("\\") in report
    assert follower.group(2).strip().lstrip("\\") + " reads 1" in report


def test_xcheck_passes_on_the_synthesized_netlist(tmp_path):
    assert xcheck(need(SYNTHESIZED), tmp_path) == 0


def test_xcheck_fails_when_a_control_flop_has_no_reset(tmp_path):
    text = open(need(SYNTHESIZED)).read()
    start = text.index(f"\\{PREFIX}u_line.rf_valid$_DFF_PP0_ ")
    end = text.index(");", start)
    netlist = tmp_path / "no_reset.v"
    netlist.write_text(text[:start] + re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end]) + text[end:])
    assert xcheck(str(netlist), tmp_path / "out") == 1
    assert "rf_valid" in (tmp_path / "out" / "xcheck.txt").read_text()


POWER_LIMITS = {"--full-load-max-mw": "POWER_FULL_LOAD_MAX_MW", "--quarter-max-pct": "POWER_QUARTER_MAX_PCT",
                "--spine-max-pct": "POWER_SPINE_MAX_PCT", "--idle-max-pct": "POWER_IDLE_MAX_PCT"}
# the power check's figures that the planted limits judge again: the fault run's own, or the level's
POWER_FIGURES = os.path.join(ROOT, os.environ.get("OWN_CHECKS_POWER") or os.path.join(make_value("CHECKS_DIR"),
                                                                                       "power"))
FINAL_NETLIST = os.path.join(FLOW, "final", f"{DESIGN}.v")
SLOW_SPEF = os.path.join(FLOW, "final", f"{DESIGN}_slow.spef")
TYPICAL_SPEF = os.path.join(FLOW, "final", f"{DESIGN}.spef")


def power_ratio(output, *extra, prefix=PREFIX, netlist=None, limits=None):
    limits = limits if limits is not None else {option: make_value(name) for option, name in POWER_LIMITS.items()}
    return run(["scripts/power_ratio.py", "--period-ns", make_value("CLOCK_PERIOD"),
                "--netlist", netlist or need(STITCHED), "--sdc", SDC,
                "--lef", *make_value("CHECKS_LEFS").split(), "--slow-lib", *make_value("SLOW_LIBS").split(","),
                "--typical-lib", *make_value("TYPICAL_LIBS").split(),
                "--rc", make_value("CHECKS_RC"), "--simulator", make_value("SIM_RUN"),
                "--activity-options", make_value("SIM_ACTIVITY"), "--models", *make_value("CELL_MODELS").split(),
                "--design", make_value("DESIGN_JSON"), "--cases", make_value("CASES_DIR"), "--prefix", prefix,
                *[word for option, value in limits.items() for word in (option, value)],
                "--output", str(output), *extra])


def test_power_ratio_cannot_run_without_its_layout(tmp_path):
    assert power_ratio(tmp_path, "--def", str(tmp_path / "missing.def")) == 2
    assert "error=cannot run: missing input" in (tmp_path / "power_ratio.txt").read_text()


def test_power_ratio_cannot_part_the_cells_below_another_scope(tmp_path):
    assert power_ratio(tmp_path, "--def", need(PLACED), prefix="u_other.") == 2
    assert "lies outside the core's scope 'u_other.'" in (tmp_path / "power_ratio.txt").read_text()


def test_power_ratio_cannot_run_without_a_limit(tmp_path):
    limits = {option: make_value(name) for option, name in POWER_LIMITS.items()}
    del limits["--spine-max-pct"]
    assert power_ratio(tmp_path, "--def", need(PLACED), limits=limits) == 2
    assert "error=cannot run: no limit given for --spine-max-pct" in (tmp_path / "power_ratio.txt").read_text()


# limits that no figure reaches, and each limit planted alone under its figure with the misses it must give:
# full load is judged at the slow corner, the ratios and the spine share at both
LOOSE = {option: "1000" for option in POWER_LIMITS}
PLANTED = [
    ("--full-load-max-mw", "10", ["slow corner: full-load standard-cell power is"]),
    ("--quarter-max-pct", "10", ["slow corner: quarter-aperture power is", "typical corner: quarter-aperture power is"]),
    ("--spine-max-pct", "5", ["slow corner: the spine takes", "typical corner: the spine takes"]),
    ("--idle-max-pct", "0.1", ["slow corner: idle power is", "typical corner: idle power is"]),
]


def judge_again(output, limits, netlist=None):
    return power_ratio(output, "--def", need(ROUTED), "--slow-spef", need(SLOW_SPEF), "--typical-spef",
                       need(TYPICAL_SPEF), "--figures-from", POWER_FIGURES, netlist=netlist or need(FINAL_NETLIST),
                       limits=limits)


def misses(output, name):
    return [line[len("miss="):] for line in (output / name).read_text().splitlines() if line.startswith("miss=")]


def test_power_ratio_judges_earlier_figures_that_meet_every_limit(tmp_path):
    need(os.path.join(POWER_FIGURES, "power_ratio.txt"))
    assert judge_again(tmp_path, LOOSE) == 0
    report = (tmp_path / "power_ratio.txt").read_text()
    assert "figures_from=" in report and "result=PASS" in report


@pytest.mark.parametrize("option, value, expected", PLANTED, ids=[option for option, _, _ in PLANTED])
def test_power_ratio_misses_a_planted_limit(tmp_path, option, value, expected):
    need(os.path.join(POWER_FIGURES, "power_ratio.txt"))
    assert judge_again(tmp_path, {**LOOSE, option: value}) == 1
    found = misses(tmp_path, "power_ratio.txt")
    assert len(found) == len(expected), found
    for start in expected:
        assert any(line.startswith(start) for line in found), f"no miss '{start}' in {found}"


def test_power_ratio_judges_no_figures_of_another_netlist(tmp_path):
    need(os.path.join(POWER_FIGURES, "power_ratio.txt"))
    assert judge_again(tmp_path, LOOSE, netlist=need(STITCHED)) == 2
    assert "is not the file that" in (tmp_path / "power_ratio.txt").read_text()


MODES = dict(item.split("=", 1) for item in make_value("MODE_SDC_FILES").split())
# limits that no layout reaches, for the runs that plant one fault alone
LOOSE_LAYOUT = {"cells": "1000000", "setup": "-10"}


def layout_figures(layout, sdc, output, *extra, lead=None, prefix=PREFIX, netlist=None, modes=None, cells=None,
                   setup=None, slow_spef=False):
    slow = make_value("SLOW_LIBS")
    lead = lead or make_value("SRAM_CLOCK_LEAD")
    assert lead, f"{SETTINGS} gives no SRAM_CLOCK_LEAD"
    modes = MODES if modes is None else modes
    extra = list(extra) + (["--corner-spef", f"slow={need(SLOW_SPEF)}"] if slow_spef else [])
    return run(["scripts/layout_figures.py", "--layout", layout, "--netlist", netlist or need(FINAL_NETLIST),
                "--lef", *make_value("CHECKS_LEFS").split(), "--sdc", sdc,
                "--mode", *[f"{name}={path}" for name, path in modes.items()], "--rc", make_value("CHECKS_RC"),
                "--corner", f"slow={slow}", "--sram-lead", lead,
                "--placed-cells-max", cells or make_value("LAYOUT_PLACED_CELLS_MAX"),
                "--setup-min-ns", setup or make_value("LAYOUT_SETUP_MIN_NS"),
                "--prefix", prefix, "--output", str(output), *extra])


def test_layout_figures_fail_before_the_clock_tree(tmp_path):
    assert layout_figures(need(PLACED), SDC, tmp_path) == 2
    assert "error=cannot run: no clock tree" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_fail_without_a_clock_report(tmp_path):
    sdc = tmp_path / "no_clock.sdc"
    sdc.write_text("set_load 0.020 [all_outputs]\n")
    assert layout_figures(need(PLACED), str(sdc), tmp_path) == 2
    assert "no setup and hold skew" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_pass_after_the_clock_tree(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, lead="0.0", cells=LOOSE_LAYOUT["cells"],
                          setup=LOOSE_LAYOUT["setup"], slow_spef=True) == 0
    report = (tmp_path / "layout_figures.txt").read_text()
    assert "slow_skew_ns=" in report and "placed_cells=" in report
    for mode in MODES:
        assert f"setup_{mode}_slack_ns=" in report


def test_layout_figures_miss_an_sram_lead_under_the_target(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, lead="2.0", modes={"func": MODES["func"]},
                          cells=LOOSE_LAYOUT["cells"], setup=LOOSE_LAYOUT["setup"], slow_spef=True) == 1
    found = misses(tmp_path, "layout_figures.txt")
    assert len(found) == 1 and found[0].startswith("an SRAM clock leads its bank's registers"), found


def test_layout_figures_miss_a_placed_cell_ceiling(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, lead="0.0", modes={"func": MODES["func"]}, cells="60000",
                          setup=LOOSE_LAYOUT["setup"], slow_spef=True) == 1
    found = misses(tmp_path, "layout_figures.txt")
    assert len(found) == 1 and found[0].endswith("standard cells are placed, at most 60,000 allowed"), found


def test_layout_figures_miss_a_setup_target_in_every_mode(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, lead="0.0", cells=LOOSE_LAYOUT["cells"], setup="30.0",
                          slow_spef=True) == 1
    found = misses(tmp_path, "layout_figures.txt")
    assert len(found) == len(MODES), found
    for mode in MODES:
        assert any(line.startswith(f"setup slack in mode {mode} is ") for line in found), found


def test_layout_figures_fail_when_a_mode_reports_no_setup(tmp_path):
    sdc = tmp_path / "no_clock.sdc"
    sdc.write_text("set_load 0.020 [all_outputs]\n")
    assert layout_figures(need(ROUTED), SDC, tmp_path / "out", modes={"func": MODES["func"], "shift": str(sdc)},
                          slow_spef=True) == 2
    assert "no setup path timed (see " in (tmp_path / "out" / "layout_figures.txt").read_text()
    assert "setup_shift.log" in (tmp_path / "out" / "layout_figures.txt").read_text()


def test_layout_figures_fail_without_a_mode_sdc(tmp_path):
    modes = {**MODES, "shift": str(tmp_path / "missing_shift.sdc")}
    assert layout_figures(need(ROUTED), SDC, tmp_path, modes=modes, slow_spef=True) == 2
    assert "missing input" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_fail_without_a_limit(tmp_path):
    assert run(["scripts/layout_figures.py", "--layout", need(ROUTED), "--netlist", need(FINAL_NETLIST),
                "--lef", *make_value("CHECKS_LEFS").split(), "--sdc", SDC, "--rc", make_value("CHECKS_RC"),
                "--corner", f"slow={make_value('SLOW_LIBS')}", "--sram-lead", make_value("SRAM_CLOCK_LEAD"),
                "--mode", *[f"{name}={path}" for name, path in MODES.items()], "--placed-cells-max", "64050",
                "--output", str(tmp_path)]) == 2
    assert "no limit given for --setup-min-ns" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_fail_on_another_netlist(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, netlist=need(STITCHED)) == 2
    assert "so it is not the layout's netlist" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_fail_when_no_sram_clock_lies_below_the_scope(tmp_path):
    assert layout_figures(need(ROUTED), SDC, tmp_path, prefix="u_other.") == 2
    assert "names no bank below 'u_other.'" in (tmp_path / "layout_figures.txt").read_text()


def test_layout_figures_fail_without_the_corner_parasitics(tmp_path):
    missing = tmp_path / "missing_slow.spef"
    assert layout_figures(need(ROUTED), SDC, tmp_path, "--corner-spef", f"slow={missing}") == 2
    assert "missing input" in (tmp_path / "layout_figures.txt").read_text()


def spare_report(layout, output, *extra):
    return run(["scripts/spare_report.py", "--def", layout, "--plan", need(os.path.join(FLOW, "spare_plan.tcl")),
                "--lef", *make_value("CHECKS_LEFS").split(), "--core", make_value("CORE_AREA"),
                "--netlist", need(os.path.join(FLOW, "final", f"{DESIGN}.v")), "--picture", str(output), *extra])


def test_spare_report_passes_on_the_routed_layout(tmp_path):
    assert spare_report(need(ROUTED), tmp_path / "spares.png") == 0


def test_spare_report_fails_when_a_spare_is_not_fixed(tmp_path):
    text = open(need(ROUTED)).read()
    changed, count = re.subn(r"(- spare_spine_r2_c1_nand2_0 \S+ \+ )FIXED", r"\1PLACED", text)
    assert count == 1
    layout = tmp_path / "unfixed.def"
    layout.write_text(changed)
    assert spare_report(str(layout), tmp_path / "spares.png") == 1


def test_spare_report_fails_when_a_cluster_is_missing(tmp_path):
    text = open(need(ROUTED)).read()
    changed, count = re.subn(r"\n\s*- spare_west_r2_c1_\w+ [^;]*;", "", text)
    assert count > 0
    layout = tmp_path / "missing.def"
    layout.write_text(changed)
    assert spare_report(str(layout), tmp_path / "spares.png") == 1


def test_spare_report_fails_when_part_of_the_area_is_out_of_reach(tmp_path):
    assert spare_report(need(ROUTED), tmp_path / "spares.png", "--reach", "100") == 1


def xcheck_with_reset_tied_high(register, tmp_path):
    """The check on a copy of the synthesized netlist in which one bit of an output register never resets."""
    text = open(need(SYNTHESIZED)).read()
    start = text.index(f"\\{PREFIX}{register}$_DFF_PP0_ ")
    end = text.index(");", start)
    netlist = tmp_path / "no_reset.v"
    netlist.write_text(text[:start] + re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end]) + text[end:])
    status = xcheck(str(netlist), tmp_path / "out")
    return status, (tmp_path / "out" / "xcheck.txt").read_text()


def test_xcheck_judges_every_reset_phase(tmp_path):
    assert xcheck(need(SYNTHESIZED), tmp_path) == 0
    report = (tmp_path / "xcheck.txt").read_text()
    for phase in ("reset_clock_stopped", "reset_clock_running", "release"):
        assert re.search(rf"^  {phase}: [1-9]\d* checks, 0 with an unknown output$", report, re.M), phase


def test_xcheck_fails_when_rf_data_has_no_reset(tmp_path):
    status, report = xcheck_with_reset_tied_high("u_fir.rf_data[5]", tmp_path)
    assert status == 1
    assert "reset_clock_stopped: 2 checks, 2 with an unknown output" in report
    assert "reset_clock_stopped, right after rst_n fell: rf_data=" in report


def test_xcheck_fails_when_memtest_read_data_has_no_reset(tmp_path):
    status, report = xcheck_with_reset_tied_high("u_memtest.memtest_read_data[17]", tmp_path)
    assert status == 1
    assert "reset_clock_stopped: 2 checks, 2 with an unknown output" in report
    assert "reset_clock_stopped, right after rst_n fell: memtest_read_data=" in report


def test_xcheck_cannot_run_on_a_stimulus_without_reset(tmp_path):
    rows = [line.strip() for line in open(os.path.join(ROOT, make_value("CASES_DIR"), "first_line.stim"))
            if line.strip() and not line.startswith("//")]
    # rst_n is bit 112 of each row after the header
    held = [rows[0]] + [format(int(row, 16) | 1 << 112, f"0{len(row)}x") for row in rows[1:]]
    stimulus = tmp_path / "no_reset.stim"
    stimulus.write_text("\n".join(held) + "\n")
    assert xcheck(need(SYNTHESIZED), tmp_path / "out", stimulus) == 2
    assert "gave no check in phase reset_clock_running" in (tmp_path / "out" / "xcheck.txt").read_text()
