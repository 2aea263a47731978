import os
import re


def read_settings(path, values=None):
    """Variables of a make settings file and the files it includes, with $(NAME) taken from earlier lines or
    the environment."""
    values = {} if values is None else values

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), os.environ.get(match.group(1), "")), text)

    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        included = re.match(r"include\s+(\S+)\s*$", line)
        if included:
            read_settings(expand(included.group(1)), values)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in os.environ:
            values[name] = os.environ[name]
        elif operator != "?=" or name not in values:
            values[name] = " ".join(expand(value).split())
    return values


def numbers(text):
    return [float(word) for word in text.split()]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w!]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*\"?([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_masters(path):
    """Instance name to master for a flat structural Verilog netlist."""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances
