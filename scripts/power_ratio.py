"""Power of the idle, quarter-aperture and full workload runs on a netlist, and their ratios."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

RUNS = ("idle", "quarter", "workload")
CORNERS = ("slow", "typical")
# each limit, its option and the corners that judge it; the level's settings give every one
LIMITS = {
    "full_load_max_mw": ("--full-load-max-mw", ("slow",)),
    "quarter_ratio_max_pct": ("--quarter-max-pct", ("slow", "typical")),
    "spine_share_max_pct": ("--spine-max-pct", ("slow", "typical")),
    "idle_ratio_max_pct": ("--idle-max-pct", ("slow", "typical")),
}
# keys of a record that judging writes, which a later judgement of its figures writes afresh
JUDGEMENT_KEY = re.compile(r"judged_corners?|figures_from|seconds|result|(slow|typical)_note|spine_share_budget_pct"
                           r"|\w+_max_(mw|pct)|(slow|typical)_(idle_ratio|quarter_ratio|spine_share)_pct")
ANNOTATED_MIN = 95.0
STIMULUS_CMD_VALID = 110
# the design's instance in the testbench
DUT = "dut"
TOKEN = re.compile(r"\\(\S+)\s|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


class CheckError(Exception):
    pass


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()[:12]


# structural netlist

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            statement = []
        else:
            statement.append(token)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


class Netlist:
    """Cell of each instance and the net on each of its pin bits."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ranges = {}
        modules = 0
        for statement in statements(open(path).read()):
            if not statement:
                continue
            kind, word = statement[0]
            if kind != "name":
                raise CheckError(f"{path}: statement starts with {word}")
            if word == "module":
                modules += 1
                self.module = statement[1][1]
            elif word in ("input", "output", "inout", "wire"):
                self.declare(statement[1:])
            elif word != "assign":
                self.instance(path, statement)
        if modules != 1:
            raise CheckError(f"{path}: {modules} modules, a flat netlist has one")

    def declare(self, words):
        if words and words[0] == ("symbol", "["):
            for kind, word in words[5:]:
                if kind == "name":
                    self.ranges[word] = (int(words[1][1]), int(words[3][1]))

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == ("symbol", "{"):
            parts = [[]]
            depth = 0
            for token in expression[1:-1]:
                depth += token == ("symbol", "{")
                depth -= token == ("symbol", "}")
                if token == ("symbol", ",") and depth == 0:
                    parts.append([])
                else:
                    parts[-1].append(token)
            return [bit for part in parts for bit in self.bits(part)]
        kind, word = expression[0]
        if kind == "constant":
            size = word.split("'")[0]
            return [None] * (int(size) if size else 1)
        if kind == "name" and len(expression) == 1:
            if word in self.ranges:
                return [f"{word}[{index}]" for index in bit_range(*self.ranges[word])]
            return [word]
        inside = [token[1] for token in expression[2:-1]]
        if kind == "name" and expression[1] == ("symbol", "[") and expression[-1] == ("symbol", "]"):
            if len(inside) == 1:
                return [f"{word}[{inside[0]}]"]
            if len(inside) == 3 and inside[1] == ":":
                return [f"{word}[{index}]" for index in bit_range(int(inside[0]), int(inside[2]))]
        raise CheckError(f"unread connection {' '.join(token[1] for token in expression)}")

    def instance(self, path, statement):
        if len(statement) < 4 or statement[2] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
            raise CheckError(f"{path}: unread statement {' '.join(token[1] for token in statement[:4])}")
        name = statement[1][1]
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ("symbol", ","):
                index += 1
                continue
            if body[index] != ("symbol", ".") or index + 2 >= len(body) or body[index + 2] != ("symbol", "("):
                raise CheckError(f"{path}: {name}: only named connections are read")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                depth += body[end] == ("symbol", "(")
                depth -= body[end] == ("symbol", ")")
                end += 1
            bits = self.bits(body[index + 3:end - 1])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            index = end
        self.cells[name] = statement[0][1]
        self.pins[name] = pins


def read_lef(lef_files):
    outputs = {}
    blocks = set()
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pin = None
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and not pin and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs, blocks


def local_name(name, prefix):
    """An instance's RTL path below the core's scope, or None for a cell that synthesis or the layout made."""
    if "." not in name:
        return None
    if not name.startswith(prefix):
        raise CheckError(f"instance {name} lies outside the core's scope '{prefix}'")
    return name[len(prefix):]


