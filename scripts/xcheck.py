"""Four-state simulation of netlists, or of the RTL, from an unknown start: no output may be unknown in reset or
until the synchronized reset has released, and no control output after it."""
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

from power_ratio import digest


# every phase of reset must have been judged at least once
RESET_PHASES = ["reset_clock_stopped", "reset_clock_running", "release"]
PHASES = RESET_PHASES + ["run"]


class CheckError(Exception):
    pass


def design_top(netlist):
    """The netlist's module and the width of its memory-test address, which the bench takes as defines."""
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    address = re.search(r"^\s*input\s+\[(\d+):0\]\s*memtest_address\s*;", text, re.M)
    if not module or not address:
        raise CheckError(f"{netlist}: no module with a memtest_address input")
    return module.group(1), int(address.group(1)) + 1


def rtl_top(design):
    """The design description's top, its sources and the address width of its macros' rows."""
    description = json.load(open(design))
    root = os.path.dirname(os.path.abspath(design))
    files = [os.path.join(root, path) for path in description["files"]]
    rows = set()
    for macro in description["macros"]:
        match = re.search(r"_(\d+)x\d+_", macro)
        if not match:
            raise CheckError(f"{design}: no row count in the macro name {macro}")
        rows.add(int(match.group(1)))
    if len(rows) != 1:
        raise CheckError(f"{design}: macros of {len(rows)} row counts")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    return description["top"], int(math.log2(rows.pop())), files


def run(sources, module, address_bits, arguments, log):
    command = shlex.split(arguments.simulator) + [
        "--top", "xcheck_tb", f"+define+XCHECK_DUT={module}", f"+define+XCHECK_ADDRESS_BITS={address_bits}",
        arguments.bench, *sources, *arguments.models, f"+stimulus={arguments.stimulus}",
    ]
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {arguments.timeout} s (see {log})")
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    if status != 0:
        raise CheckError(f"simulator exit code {status} (see {log})")

    unknown = []
    phases = {}
    summary = None
    for line in open(log, errors="replace"):
        if not line.startswith("XCHECK "):
            continue
        if line.startswith("XCHECK ERROR"):
            raise CheckError("bench: " + line.strip())
        if line.startswith("XCHECK UNKNOWN"):
            unknown.append(line[len("XCHECK UNKNOWN "):].strip())
            continue
        match = re.match(r"XCHECK PHASE (\w+) (\d+) checks, (\d+) with an unknown output$", line.strip())
        if match and match.group(1) in PHASES:
            phases[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"XCHECK END (\d+) cycles, (\d+) with an unknown output, (\d+) RF samples", line)
        if match:
            summary = [int(value) for value in match.groups()]
        elif not line.startswith("XCHECK START"):
            raise CheckError(f"unparsed bench line: {line.strip()}")
    if summary is None:
        raise CheckError(f"simulation ended without its summary (see {log})")
    missing = [phase for phase in PHASES if phase not in phases]
    if missing:
        raise CheckError(f"simulation gave no count for {', '.join(missing)} (see {log})")
    return summary, phases, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", default=[], help="one or more netlists of the top")
    parser.add_argument("--rtl", help="a design description, whose RTL runs after the netlists")
    parser.add_argument("--simulator", required=True, help="four-state simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--stimulus", required=True, help="a run's stimulus from tests/cases")
    parser.add_argument("--output", required=True, help="folder for the logs and report")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each netlist")
    arguments = parser.parse_args()

    started = time.time()
    lines = [f"stimulus {arguments.stimulus}"]
    failures = []
    status = 0
    try:
        if not arguments.netlist and not arguments.rtl:
            raise CheckError("no netlist and no RTL given")
        inputs = arguments.netlist + ([arguments.rtl] if arguments.rtl else [])
        for path in inputs + arguments.models + [arguments.bench, arguments.stimulus]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.output, exist_ok=True)
        designs = []
        for netlist in arguments.netlist:
            module, address_bits = design_top(netlist)
            designs.append((f"netlist {netlist} (sha256 {digest(netlist)}, module {module})", netlist,
                            [netlist], module, address_bits))
        if arguments.rtl:
            module, address_bits, files = rtl_top(arguments.rtl)
            designs.append((f"RTL of {arguments.rtl} (module {module})", "RTL", files, module, address_bits))
        for index, (title, name, sources, module, address_bits) in enumerate(designs):
            log = os.path.join(arguments.output, f"xcheck_{index}.log")
            (cycles, unknown_cycles, samples), phases, unknown = run(sources, module, address_bits, arguments, log)
            lines.append(f"{title}: {cycles} cycles, {unknown_cycles} with an unknown output, "
                         f"{samples} RF samples checked")
            for phase in PHASES:
                lines.append(f"  {phase}: {phases[phase][0]} checks, {phases[phase][1]} with an unknown output")
            if unknown_cycles:
                failures.append(f"{name}: unknown in {unknown_cycles} checks, first {'; '.join(unknown[:3])}")
            for phase in RESET_PHASES:
                if phases[phase][0] == 0:
                    raise CheckError(f"{name}: the stimulus gave no check in phase {phase}")
            if samples == 0:
                failures.append(f"{name}: no RF sample came out, so rf_data went unchecked")
    except CheckError as error:
        failures.append(f"cannot run: {error}")
        status = 2
    # a fault of this script is a failure to run as well, never a miss
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
        status = 2
    if failures and status == 0:
        status = 1

    lines.append(f"seconds {time.time() - started:.0f}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("XCHECK " + ("PASS" if status == 0 else "FAIL"))
    os.makedirs(arguments.output, exist_ok=True)
    open(os.path.join(arguments.output, "xcheck.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # 1 when an output was unknown, 2 when the check could not run
    sys.exit(status)


if __name__ == "__main__":
    main()
