# GDS comparison by layer

import argparse
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

ALLOWED = "V1 M2 V2 M3 V3 M4"
ROUTING = re.compile(r"[MV]\d+$")
ORIENTATIONS = ["R0", "R90", "R180", "R270", "M0", "M45", "M90", "M135"]
SHOWN = 10


def stop(text):
    print(f"ERROR {text}", flush=True)
    sys.exit(2)


def read_layer_names(layer_map_file):
    with open(layer_map_file) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


# Order layers up the stack, metal and via levels first
def stack_order(key, names):
    name = names.get(key, "")
    match = re.match(r"([MV])(\d+)(.*)", name)
    if match:
        return (0, 2 * int(match.group(2)) + (match.group(1) == "V"), match.group(3), key)
    return (1, 0, "", key)


def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# Find the cells that hold wiring alone: vias and other cells with routing layers only and no children
def wiring_cells(layout, names):
    routing = [index for key, index in layer_indexes(layout).items()
               if ROUTING.match(names.get(key, "").split(".")[0])]
    others = [index for index in layout.layer_indexes() if index not in routing]
    wiring = set()
    for cell in layout.each_cell():
        if cell.child_cells() or cell.is_empty():
            continue
        if all(cell.shapes(index).is_empty() for index in others):
            wiring.add(cell.name)
    return wiring


# Collect the top cell's instances, arrays expanded, as cell name and transformation
def placements(top, wiring):
    placed = Counter()
    wires = Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        target = wires if name in wiring else placed
        for trans in inst.cell_inst.each_cplx_trans():
            target[(name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)] += 1
    return placed, wires


def describe(place, dbu):
    name, x, y, angle, mirror, mag = place
    orientation = ORIENTATIONS[int(round(angle / 90)) % 4 + 4 * mirror]
    scale = f" x{mag:g}" if mag != 1 else ""
    return f"{name} at ({x * dbu:.3f}, {y * dbu:.3f}) {orientation}{scale}"


# Sort the placements found in one file only into master changes, moves, arrivals and removals
# A removed placement pairs first with a new one at the same point, then with a new one of its master, the nearest
# one where few placements changed.
def placement_changes(before, after):
    gone = sorted((before - after).elements())
    new = sorted((after - before).elements())
    changes = {"moved": [], "changed master": [], "appeared": [], "vanished": []}

    new_by_point = {}
    for place in new:
        new_by_point.setdefault(place[1:], []).append(place)
    left = []
    for place in gone:
        others = new_by_point.get(place[1:])
        if others:
            changes["changed master"].append((place, others.pop()))
        else:
            left.append(place)

    new_by_master = {}
    for group in new_by_point.values():
        for place in group:
            new_by_master.setdefault(place[0], []).append(place)
    for place in left:
        others = new_by_master.get(place[0])
        if not others:
            changes["vanished"].append((place, None))
            continue
        nearest = -1
        if len(left) <= 2000:
            nearest = min(range(len(others)), key=lambda i: abs(others[i][1] - place[1]) + abs(others[i][2] - place[2]))
        changes["moved"].append((place, others.pop(nearest)))
    for group in new_by_master.values():
        changes["appeared"].extend((None, place) for place in group)
    return changes


def cell_layers_differ(cell_before, cell_after, index_before, index_after):
    region_before = kdb.Region(cell_before.begin_shapes_rec(index_before))
    region_after = kdb.Region(cell_after.begin_shapes_rec(index_after))
    return not (region_before ^ region_after).is_empty()


# Sum the XOR area and the bounding box of the tiles that differ
class DifferenceReceiver(kdb.TileOutputReceiver if kdb else object):
    def __init__(self):
        self.area = 0
        self.tiles = 0
        self.box = kdb.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        area, box = obj
        if area > 0:
            self.area += area
            self.tiles += 1
            self.box += box