# Registers, clock gates and macros keep their RTL path in the flat netlist, so their names place them.
# Generated logic and buffers have no path: each goes with the part that most of its loads belong to.
def owners(netlist, outputs, prefix=""):
    def named_part(name):
        local = local_name(name, prefix)
        if local is None:
            return None
        return "bank" if re.match(r"g_(bank|channel)\[", local) else "spine"

    def driven(name):
        return [net for pin, net in netlist.pins[name].items()
                if net is not None and pin in outputs[netlist.cells[name]]]

    loads = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net is not None and pin not in outputs[netlist.cells[name]]:
                loads.setdefault(net, []).append(name)

    part = {}
    for start in netlist.pins:
        if start in part:
            continue
        stack = [start]
        open_names = {start}
        while stack:
            name = stack[-1]
            fixed = named_part(name)
            following = [] if fixed else [load for net in driven(name) for load in loads.get(net, [])]
            waiting = [load for load in following if load not in part and load not in open_names]
            if waiting:
                stack.extend(waiting)
                open_names.update(waiting)
                continue
            votes = [part[load] for load in following if load in part]
            if not fixed:
                fixed = "bank" if votes and votes.count("bank") * 2 > len(votes) else "spine"
            part[name] = fixed
            stack.pop()
            open_names.discard(name)
    return part


# activity

def window_start_ps(stimulus, period_ps):
    """Start of the activity window, and the cycle count in the stimulus's header row."""
    last_command = None
    rows = [line.split()[0] for line in open(stimulus) if line.strip() and not line.startswith("//")]
    if not rows:
        raise CheckError(f"{stimulus}: no rows")
    cycles = int(rows[0], 16) & 0xFFFFFFFF
    for cycle, row in enumerate(rows[1:]):
        if (int(row, 16) >> STIMULUS_CMD_VALID) & 1:
            last_command = cycle
    if last_command is None:
        raise CheckError(f"{stimulus}: no command word, so no end of the load")
    # the bench's cycle c starts at the rising edge (c + 0.5) periods after time 0
    return round((last_command + 1.5) * period_ps), cycles


def read_net_activity(path):
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not duration or not timescale:
        raise CheckError(f"{path}: no DURATION, or a time scale other than 1 ps")
    nets = {}
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TX \d+\))? \(TC (\d+)\)", re.M)
    for name, low, high, toggles in entry.findall(text):
        nets[re.sub(r"\\(.)", r"\1", name)] = (low, high, toggles)
    if not nets:
        raise CheckError(f"{path}: no net activity read")
    return int(duration.group(1)), nets


def saif_name(name):
    return re.sub(r"([\[\]\\/()])", r"\\\1", name)


def write_pin_activity(netlist, nets, duration, path, scope):
    written = 0
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                   '(PROGRAM_NAME "scripts/power_ratio.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                   f"(DURATION {duration})\n")
        for level in scope:
            saif.write(f"(INSTANCE {level}\n")
        for name, pins in netlist.pins.items():
            rows = []
            for pin, net in pins.items():
                if net in nets:
                    low, high, toggles = nets[net]
                    rows.append(f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TC {toggles}))")
            if rows:
                saif.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
                written += len(rows)
        saif.write(")\n" * (len(scope) + 1))
    return written


def read_bench(path):
    """The testbench of a design description: its top, and the simulator's words for its files and defines."""
    try:
        bench = json.load(open(path))["bench"]
        top = bench["top"]
        files = list(bench["files"])
        folders = list(bench.get("inc") or [])
        defines = bench.get("defines") or []
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no testbench read ({type(error).__name__}: {error})")
    if isinstance(defines, dict):
        defines = [name if value in (None, "") else f"{name}={value}" for name, value in defines.items()]
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"{path}: missing bench file {name}")
    words = [f"+incdir+{folder}" for folder in folders] + [f"+define+{define}" for define in defines]
    return top, words + files, defines


