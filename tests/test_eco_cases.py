"""The case comparison of a metal-only change fails on planted bits in the change's cases."""

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHANGE = pathlib.Path(os.environ.get("ECO_ROOT", "build/eco/saturation_flag"))
FIR_TAPS = os.environ.get("FIR_TAPS", "32")
CASE = "masks_saturation"
RF_ERROR_BIT = 1 << 82
RF_DATA_BIT = 1 << 64


def compare(change_cases):
    command = [sys.executable, str(ROOT / "scripts" / "eco_cases.py"), "--base", str(ROOT / "tests" / "cases"),
               "--change", str(change_cases), "--model", str(CHANGE / "model"), "--fir-taps", FIR_TAPS,
               "--cases", CASE]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


@pytest.fixture
def cases(tmp_path):
    if not (CHANGE / "tests" / "cases").is_dir():
        pytest.fail(f"{CHANGE}: no patched copy (make eco-copy)")
    copy = tmp_path / "cases"
    copy.mkdir()
    for suffix in (".stim", ".expect"):
        shutil.copy(CHANGE / "tests" / "cases" / (CASE + suffix), copy)
    return copy


def flip(path, row, bit):
    """Invert one bit of one data row (the file's rows after its comment, the header first)."""
    lines = path.read_text().splitlines()
    data = [number for number, text in enumerate(lines) if text.strip() and not text.startswith("//")]
    number = data[row]
    width = len(lines[number].strip())
    lines[number] = format(int(lines[number], 16) ^ bit, f"0{width}x")
    path.write_text("\n".join(lines) + "\n")


def error_cycles(path):
    rows = [int(text, 16) for text in path.read_text().splitlines() if text.strip() and not text.startswith("//")]
    return [cycle for cycle, row in enumerate(rows[1:]) if row & RF_ERROR_BIT]


def test_clean_copy_passes(cases):
    result = compare(cases)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "eco cases: PASS" in result.stdout


def test_planted_stimulus_bit_fails(cases):
    flip(cases / (CASE + ".stim"), 40, 1 << 3)
    result = compare(cases)
    assert result.returncode == 1
    assert "stimulus differs" in result.stdout


def test_planted_rf_data_bit_fails(cases):
    flip(cases / (CASE + ".expect"), 200, RF_DATA_BIT << 5)
    result = compare(cases)
    assert result.returncode == 1
    assert "rf_data" in result.stdout


def test_planted_rf_error_without_saturation_fails(cases):
    set_cycles = set(error_cycles(cases / (CASE + ".expect")))
    cycle = next(cycle for cycle in range(10, 10000) if cycle not in set_cycles and cycle + 1 not in set_cycles)
    flip(cases / (CASE + ".expect"), cycle + 1, RF_ERROR_BIT)
    result = compare(cases)
    assert result.returncode == 1
    assert "no saturation flagged" in result.stdout
