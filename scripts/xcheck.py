"""Four-state simulation of netlists from an unknown start: no control output may be unknown after reset."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from power_ratio import digest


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


def run(netlist, arguments, log):
    module, address_bits = design_top(netlist)
    command = shlex.split(arguments.simulator) + [
        "--top", "xcheck_tb", f"+define+XCHECK_DUT={module}", f"+define+XCHECK_ADDRESS_BITS={address_bits}",
        arguments.bench, netlist, *arguments.models, f"+stimulus={arguments.stimulus}",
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
    summary = None
    for line in open(log, errors="replace"):
        if not line.startswith("XCHECK "):
            continue
        if line.startswith("XCHECK ERROR"):
            raise CheckError("bench: " + line.strip())
        if line.startswith("XCHECK UNKNOWN"):
            unknown.append(line[len("XCHECK UNKNOWN "):].strip())
            continue
        match = re.match(r"XCHECK END (\d+) cycles, (\d+) with an unknown output, (\d+) RF samples", line)
        if match:
            summary = [int(value) for value in match.groups()]
        elif not line.startswith("XCHECK START"):
            raise CheckError(f"unparsed bench line: {line.strip()}")
    if summary is None:
        raise CheckError(f"simulation ended without its summary (see {log})")
    return module, summary, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="one or more netlists of the top")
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
        for path in arguments.netlist + arguments.models + [arguments.bench, arguments.stimulus]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.output, exist_ok=True)
        for index, netlist in enumerate(arguments.netlist):
            log = os.path.join(arguments.output, f"xcheck_{index}.log")
            module, (cycles, unknown_cycles, samples), unknown = run(netlist, arguments, log)
            lines.append(f"netlist {netlist} (sha256 {digest(netlist)}, module {module}): {cycles} cycles, "
                         f"{unknown_cycles} with an unknown output, {samples} RF samples checked")
            if unknown_cycles:
                failures.append(f"{netlist}: unknown in {unknown_cycles} checks, first {'; '.join(unknown[:3])}")
            if samples == 0:
                failures.append(f"{netlist}: no RF sample came out, so rf_data went unchecked")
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