def run_bench(run, test, arguments, output, period_ps):
    stimulus = os.path.join(arguments.cases, f"{test}.stim")
    if not os.path.isfile(stimulus):
        raise CheckError(f"missing stimulus {stimulus}")
    start_ps, cycles = window_start_ps(stimulus, period_ps)
    activity = os.path.join(output, f"{run}.nets.saif")
    log = os.path.join(output, f"{run}.sim.log")
    options = arguments.activity_options.format(activity=activity, start_ps=start_ps)
    command = shlex.split(arguments.simulator) + ["--top", arguments.bench_top, *arguments.bench_words,
                                                  arguments.netlist, *arguments.models, f"+test={test}",
                                                  f"+period_ns={period_ps / 1000:g}",
                                                  *shlex.split(options)]
    if os.path.exists(activity):
        os.remove(activity)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{run}: simulation timed out after {arguments.timeout} s (see {log})")
        except OSError as error:
            raise CheckError(f"{run}: simulator did not start: {error}")
    lines = open(log, errors="replace").read().splitlines()
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CheckError(f"{run}: the testbench did not pass on the netlist (exit {status}, see {log})")
    if not os.path.isfile(activity):
        raise CheckError(f"{run}: the simulator wrote no activity file")
    period = re.search(r"clock period ([\d.]+) ns", "\n".join(lines))
    if not period or abs(float(period.group(1)) * 1000 - period_ps) > 1:
        raise CheckError(f"{run}: the bench's clock period is not {period_ps} ps (see {log})")
    # the window is read from this stimulus, so the bench must have run the same case
    if not any(line.startswith(f"test {test}: {cycles} cycles,") for line in lines):
        raise CheckError(f"{run}: the bench ran no {test} of {cycles} cycles, the count of {stimulus} (see {log})")
    return start_ps, activity


def power_command(arguments, run, corner, libraries, parasitics, pin_activity, scope):
    files = {name: os.path.join(arguments.output, f"{run}.{corner}.{name}")
             for name in ("power.rpt", "instances.json", "annotation.rpt", "sta.log")}
    environment = dict(os.environ)
    environment.update({
        "LEF_FILES": " ".join(arguments.lef),
        "LIB_FILES": " ".join(libraries),
        "DEF_FILE": arguments.def_file,
        "SDC_FILE": arguments.sdc,
        "SPEF_FILE": parasitics or "",
        "RC_FILE": arguments.rc,
        "SAIF_FILE": pin_activity,
        "SAIF_SCOPE": "/".join(scope),
        "POWER_REPORT": files["power.rpt"],
        "INSTANCE_REPORT": files["instances.json"],
        "ANNOTATION_REPORT": files["annotation.rpt"],
    })
    for name in ("power.rpt", "instances.json", "annotation.rpt"):
        if os.path.exists(files[name]):
            os.remove(files[name])
    command = ["openroad", "-no_init", "-threads", "1", "-exit", arguments.tcl]
    return command, environment, files


def read_annotation(path):
    annotation = open(path).read()
    annotated = re.search(r"^saif\s+(\d+)", annotation, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", annotation, re.M)
    if not annotated or not missing:
        raise CheckError(f"{path}: no annotation counts")
    return 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1)))


def read_power(report, instances, netlist, part, macros):
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", open(report).read(), re.M)
    if not total:
        raise CheckError(f"{report}: no Total line")
    figures = {"bank": 0.0, "spine": 0.0, "macro": 0.0, "layout_only": 0.0, "leakage": 0.0}
    layout_only = 0
    # the layout tool may add buffers after writing the netlist; they count as spine here
    text = re.sub(r'\\(?=[^"\\/bfnrtu])', "", open(instances).read())
    for item in json.loads(text):
        name = item["name"].replace("\\", "")
        if name not in netlist.cells:
            layout_only += 1
            figures["layout_only"] += item["total"]
            figures["spine"] += item["total"]
            figures["leakage"] += item["leakage"]
        elif netlist.cells[name] in macros:
            figures["macro"] += item["total"]
        else:
            figures[part[name]] += item["total"]
            figures["leakage"] += item["leakage"]
    if figures["layout_only"] > 0.01 * (figures["bank"] + figures["spine"]):
        raise CheckError(f"{instances}: {layout_only} instances of the layout that the netlist lacks draw "
                         f"{1000 * figures['layout_only']:.3f} mW, over 1% of the cells' power")
    report_total = float(total.group(4))
    added = figures["bank"] + figures["spine"] + figures["macro"]
    if abs(added - report_total) > 1e-3 * report_total:
        raise CheckError(f"{instances}: instance power adds up to {added:.6g} W, the report says {report_total:.6g} W")
    return layout_only, {key: 1000.0 * value for key, value in figures.items()}


