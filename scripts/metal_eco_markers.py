#!/usr/bin/env python3
"""Router rule markers that touch the changed nets of an ECO layout."""

import argparse
import glob
import json
import re
import sys

TILES = ("17", "21.3", "13.1")


def read_markers(path):
    """(rule, layer, nets, box) of each marker in one report of the checker."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for rule, sources, x1, y1, x2, y2, layer in re.findall(
            r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", text):
        nets = tuple(sorted(name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)))
        found.append((rule, layer, nets, tuple(float(number) for number in (x1, y1, x2, y2)), sources))
    return found


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="prefix of the checker's reports, PREFIX.TILE.BOX")
    parser.add_argument("--boxes", required=True, help="the boxes that were checked")
    parser.add_argument("--splice", required=True, help="figures of the splice, which list the changed nets")
    parser.add_argument("--out", required=True, help="the markers that touch a changed net")
    parser.add_argument("--blocked", help="file to which each kept marker's box, widened by the margin, is added "
                                          "as 'layer x1 y1 x2 y2' in um, for the next routing attempt")
    parser.add_argument("--margin", type=float, default=0.02, help="um by which a blocked box is widened")
    parser.add_argument("--extra", help="a report of markers on changed nets from another check, taken as they are")
    parser.add_argument("--pin-vias", help="new vias down to M1, 'net via x y' in DEF units, from the splice")
    parser.add_argument("--pin-blocked", help="file to which each new via down to M1 of a kept marker's nets, within "
                                              "the margin of its box, is added as 'x y' in um, so that the next "
                                              "routing attempt sets no via there on the pin")
    args = parser.parse_args()
    if bool(args.pin_vias) != bool(args.pin_blocked):
        print("metal_eco_markers: FAIL: --pin-vias and --pin-blocked go together")
        return 2

    with open(args.splice) as handle:
        changed = set(json.load(handle)["changed_nets"])
    with open(args.boxes) as handle:
        count = sum(1 for line in handle if line.strip())

    # Take a marker only where every tile size shows it
    by_tile = {}
    for tile in TILES:
        paths = glob.glob(f"{args.markers}.{tile}.*")
        if len(paths) != count:
            print(f"metal_eco_markers: FAIL: {count} boxes were to be checked at tiles of {tile} um, "
                  f"{len(paths)} reports came back")
            return 1
        by_tile[tile] = [marker for path in paths for marker in read_markers(path)]
    first, *others = TILES
    kept = []
    for rule, layer, nets, box, sources in by_tile[first]:
        if not set(nets) & changed:
            continue
        if all(any(rule == other[0] and layer == other[1] and nets == other[2] and overlap(box, other[3])
                   for other in by_tile[tile]) for tile in others):
            kept.append((rule, layer, nets, box, sources))
    if args.extra:
        kept += read_markers(args.extra)
    with open(args.out, "w") as handle:
        for rule, layer, nets, box, sources in kept:
            handle.write(f"violation type: {rule}\n\tsrcs: {sources}\n\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - "
                         f"({box[2]:.4f}, {box[3]:.4f}) on Layer {layer}\n")
    if args.blocked:
        with open(args.blocked, "a") as handle:
            for rule, layer, nets, box, _ in kept:
                handle.write(f"{layer} {box[0] - args.margin:.4f} {box[1] - args.margin:.4f} "
                             f"{box[2] + args.margin:.4f} {box[3] + args.margin:.4f}\n")
    if args.pin_blocked:
        with open(args.splice) as handle:
            dbu = json.load(handle).get("dbu_per_um")
        if not dbu:
            print(f"metal_eco_markers: FAIL: {args.splice} gives no DEF units per um")
            return 2
        with open(args.pin_vias) as handle:
            vias = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if any(len(fields) != 4 for fields in vias):
            print(f"metal_eco_markers: FAIL: {args.pin_vias} has a line that is not 'net via x y'")
            return 2
        points = set()
        for rule, layer, nets, box, _ in kept:
            for name, _, x, y in vias:
                x, y = int(x) / dbu, int(y) / dbu
                if name.replace("\\", "") in nets and box[0] - args.margin <= x <= box[2] + args.margin \
                        and box[1] - args.margin <= y <= box[3] + args.margin:
                    points.add((x, y))
        with open(args.pin_blocked, "a") as handle:
            for x, y in sorted(points):
                handle.write(f"{x:.4f} {y:.4f}\n")
        print(f"metal_eco_markers: {len(points)} new vias on pins at kept markers, kept off those places next time")
    print(f"metal_eco_markers: {len(by_tile[first])} markers in {count} boxes, {len(kept)} of them on changed nets "
          f"at every tile size")
    for rule, layer, nets, box, _ in kept[:10]:
        print(f"  {rule} on {layer}: {' and '.join(nets)} at {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f} um")
    return 1 if kept else 0


if __name__ == "__main__":
    sys.exit(main())
