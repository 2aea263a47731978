"""Clock-gate enables, the banks' copies of the line state and the read-data register's capture edge asserted on
the RTL over every case, or on planted faults that must fail."""
import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, file under rtl/, text, replacement; the stuck bank and request enables and the inverted memory enable are
# changes that the sign-off's mutation check draws, in the same banks. With A_MEN inverted the derivative's macro
# takes each access one edge late, which only the read assertions of the two-cycle read see.
FAULTS = [
    ("bank_gate_stuck", "bank_controller.sv",
     "assign bank_enable = (chain_enable & bank_enabled)",
     "assign bank_enable = (BANK == 2) | (chain_enable & bank_enabled)"),
    ("line_start_stuck", "bank_controller.sv",
     "assign bank_enable = (chain_enable & bank_enabled)",
     "assign bank_enable = ((BANK == 0) | chain_enable) & bank_enabled"),
    ("request_gate_stuck", "bank_controller.sv",
     "assign request = write_request | read_request | test_request;",
     "assign request = (BANK == 6) | write_request | read_request | test_request;"),
    ("mask_ignored", "bank_controller.sv",
     "assign bank_enabled = |channel_enabled;",
     "assign bank_enabled = 1'b1;"),
    ("memory_enable_inverted", "como_rbf.sv",
     ".men(sram_men),",
     ".men((b == 6) ? !sram_men : sram_men),"),
    # The line_run copy without its mask is left out: only the 2,048-sample memtest case clocks a disabled bank
    # during a line, so no derivative case can tell it from the RTL.
    ("count_gate_stuck", "bank_controller.sv",
     ".enable(chain_enable),",
     ".enable((BANK == 3) | chain_enable),"),
    ("count_gate_closed", "bank_controller.sv",
     ".enable(chain_enable),",
     ".enable((BANK != 4) & chain_enable),"),
    ("line_first_unmasked", "bank_controller.sv",
     "assign first_next = line_start & bank_enabled;",
     "assign first_next = line_start;"),
    ("recursion_first_gated", "focus_recursion.sv",
     "always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      line_first <= 1'b0;",
     "always_ff @(posedge update_clk or negedge rst_n) begin\n    if (!rst_n) begin\n      line_first <= 1'b0;"),
    ("delay_gate_stuck", "focus_recursion.sv",
     ".enable(update_enable & (line_first | hold | skip)),",
     ".enable(1'b1),"),
    ("delay_gate_no_hold", "focus_recursion.sv",
     ".enable(update_enable & (line_first | hold | skip)),",
     ".enable(update_enable & (line_first | skip)),"),
    ("slot_gate_stuck", "fir_filter.sv",
     ".enable(shift && next_pointer == 3'(s)),",
     ".enable((s == 5) | (shift && next_pointer == 3'(s))),"),
    ("slot_gates_swapped", "fir_filter.sv",
     ".enable(shift && next_pointer == 3'(s)),",
     ".enable(shift && next_pointer == 3'(s ^ 1)),"),
]

# The read-data register of the two-cycle read capturing one edge early. In a simulation without delays the
# macro's data is there already, so the ports keep their values and only the read assertions can fail.
READ_FAULT = ("read_capture_early", "bank_controller.sv", ".enable(read_capture),", ".enable(read_pending),")
READ_ASSERTIONS = ("read_capture_edge", "read_captured", "read_window_free")


class CheckError(Exception):
    pass


def case_names(run_list, cases):
    names = []
    for line in open(run_list):
        match = re.fullmatch(r"\+test=(\w+(?:,\w+)*)", line.strip())
        if match:
            names.extend(name for name in match.group(1).split(",") if name not in names)
        elif line.strip():
            raise CheckError(f"unparsed line in {run_list}: {line.strip()}")
    for path in sorted(glob.glob(os.path.join(cases, "*.stim"))):
        name = os.path.basename(path)[:-len(".stim")]
        if name not in names:
            names.append(name)
    if not names:
        raise CheckError(f"no case in {run_list} or {cases}")
    for name in names:
        for suffix in (".stim", ".expect"):
            if not os.path.isfile(os.path.join(cases, name + suffix)):
                raise CheckError(f"case {name}: {os.path.join(cases, name + suffix)} is missing")
    return names