def table(values):
    rows = [f"{'power mW':<18}{'slow':>18}    {'typical':>18}",
            f"{'':<18}" + "    ".join(f"{'cells':>9}{'macros':>9}" for _ in CORNERS)]
    for run in RUNS:
        rows.append(f"{run:<18}" + "    ".join(f"{values.get(f'{corner}_{run}_cells_mw', '-'):>9}"
                                              f"{values.get(f'{corner}_{run}_macro_mw', '-'):>9}"
                                              for corner in CORNERS))
    for name in ("idle_ratio", "quarter_ratio", "spine_share"):
        rows.append(f"{name.replace('_', ' ') + ' %':<18}" + "    ".join(
            f"{values.get(f'{corner}_{name}_pct', '-'):>9}{'':9}" for corner in CORNERS).rstrip())
    return rows


def measure(arguments, values, processes):
    libraries = {"slow": arguments.slow_lib, "typical": arguments.typical_lib}
    parasitics = {"slow": arguments.slow_spef, "typical": arguments.typical_spef}
    for corner in CORNERS:
        values[f"{corner}_liberty"] = " ".join(os.path.basename(path) for path in libraries[corner])
        values[f"{corner}_parasitics"] = parasitics[corner] or "estimated from placement"
    inputs = [arguments.netlist, arguments.def_file, arguments.sdc, arguments.rc, arguments.tcl,
              *arguments.lef, *arguments.slow_lib, *arguments.typical_lib, *arguments.models, arguments.design]
    inputs += [path for path in parasitics.values() if path]
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(arguments.output, exist_ok=True)
    values["netlist_sha256"] = digest(arguments.netlist)
    values["layout_sha256"] = digest(arguments.def_file)
    for corner in CORNERS:
        if parasitics[corner]:
            values[f"{corner}_parasitics_sha256"] = digest(parasitics[corner])
    # before the flow writes a maximum RC extraction, the slow corner can only read the nominal one
    if arguments.slow_spef and values["slow_parasitics_sha256"] == values["typical_parasitics_sha256"]:
        values["slow_parasitics_note"] = "the nominal extraction, not maximum RC"

    netlist = Netlist(arguments.netlist)
    outputs, blocks = read_lef(arguments.lef)
    missing = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
    if missing:
        raise CheckError(f"cells with no LEF: {' '.join(missing[:5])}")
    macros = {cell for cell in set(netlist.cells.values()) if cell in blocks}
    part = owners(netlist, outputs, arguments.prefix)
    values["prefix"] = arguments.prefix
    values["instances"] = len(netlist.cells)
    values["instances_bank"] = sum(1 for name in part if part[name] == "bank" and netlist.cells[name] not in macros)
    values["instances_spine"] = sum(1 for name in part if part[name] == "spine"
                                    and netlist.cells[name] not in macros)

    arguments.bench_top, arguments.bench_words, defines = read_bench(arguments.design)
    scope = (arguments.bench_top, DUT)
    values["bench"] = f"{arguments.bench_top} of {arguments.design}, cases in {arguments.cases}"
    values["bench_defines"] = " ".join(defines) or "none"

    # simulations one after another, each with the simulator's own threads
    period_ps = round(1000 * arguments.period_ns)
    tests = {"idle": arguments.idle_test, "quarter": arguments.quarter_test, "workload": arguments.full_test}
    pin_activity = {}
    for run in RUNS:
        values[f"{run}_test"] = tests[run]
        start_ps, activity = run_bench(run, tests[run], arguments, arguments.output, period_ps)
        duration, nets = read_net_activity(activity)
        # activity from the cycle after the last command word, when the tables are loaded, to the end
        values[f"{run}_window_ns"] = f"{start_ps / 1000:.1f} to {(start_ps + duration) / 1000:.1f}"
        values[f"{run}_window_cycles"] = round(duration / period_ps)
        pin_activity[run] = os.path.join(arguments.output, f"{run}.pins.saif")
        write_pin_activity(netlist, nets, duration, pin_activity[run], scope)

    # one analysis for each run and corner on the same activity. The corners are not read into one tool
    # run, because it would take cell_leakage_power from the first library read for every corner.
    pending = [(run, corner) for run in RUNS for corner in CORNERS]
    results = {}
    while pending or processes:
        while pending and len(processes) < arguments.jobs:
            run, corner = pending.pop(0)
            command, environment, files = power_command(arguments, run, corner, libraries[corner],
                                                        parasitics[corner], pin_activity[run], scope)
            log = open(files["sta.log"], "w")
            processes[run, corner] = (subprocess.Popen(command, env=environment, stdout=log,
                                                       stderr=subprocess.STDOUT), files, time.time(), log)
        for (run, corner), (process, files, begun, log) in list(processes.items()):
            if process.poll() is None:
                if time.time() - begun > arguments.timeout:
                    process.kill()
                    raise CheckError(f"{run}, {corner} corner: power analysis timed out after "
                                     f"{arguments.timeout} s")
                continue
            log.close()
            del processes[run, corner]
            if process.returncode != 0:
                raise CheckError(f"{run}, {corner} corner: power analysis exit code {process.returncode} "
                                 f"(see {files['sta.log']})")
            results[run, corner] = (read_annotation(files["annotation.rpt"]),
                                    *read_power(files["power.rpt"], files["instances.json"], netlist, part, macros))
        time.sleep(1)

    for run in RUNS:
        coverage = min(results[run, corner][0] for corner in CORNERS)
        values[f"{run}_annotated_pct"] = f"{coverage:.1f}"
        if coverage < ANNOTATED_MIN:
            raise CheckError(f"{run}: activity on {coverage:.1f}% of the pins, {ANNOTATED_MIN}% needed")
    for corner in CORNERS:
        for run in RUNS:
            _, layout_only, figures = results[run, corner]
            values["layout_only_instances"] = layout_only
            cells = figures["bank"] + figures["spine"]
            values[f"{corner}_{run}_cells_mw"] = f"{cells:.3f}"
            values[f"{corner}_{run}_spine_mw"] = f"{figures['spine']:.3f}"
            values[f"{corner}_{run}_bank_mw"] = f"{figures['bank']:.3f}"
            values[f"{corner}_{run}_cells_leakage_mw"] = f"{figures['leakage']:.3f}"
            values[f"{corner}_{run}_macro_mw"] = f"{figures['macro']:.3f}"
            values[f"{corner}_{run}_layout_only_mw"] = f"{figures['layout_only']:.4f}"


