"""Layout figures that sign-off does not judge, from a DEF or database with its parasitics."""
import argparse
import os
import re
import subprocess
import sys
import time

from power_ratio import Netlist, digest, read_lef

# Judged or measured here: utilization of the core by cells and macros, the die's 2:1 aspect, the placed
# standard cells against the release's ceiling, the worst setup slack of each mode at the slow corner against
# the release's margin, which is tighter than sign-off's zero, and the clock tree's insertion delay and skew
# at each corner, with the clock arrival at the registers and the macros and its mean over the registers, from
# which the port budgets count, and each SRAM clock's lead over its own bank's registers, which the tree must
# keep for the read path. Sign-off judges timing, port budgets, skew at the port registers, slew, capacitance,
# fanout, routing layers and IR drop; the floorplan check holds macro rows and orientations, the pin window
# and the utilization at floorplan; the scan chains and the power ratios have scripts of their own.
ASPECT = 2.0
ASPECT_TOLERANCE = 0.001

# a built tree leaves only its root buffers on the clock port, within the kit's fanout limit
TREE_ROOT_SINKS_MAX = 8


class CheckError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"unparsed {what}: {text}")


def parse(log):
    figures = {}
    sections = {}
    current = None
    for line in open(log, errors="replace"):
        words = line.split()
        if words[:1] == ["figure"] and len(words) == 3:
            figures[words[1]] = number(words[2], words[1])
        elif words[:1] == ["section"] and len(words) == 2:
            current = words[1]
            sections[current] = []
        elif current:
            sections[current].append(line.rstrip("\n"))
    for name in ("core_area_um2", "cell_area_um2", "cell_count", "macro_area_um2", "die_width_um",
                 "die_height_um", "clock_root_sinks"):
        if name not in figures:
            raise CheckError(f"no {name} in {log}")
    if "end" not in sections:
        raise CheckError(f"the clock reports did not finish (see {log})")
    return figures, sections


def setup_figures(log):
    """Worst setup slack of one mode's session, and the start and end of the worst path."""
    slack = None
    paths = []
    current = None
    finished = False
    for line in open(log, errors="replace"):
        words = line.split()
        if words[:1] == ["section"] and len(words) == 2:
            current = words[1]
            finished = finished or current == "end"
        elif current == "setup" and words[:3] == ["worst", "slack", "max"] and len(words) == 4:
            slack = number(words[3], "worst setup slack")
        elif current == "setup" and words[:1] == ["path"] and len(words) == 4:
            paths.append((number(words[1], "path slack"), words[2], words[3]))
        elif current == "setup" and words and not re.match(r"\[(INFO|WARNING) ", line):
            raise CheckError(f"unparsed line in the setup report: {line.strip()} (see {log})")
    if not finished:
        raise CheckError(f"the setup report did not finish (see {log})")
    # a mode that times no path reports an infinite slack
    if slack is None or not paths or abs(slack) > 1e6:
        raise CheckError(f"no setup path timed (see {log})")
    worst = min(paths)
    if abs(worst[0] - slack) > 1e-3:
        raise CheckError(f"worst path slack {worst[0]} differs from the worst slack {slack} (see {log})")
    return slack, worst


def clock_figures(sections, log):
    skew = {}
    for line in sections.get("skew", []):
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(setup|hold) skew\s*$", line)
        if match:
            skew[match.group(2)] = float(match.group(1))
    if set(skew) != {"setup", "hold"}:
        raise CheckError(f"no setup and hold skew in the clock skew report (see {log})")

    # the rise to rise table: minimum and maximum insertion delay to the clock pins
    lines = sections.get("latency", [])
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "rise -> rise")
    except StopIteration:
        raise CheckError(f"no rise to rise table in the clock latency report (see {log})")
    latency = None
    pins = []
    for line in lines[start + 1:]:
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$", line)
        pin = re.search(r"network latency (\S+)\s*$", line)
        if pin:
            pins.append(pin.group(1))
        if match:
            latency = (float(match.group(1)), float(match.group(2)))
            break
        if "->" in line:
            break
    if latency is None or len(pins) != 2:
        raise CheckError(f"no latency line or no pins in the rise to rise table (see {log})")
    return {
        "insertion_min_ns": f"{latency[0]:.3f}",
        "insertion_min_pin": pins[0],
        "insertion_max_ns": f"{latency[1]:.3f}",
        "insertion_max_pin": pins[1],
        "skew_ns": f"{latency[1] - latency[0]:.3f}",
        "setup_skew_ns": f"{skew['setup']:.3f}",
        "hold_skew_ns": f"{skew['hold']:.3f}",
    }


