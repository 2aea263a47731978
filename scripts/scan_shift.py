"""Shifts flush patterns through every scan chain of a netlist, with one capture cycle and a reset pulse."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import numpy

from power_ratio import CheckError, Netlist, digest, read_lef

CHAINS = 8
RESET_ROWS = 2
RESET_PULSE = 3
UNKNOWN = 2
BUFFER_DEPTH = 16


def sequential(netlist, name):
    return "CLK" in netlist.pins[name]


# scan_in to scan_out through SCD and Q, past any buffers that the layout put between them
def structural_chains(netlist, outputs):
    loads = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net is not None and pin not in outputs[netlist.cells[name]]:
                loads.setdefault(net, []).append((name, pin))

    def single_input(name):
        inputs = [pin for pin in netlist.pins[name] if pin not in outputs[netlist.cells[name]]]
        return not sequential(netlist, name) and len(inputs) == 1

    chains = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        while net is not None:
            shift = []
            reached = [net]
            for depth in range(BUFFER_DEPTH):
                shift += [name for each in reached for name, pin in loads.get(each, []) if pin == "SCD"]
                reached = [output for each in reached for name, pin in loads.get(each, []) if single_input(name)
                           for pin, output in netlist.pins[name].items() if pin in outputs[netlist.cells[name]]]
            if len(shift) != 1 or shift[0] in flops:
                break
            flops.append(shift[0])
            net = netlist.pins[shift[0]].get("Q")
        chains.append(flops)
    return chains


# flops whose functional input comes from a macro output through logic alone; the macros are tested
# through their own port, so these capture whatever the macro model holds
def macro_fed(netlist, outputs, macros):
    driver = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs[netlist.cells[name]]:
                driver[net] = name
    reaches = {}
    for flop in netlist.pins:
        if netlist.cells[flop] in macros or not sequential(netlist, flop):
            continue
        stack = [netlist.pins[flop].get("D")]
        waiting_nets = set(stack)
        while stack:
            net = stack[-1]
            name = driver.get(net)
            if net is None or name is None or net in reaches:
                reaches.setdefault(net, False)
                stack.pop()
                waiting_nets.discard(net)
                continue
            if netlist.cells[name] in macros or sequential(netlist, name):
                reaches[net] = netlist.cells[name] in macros
                stack.pop()
                waiting_nets.discard(net)
                continue
            inputs = [input_net for pin, input_net in netlist.pins[name].items()
                      if pin not in outputs[netlist.cells[name]] and input_net is not None]
            waiting = [input_net for input_net in inputs if input_net not in reaches and input_net not in waiting_nets]
            if waiting:
                stack.extend(waiting)
                waiting_nets.update(waiting)
                continue
            reaches[net] = any(reaches.get(input_net, False) for input_net in inputs)
            stack.pop()
            waiting_nets.discard(net)
    return {flop for flop in netlist.pins if netlist.cells[flop] not in macros and sequential(netlist, flop)
            and reaches.get(netlist.pins[flop].get("D"), False)}


# driver of each reset pin, back through buffers and inverters
# synthesis ties the reset pin of a register without reset high, so a tie cell, a constant or an open pin gives None
def reset_sources(netlist, outputs):
    driver = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs[netlist.cells[name]]:
                driver[net] = name

    sources = {}
    for flop, pins in netlist.pins.items():
        if "SCD" not in pins:
            continue
        if "RESET_B" not in pins:
            sources[flop] = None
            continue
        net = pins["RESET_B"]
        passed = set()
        while net is not None and net in driver and net not in passed:
            passed.add(net)
            name = driver[net]
            inputs = [input_net for pin, input_net in netlist.pins[name].items()
                      if pin not in outputs[netlist.cells[name]]]
            if not inputs:
                net = None
            elif len(inputs) == 1 and not sequential(netlist, name):
                net = inputs[0]
            else:
                break
        if net is None:
            sources[flop] = None
        elif net in driver:
            sources[flop] = f"{driver[net]} ({netlist.cells[driver[net]]})"
        else:
            sources[flop] = f"port {net}"
    return sources


# the RTL path of a register below the core's scope without its generate indices, down to its innermost
# module instance
def unit(name, prefix):
    if name.startswith(prefix):
        name = name[len(prefix):]
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.split(".")[:-1]]
    modules = [index for index, part in enumerate(parts) if part.startswith("u_")]
    if modules:
        return ".".join(parts[:modules[-1] + 1])
    return parts[0] if parts else "top"


def listed_lengths(path):
    lengths = []
    text = open(path).read()
    for block in re.finditer(r"\{scan_in\[(\d+)\]\}\s+\{scan_out\[\d+\]\}\s+\{(.*?)\n\s*\}", text, re.S):
        lengths.append(len([line for line in block.group(2).splitlines() if line.strip()]))
    if len(lengths) != CHAINS:
        raise CheckError(f"{path}: {len(lengths)} chains listed, expected {CHAINS}")
    return lengths


def alternating(rows, chain):
    return numpy.array([(row + chain) % 2 for row in range(rows)], dtype=numpy.int8)


# ones at gaps that grow by one, so that only the true lag lines the pattern up
def walking(rows, chain):
    stream = numpy.zeros(rows, dtype=numpy.int8)
    position = chain
    gap = 2
    while position < rows:
        stream[position] = 1
        position += gap
        gap += 1
    return stream


def build_stimulus(bound):
    shift_rows = 3 * bound
    unload_rows = 2 * bound
    streams = []
    for chain in range(CHAINS):
        before = numpy.concatenate([alternating(bound, chain), walking(bound, chain), alternating(bound, chain + 1)])
        after = alternating(unload_rows, chain + 1)
        streams.append((before, after))

    rows = []
    for row in range(RESET_ROWS):
        rows.append((0, 1, [0] * CHAINS, 1))
    for row in range(shift_rows):
        rows.append((1, 1, [int(streams[chain][0][row]) for chain in range(CHAINS)], 1))
    marks = {"capture": len(rows)}
    rows.append((1, 0, [0] * CHAINS, 1))
    for row in range(unload_rows):
        rows.append((1, 1, [int(streams[chain][1][row]) for chain in range(CHAINS)], 1))

    # ones into every flop, then rst_n pulsed with the clock held low, so that nothing is captured
    marks["ones"] = len(rows)
    for row in range(bound + 1):
        rows.append((1, 1, [1] * CHAINS, 1))
    marks["loaded"] = len(rows)
    rows.append((1, 0, [1] * CHAINS, 0))
    for row in range(RESET_PULSE):
        rows.append((0, 0, [1] * CHAINS, 0))
    rows.append((1, 0, [1] * CHAINS, 0))
    marks["reset"] = len(rows)
    rows.append((1, 1, [1] * CHAINS, 0))
    for row in range(bound):
        rows.append((1, 1, [1] * CHAINS, 1))
    return rows, streams, marks


def write_stimulus(rows, path):
    with open(path, "w") as stimulus:
        stimulus.write("// generated by scripts/scan_shift.py: "
                       "{clock_held, rst_n, scan_en, scan_in[7:0]} per cycle\n")
        for reset, enable, bits, clock in rows:
            value = ((1 - clock) << 10) | (reset << 9) | (enable << 8)
            value |= sum(bit << chain for chain, bit in enumerate(bits))
            stimulus.write(f"{value:03x}\n")


def read_outputs(log, cycles):
    outputs = numpy.full((CHAINS, cycles), UNKNOWN, dtype=numpy.int8)
    seen = numpy.zeros(cycles, dtype=bool)
    started = ended = False
    for line in open(log, errors="replace"):
        words = line.split()
        if not words or words[0] != "SCAN":
            continue
        if words[1] == "ERROR":
            raise CheckError("bench: " + line.strip())
        if words[1] == "START":
            started = True
        elif words[1] == "END":
            ended = True
        elif len(words) == 3 and words[1].isdigit() and len(words[2]) == CHAINS:
            row = int(words[1])
            for chain in range(CHAINS):
                bit = words[2][CHAINS - 1 - chain]
                outputs[chain, row] = int(bit) if bit in "01" else UNKNOWN
            seen[row] = True
        else:
            raise CheckError(f"unparsed bench line: {line.strip()}")
    if not started or not ended or not seen.all():
        raise CheckError(f"simulation incomplete: {int(seen.sum())} of {cycles} cycles printed (see {log})")
    return outputs


# scan_out in row r shows the bit that scan_in carried in row r - length
def expected_before(stream, length, rows):
    expected = numpy.zeros(rows, dtype=numpy.int8)
    expected[RESET_ROWS + length:rows] = stream[: rows - RESET_ROWS - length]
    return expected


def measure_length(outputs, stream, capture_row, bound):
    window = outputs[:capture_row]
    best = None
    for length in range(1, bound + 1):
        misses = int(numpy.count_nonzero(window != expected_before(stream, length, capture_row)))
        if best is None or misses < best[1]:
            best = (length, misses)
        if misses == 0:
            return length, 0
    return best


def first_misses(actual, expected, offset, count=5):
    rows = numpy.nonzero(actual != expected)[0][:count]
    symbol = "01x"
    return ", ".join(f"cycle {offset + row}: {symbol[actual[row]]} for {symbol[expected[row]]}" for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--chain-list", help="the flow's chain listing, whose lengths must agree")
    parser.add_argument("--prefix", default="", help="scope of the core in the instance names, left out of the "
                        "units that the reset lines name")
    parser.add_argument("--output", required=True, help="folder for the stimulus, log and report")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    started = time.time()
    report = os.path.join(arguments.output, "scan_shift.txt")
    lines = [f"netlist {arguments.netlist}"]
    failures = []
    try:
        for path in [arguments.netlist, arguments.bench] + arguments.models + arguments.lef:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.output, exist_ok=True)

        lines[0] += f" (sha256 {digest(arguments.netlist)})"
        netlist = Netlist(arguments.netlist)
        lines[0] += f", module {netlist.module}"
        outputs, macros = read_lef(arguments.lef)
        missing = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
        if missing:
            raise CheckError(f"cells with no LEF: {' '.join(missing[:5])}")
        scan_flops = sum(1 for pins in netlist.pins.values() if "SCD" in pins)
        plain_flops = [name for name, pins in netlist.pins.items()
                       if "Q" in pins and "SCD" not in pins and netlist.cells[name] not in macros]
        if scan_flops == 0:
            raise CheckError(f"{arguments.netlist}: no scan flops found")
        lines.append(f"scan flops {scan_flops}, flops without scan {len(plain_flops)}")
        if plain_flops:
            failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
        structure = structural_chains(netlist, outputs)
        fed = macro_fed(netlist, outputs, macros)

        # a chain more than a few flops over its share fails the balance anyway
        bound = -(-scan_flops // CHAINS) + 16
        rows, streams, marks = build_stimulus(bound)
        capture_row = marks["capture"]
        stimulus = os.path.join(arguments.output, "scan_shift.hex")
        write_stimulus(rows, stimulus)

        log = os.path.join(arguments.output, "scan_shift.log")
        # the bench instantiates the netlist's own module, the design's top
        command = shlex.split(arguments.simulator) + [
            "--top", "scan_shift_tb", f"+define+SCAN_DUT={netlist.module}", arguments.bench, arguments.netlist,
            *arguments.models,
            f"+stimulus={stimulus}", f"+cycles={len(rows)}",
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
        observed = read_outputs(log, len(rows))
        lines.append(f"cycles {len(rows)} at 40 ns: reset {RESET_ROWS}, shift {3 * bound} (alternating, walking, "
                     f"alternating), capture 1 in cycle {capture_row}, shift {2 * bound}, shift {bound + 1} ones, "
                     f"rst_n low for {RESET_PULSE} cycles from cycle {marks['loaded'] + 1} with the clock held, "
                     f"shift {bound}")

        lengths = []
        for chain in range(CHAINS):
            before, after = streams[chain]
            length, misses = measure_length(observed[chain], before, capture_row, bound)
            if misses:
                expected = expected_before(before, length, capture_row)
                examples = first_misses(observed[chain, :capture_row], expected, 0)
                failures.append(f"chain {chain}: scan_out repeats scan_in at no lag up to {bound}; nearest lag "
                                f"{length} misses {misses} cycles ({examples})")
                lengths.append(None)
                continue
            lengths.append(length)

            # after the capture edge the chain first unloads its captured bits, then repeats scan_in again
            captured = observed[chain, capture_row + 1: capture_row + 1 + length]
            unknown = int(numpy.count_nonzero(captured == UNKNOWN))
            ones = int(numpy.count_nonzero(captured == 1))
            start = capture_row + 1 + length
            actual = observed[chain, start:marks["ones"]]
            expected = after[: len(actual)]
            zeros = length - ones - unknown
            line = f"chain {chain}: length {length}, captured {ones} ones, {zeros} zeros, {unknown} unknown"
            if len(structure[chain]) != length:
                failures.append(f"chain {chain}: {len(structure[chain])} flops from scan_in along SCD and Q in the "
                                f"netlist, {length} shifted")
            elif unknown:
                # the first bit out is the last flop of the chain
                names = [structure[chain][length - 1 - row] for row in numpy.nonzero(captured == UNKNOWN)[0]]
                unexplained = [name for name in names if name not in fed]
                line += f" ({len(names) - len(unexplained)} fed by macro outputs)"
                if unexplained:
                    failures.append(f"chain {chain}: {len(unexplained)} flops not fed by a macro captured an unknown, "
                                    f"such as {unexplained[0]}")
            if numpy.any(actual != expected):
                failures.append(f"chain {chain}: after capture scan_out does not repeat scan_in at lag {length} "
                                f"({first_misses(actual, expected, start)})")
            lines.append(line)

        # a register that resets to one is stored inverted in the flop, so every flop with a reset reads 0
        sources = reset_sources(netlist, outputs)
        drivers = {}
        for source in sources.values():
            if source is not None:
                drivers[source] = drivers.get(source, 0) + 1
        tied = sum(1 for source in sources.values() if source is None)
        ranked = sorted(drivers.items(), key=lambda item: -item[1])
        listing = ", ".join(f"{source} {count}" for source, count in ranked[:5])
        if len(ranked) > 5:
            listing += f" and {len(ranked) - 5} more"
        lines.append(f"reset pins: {len(sources) - tied} scan flops reach {len(drivers)} drivers ({listing}), "
                     f"{tied} tied off or open")

        checked = {}
        cleared = {}
        without_reset = {}
        for chain, length in enumerate(lengths):
            if length is None or len(structure[chain]) != length:
                continue
            loaded = observed[chain, marks["loaded"]]
            if loaded != 1:
                failures.append(f"chain {chain}: the last flop holds {'01x'[loaded]} before the reset pulse, "
                                f"1 shifted in")
            misses = []
            for row, value in enumerate(observed[chain, marks["reset"]: marks["reset"] + length]):
                name = structure[chain][length - 1 - row]
                part = unit(name, arguments.prefix)
                if sources[name] is None:
                    without_reset.setdefault(part, []).append(name)
                    continue
                checked[part] = checked.get(part, 0) + 1
                if value == 0:
                    cleared[part] = cleared.get(part, 0) + 1
                else:
                    misses.append(f"{name} reads {'01x'[value]}")
            if misses:
                failures.append(f"chain {chain}: {len(misses)} flops with a reset do not read 0 after the pulse "
                                f"({', '.join(misses[:3])})")
            start = marks["reset"] + length
            actual = observed[chain, start:]
            if numpy.any(actual != 1):
                failures.append(f"chain {chain}: after the reset scan_out does not repeat scan_in at lag {length} "
                                f"({first_misses(actual, numpy.ones(len(actual), dtype=numpy.int8), start)})")
        for part in sorted(set(checked) | set(without_reset)):
            lines.append(f"reset {part}: {checked.get(part, 0)} checked, {cleared.get(part, 0)} read 0, "
                         f"{len(without_reset.get(part, []))} without reset")
        unchecked = sum(len(names) for names in without_reset.values())
        lines.append(f"reset total: {sum(checked.values())} checked, {sum(cleared.values())} read 0, "
                     f"{unchecked} without reset")
        # rst_n clears every register (specification, section Reset), so a flop without reset fails
        if unchecked:
            counts = ", ".join(f"{part} {len(names)}" for part, names in sorted(without_reset.items()))
            example = next(iter(without_reset.values()))[0]
            failures.append(f"{unchecked} flops without a reset ({counts}), such as {example}")

        measured = [length for length in lengths if length is not None]
        if len(measured) == CHAINS:
            lines.append(f"lengths {min(measured)} to {max(measured)}, total {sum(measured)}")
            if max(measured) - min(measured) > 1:
                failures.append(f"chain lengths differ by {max(measured) - min(measured)} flops, at most 1 allowed")
            if sum(measured) != scan_flops:
                failures.append(f"chains hold {sum(measured)} flops of the netlist's {scan_flops}")
        if arguments.chain_list:
            listed = listed_lengths(arguments.chain_list)
            lines.append(f"listed in {arguments.chain_list}: {' '.join(map(str, listed))}")
            for chain, (length, expected_length) in enumerate(zip(lengths, listed)):
                if length is not None and length != expected_length:
                    failures.append(f"chain {chain}: {length} flops shifted, {expected_length} listed")
    except CheckError as error:
        failures.append(f"cannot run: {error}")
        status = 2
    # a fault of this script is a failure to run as well, never a miss
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
        status = 2
    else:
        status = 1 if failures else 0

    lines.append(f"seconds {time.time() - started:.0f}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SCAN SHIFT " + ("PASS" if status == 0 else "FAIL"))
    os.makedirs(arguments.output, exist_ok=True)
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # 1 when a chain fails, 2 when the check could not run
    sys.exit(status)


if __name__ == "__main__":
    main()
