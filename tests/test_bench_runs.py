import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = [("design.json", "tb/runs.txt"), ("design_d4k.json", "tb/runs_d4k.txt")]


def bench_runs(design, runs, output, *extra):
    result = subprocess.run([sys.executable, "scripts/bench_runs.py", "--design", str(design), "--runs", str(runs),
                             "--output", str(output), *extra], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:])
    return result.returncode, (output / "bench_runs.txt").read_text()


@pytest.mark.parametrize("design, runs", LEVELS)
def test_each_level_lists_the_runs_of_its_design(tmp_path, design, runs):
    status, report = bench_runs(design, runs, tmp_path)
    assert status == 0, report
    assert "result=PASS" in report


@pytest.mark.parametrize("design, runs", LEVELS)
def test_a_run_dropped_from_the_design_misses(tmp_path, design, runs):
    description = json.load(open(os.path.join(ROOT, design)))
    dropped = description["bench"]["plusargs"].pop(4)
    copy = tmp_path / "design.json"
    copy.write_text(json.dumps(description, indent=2))
    status, report = bench_runs(copy, runs, tmp_path / "out")
    assert status == 1
    assert f"miss={dropped} is a run of {runs} and not of {copy}" in report


@pytest.mark.parametrize("design, runs", LEVELS)
def test_a_run_added_to_the_list_misses(tmp_path, design, runs):
    copy = tmp_path / "runs.txt"
    copy.write_text(open(os.path.join(ROOT, runs)).read() + "+test=mask_replace\n")
    status, report = bench_runs(design, copy, tmp_path / "out")
    assert status == 1
    assert f"miss=+test=mask_replace is a run of {copy} and not of {design}" in report


def test_runs_in_another_order_miss(tmp_path):
    lines = open(os.path.join(ROOT, "tb/runs.txt")).read().splitlines()
    lines[1], lines[2] = lines[2], lines[1]
    copy = tmp_path / "runs.txt"
    copy.write_text("\n".join(lines) + "\n")
    status, report = bench_runs("design.json", copy, tmp_path / "out")
    assert status == 1
    assert "miss=the runs stand in another order: run 2 is +test=quarter" in report


def test_the_other_level_list_misses(tmp_path):
    status, report = bench_runs("design.json", "tb/runs_d4k.txt", tmp_path)
    assert status == 1
    assert "miss=+test=first_line,first_line_long is a run of tb/runs_d4k.txt" in report


def test_a_missing_case_file_misses(tmp_path):
    cases = tmp_path / "cases"
    shutil.copytree(os.path.join(ROOT, "tests/cases"), cases, ignore=shutil.ignore_patterns("*.py", "d4k"))
    (cases / "bs_gaps.expect").unlink()
    status, report = bench_runs("design.json", "tb/runs.txt", tmp_path / "out", "--cases", str(cases))
    assert status == 1
    assert f"miss=case bs_gaps of +test=bs_gaps: {cases}/bs_gaps.expect is missing" in report


def test_an_unparsed_run_cannot_run(tmp_path):
    copy = tmp_path / "runs.txt"
    copy.write_text(open(os.path.join(ROOT, "tb/runs.txt")).read() + "+seed=3\n")
    status, report = bench_runs("design.json", copy, tmp_path / "out")
    assert status == 2
    assert "error=cannot run:" in report and "unparsed run: +seed=3" in report


def test_a_missing_design_cannot_run(tmp_path):
    status, report = bench_runs(tmp_path / "missing.json", "tb/runs.txt", tmp_path / "out")
    assert status == 2
    assert "no bench runs read" in report
