"""Writes the flow platform's metal fill rules with the block's spacings and without the layers that belong to the chip."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the platform's fill rules")
    parser.add_argument("--free", nargs="+", default=[], help="layers left to the chip")
    parser.add_argument("--layers", nargs="+", default=[], help="layers whose shapes and spacings are set here")
    parser.add_argument("--sizes", nargs="+", type=float, default=[], help="side lengths of the fill shapes, um")
    parser.add_argument("--space-to-fill", type=float, help="um between fill shapes")
    parser.add_argument("--space-to-non-fill", type=float, help="um from fill to other shapes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rules = json.load(open(arguments.rules))
    layers = rules.get("layers")
    if not isinstance(layers, dict):
        sys.exit(f"fill rules: no layers in {arguments.rules}")
    for layer in arguments.free:
        if layers.pop(layer, None) is None:
            sys.exit(f"fill rules: {arguments.rules} has no layer {layer}")

    # the shorter side of a shape runs across the layer's wires, the longer one along them
    for layer in arguments.layers:
        shape = layers.get(layer, {}).get("non-opc")
        if shape is None:
            sys.exit(f"fill rules: {arguments.rules} has no fill shape for {layer}")
        narrow = min(shape["width"] + shape["height"])
        if arguments.sizes:
            short = [size for size in arguments.sizes if size <= narrow]
            if shape["width"] == [narrow]:
                shape["width"], shape["height"] = short, sorted(arguments.sizes, reverse=True)
            else:
                shape["width"], shape["height"] = sorted(arguments.sizes, reverse=True), short
        if arguments.space_to_fill is not None:
            shape["space_to_fill"] = arguments.space_to_fill
        if arguments.space_to_non_fill is not None:
            shape["space_to_non_fill"] = arguments.space_to_non_fill

    with open(arguments.output, "w") as handle:
        json.dump(rules, handle, indent=2)
    print(f"fill rules: {', '.join(layers)} filled, {', '.join(arguments.free) or 'nothing'} left free")


if __name__ == "__main__":
    main()
