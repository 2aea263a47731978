"""Groups the paths of a timing report by the RTL units at their start and end."""
import argparse
import re

MODULES = {
    "u_packer": "channel_packer",
    "u_recursion": "focus_recursion",
    "u_stage": "channel_stage",
    "u_controller": "bank_controller",
    "u_memory": "delay_memory",
    "u_bitstream": "bitstream_input",
    "u_sum": "apodization_sum",
    "u_cic": "cic_decimator",
    "u_halfband": "halfband_decimator",
    "u_fir": "fir_filter",
    "u_command": "command_decoder",
    "u_line": "line_control",
    "u_memtest": "memory_test_port",
    "u_reset": "reset_sync",
    "u_input": "bank_input",
}
# a bank's own sum has the top-level sum's instance name
BANK_MODULES = {"u_sum": "bank_sum"}


def unit(point, prefix):
    name = point.replace("\\", "")
    if "/" not in name and "." not in name and "$" not in name:
        return "port"
    if name.startswith("spare_"):
        return "spare cells"
    if not name.startswith(prefix):
        return "top"
    parts = name[len(prefix):].split(".")
    for index, part in enumerate(parts):
        if index > 0 and parts[0].startswith("g_bank[") and part in BANK_MODULES:
            return BANK_MODULES[part]
        if part in MODULES:
            return MODULES[part]
    return "como_rbf"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks output with full paths")
    parser.add_argument("--slack", type=float, default=0.0, help="paths up to this slack count")
    parser.add_argument("--prefix", default="", help="scope of the core in the instance names")
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    groups = {}
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:VIOLATED|MET)\)", block)
        kind = re.search(r"Path Group: (\S+)", block)
        if not slack or kind.group(1) != "clk":
            continue
        slack = float(slack.group(1))
        if slack > arguments.slack:
            continue
        key = (unit(start, arguments.prefix), unit(end, arguments.prefix))
        count, worst, example = groups.get(key, (0, 1e9, ""))
        if slack < worst:
            example = f"{start} -> {end}"
        groups[key] = (count + 1, min(worst, slack), example)

    print(f"paths with slack up to {arguments.slack} ns, by unit (start -> end)")
    print(f"{'from':22} {'to':22} {'paths':>6} {'worst':>8}  worst path")
    for (start, end), (count, worst, example) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{start:22} {end:22} {count:6d} {worst:8.3f}  {example}")


if __name__ == "__main__":
    main()