def bench_settings(design):
    """The bench's defines and case folder from the design description, with the core's instance under a wrapper
    top, which the bench reads the gate enables from."""
    description = json.load(open(design))
    bench = description.get("bench") or {}
    defines = [f"{name}={value}" for name, value in (bench.get("defines") or {}).items()]
    if description.get("top") != "como_rbf":
        defines.append("COMO_RBF_CORE=dut.u_core")
    folders = bench.get("data") or []
    if not folders:
        raise CheckError(f"{design} names no case folder")
    return defines, folders[0]


def sources(design, rtl):
    description = json.load(open(design))
    files = []
    for path in description["files"]:
        if rtl:
            path = os.path.join(rtl, os.path.relpath(path, "rtl"))
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
        files.append(path)
    return [f"+incdir+{folder}" for folder in description.get("inc", [])] + files


def run(name, files, arguments, log):
    """Outcome pass, fail (an assertion failed or a port differs) or error, a detail, and the assertions that
    failed with the count of port mismatches."""
    command = shlex.split(arguments.simulator) + [
        *[f"+define+{define}" for define in arguments.defines],
        "--top", "gate_activity_tb", arguments.bench, *files, *arguments.models, f"+test={name}",
    ]
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", f"timed out after {arguments.timeout} s", {}, 0
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

    passed = None
    failed = None
    asserted = None
    counts = None
    loads = None
    pulses = None
    assertions = {}
    for line in open(log, errors="replace"):
        match = re.match(r"assertion (\w+) failed in (\d+) checks", line)
        if line.startswith("GATES PASS"):
            passed = line.strip()
        elif line.startswith("GATES FAIL"):
            failed = line.strip()
        elif line.startswith("GATES "):
            return "error", f"unparsed bench line: {line.strip()}", {}, 0
        elif match:
            assertions[match.group(1)] = int(match.group(2))
        elif asserted is None and re.search(r"cycle \d+: \w+: (bank \d+|channel \d+|FIR) ", line):
            asserted = line.strip()
        elif re.match(r"\d+ cycles checked", line):
            counts = line.strip()
        elif re.match(r"\d+ read-data loads checked, \d+ port mismatches", line):
            loads = line.strip()
        elif re.match(r"\d+ bank count-gate, \d+ delay-gate and \d+ FIR slot-gate pulses checked", line):
            pulses = line.strip()
    pattern = r"GATES FAIL test \w+: (\d+) assertion failures from cycle -?\d+, (\d+) port mismatches"
    match = re.fullmatch(pattern, failed or "")
    if match and sum(assertions.values()) == int(match.group(1)):
        detail = asserted or failed
        if int(match.group(2)):
            detail += f" ({match.group(2)} port mismatches)"
        return "fail", detail, assertions, int(match.group(2))
    if failed:
        return "error", failed, {}, 0
    if status != 0:
        return "error", f"simulator exit code {status}", {}, 0
    if passed != f"GATES PASS test {name}" or counts is None or loads is None or pulses is None:
        return "error", "no PASS line", {}, 0
    return "pass", f"{counts}; {loads}; {pulses}", {}, 0


def run_cases(names, files, arguments, folder):
    os.makedirs(folder, exist_ok=True)
    results = []
    for name in names:
        results.append((name, *run(name, files, arguments, os.path.join(folder, f"{name}.log"))))
    return results


