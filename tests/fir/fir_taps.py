#!/usr/bin/env python3
"""The cases at 40 and 56 taps in the locked testbench, each on the design built at its length.

Every case must pass on the RTL. With --fault, a copy of the RTL whose product sum leaves out the last pair sum
(so the odd multiplier's product never enters the sum) must fail every case on rf_data. With --expect fail, an
RTL folder given by --rtl must fail every case on rf_data, as the RTL before the mend of the odd multiplier does.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TAPS = (40, 56)
CASE_FOLDER = "tests/cases/fir_taps"
TOP = "tests/fir/como_rbf_taps.sv"
SOURCE = "fir_filter.sv"
# the product sum over the pairs of an even count only
FAULT = ("    for (int p = 0; p < PAIRS; p++) begin\n      product_sum_next = product_sum_next + pair_sum[p];\n",
         "    for (int p = 0; p < MULTIPLIERS / 2; p++) begin\n      product_sum_next = product_sum_next + pair_sum[p];\n")


class CheckError(Exception):
    pass


def plant(rtl, folder):
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    if not os.path.isdir(rtl):
        raise CheckError(f"no RTL folder {rtl}")
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, SOURCE)
    text, replacement = FAULT
    content = open(path).read()
    if content.count(text) != 1:
        raise CheckError(f"the product sum's loop found {content.count(text)} times in {SOURCE}, 1 expected")
    open(path, "w").write(content.replace(text, replacement))
    return copy


def run_case(taps, rtl, arguments):
    """pass, or fail with the first difference on rf_data; anything else is an error."""
    name = f"fir_taps_{taps}"
    output = os.path.join(arguments.output, name)
    command = [sys.executable, os.path.join(ROOT, "scripts", "added_cases.py"), "--simulator", arguments.simulator,
               "--models", *arguments.models, "--bench", os.path.join(ROOT, "tb", "como_rbf_tb.sv"),
               "--design", os.path.join(ROOT, "design.json"), "--rtl", rtl,
               "--extra-files", os.path.join(ROOT, TOP), "--defines", "COMO_RBF_TOP=como_rbf_taps",
               f"COMO_RBF_FIR_TAPS={taps}", "--case-folder", CASE_FOLDER, "--plusargs", f"+cases={CASE_FOLDER}/",
               "--cases", name, "--output", output, "--timeout", str(arguments.timeout)]
    status = subprocess.run(command, cwd=ROOT, capture_output=True, text=True).returncode
    report = os.path.join(output, "added_cases.txt")
    if not os.path.isfile(report):
        raise CheckError(f"{name}: no report {report} (exit code {status})")
    lines = open(report).read().splitlines()
    results = [line for line in lines if line.startswith(f"{name}: ")]
    if len(results) != 1:
        raise CheckError(f"{name}: {len(results)} result lines in {report}")
    result = results[0]
    if status == 0 and re.fullmatch(rf"{name}: pass, \d+ cycles compared", result):
        return "pass", result
    if status == 1 and re.fullmatch(rf"{name}: fail, cycle \d+: rf_data expected \w+, actual \w+", result):
        return "fail", result
    raise CheckError(f"{name}: '{result}' with exit code {status}, see {report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--rtl", default="rtl", help="folder of the design's RTL")
    parser.add_argument("--fault", action="store_true", help="plant the fault in a copy of the RTL, which must fail")
    parser.add_argument("--expect", choices=("pass", "fail"), help="outcome of every case (default: pass, or fail "
                        "with --fault)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each case")
    parser.add_argument("--output", required=True, help="folder of the runs")
    arguments = parser.parse_args()
    arguments.output = os.path.abspath(arguments.output)
    rtl = os.path.abspath(arguments.rtl)
    expected = arguments.expect or ("fail" if arguments.fault else "pass")

    failures = []
    status = 0
    try:
        os.makedirs(arguments.output, exist_ok=True)
        if arguments.fault:
            rtl = plant(rtl, arguments.output)
        for taps in TAPS:
            outcome, detail = run_case(taps, rtl, arguments)
            print(f"  {detail}")
            if outcome != expected:
                failures.append(f"fir_taps_{taps}: {outcome}, {expected} expected")
    except CheckError as error:
        failures.append(f"cannot run: {error}")
        status = 2
    if failures and status == 0:
        status = 1
    for failure in failures:
        print(f"FAIL {failure}")
    label = "FIR TAPS " + ("FAULT " if arguments.fault else "")
    print(label + ("PASS" if status == 0 else "FAIL") + f" (each case to {expected} on {rtl})")
    return status


if __name__ == "__main__":
    sys.exit(main())