def arrival_figures(sections, log, prefix):
    # each pin's arrival is taken midway between early and late, as the port budgets take it, which with
    # equal early and late derates is the arrival without them
    edge = None
    arrivals = {"register": [], "macro": []}
    for line in sections.get("arrivals", []):
        words = line.split()
        if not words:
            continue
        if words[0] == "edge" and len(words) == 2:
            edge = number(words[1], "clock edge")
        elif words[0] in arrivals and len(words) >= 4 and edge is not None:
            early = number(words[-2], f"early arrival at {words[1]}")
            late = number(words[-1], f"late arrival at {words[1]}")
            arrivals[words[0]].append(((early + late) / 2 - edge, " ".join(words[1:-2])))
        else:
            raise CheckError(f"unparsed line in the clock arrivals: {line.strip()} (see {log})")
    registers = sorted(arrivals["register"])
    macros = sorted(arrivals["macro"])
    if not registers:
        raise CheckError(f"no register clock pin reached by the clock (see {log})")

    figures = {
        "register_clock_pins": len(registers),
        "register_earliest_ns": f"{registers[0][0]:.3f}",
        "register_earliest_pin": registers[0][1],
        "register_latest_ns": f"{registers[-1][0]:.3f}",
        "register_latest_pin": registers[-1][1],
        "register_spread_ns": f"{registers[-1][0] - registers[0][0]:.3f}",
        # the reference of the port budgets
        "register_mean_ns": f"{sum(time for time, _ in registers) / len(registers):.3f}",
        "macro_clock_pins": len(macros),
    }
    if macros:
        figures.update({
            "macro_earliest_ns": f"{macros[0][0]:.3f}",
            "macro_earliest_pin": macros[0][1],
            "macro_latest_ns": f"{macros[-1][0]:.3f}",
            "macro_latest_pin": macros[-1][1],
        })

    # each SRAM's lead over the mean clock arrival of its own bank's registers, which its read data and
    # its inputs are timed against
    leads = []
    for arrival, pin in macros:
        bank = bank_of(pin, prefix)
        if bank is None or not pin.startswith(prefix + "g_bank["):
            raise CheckError(f"SRAM clock pin {pin} names no bank below '{prefix}' (see {log})")
        own = [other for other, name in registers if bank_of(name, prefix) == bank]
        if not own:
            raise CheckError(f"no register of bank {bank} reached by the clock (see {log})")
        lead = sum(own) / len(own) - arrival
        figures[f"bank{bank}_sram_lead_ns"] = f"{lead:.3f}"
        leads.append(lead)
    if leads:
        figures["sram_lead_min_ns"] = f"{min(leads):.3f}"
        figures["sram_lead_max_ns"] = f"{max(leads):.3f}"
    return figures