def plant(fault, source, folder):
    name, file, text, replacement = fault
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    path = os.path.join(copy, file)
    content = open(path).read()
    if content.count(text) != 1:
        raise CheckError(f"fault {name}: '{text}' found {content.count(text)} times in {file}, 1 expected")
    open(path, "w").write(content.replace(text, replacement))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", default="tests/gates/gate_activity_tb.sv")
    parser.add_argument("--design", default="design.json", help="RTL file list")
    parser.add_argument("--defines", nargs="*", help="the bench's defines as NAME=VALUE (default: the design's)")
    parser.add_argument("--runs", default="tb/runs.txt", help="the testbench's run list")
    parser.add_argument("--cases", help="folder of the cases that the bench reads (default: the design's)")
    parser.add_argument("--faults", action="store_true", help="run on planted faults, each of which must fail")
    parser.add_argument("--read-fault", action="store_true",
                        help="run on a copy whose read-data register captures one edge early, which must fail the "
                             "read assertions alone and keep every port")
    parser.add_argument("--output", required=True, help="folder for the logs, fault copies and report")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    arguments = parser.parse_args()

    try:
        defines, cases = bench_settings(arguments.design)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL cannot run: {error}\nGATE ACTIVITY FAIL")
        sys.exit(2)
    arguments.defines = defines if arguments.defines is None else arguments.defines
    arguments.cases = cases if arguments.cases is None else arguments.cases
    for option in ("bench", "design", "runs", "cases", "output"):
        setattr(arguments, option, os.path.abspath(getattr(arguments, option)))
    arguments.models = [os.path.abspath(path) for path in arguments.models]
    # the bench reads its cases from tests/cases under the working folder
    os.chdir(ROOT)
    started = time.time()
    lines = []
    failures = []
    status = 0
    try:
        for path in arguments.models + [arguments.bench, arguments.design, arguments.runs]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        names = case_names(arguments.runs, arguments.cases)
        faults = (FAULTS if arguments.faults else []) + ([READ_FAULT] if arguments.read_fault else [])

        # the fault copies are made first, so that a text that no longer matches stops the run before any
        # simulation; the fault run starts on the unchanged RTL, so that a fault is judged by a bench that passes
        copies = [plant(fault, "rtl", os.path.join(arguments.output, fault[0])) for fault in faults]
        folder = os.path.join(arguments.output, "unchanged") if faults else arguments.output
        results = run_cases(names, sources(arguments.design, None), arguments, folder)
        for name, outcome, detail, _, _ in results:
            lines.append(f"{'unchanged RTL, ' if faults else ''}{name}: {outcome}, {detail}")
            if outcome != "pass":
                failures.append(f"{name}: {detail}")
        if any(result[1] == "error" for result in results):
            status = 2
        if failures and faults:
            raise CheckError("the unchanged RTL fails, so no fault was planted")

        for fault, copy in zip(faults, copies):
            folder = os.path.join(arguments.output, fault[0])
            results = run_cases(names, sources(arguments.design, copy), arguments, folder)
            caught = [name for name, outcome, detail, _, _ in results if outcome == "fail"]
            errors = [f"{name}: {detail}" for name, outcome, detail, _, _ in results if outcome == "error"]
            replacement = " ".join(fault[3].split())
            lines.append(f"fault {fault[0]} ({fault[1]}: '{replacement}'): failed {len(caught)} of {len(names)} runs "
                         f"({', '.join(caught)})")
            lines += [f"  {name}: {detail}" for name, outcome, detail, _, _ in results if outcome == "fail"][:3]
            if errors:
                failures.append(f"fault {fault[0]}: runs that could not run: {'; '.join(errors)}")
                status = 2
            elif not caught:
                failures.append(f"fault {fault[0]} passed every run")
            elif fault is READ_FAULT:
                # only the read assertions may see it, and every port must keep its expected value
                others = sorted({assertion for _, _, _, failed, _ in results for assertion in failed
                                 if assertion not in READ_ASSERTIONS})
                changed = [name for name, _, _, _, mismatches in results if mismatches]
                if others:
                    failures.append(f"fault {fault[0]} also fails {', '.join(others)}")
                if changed:
                    failures.append(f"fault {fault[0]} changes ports in {', '.join(changed)}")
                lines.append(f"fault {fault[0]}: ports as expected in every run, read assertions failed in "
                             f"{len(caught)} of {len(names)} runs" if not changed else
                             f"fault {fault[0]}: ports differ in {len(changed)} runs")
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
    kind = "FAULTS " if arguments.faults else ("READ FAULT " if arguments.read_fault else "")
    lines.append("GATE ACTIVITY " + kind + ("PASS" if status == 0 else "FAIL"))
    os.makedirs(arguments.output, exist_ok=True)
    open(os.path.join(arguments.output, "gate_activity.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # 1 when an assertion failed or a fault passed, 2 when the check could not run
    sys.exit(status)


if __name__ == "__main__":
    main()
