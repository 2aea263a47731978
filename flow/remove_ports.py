"""Turns output ports of a netlist's top module into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", dest="ports", action="append", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in arguments.ports]
    if len(kept) == len(names):
        sys.exit(f"remove_ports: none of {arguments.ports} is a port")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]
    for port in arguments.ports:
        text = re.sub(r"\boutput(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", r"wire\1", text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
