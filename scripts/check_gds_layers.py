# GDS layers above M7

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

TOP_METAL = 7


def layer_numbers(layer_map_file):
    text = open(layer_map_file).read()
    numbers = {}
    for name, number in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/\d+'", text):
        numbers.setdefault(name.split(".")[0], set()).add(int(number))
    return numbers


def above_top(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        level = int(match.group(2))
        return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL
    return name.lower() == "pad"


def main():
    parser = argparse.ArgumentParser(description="Find shapes on layers above M7 in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file with the layer map")
    args = parser.parse_args()

    if kdb is None:
        print("ERROR the klayout module is missing; run this script with $PYTHON_EXE", flush=True)
        sys.exit(2)

    # Find the layer numbers above M7
    try:
        numbers = layer_numbers(args.layer_map)
    except OSError as error:
        print(f"ERROR the layer map cannot be read: {error}", flush=True)
        sys.exit(2)
    forbidden = {number: name for name, values in numbers.items() if above_top(name) for number in values}
    if not any(name.startswith("M") for name in forbidden.values()):
        print(f"ERROR {args.layer_map} names no metal above M{TOP_METAL}, so it cannot be the kit's map", flush=True)
        sys.exit(2)
    print("check_gds_layers: layers above M7: "
          + ", ".join(f"{name} {number}" for number, name in sorted(forbidden.items())), flush=True)

    # Count shapes through the whole hierarchy
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR the GDS cannot be read: {error}", flush=True)
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"ERROR {args.gds} has {len(tops)} top cells", flush=True)
        sys.exit(2)
    top = tops[0]
    print(f"check_gds_layers: {args.gds}, top cell {top.name}, {layout.cells()} cells", flush=True)

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        marker = ""
        if info.layer in forbidden and count:
            marker = f"  above M7 ({forbidden[info.layer]})"
            found += count
        print(f"  layer {info.layer}/{info.datatype}: {count} shapes{marker}", flush=True)

    if found:
        print(f"check_gds_layers: FAIL, {found} shapes above M7", flush=True)
        sys.exit(1)
    print("check_gds_layers: PASS, no shape above M7", flush=True)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"ERROR check_gds_layers could not run: {error!r}", flush=True)
    raise SystemExit(2)
