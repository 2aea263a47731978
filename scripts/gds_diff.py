"""Which mask layers differ between two GDS files of the same block: for each layer the shapes in each file
and the area of their XOR, read flat. Exits 1 if a layer outside the allowed set differs, or on a read error."""
import argparse
import re
import sys

import klayout.db as kdb


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names (drawing, pin, fill...) that may differ")
    arguments = parser.parse_args()

    names = layer_names(arguments.lyp)
    first, first_top = read(arguments.before)
    second, second_top = read(arguments.after)
    keys = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    failures = []
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(kdb.LayerInfo(*key))
            if index is None:
                regions.append(kdb.Region())
                counts.append(0)
                continue
            shapes = kdb.RecursiveShapeIterator(layout, top, index)
            counts.append(sum(1 for _ in kdb.RecursiveShapeIterator(layout, top, index)))
            regions.append(kdb.Region(shapes))
        dbu = first.dbu
        xor = regions[0] ^ regions[1]
        area = xor.area() * dbu * dbu
        name = names.get(key, "?")
        changed = area > 0 or counts[0] != counts[1]
        rows.append((key, name, counts[0], counts[1], area, changed))
        if changed and name not in arguments.allow:
            failures.append(name if name != "?" else "%d/%d" % key)

    print(f"{'layer':>7}  {'name':24} {'shapes before':>14} {'shapes after':>13} {'XOR um2':>12}  changed")
    for key, name, before, after, area, changed in rows:
        print(f"{key[0]:>4}/{key[1]:<2}  {name:24} {before:14d} {after:13d} {area:12.3f}  {'yes' if changed else 'no'}")
    if failures:
        print("GDS DIFF FAIL: layers outside the allowed set differ: " + ", ".join(failures))
        sys.exit(1)
    print("GDS DIFF PASS")


if __name__ == "__main__":
    main()
