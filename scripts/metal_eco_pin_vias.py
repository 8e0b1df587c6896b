#!/usr/bin/env python3
"""New vias down to M1 whose M1 cover reaches past the pins that they land on, in an ECO layout.

Such a via changes the M1 mask, which a metal-only fix must leave as it is. Each one is written as a marker on V1
at its cover, in the router's report format, so that the next routing attempt is kept off that place. A cover
counts as on a pin where its corners and centre lie on M1 shapes of the pins of its net. Run with openroad -python.
Exit 0 where every cover lies on a pin, 1 where some do not, 2 where the check could not run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_def import escape  # noqa: E402
from metal_eco_patch import Geometry, odb  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's views")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO layout")
    parser.add_argument("--vias", required=True, help="new vias down to M1, 'net via x y', from metal_eco_splice.py")
    parser.add_argument("--out", required=True, help="markers of covers off the pins")
    args = parser.parse_args()
    if odb is None:
        print("metal_eco_pin_vias: FAIL: the odb module is missing; run this script with openroad -python")
        return 2
    geometry = Geometry(args.lef, args.def_file)
    dbu = geometry.block.getDbUnitsPerMicron()
    with open(args.vias) as handle:
        items = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    off = []
    for name, via, x, y in items:
        x, y = int(x), int(y)
        covers = [box for layer, box in geometry.shapes(("via", via, (x, y))) if layer == "M1"]
        if len(covers) != 1:
            print(f"metal_eco_pin_vias: FAIL: via {via} has {len(covers)} M1 covers")
            return 2
        x1, y1, x2, y2 = covers[0]
        net = geometry.block.findNet(escape(name)) or geometry.block.findNet(name)
        if net is None:
            print(f"metal_eco_pin_vias: FAIL: net {name} is missing from {args.def_file}")
            return 2
        rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for iterm in net.getITerms() for layer, rect in iterm.getGeometries()
                 if layer is not None and layer.getName() == "M1"]
        points = [(x1, y1), (x1, y2), (x2, y1), (x2, y2), ((x1 + x2) // 2, (y1 + y2) // 2)]
        if not all(any(r[0] <= px <= r[2] and r[1] <= py <= r[3] for r in rects) for px, py in points):
            off.append((name, covers[0]))
    with open(args.out, "w") as handle:
        for name, (x1, y1, x2, y2) in off:
            handle.write(f"violation type: M1 cover off pin\n\tsrcs: net:{name}\n\tbbox = ({x1 / dbu:.4f}, "
                         f"{y1 / dbu:.4f}) - ({x2 / dbu:.4f}, {y2 / dbu:.4f}) on Layer V1\n")
    print(f"metal_eco_pin_vias: {len(items)} new vias down to M1, {len(off)} of them with an M1 cover off the pins")
    for name, box in off[:10]:
        print(f"  {name} at {(box[0] + box[2]) / 2 / dbu:.3f} {(box[1] + box[3]) / 2 / dbu:.3f} um")
    return 1 if off else 0


if __name__ == "__main__":
    sys.exit(main())
