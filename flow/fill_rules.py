"""Writes the flow platform's metal fill rules without the layers that belong to the chip."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's fill rules")
    parser.add_argument("--free", nargs="+", default=[], help="layers left to the chip")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rules = json.load(open(arguments.rules))
    layers = rules.get("layers")
    if not isinstance(layers, dict):
        sys.exit(f"fill rules: no layers in {arguments.rules}")
    for layer in arguments.free:
        if layers.pop(layer, None) is None:
            sys.exit(f"fill rules: {arguments.rules} has no layer {layer}")
    with open(arguments.output, "w") as handle:
        json.dump(rules, handle, indent=2)
    print(f"fill rules: {', '.join(layers)} filled, {', '.join(arguments.free) or 'nothing'} left free")


if __name__ == "__main__":
    main()
