"""Per-layer wire resistance and capacitance fitted to the kit's extraction of a routed layout."""
import argparse
import re
import sys

import numpy

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0}
VIA_LAYERS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class FitError(Exception):
    pass


def net_routes(def_path):
    """Length of wire on each layer in um, and via count, for every routed net."""
    units = None
    routes = {}
    name = None
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise FitError(f"unparsed net statement: {text[:80]}")
                name = match.group(1)
                if "+ ROUTED" not in text:
                    continue
                routes[name] = wire_lengths(text, units)
    if units is None or not routes:
        raise FitError(f"{def_path}: no units or no routed nets")
    return routes


def wire_lengths(text, units):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    body = text.split("+ ROUTED", 1)[1]
    for segment in re.split(r"\bNEW\b", body):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for match in POINT.finditer(segment):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if layer in lengths:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        tail = segment[segment.rfind(")") + 1:].split() if ")" in segment else []
        if tail and not tail[0].startswith("+") and tail[0] not in ("RECT", "MASK", "VIRTUAL"):
            cut = VIA_LAYERS.get(layer)
            if cut is not None:
                vias[cut] += 1
    return lengths, vias


def spef_nets(spef_path):
    """Total capacitance (fF) and total resistance (ohm) of every net."""
    name_map = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                current = name_map.get(key, key)
                nets[current] = [float(words[2]) * cap_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                name_map[key] = value.strip()
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                nets[current][1] += float(line.split()[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        raise FitError(f"{spef_path}: no units or no nets")
    return nets


def fit(routes, extracted):
    names = sorted(set(routes) & set(extracted))
    if len(names) < 1000:
        raise FitError(f"only {len(names)} nets are both routed and extracted")
    length = numpy.array([[routes[name][0][layer] for layer in LAYERS] for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    used = length.sum(axis=0) > 0
    cap_fit = numpy.zeros(len(LAYERS))
    res_fit = numpy.zeros(len(LAYERS))
    cap_fit[used] = numpy.linalg.lstsq(length[:, used], cap, rcond=None)[0]

    # the cuts get their own terms, since the layout may carry other cut resistances than sign-off's
    cuts = numpy.array([[routes[name][1][cut] for cut in CUTS] for name in names])
    terms = numpy.hstack([length[:, used], cuts])
    res_fit[used] = numpy.linalg.lstsq(terms, res, rcond=None)[0][:used.sum()]
    for layer, value, on in zip(LAYERS, cap_fit, used):
        if on and value <= 0:
            raise FitError(f"{layer}: fitted capacitance {value} is not positive")
    for layer, value, on in zip(LAYERS, res_fit, used):
        if on and value <= 0:
            raise FitError(f"{layer}: fitted resistance {value} is not positive")
    predicted = length @ cap_fit
    error = numpy.abs(predicted - cap).sum() / cap.sum()
    return names, length, cap_fit, res_fit, used, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        routes = net_routes(args.def_path)
        extracted = spef_nets(args.spef)
        names, length, cap_fit, res_fit, used, error = fit(routes, extracted)
    except (FitError, OSError, ValueError, KeyError) as problem:
        print(f"layer rc: {problem}", file=sys.stderr)
        return 1

    total = length.sum(axis=0)
    signal = [(layer, res, cap, length_um) for layer, on, cap, res, length_um
              in zip(LAYERS, used, cap_fit, res_fit, total) if on]
    wire_length = sum(length_um for *_, length_um in signal)
    mean_res = sum(res * length_um for _, res, _, length_um in signal) / wire_length
    mean_cap = sum(cap * length_um for _, _, cap, length_um in signal) / wire_length
    lines = [
        f"# generated by flow/layer_rc.py from {len(names)} nets of a routed layout and its extraction with the",
        "# kit's rules, in kohm/um and pF/um; the summed capacitance of the nets is fitted within "
        f"{100 * error:.1f}%",
        "set layer_rc {",
    ]
    for layer, res, cap, length_um in signal:
        lines.append(f"  {layer} {res / 1000:.5e} {cap / 1000:.5e}")
    lines.append("}")
    lines.append("")
    lines.append("# sign-off's cut resistances, in kohm")
    lines.append("set cut_rc {")
    for cut, ohms in CUTS.items():
        lines.append(f"  {cut} {ohms / 1000:.5e}")
    lines.append("}")
    lines.append("")
    lines.append("# the corners' capacitance scale, as sign-off scales the extraction; a session with one corner times")
    lines.append("# the slow one")
    lines.append("set corner_scale [dict create {*}$::env(CORNER_CAPACITANCE_SCALE)]")
    lines.append("dict set corner_scale default [dict get $corner_scale slow]")
    lines.append("foreach corner [sta::corners] {")
    lines.append("  set name [$corner name]")
    lines.append("  set scale [dict get $corner_scale $name]")
    lines.append("  foreach {layer resistance capacitance} $layer_rc {")
    lines.append("    set_layer_rc -corner $name -layer $layer -resistance $resistance "
                 "-capacitance [expr {$scale * $capacitance}]")
    lines.append("  }")
    lines.append("  foreach {cut resistance} $cut_rc {")
    lines.append("    set_layer_rc -corner $name -via $cut -resistance $resistance")
    lines.append("  }")
    lines.append(f"  set_wire_rc -corner $name -signal -resistance {mean_res / 1000:.5e} "
                 f"-capacitance [expr {{$scale * {mean_cap / 1000:.5e}}}]")
    lines.append(f"  set_wire_rc -corner $name -clock -resistance {mean_res / 1000:.5e} "
                 f"-capacitance [expr {{$scale * {mean_cap / 1000:.5e}}}]")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
