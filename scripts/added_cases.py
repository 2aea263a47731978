#!/usr/bin/env python3
"""The testbench on the RTL with the project's added cases, or on a copy with a planted fault that one must catch.

With --case-folder tests/cases and the derivative's design and defines, it runs release 2.0's cases on the
derivative, whose outputs must be the same for them (design review, row Q1)."""
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases")
FILE_TAG = "434f4d4f"

# A copy of the mask loaded one edge after the original keeps a newly enabled bank's gate shut for the edge that
# takes x[0]. The register sits on the gate enable alone, so the rest of the bank sees the new mask in time.
LATE_MASK = "\n".join([
    "  logic [3:0] channel_enabled_late;",
    "",
    "  always_ff @(posedge clk or negedge rst_n) begin",
    "    if (!rst_n) begin",
    "      channel_enabled_late <= '0;",
    "    end else begin",
    "      channel_enabled_late <= channel_enabled;",
    "    end",
    "  end",
    "",
    "  assign bank_enabled = |channel_enabled_late;",
])
FAULT = ("late_bank_gate", "bank_controller.sv", "  assign bank_enabled = |channel_enabled;", LATE_MASK)
# the added case written for this fault; the others answer mutants and need only pass on the RTL
CATCHING = "mask_replace"


class CheckError(Exception):
    pass


def case_cycles(name, folder=CASES):
    """Cycle count in the case's header rows, which must agree."""
    counts = []
    for suffix in (".stim", ".expect"):
        path = os.path.join(folder, name + suffix)
        if not os.path.isfile(path):
            raise CheckError(f"case {name}: {path} is missing")
        rows = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
        if not rows or rows[0][-16:-8].lower() != FILE_TAG:
            raise CheckError(f"case {name}: {path} has no header row")
        counts.append(int(rows[0][-8:], 16))
    if counts[0] != counts[1]:
        raise CheckError(f"case {name}: {counts[0]} stimulus and {counts[1]} expected cycles")
    return counts[0]


def locked_runs(run_list):
    runs = []
    for line in open(run_list):
        match = re.fullmatch(r"\+test=(\w+(?:,\w+)*)", line.strip())
        if match:
            runs.append(match.group(1).split(","))
        elif line.strip():
            raise CheckError(f"unparsed line in {run_list}: {line.strip()}")
    if not runs:
        raise CheckError(f"no run in {run_list}")
    return runs


def sources(design, rtl):
    description = json.load(open(design))
    files = []
    for path in description["files"]:
        path = os.path.join(rtl, os.path.relpath(path, "rtl"))
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
        files.append(path)
    return [f"+incdir+{folder}" for folder in description.get("inc", [])] + files


def bench_settings(design):
    """The bench's defines and case folder from the design description."""
    bench = json.load(open(design)).get("bench") or {}
    folders = bench.get("data") or []
    if not folders:
        raise CheckError(f"{design} names no case folder")
    return [f"{name}={value}" for name, value in (bench.get("defines") or {}).items()], folders[0]


def clock_period(design):
    clocks = json.load(open(design)).get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        raise CheckError(f"{design} gives no clock period")
    return float(clocks[0]["period_ns"])


def run(names, files, arguments, folder):
    """Outcome pass, fail (a port differs from the expectation) or error, and a detail."""
    label = ",".join(names)
    cycles = {name: case_cycles(name, arguments.case_folder) for name in names}
    log = os.path.join(folder, f"{label}.log")
    command = shlex.split(arguments.simulator) + [
        *[f"+define+{define}" for define in arguments.defines],
        "--top", arguments.bench_top, arguments.bench, *files, *arguments.models,
        f"+test={label}", *arguments.plusargs, f"+period_ns={arguments.period_ns:g}",
    ]
    open(log + ".cmd", "w").write(shlex.join(command) + "\n")
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", f"timed out after {arguments.timeout} s"
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    errors = [line for line in lines if re.search(r"(?i)\berror\b", line)]
    if "BENCH FAIL" in lines:
        message = lines[lines.index("BENCH FAIL") - 1] if lines.index("BENCH FAIL") > 0 else "no message"
        if re.fullmatch(r"cycle \d+: \w+ expected \w+, actual \w+", message) and not errors:
            return "fail", message
        return "error", message
    if errors:
        return "error", errors[0]
    if status != 0:
        return "error", f"simulator exit code {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "error", f"last line is not BENCH PASS: {lines[-1] if lines else 'empty log'}"
    for name, count in cycles.items():
        if f"test {name}: {count} cycles, clock period {arguments.period_ns:.3f} ns" not in lines:
            return "error", f"{name} did not start with {count} cycles at {arguments.period_ns:.3f} ns"
        if f"{count} cycles of {name} compared" not in lines:
            return "error", f"{name}: {count} cycles not compared"
    return "pass", f"{sum(cycles.values())} cycles compared"


def run_all(runs, files, arguments, folder):
    os.makedirs(folder, exist_ok=True)
    return {",".join(names): run(names, files, arguments, folder) for names in runs}