def bank_of(name, prefix):
    if not name.startswith(prefix):
        return None
    name = name[len(prefix):]
    match = re.match(r"^g_bank\[(\d+)\]\.", name)
    if match:
        return int(match.group(1))
    match = re.match(r"^g_channel\[(\d+)\]\.", name)
    if match:
        return int(match.group(1)) // 4
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF, or an OpenROAD database")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, whose standard cells are counted")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints of the clock figures")
    parser.add_argument("--mode", nargs="+", default=[], metavar="NAME=SDC",
                        help="each mode's constraints, whose setup slack is judged at the slow corner")
    parser.add_argument("--spef", help="extracted parasitics; without them they are estimated from the placement")
    parser.add_argument("--corner-spef", nargs="+", default=[], metavar="NAME=SPEF",
                        help="a corner's own parasitics, which take the place of --spef at that corner")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for the estimate")
    parser.add_argument("--corner", nargs="+", required=True, metavar="NAME=LIB,LIB",
                        help="each corner's name and Liberty files")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--sram-lead", type=float, required=True,
                        help="least lead in ns of each SRAM clock over its bank's registers at the slow corner, "
                        "the clock tree's target")
    parser.add_argument("--placed-cells-max", type=int, help="most standard cells, spares and ties included")
    parser.add_argument("--setup-min-ns", type=float, help="least setup slack of every mode at the slow corner")
    parser.add_argument("--prefix", default="", help="scope of the core in the instance names, such as u_core. "
                        "where a wrapper holds it")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_figures.tcl"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="tool sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    arguments = parser.parse_args()

    started = time.time()
    values = {"layout": arguments.layout, "netlist": arguments.netlist,
              "parasitics": arguments.spef or "estimated from placement"}
    failures = []
    misses = []
    running = {}
    try:
        absent = [option for option, value in (("--placed-cells-max", arguments.placed_cells_max),
                                               ("--setup-min-ns", arguments.setup_min_ns)) if value is None]
        if absent:
            raise CheckError(f"no limit given for {', '.join(absent)}: the level's settings must give each")
        if not arguments.mode:
            raise CheckError("no mode constraints given, so no setup slack is judged")
        corners = []
        for corner in arguments.corner:
            name, _, libs = corner.partition("=")
            if not name or not libs:
                raise CheckError(f"corner {corner} is not NAME=LIB,LIB")
            corners.append((name, libs.split(",")))
        if "slow" not in [name for name, _ in corners]:
            raise CheckError("no slow corner, at which the SRAM clock lead and setup are judged")
        corner_spef = {}
        for corner in arguments.corner_spef:
            name, _, spef = corner.partition("=")
            if name not in [corner_name for corner_name, _ in corners] or not spef:
                raise CheckError(f"corner parasitics {corner} are not NAME=SPEF for one of the corners")
            corner_spef[name] = spef
        modes = []
        for mode in arguments.mode:
            name, _, sdc = mode.partition("=")
            if not name or not sdc or name in [mode_name for mode_name, _ in modes]:
                raise CheckError(f"mode {mode} is not NAME=SDC of a mode of its own")
            modes.append((name, sdc))
        inputs = [arguments.layout, arguments.netlist, arguments.sdc, arguments.rc, arguments.tcl, *arguments.lef]
        inputs += [lib for _, libs in corners for lib in libs] + [sdc for _, sdc in modes]
        inputs += [spef for spef in [arguments.spef, *corner_spef.values()] if spef]
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.output, exist_ok=True)
        values["layout_sha256"] = digest(arguments.layout)
        values["netlist_sha256"] = digest(arguments.netlist)
        if arguments.spef:
            values["parasitics_sha256"] = digest(arguments.spef)

        # the clock figures of each corner, and the setup of each mode at the slow corner's own extraction
        sessions = []
        for name, libs in corners:
            spef = corner_spef.get(name, arguments.spef or "")
            if name in corner_spef:
                values[f"{name}_parasitics"] = spef
                values[f"{name}_parasitics_sha256"] = digest(spef)
            elif spef:
                values[f"{name}_parasitics"] = f"{spef}, not scaled to the corner, as none of its own was given"
            else:
                values[f"{name}_parasitics"] = "estimated from placement"
            sessions.append((name, libs, spef, arguments.sdc, ""))
        slow_libs = dict(corners)["slow"]
        if "slow" in corner_spef:
            sessions += [(f"setup_{mode}", slow_libs, corner_spef["slow"], sdc, sdc) for mode, sdc in modes]
        logs = {}
        pending = list(sessions)
        while pending or running:
            while pending and len(running) < arguments.jobs:
                name, libs, spef, sdc, mode_sdc = pending.pop(0)
                logs[name] = os.path.join(arguments.output, f"{name}.log")
                environment = dict(os.environ)
                environment.update({
                    "LEF_FILES": " ".join(arguments.lef),
                    "LIB_FILES": " ".join(libs),
                    "LAYOUT_FILE": arguments.layout,
                    "SDC_FILE": sdc,
                    "MODE_SDC": mode_sdc,
                    "SPEF_FILE": spef,
                    "RC_FILE": arguments.rc,
                    "CLOCK_PORT": arguments.clock_port,
                })
                handle = open(logs[name], "w")
                command = ["openroad", "-no_init", "-threads", "1", "-exit", arguments.tcl]
                running[name] = (subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT),
                                 handle, time.time())
            for name, (process, handle, begun) in list(running.items()):
                if process.poll() is None:
                    if time.time() - begun > arguments.timeout:
                        raise CheckError(f"{name}: timed out after {arguments.timeout} s")
                    continue
                handle.close()
                del running[name]
                if process.returncode != 0:
                    raise CheckError(f"{name}: OpenROAD exit code {process.returncode} (see {logs[name]})")
            time.sleep(1)
        results = [(name, logs[name], *parse(logs[name])) for name, _ in corners]

        name, log, figures, _ = results[0]
        used = figures["cell_area_um2"] + figures["macro_area_um2"]
        values["core_area_um2"] = f"{figures['core_area_um2']:.0f}"
        values["cell_area_um2"] = f"{figures['cell_area_um2']:.0f}"
        values["macro_area_um2"] = f"{figures['macro_area_um2']:.0f}"
        values["utilization_pct"] = f"{100 * used / figures['core_area_um2']:.2f}"
        aspect = figures["die_width_um"] / figures["die_height_um"]
        values["die_um"] = f"{figures['die_width_um']:.2f} x {figures['die_height_um']:.2f}"
        values["die_aspect"] = f"{aspect:.4f}"
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            misses.append(f"die is {aspect:.4f}:1, the outline is {ASPECT:.0f}:1 with the long side south")

        clock = {name: {**clock_figures(sections, log), **arrival_figures(sections, log, arguments.prefix)}
                 for name, log, _, sections in results}
        sinks = int(figures["clock_root_sinks"])
        values["clock_root_sinks"] = sinks
        if sinks > TREE_ROOT_SINKS_MAX:
            raise CheckError(f"no clock tree: the clock port drives {sinks} pins directly, so insertion delay "
                             f"and skew are not measured")

        # standard cells as the power check counts them: the netlist's instances other than macros, spares,
        # ties and antenna diodes among them; the layout must hold the same cells beside its fill
        netlist = Netlist(arguments.netlist)
        _, blocks = read_lef(arguments.lef)
        placed = sum(1 for cell in netlist.cells.values() if cell not in blocks)
        if placed != int(figures["cell_count"]):
            raise CheckError(f"{arguments.netlist} holds {placed} standard cells and the layout "
                             f"{int(figures['cell_count'])} beside its fill, so it is not the layout's netlist")
        values["placed_cells"] = placed
        values["placed_cells_max"] = arguments.placed_cells_max
        if placed > arguments.placed_cells_max:
            misses.append(f"{placed:,} standard cells are placed, at most {arguments.placed_cells_max:,} allowed")

        for name, corner_values in clock.items():
            for key, value in corner_values.items():
                values[f"{name}_{key}"] = value
        values["sram_lead_target_ns"] = arguments.sram_lead
        lead = clock.get("slow", {}).get("sram_lead_min_ns")
        if lead is None:
            raise CheckError("no SRAM clock lead at the slow corner")
        # the lead is judged on extracted wires only: on run 019's layout the placement estimate read 0.57 ns
        # where the extraction reads 0.74 ns
        if values.get("slow_parasitics") == "estimated from placement":
            values["sram_lead_note"] = "not judged, the slow corner's parasitics are estimated from placement"
        elif float(lead) < arguments.sram_lead:
            misses.append(f"an SRAM clock leads its bank's registers by {lead} ns at the slow corner, "
                          f"under the tree's target of {arguments.sram_lead} ns")

        if "slow" not in corner_spef:
            raise CheckError("setup is judged on the slow corner's own extraction, and none was given")
        slacks = {}
        for mode, _ in modes:
            slack, (_, start, end) = setup_figures(logs[f"setup_{mode}"])
            slacks[mode] = slack
            values[f"setup_{mode}_slack_ns"] = f"{slack:+.3f}"
            values[f"setup_{mode}_path"] = f"{start} to {end}"
            if slack < arguments.setup_min_ns:
                misses.append(f"setup slack in mode {mode} is {slack:+.3f} ns at the slow corner, at least "
                              f"{arguments.setup_min_ns:+.2f} ns needed ({start} to {end})")
        worst = min(slacks, key=slacks.get)
        values["setup_slack_ns"] = f"{slacks[worst]:+.3f}"
        values["setup_worst_mode"] = worst
        values["setup_slack_min_ns"] = f"{arguments.setup_min_ns:+.2f}"
    except CheckError as error:
        failures.append(f"cannot run: {error}")
    # a fault of this script is a failure to run as well, never a miss
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
    finally:
        for process, _, _ in running.values():
            process.kill()

    # 0 when the figures are made and meet their targets, 1 when one misses, 2 when a figure could not be made
    status = 2 if failures else 1 if misses else 0
    values["seconds"] = round(time.time() - started)
    values["result"] = ["PASS", "MISS", "ERROR"][status]
    lines = [f"{key}={value}" for key, value in values.items()]
    lines += [f"miss={miss}" for miss in misses] + [f"error={failure}" for failure in failures]
    os.makedirs(arguments.output, exist_ok=True)
    open(os.path.join(arguments.output, "layout_figures.txt"), "w").write(
        "# generated by scripts/layout_figures.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    print("LAYOUT FIGURES " + values["result"])
    sys.exit(status)


if __name__ == "__main__":
    main()