def earlier_figures(arguments, values):
    """The figures of an earlier run of this check, which must have been made on the same netlist and layout."""
    folder = arguments.figures_from
    record = os.path.join(folder, "power_ratio.txt")
    if os.path.realpath(folder) == os.path.realpath(arguments.output):
        raise CheckError(f"the output folder is {folder} itself, whose record would be overwritten")
    for path in (record, arguments.netlist, arguments.def_file):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    earlier = {}
    for number, line in enumerate(open(record), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        key, equals, value = text.partition("=")
        if not equals or not re.fullmatch(r"[a-z0-9_]+", key):
            raise CheckError(f"{record}:{number}: unparsed line: {text[:80]}")
        if key not in ("miss", "error"):
            earlier[key] = value
    if earlier.get("result") not in ("PASS", "MISS"):
        raise CheckError(f"{record}: the earlier run ended with {earlier.get('result', 'no result')}, "
                         "so its figures are incomplete")
    given = [("netlist_sha256", arguments.netlist), ("layout_sha256", arguments.def_file),
             ("slow_parasitics_sha256", arguments.slow_spef), ("typical_parasitics_sha256", arguments.typical_spef)]
    for key, path in given:
        if path and digest(path) != earlier.get(key):
            raise CheckError(f"{path} is not the file that {record} was made from ({key} {digest(path)}, "
                             f"recorded {earlier.get(key, 'none')})")
    for corner in CORNERS:
        for key in [f"{corner}_{run}_cells_mw" for run in RUNS] + [f"{corner}_workload_spine_mw"]:
            if key not in earlier:
                raise CheckError(f"{record}: no {key}")
    values.update({key: value for key, value in earlier.items() if not JUDGEMENT_KEY.fullmatch(key)})
    values["figures_from"] = record


def judge(values, limits):
    misses = []
    for corner in CORNERS:
        full = float(values[f"{corner}_workload_cells_mw"])
        figures = {
            "full_load_max_mw": full,
            "idle_ratio_max_pct": 100.0 * float(values[f"{corner}_idle_cells_mw"]) / full,
            "quarter_ratio_max_pct": 100.0 * float(values[f"{corner}_quarter_cells_mw"]) / full,
            "spine_share_max_pct": 100.0 * float(values[f"{corner}_workload_spine_mw"]) / full,
        }
        # two decimals, so that a ratio just over its limit does not print as the limit
        values[f"{corner}_idle_ratio_pct"] = f"{figures['idle_ratio_max_pct']:.2f}"
        values[f"{corner}_quarter_ratio_pct"] = f"{figures['quarter_ratio_max_pct']:.2f}"
        values[f"{corner}_spine_share_pct"] = f"{figures['spine_share_max_pct']:.2f}"
        texts = {
            "full_load_max_mw": f"full-load standard-cell power is {full:.2f} mW",
            "idle_ratio_max_pct": f"idle power is {values[f'{corner}_idle_ratio_pct']}% of full load",
            "quarter_ratio_max_pct": f"quarter-aperture power is {values[f'{corner}_quarter_ratio_pct']}% "
                                     "of full load",
            "spine_share_max_pct": f"the spine takes {values[f'{corner}_spine_share_pct']}% of full load",
        }
        for key, (_, corners) in LIMITS.items():
            unit = " mW" if key.endswith("_mw") else "%"
            if corner in corners and figures[key] > limits[key]:
                misses.append(f"{corner} corner: {texts[key]}, at most {limits[key]:g}{unit} allowed")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that the runs simulate")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout of that netlist")
    parser.add_argument("--slow-spef", help="extracted parasitics at maximum RC for the slow corner")
    parser.add_argument("--typical-spef", help="nominal extracted parasitics for the typical corner; "
                        "without both they are estimated from the placement")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--typical-lib", nargs="+", required=True, help="Liberty files of the typical corner")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance for the estimate")
    parser.add_argument("--simulator", required=True, help="simulator command line, options included")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options that write net activity, with {activity} and {start_ps}")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--design", required=True, help="design description, whose testbench gives the runs")
    parser.add_argument("--cases", required=True, help="folder of the testbench's cases for this design")
    parser.add_argument("--prefix", default="", help="scope of the core in the netlist's instance names, "
                        "such as u_core. where a wrapper holds it")
    parser.add_argument("--idle-test", default="idle", help="the bench's run with the clock running and no line")
    parser.add_argument("--quarter-test", default="quarter", help="the bench's run with 8 channels open")
    parser.add_argument("--full-test", default="workload", help="the bench's run at full aperture")
    parser.add_argument("--period-ns", type=float, required=True, help="the functional clock's period")
    parser.add_argument("--full-load-max-mw", type=float, help="ceiling on full-load standard-cell power at slow")
    parser.add_argument("--quarter-max-pct", type=float, help="quarter-aperture power in % of full load")
    parser.add_argument("--spine-max-pct", type=float, help="the spine's share of full-load power in %")
    parser.add_argument("--idle-max-pct", type=float, help="idle power in % of full load")
    parser.add_argument("--figures-from", metavar="FOLDER",
                        help="judge the figures of an earlier run in FOLDER, made on the same netlist and layout, "
                        "without simulating")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_ratio.tcl"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="power runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    started = time.time()
    values = {"netlist": arguments.netlist, "layout": arguments.def_file,
              "judged_corners": "slow and typical"}
    limits = {key: getattr(arguments, option[2:].replace("-", "_")) for key, (option, _) in LIMITS.items()}
    failures = []
    misses = []
    processes = {}
    try:
        absent = [option for key, (option, _) in LIMITS.items() if limits[key] is None]
        if absent:
            raise CheckError(f"no limit given for {', '.join(absent)}: the level's settings must give each")
        if bool(arguments.slow_spef) != bool(arguments.typical_spef):
            raise CheckError("extracted parasitics for one corner only, both or neither needed")
        if arguments.figures_from:
            earlier_figures(arguments, values)
        else:
            measure(arguments, values, processes)
        values.update(limits)
        misses = judge(values, limits)
    except CheckError as error:
        failures.append(f"cannot run: {error}")
    # a fault of this script is a failure to run as well, never a miss
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
    finally:
        for process, *_ in processes.values():
            process.kill()

    # 0 when both corners meet every limit judged there, 1 when one misses, 2 when the figures could not be made
    status = 2 if failures else 1 if misses else 0
    values["seconds"] = round(time.time() - started)
    values["result"] = ["PASS", "MISS", "ERROR"][status]
    lines = [f"{key}={value}" for key, value in values.items()]
    lines += [f"miss={miss}" for miss in misses] + [f"error={failure}" for failure in failures]
    os.makedirs(arguments.output, exist_ok=True)
    open(os.path.join(arguments.output, "power_ratio.txt"), "w").write(
        "# generated by scripts/power_ratio.py, power in mW, judged at the slow and typical corners\n"
        + "\n".join(lines) + "\n")
    print("\n".join(lines))
    print("\n".join(table(values)))
    print("POWER RATIO " + values["result"])
    sys.exit(status)


if __name__ == "__main__":
    main()
