"""Writes each mode's constraints as one file that reads alone, with the port budgets' clock reference as figures."""
import argparse
import os
import re
import sys

MODES = ("func", "capture", "shift")
CORNERS = {"slow": "1.08 V, 125 C, max RC", "fast": "1.32 V, -40 C, min RC"}
LOCAL_SOURCE = re.compile(r"^[ \t]*source[ \t]+\[file join \[file dirname \[info script\]\] (\S+)\][ \t]*$", re.M)
OUTSIDE_SOURCE = re.compile(r"^[ \t]*source[ \t]+/\S+[ \t]*\n", re.M)
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\][ \t]*$", re.M)
# the reset pin's bound takes the mean clock arrival at the corner that the file is read for
RESET_ARRIVAL = re.compile(r"^if \{\[catch \{mean_clock_arrival \w+\} (\w+)\]\} \{\n"
                           r"[ \t]*set \1 \[mean_clock_arrival \w+ slow\]\n\}[ \t]*$", re.M)
PROPAGATED = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n[ \t]*(set_propagated_clock .*)\n\}[ \t]*$", re.M)


def inline(folder, name, depth=0):
    if depth > 4:
        sys.exit(f"views sdc: {name} sources too deep")
    text = open(os.path.join(folder, name)).read()
    return LOCAL_SOURCE.sub(lambda match: inline(folder, match.group(1), depth + 1).rstrip("\n"), text)


def delay(match, reference, clock):
    command, side, value, rest = match.groups()
    if command == "set_input_delay":
        figure = f"${reference}" if value == "0" else f"[expr {{${reference} + {value}}}]"
    else:
        figure = f"[expr {{-${reference}}}]" if value == "0" else f"[expr {{{value} - ${reference}}}]"
    return f"{command} -clock {clock} {side} {figure} {rest}"


def arrivals(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2 or words[0] not in MODES:
            sys.exit(f"views sdc: can't read '{line.strip()}' in {path}")
        figures[words[0]] = float(words[1])
    if set(figures) != set(MODES):
        sys.exit(f"views sdc: {path} has the modes {sorted(figures)}, not {list(MODES)}")
    return figures


def view(path, mode, figures):
    text = inline(os.path.dirname(path), os.path.basename(path))
    references = REFERENCE.findall(text)
    if len(references) != 1:
        sys.exit(f"views sdc: {mode} has {len(references)} at_mean_arrival references, one expected")
    variable, clock = references[0]

    lines = [
        "# mean clock arrival in ns at the registers, from which the port budgets count, measured under these",
        f"# constraints on this layout with its extracted parasitics at the slow corner ({CORNERS['slow']})",
        f"# and at the fast corner ({CORNERS['fast']}). Set ::timing_corner to fast before reading this",
        "# file for the fast corner.",
    ]
    lines += [f"set clock_arrival_{corner} {figures[corner][mode]:.4f}" for corner in CORNERS]
    lines += [
        'if {[info exists ::timing_corner] && $::timing_corner eq "fast"} {',
        "  set clock_arrival $clock_arrival_fast",
        "} else {",
        "  set clock_arrival $clock_arrival_slow",
        "}",
    ]
    text = REFERENCE.sub("\n".join(lines), text)
    text, outside = OUTSIDE_SOURCE.subn("", text)
    text, propagated = PROPAGATED.subn(r"\1", text)
    text = RESET_ARRIVAL.sub(r"set \1 $clock_arrival", text)
    pattern = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$" + variable + r" (-max|-min) (\S+) (.+)$", re.M)
    text, delays = pattern.subn(lambda match: delay(match, "clock_arrival", clock), text)

    leftovers = [word for word in ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", f"${variable}") if word in text]
    leftovers += re.findall(r"^\s*source\s.*$", text, re.M)
    if outside != 1 or propagated != 1 or not delays or leftovers:
        sys.exit(f"views sdc: {mode} not rewritten (outside source {outside}, propagated clock {propagated}, "
                 f"delays {delays}, left {leftovers})")
    return f"# written by flow/views_sdc.py from the {mode} constraints, {path}\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs=len(MODES), required=True, metavar="MODE=SDC",
                        help="each mode's constraints")
    parser.add_argument("--arrivals", nargs=2, required=True, metavar="CORNER=FILE")
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True, help="folder of the views")
    arguments = parser.parse_args()

    figures = {}
    for item in arguments.arrivals:
        corner, _, path = item.partition("=")
        if corner not in CORNERS:
            sys.exit(f"views sdc: unknown corner {corner}")
        figures[corner] = arrivals(path)
    if set(figures) != set(CORNERS):
        sys.exit(f"views sdc: arrivals for {sorted(figures)}, {list(CORNERS)} needed")

    sources = dict(item.partition("=")[::2] for item in arguments.modes)
    if set(sources) != set(MODES) or not all(os.path.isfile(path) for path in sources.values()):
        sys.exit(f"views sdc: constraints {arguments.modes}, one file for each of {list(MODES)} needed")

    os.makedirs(arguments.output, exist_ok=True)
    for mode in MODES:
        path = os.path.join(arguments.output, f"{arguments.design}_{mode}.sdc")
        open(path, "w").write(view(sources[mode], mode, figures))
        print(f"views: {path}")


if __name__ == "__main__":
    main()
