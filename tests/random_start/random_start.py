#!/usr/bin/env python3
"""The testbench on the RTL in Verilator from a fully random start, one build and one run per seed.

The build takes the sign-off's Verilator options. +verilator+rand+reset+2 gives every variable a random start
value, the bench's own and the design's nets included, and +verilator+seed+N picks the draw."""
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
GATE_MODEL = os.path.join("tb", "cell_models", "sg13g2_slgcp_1.sv")
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                     "--x-initial", "unique", "--x-assign", "unique"]


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def build(description, arguments, root):
    macros = []
    for macro in description["macros"]:
        macros.append(os.path.join(KIT, "sg13g2_sram", "verilog", f"{macro}.v"))
    macros.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    bench = arguments.bench or description["bench"]["files"]
    defines = dict(description.get("defines") or {})
    defines.update(description["bench"].get("defines") or {})

    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", os.path.join(arguments.output, "obj"), "-o", "bench",
               "-j", str(arguments.threads), "--top-module", description["bench"]["top"]]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += macros + [GATE_MODEL] + description["files"] + bench + arguments.extra
    os.makedirs(arguments.output, exist_ok=True)
    log = os.path.join(arguments.output, "build.log")
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        status = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"verilator exit code {status} (see {log})")
    return os.path.join(arguments.output, "obj", "bench")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=HERE, help="the tree to build, e.g. a clean clone")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", nargs="+", default=["workload", "commands"], help="entries of the run list")
    parser.add_argument("--seeds", default="1-12", help="e.g. 1-12 or 2,4")
    parser.add_argument("--bench", nargs="+", help="bench files in place of the design description's")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, e.g. a module bound into the bench")
    parser.add_argument("--output", default="build/reset_work/random_start")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.output = os.path.abspath(arguments.output)
    arguments.extra = [os.path.abspath(path) for path in arguments.extra]
    if arguments.bench:
        arguments.bench = [os.path.abspath(path) for path in arguments.bench]

    root = os.path.abspath(arguments.root)
    description = json.load(open(os.path.join(root, arguments.design)))
    period = description["clocks"][0]["period_ns"]
    binary = build(description, arguments, root)

    failed = 0
    runs = 0
    for run in arguments.runs:
        for seed in seed_list(arguments.seeds):
            log = os.path.join(arguments.output, f"{run}.seed{seed}.log")
            command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+test={run}",
                       f"+period_ns={period}"]
            with open(log, "w") as output:
                status = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=300).returncode
            lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
            passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
            reason = ""
            if not passed:
                failing = [line for line in lines
                           if re.match(r"cycle \d+:|watchdog|%Error", line) or "Assertion failed" in line]
                reason = failing[0] if failing else f"exit code {status}"
            print(f"{run:12} seed {seed:3}  {'PASS' if passed else 'FAIL'}  {reason}".rstrip())
            runs += 1
            failed += not passed
    print(f"{runs - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
