"""The added cases' generator against its committed files, and the check on runs that must not pass."""
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = os.path.join(ROOT, "tests", "cases", "generate_mask_replace.py")
CHECK = os.path.join(ROOT, "scripts", "added_cases.py")
CASE = "mask_replace"
# each added case with its own generator
GENERATORS = {CASE: GENERATOR,
              "reset_tables_long": os.path.join(ROOT, "tests", "cases", "generate_reset_tables_long.py")}


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result


def check(simulator, tmp_path, case=CASE):
    # any existing file stands in for the cell models, which a stand-in simulator does not read
    return run([CHECK, "--simulator", simulator, "--models", os.path.join(ROOT, "design.json"),
                "--cases", case, "--timeout", "2", "--output", str(tmp_path / "check")])


@pytest.mark.parametrize("case", list(GENERATORS))
def test_generator_matches_committed_files(case):
    assert run([GENERATORS[case], "--check"]).returncode == 0


@pytest.mark.parametrize("case", list(GENERATORS))
@pytest.mark.parametrize("suffix", [".stim", ".expect"])
def test_generator_check_finds_a_changed_file(tmp_path, case, suffix):
    for name in (case + ".stim", case + ".expect"):
        shutil.copy(os.path.join(ROOT, "tests", "cases", name), tmp_path)
    path = tmp_path / (case + suffix)
    rows = path.read_text().splitlines()
    rows[-1] = rows[-1][:-1] + ("0" if rows[-1][-1] != "0" else "1")
    path.write_text("\n".join(rows) + "\n")
    assert run([GENERATORS[case], "--check", "--output", str(tmp_path)]).returncode == 1


@pytest.mark.parametrize("case", list(GENERATORS))
def test_generator_check_finds_a_missing_file(tmp_path, case):
    shutil.copy(os.path.join(ROOT, "tests", "cases", case + ".stim"), tmp_path)
    assert run([GENERATORS[case], "--check", "--output", str(tmp_path)]).returncode == 1


def test_missing_case_cannot_run(tmp_path):
    assert check("true", tmp_path, case="no_such_case").returncode == 2


def test_simulator_that_does_not_start(tmp_path):
    assert check("no_such_simulator_command", tmp_path).returncode == 2


@pytest.mark.parametrize("script", [
    "echo BENCH PASS; exit 3",
    "echo 'Error: tb/como_rbf_tb.sv:1: syntax'; echo BENCH PASS",
    "echo 'cycle 9: rf_data expected 1, actual 2'; echo BENCH FAIL",
    "echo BENCH PASS",
    "sleep 5",
])
def test_runs_that_must_not_pass(tmp_path, script):
    result = check(f"sh -c \"{script}\" --", tmp_path)
    assert result.returncode in (1, 2)
    assert "ADDED CASES FAIL" in result.stdout