# XOR one layer of the two layouts, flat, in tiles on several threads
# The area is taken inside each tile, because the shapes that reach into a tile are read whole.
def tiled_xor(layout_before, top_before, index_before, layout_after, top_after, index_after, tile_um, threads):
    processor = kdb.TilingProcessor()
    processor.input("a", layout_before, top_before.cell_index(), index_before)
    processor.input("b", layout_after, top_after.cell_index(), index_after)
    receiver = DifferenceReceiver()
    processor.output("difference", receiver)
    processor.dbu = layout_before.dbu
    processor.frame = top_before.dbbox() + top_after.dbbox()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("var x = (a ^ b) & _tile; _output(difference, [x.area, x.bbox])")
    processor.execute("gds_layer_diff")
    return receiver


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of the block layer by layer and cell by cell.")
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--layer-map", default="build/platform/KLayout/asap7.lyt",
                        help="the platform's KLayout technology file with the layer map")
    parser.add_argument("--allowed", default=ALLOWED, help="layers on which shapes may change")
    parser.add_argument("--top", default="tlp_order", help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0, help="tile edge of the flat XOR")
    args = parser.parse_args()
    start = time.time()

    if kdb is None:
        stop("the klayout module is missing; run this script with $PYTHON_EXE")

    # Name the layers from the kit's map
    try:
        names = read_layer_names(args.layer_map)
    except OSError as error:
        stop(f"the layer map cannot be read: {error}")
    known = {name.split(".")[0] for name in names.values()}
    if not any(ROUTING.match(name) for name in known):
        stop(f"{args.layer_map} names no metal layer, so it cannot be the kit's map")
    allowed = args.allowed.replace(",", " ").split()
    unknown = [name for name in allowed if name not in known and not re.fullmatch(r"\d+/\d+", name)]
    if unknown:
        stop(f"the layer map names no layer {' '.join(unknown)}")
    print(f"gds_layer_diff: {len(names)} layers named by {args.layer_map}", flush=True)

    def layer_name(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    def is_allowed(key):
        return layer_name(key).split(".")[0] in allowed or f"{key[0]}/{key[1]}" in allowed

    # Read both files
    layout_before, top_before = read_layout(args.before, args.top)
    layout_after, top_after = read_layout(args.after, args.top)
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        stop(f"the files have different database units ({layout_before.dbu} and {layout_after.dbu} um)")
    dbu = layout_before.dbu
    print(f"gds_layer_diff: before {args.before}, after {args.after}, top cell {args.top}, "
          f"{time.time() - start:.0f} s", flush=True)

    # Compare the placed cells
    wiring = wiring_cells(layout_before, names) | wiring_cells(layout_after, names)
    placed_before, wires_before = placements(top_before, wiring)
    placed_after, wires_after = placements(top_after, wiring)
    print(f"gds_layer_diff: placed cells {sum(placed_before.values())} before, {sum(placed_after.values())} after; "
          f"wiring cell instances {sum(wires_before.values())} before, {sum(wires_after.values())} after", flush=True)
    changes = placement_changes(placed_before, placed_after)
    print("gds_layer_diff: placements " + ", ".join(f"{len(items)} {kind}" for kind, items in changes.items()),
          flush=True)
    for kind, items in changes.items():
        for old, new in items[:SHOWN]:
            if old and new:
                print(f"  {kind}: {describe(old, dbu)} now {describe(new, dbu)}", flush=True)
            else:
                print(f"  {kind}: {describe(old or new, dbu)}", flush=True)
        if len(items) > SHOWN:
            print(f"  {kind}: {len(items) - SHOWN} more", flush=True)
    placement_faults = sum(len(items) for items in changes.values())

    # Find the cells whose placements or contents differ, layer by layer
    moved_cells = {place[0] for place in (placed_before - placed_after) + (placed_after - placed_before)}
    moved_cells |= {place[0] for place in (wires_before - wires_after) + (wires_after - wires_before)}
    indexes_before = layer_indexes(layout_before)
    indexes_after = layer_indexes(layout_after)
    keys = sorted(set(indexes_before) | set(indexes_after), key=lambda key: stack_order(key, names))
    used = {place[0] for counter in (placed_before, placed_after, wires_before, wires_after) for place in counter}

    def carries(layout, cell_name, index):
        cell = layout.cell(cell_name)
        return cell is not None and index is not None and not cell.bbox(index).empty()

    # Compare each layer
    changed = []
    for key in keys:
        index_before = indexes_before.get(key)
        index_after = indexes_after.get(key)
        layer_start = time.time()
        label = f"{layer_name(key)} ({key[0]}/{key[1]})"

        # Skip the flat XOR where the top's own shapes, the placements and the cells on this layer all agree
        same = index_before is not None and index_after is not None
        if same:
            carriers = {name for name in used
                        if carries(layout_before, name, index_before) or carries(layout_after, name, index_after)}
            same = not (carriers & moved_cells)
        if same:
            for name in carriers:
                cell_before = layout_before.cell(name)
                cell_after = layout_after.cell(name)
                if cell_before is None or cell_after is None or \
                        cell_layers_differ(cell_before, cell_after, index_before, index_after):
                    same = False
                    break
        if same:
            own_before = kdb.Region(top_before.shapes(index_before))
            own_after = kdb.Region(top_after.shapes(index_after))
            same = (own_before ^ own_after).is_empty()
        if same:
            print(f"gds_layer_diff: {label} unchanged (same shapes, placements and cells)", flush=True)
            continue

        # A layer missing from one file is compared against an empty layer added to it
        if index_before is None:
            index_before = layout_before.layer(kdb.LayerInfo(*key))
        if index_after is None:
            index_after = layout_after.layer(kdb.LayerInfo(*key))
        difference = tiled_xor(layout_before, top_before, index_before, layout_after, top_after, index_after,
                               args.tile_um, args.threads)
        seconds = time.time() - layer_start
        if difference.tiles == 0:
            print(f"gds_layer_diff: {label} unchanged (flat XOR empty, {seconds:.1f} s)", flush=True)
            continue
        changed.append(key)
        box = difference.box
        print(f"gds_layer_diff: {label} changed, {difference.area * dbu * dbu:.4f} um2 differ within "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um "
              f"({seconds:.1f} s, tiles with a change: {difference.tiles})", flush=True)

    # Judge the result
    print("gds_layer_diff: texts are not compared, only shapes and cell placements", flush=True)
    print(f"changed layers: {' '.join(layer_name(key) for key in changed) or 'none'}", flush=True)
    print(f"gds_layer_diff: allowed layers: {' '.join(allowed)}, {time.time() - start:.0f} s in all", flush=True)
    outside = [layer_name(key) for key in changed if not is_allowed(key)]
    faults = []
    if outside:
        faults.append(f"shapes changed outside the allowed layers: {' '.join(outside)}")
    if placement_faults:
        faults.append(f"cell placements differ ({placement_faults})")
    if faults:
        print(f"gds_layer_diff: FAIL, {'; '.join(faults)}", flush=True)
        sys.exit(1)
    print("gds_layer_diff: PASS", flush=True)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"ERROR gds_layer_diff could not run: {error!r}", flush=True)
    raise SystemExit(2)
