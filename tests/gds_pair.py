# GDS pair from a text description

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

DBU = 0.00025
ORIENTATIONS = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "FN": kdb.Trans.M90, "FS": kdb.Trans.M0} if kdb else {}


def read_layer_numbers(layer_map_file):
    with open(layer_map_file) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description="Write the two GDS files that a text description gives.")
    parser.add_argument("--description", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file with the layer map")
    parser.add_argument("--out", required=True, help="path stem; STEM_before.gds and STEM_after.gds are written")
    args = parser.parse_args()

    if kdb is None:
        print("ERROR the klayout module is missing; run this script with $PYTHON_EXE", flush=True)
        sys.exit(2)
    numbers = read_layer_numbers(args.layer_map)
    layouts = {}
    for side in ("before", "after"):
        layouts[side] = kdb.Layout()
        layouts[side].dbu = DBU

    def layer(side, name, line_number):
        if re.fullmatch(r"\d+/\d+", name):
            key = tuple(int(part) for part in name.split("/"))
        elif name in numbers:
            key = numbers[name]
        else:
            raise ValueError(f"line {line_number}: the layer map names no layer {name}")
        return layouts[side].layer(kdb.LayerInfo(*key))

    # Build each line into one or both layouts
    # A line starts with 'before' or 'after' to go into that file alone, and into both otherwise.
    cell_name = None
    with open(args.description) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            sides = ("before", "after")
            if words[0] in sides:
                sides = (words[0],)
                words = words[1:]
            if words[0] in ("cell", "top") and len(words) == 2:
                cell_name = words[1]
                for side in sides:
                    if not layouts[side].has_cell(cell_name):
                        layouts[side].create_cell(cell_name)
            elif words[0] == "box" and len(words) == 6 and cell_name:
                x0, y0, x1, y1 = (float(value) for value in words[2:])
                for side in sides:
                    cell = layouts[side].cell(cell_name)
                    cell.shapes(layer(side, words[1], line_number)).insert(kdb.DBox(x0, y0, x1, y1))
            elif words[0] == "place" and len(words) in (4, 5) and cell_name:
                orientation = ORIENTATIONS[words[4] if len(words) == 5 else "N"]
                for side in sides:
                    child = layouts[side].cell(words[1])
                    if child is None:
                        raise ValueError(f"line {line_number}: cell {words[1]} is placed before it is described")
                    position = kdb.DTrans(orientation, float(words[2]), float(words[3]))
                    layouts[side].cell(cell_name).insert(kdb.DCellInstArray(child.cell_index(), position))
            else:
                raise ValueError(f"line {line_number} is not understood: {line.strip()}")

    for side, layout in layouts.items():
        path = f"{args.out}_{side}.gds"
        layout.write(path)
        print(f"gds_pair: wrote {path}, {layout.cells()} cells", flush=True)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"ERROR gds_pair could not run: {error}", flush=True)
    raise SystemExit(2)