def plant(source, folder):
    name, file, text, replacement = FAULT
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    if not os.path.isdir(source):
        raise CheckError(f"no RTL folder {source}")
    shutil.copytree(source, copy)
    path = os.path.join(copy, file)
    content = open(path).read()
    found = content.count(text + "\n")
    if found != 1:
        raise CheckError(f"fault {name}: '{text.strip()}' found {found} times in {file}, 1 expected")
    open(path, "w").write(content.replace(text + "\n", replacement + "\n"))
    return copy


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [headings] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", default="tb/como_rbf_tb.sv")
    parser.add_argument("--bench-top", default="como_rbf_tb")
    parser.add_argument("--design", default="design.json", help="RTL file list and clock period")
    parser.add_argument("--defines", nargs="*", help="the bench's defines as NAME=VALUE (default: the design's)")
    parser.add_argument("--case-folder", help="folder of the cases, as the bench reads it (default: the design's)")
    parser.add_argument("--plusargs", nargs="*", default=[], help="further plusargs of every run, such as +cases=DIR")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL that the file list names under rtl/")
    parser.add_argument("--extra-files", nargs="*", default=[],
                        help="sources after the design's, such as a top that sets a parameter of the design")
    parser.add_argument("--cases", nargs="+", required=True, help="the added cases, each run alone")
    parser.add_argument("--runs", default="tb/runs.txt", help="the testbench's locked run list, for --faults")
    parser.add_argument("--catching", default=CATCHING, help="added case that must fail on the planted fault")
    parser.add_argument("--must-pass", default="first_line",
                        help="run that must pass on the fault, as its list or as one of its cases")
    parser.add_argument("--faults", action="store_true", help="run on a copy of rtl/ with the planted fault too")
    parser.add_argument("--output", required=True, help="folder for the logs, the fault copy and the report")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    arguments = parser.parse_args()

    for option in ("bench", "design", "rtl", "runs", "output"):
        setattr(arguments, option, os.path.abspath(getattr(arguments, option)))
    arguments.models = [os.path.abspath(path) for path in arguments.models]
    arguments.extra_files = [os.path.abspath(path) for path in arguments.extra_files]
    # the testbench reads its cases from tests/cases under the working folder
    os.chdir(ROOT)
    started = time.time()
    lines = []
    failures = []
    status = 0
    try:
        for path in arguments.models + arguments.extra_files + [arguments.bench, arguments.design]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        arguments.period_ns = clock_period(arguments.design)
        defines, case_folder = bench_settings(arguments.design)
        arguments.defines = defines if arguments.defines is None else arguments.defines
        arguments.case_folder = case_folder if arguments.case_folder is None else arguments.case_folder
        runs = [[name] for name in arguments.cases]
        if arguments.faults:
            if arguments.catching not in arguments.cases:
                raise CheckError(f"{arguments.catching}, the case for the fault, is not among the added cases")
            runs += locked_runs(arguments.runs)
            # the derivative chains first_line_long to first_line, so a case names the run that holds it
            wanted = arguments.must_pass.split(",")
            holding = [names for names in runs if names == wanted] or [names for names in runs
                                                                        if set(wanted) <= set(names)]
            if len(holding) != 1:
                raise CheckError(f"{arguments.must_pass} is not a run of {arguments.runs}")
            arguments.must_pass = ",".join(holding[0])

        # the fault goes in first, so that a text that no longer matches stops the run before any simulation
        if arguments.faults:
            copy = plant(arguments.rtl, os.path.join(arguments.output, FAULT[0]))

        folder = os.path.join(arguments.output, "unchanged") if arguments.faults else arguments.output
        unchanged = run_all(runs, sources(arguments.design, arguments.rtl) + arguments.extra_files, arguments, folder)
        for label, (outcome, detail) in unchanged.items():
            if outcome == "error":
                failures.append(f"{label} on the RTL could not run: {detail}")
                status = 2
            elif outcome == "fail":
                failures.append(f"{label} fails on the RTL: {detail}")
        if not arguments.faults:
            lines += [f"{label}: {outcome}, {detail}" for label, (outcome, detail) in unchanged.items()]
        elif failures:
            lines += [f"{label}: {outcome}, {detail}" for label, (outcome, detail) in unchanged.items()]
            raise CheckError("the unchanged RTL does not pass, so no fault was planted")
        else:
            folder = os.path.join(arguments.output, FAULT[0])
            faulty = run_all(runs, sources(arguments.design, copy) + arguments.extra_files, arguments, folder)
            rows = []
            for label, (outcome, detail) in faulty.items():
                kind = "added" if label in arguments.cases else "locked"
                rows.append((label, kind, unchanged[label][0], outcome, detail if outcome != "pass" else ""))
            lines += table(rows, ("run", "case", "unchanged RTL", FAULT[0], "first difference"))
            lines.append(f"fault {FAULT[0]}: {FAULT[1]}, '{FAULT[2].strip()}' behind a register")

            for label, (outcome, detail) in faulty.items():
                if outcome == "error":
                    failures.append(f"{label} on the fault could not run: {detail}")
                    status = 2
            missed = faulty[arguments.catching][0] == "pass"
            if missed:
                failures.append(f"fault {FAULT[0]} passes {arguments.catching}")
            if faulty[arguments.must_pass][0] == "fail":
                failures.append(f"{arguments.must_pass} fails on the fault too, so it plants more than a late mask")
            locked = [label for label in faulty if label not in arguments.cases]
            passing = [label for label in locked if faulty[label][0] == "pass"]
            summary = f"{len(passing)} of {len(locked)} locked runs pass on the fault"
            lines.append(f"{arguments.catching} catches the fault; {summary}" if not missed else summary)
    except CheckError as error:
        failures.append(f"cannot run: {error}")
        status = 2
    # a fault of this script is a failure to run as well, never a pass
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
        status = 2
    if failures and status == 0:
        status = 1

    lines.append(f"seconds {time.time() - started:.0f}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("ADDED CASES " + ("FAULT " if arguments.faults else "") + ("PASS" if status == 0 else "FAIL"))
    os.makedirs(arguments.output, exist_ok=True)
    open(os.path.join(arguments.output, "added_cases.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # 1 when a case fails or the fault passes, 2 when the check could not run
    sys.exit(status)


if __name__ == "__main__":
    main()
