"""The FIR filter against an earlier revision of itself, side by side in the simulator under the same random
stimulus, compared in every cycle; with --fault a copy of the new RTL with a planted fault must fail."""
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = "rtl/fir_filter.sv"

# name: text of rtl/fir_filter.sv and its replacement
FAULTS = {
    # the negate bit that digit 3 of multiplier 1 adds at weight 2^6, inverted
    "negate": ("assign row_negate[k][2 * d] = row_select[k][d][2];",
               "assign row_negate[k][2 * d] = (k == 1 && d == 3) ^ row_select[k][d][2];"),
    # the ring's slot gates opened on the current pointer in place of the next
    "ring": (".enable(shift && next_pointer == 3'(s)),",
             ".enable(shift && write_pointer == 3'(s)),"),
}


class CheckError(Exception):
    pass


def reference_source(reference, folder):
    """The reference FIR with its module renamed: a committed file, or the FIR of a git revision."""
    if os.path.isfile(os.path.join(ROOT, reference)):
        text = open(os.path.join(ROOT, reference)).read()
    else:
        result = subprocess.run(["git", "-C", ROOT, "show", f"{reference}:{SOURCE}"], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"no file {reference} and no {SOURCE} at revision {reference}: {result.stderr.strip()}")
        text = result.stdout
    header = "module fir_filter #("
    if "module fir_filter_reference #(" in text:
        header = "module fir_filter_reference #("
    if text.count(header) != 1:
        raise CheckError(f"'{header}' found {text.count(header)} times in {reference}, 1 expected")
    path = os.path.join(folder, "fir_filter_reference.sv")
    with open(path, "w") as output:
        output.write(text.replace(header, "module fir_filter_reference #("))
    return path


def design_source(fault, folder):
    path = os.path.join(ROOT, SOURCE)
    if not fault:
        return path
    text, replacement = FAULTS[fault]
    content = open(path).read()
    if content.count(text) != 1:
        raise CheckError(f"fault {fault}: '{text}' found {content.count(text)} times in {SOURCE}, 1 expected")
    copy = os.path.join(folder, "fir_filter.sv")
    with open(copy, "w") as output:
        output.write(content.replace(text, replacement))
    return copy


def simulate(arguments, folder):
    files = [os.path.join(ROOT, "tests/fir/fir_tb.sv"), reference_source(arguments.reference, folder),
             design_source(arguments.fault, folder), os.path.join(ROOT, "rtl/clock_gate.sv")]
    command = shlex.split(arguments.simulator) + [
        "--top", "fir_tb", "-G", f"FIR_TAPS={arguments.taps}", "--seed", str(arguments.seed),
        *files, *arguments.models, f"+seed={arguments.seed}", f"+cycles={arguments.cycles}",
    ]
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {arguments.timeout} s, log in {log}")
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    return status, log


def outcome(status, log, arguments):
    """pass or fail with the bench's lines; anything else is an error."""
    verdicts = []
    counts = []
    for line in open(log, errors="replace"):
        if line.startswith("FIR PASS") or line.startswith("FIR FAIL"):
            verdicts.append(line.strip())
        elif line.startswith("FIR "):
            raise CheckError(f"unparsed bench line: {line.strip()}")
        elif re.match(r"(\d+ cycles, |\d+ clipped high)", line) or re.match(r"cycle \d+: ", line):
            counts.append(line.strip())
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines in {log}, simulator exit code {status}")
    verdict = verdicts[0]
    passed = re.fullmatch(rf"FIR PASS taps {arguments.taps} seed {arguments.seed}: (\d+) cycles compared", verdict)
    failed = re.fullmatch(rf"FIR FAIL taps {arguments.taps} seed {arguments.seed}: \d+ mismatches in \d+ cycles",
                          verdict)
    if passed and status == 0 and int(passed.group(1)) == arguments.cycles:
        return "pass", [verdict] + counts
    if failed and status != 0:
        return "fail", [verdict] + counts
    raise CheckError(f"verdict '{verdict}' with simulator exit code {status} in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--reference", required=True, help="reference FIR: a file, or a git revision")
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=2000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="planted fault, which the run must find")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--output", required=True, help="folder of the run")
    arguments = parser.parse_args()

    name = f"taps{arguments.taps}_seed{arguments.seed}" + (f"_{arguments.fault}" if arguments.fault else "")
    folder = os.path.join(os.path.abspath(arguments.output), name)
    os.makedirs(folder, exist_ok=True)
    try:
        status, log = simulate(arguments, folder)
        result, lines = outcome(status, log, arguments)
    except CheckError as error:
        print(f"fir equivalence {name}: error: {error}")
        return 1
    for line in lines:
        print(f"  {line}")
    expected = "fail" if arguments.fault else "pass"
    if result != expected:
        print(f"fir equivalence {name}: {result}, {expected} expected (log {log})")
        return 1
    print(f"fir equivalence {name}: {result} as expected (log {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