def test_fault_text_that_no_longer_matches(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    path = rtl / "bank_controller.sv"
    text = path.read_text()
    assert "assign bank_enabled = |channel_enabled;" in text
    path.write_text(text.replace("assign bank_enabled = |channel_enabled;", "assign bank_enabled = |channel_copy;"))
    result = run([CHECK, "--simulator", "true", "--models", os.path.join(ROOT, "design.json"), "--cases", CASE,
                  "--faults", "--rtl", str(rtl), "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    assert "found 0 times" in result.stdout


# the derivative's copy of the added case, and the cases that it shares with release 2.0

CASE_GENERATOR = os.path.join(ROOT, "tests", "cases", "generate.py")
D4K = os.path.join(ROOT, "tests", "cases", "d4k")


def changed_copy(source, folder, name, suffix):
    for ending in (".stim", ".expect"):
        shutil.copy(os.path.join(source, name + ending), folder)
    path = folder / (name + suffix)
    rows = path.read_text().splitlines()
    rows[-2] = rows[-2][:-1] + ("0" if rows[-2][-1] != "0" else "1")
    path.write_text("\n".join(rows) + "\n")


@pytest.mark.parametrize("case", list(GENERATORS))
def test_derivative_copy_matches_committed_files(case):
    assert run([GENERATORS[case], "--depth", "4096", "--check"]).returncode == 0


def test_fault_without_its_case_cannot_run(tmp_path):
    result = run([CHECK, "--simulator", "true", "--models", os.path.join(ROOT, "design.json"), "--cases",
                  "reset_tables_long", "--faults", "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    assert "mask_replace, the case for the fault, is not among the added cases" in result.stdout


def test_derivative_copy_must_equal_release_files(tmp_path):
    changed_copy(os.path.join(ROOT, "tests", "cases"), tmp_path, CASE, ".expect")
    result = run([GENERATOR, "--depth", "4096", "--check", "--release-cases", str(tmp_path)])
    assert result.returncode == 1
    assert "differs" in result.stderr


@pytest.mark.parametrize("depth", ["2048", "4096"])
def test_case_generator_check(depth):
    assert run([CASE_GENERATOR, "--depth", depth, "--check", "--runs", "bank_masks", "sat_fir"]).returncode == 0


@pytest.mark.parametrize("depth, name", [("2048", "bank_masks"), ("4096", "bank_masks"), ("4096", "sat_fir")])
def test_case_generator_check_finds_a_changed_file(tmp_path, depth, name):
    source = os.path.join(ROOT, "tests", "cases") if depth == "2048" else D4K
    changed_copy(source, tmp_path, name, ".expect")
    result = run([CASE_GENERATOR, "--depth", depth, "--check", "--runs", name, "--output", str(tmp_path)])
    assert result.returncode == 1


def test_shared_case_must_equal_release_file(tmp_path):
    changed_copy(os.path.join(ROOT, "tests", "cases"), tmp_path, "sat_fir", ".stim")
    result = run([CASE_GENERATOR, "--depth", "4096", "--check", "--runs", "sat_fir", "--release-cases",
                  str(tmp_path)])
    assert result.returncode == 1
    assert "differs" in result.stderr


def test_derivative_case_that_leaves_release_range_is_not_shared(tmp_path):
    result = run([CASE_GENERATOR, "--depth", "4096", "--runs", "delay_sweep", "--output", str(tmp_path)])
    assert result.returncode == 0
    assert "equal to release 2.0's" not in result.stdout


# defines and case folder from the design description, which both checks must have

GATES = os.path.join(ROOT, "scripts", "gate_activity.py")


def design_without_cases(tmp_path):
    description = json.load(open(os.path.join(ROOT, "design_d4k.json")))
    del description["bench"]["data"]
    path = tmp_path / "design.json"
    path.write_text(json.dumps(description))
    return str(path)


def test_added_cases_without_case_folder_cannot_run(tmp_path):
    result = run([CHECK, "--simulator", "true", "--models", os.path.join(ROOT, "design.json"), "--cases", CASE,
                  "--design", design_without_cases(tmp_path), "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    assert "names no case folder" in result.stdout


def test_gate_activity_without_case_folder_cannot_run(tmp_path):
    result = run([GATES, "--simulator", "true", "--models", os.path.join(ROOT, "design.json"),
                  "--design", design_without_cases(tmp_path), "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    assert "GATE ACTIVITY FAIL" in result.stdout


def test_gate_activity_takes_the_derivative_settings(tmp_path):
    # a stand-in simulator that prints its command line, so that the defines can be read from the log
    result = run([GATES, "--simulator", "echo", "--models", os.path.join(ROOT, "design.json"),
                  "--design", os.path.join(ROOT, "design_d4k.json"), "--runs", os.path.join(ROOT, "tb", "runs_d4k.txt"),
                  "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    log = (tmp_path / "check" / "reset_midline.log").read_text()
    for define in ("COMO_RBF_TOP=como_rbf_d4k", "COMO_RBF_DEPTH=4096", "COMO_RBF_CORE=dut.u_core"):
        assert f"+define+{define}" in log


@pytest.mark.parametrize("must_pass, found", [("first_line", True), ("first_line_long", True), ("no_such_run", False)])
def test_must_pass_case_names_its_run(tmp_path, must_pass, found):
    result = run([CHECK, "--simulator", "true", "--models", os.path.join(ROOT, "design.json"), "--cases", CASE,
                  "--design", os.path.join(ROOT, "design_d4k.json"), "--runs", os.path.join(ROOT, "tb", "runs_d4k.txt"),
                  "--faults", "--must-pass", must_pass, "--timeout", "2", "--output", str(tmp_path / "check")])
    assert result.returncode == 2
    assert ("is not a run" in result.stdout) != found
