#!/usr/bin/env python3
"""Cell views for the ECO's routing session, whose M1 pins are cut back to where a new via keeps M1 unchanged.

A new branch reaches a cell pin with a via from M2 to M1. Where the via's M1 cover reaches past the pin's own M1
shape, the fix changes the M1 mask, which a metal-only fix must not. So the routing session reads copies of the cell
views in which each rectangle of a signal pin on M1 keeps only the range of heights at which a via's cover stays
inside it (see trim). A rectangle too small for the cover goes; a pin left with none keeps its shapes and is named,
since a via on it would change M1. Other layers and the obstructions stay as they are. Only the routing session
reads these copies; every check reads the kit's views."""

import argparse
import os
import re
import sys

# Geometry in um
EPSILON = 1e-6
SLIVER = 0.002


def log(text):
    print(f"metal_eco_pins: {text}", flush=True)


def fail(text):
    print(f"metal_eco_pins: FAIL: {text}", flush=True)
    sys.exit(1)


def via_cover(tech_lef, via_name, layer):
    """Width and height of a via's cover on one layer, from the technology view."""
    with open(tech_lef) as handle:
        text = handle.read()
    match = re.search(rf"^VIA {via_name}\b.*?^END {via_name}\b", text, re.S | re.M)
    if not match:
        fail(f"{tech_lef} has no via {via_name}")
    found = re.search(rf"LAYER {layer} ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", match.group(0))
    if not found:
        fail(f"via {via_name} has no {layer} cover in {tech_lef}")
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    return x2 - x1, y2 - y1


def trim(box, width, height):
    """The part of a rectangle where a via's centre keeps the cover inside it, as a shape for the router, or None.

    Along the height the shape is the range of such centres, at least SLIVER long. Across, the router finds no
    access on a shape narrower than the cover, so a rectangle as wide as the cover keeps its width; the router may
    then set a via off the middle, which the check after routing finds (flow/metal_eco_check.tcl)."""
    x1, y1, x2, y2 = box
    cx1, cx2 = x1 + width / 2, x2 - width / 2
    cy1, cy2 = y1 + height / 2, y2 - height / 2
    if cx2 < cx1 - EPSILON or cy2 - cy1 < SLIVER - EPSILON:
        return None
    if cx2 - cx1 < width:
        cx1, cx2 = x1, x2
    return (round(cx1, 4), round(cy1, 4), round(cx2, 4), round(cy2, 4))


def rewrite(text, layer, width, height, stats):
    """The view with each signal pin's rectangles on the layer cut back; a pin that keeps none keeps them all."""
    lines = text.split("\n")
    out = []
    macro = pin = None
    use_signal = True
    in_layer = False
    pin_lines = []       # the pin's lines, as (original, cut or None) for its rectangles on the layer
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if pin is None and words[:1] == ["PIN"] and macro:
            pin = words[1]
            use_signal = True
            in_layer = False
            pin_lines = [(line, None, False)]
            continue
        if pin is None:
            out.append(line)
            continue
        if words[:1] == ["USE"]:
            use_signal = words[1].rstrip(";") == "SIGNAL"
        elif words[:1] == ["LAYER"]:
            in_layer = words[1] == layer
        elif words[:1] == ["END"] and len(words) == 1:
            in_layer = False
        if in_layer and words[:1] == ["RECT"]:
            if words[-1] != ";" or len(words) != 6:
                fail(f"{macro}/{pin}: a RECT line that is not 'RECT x1 y1 x2 y2 ;' is not read")
            box = tuple(float(value) for value in words[1:5])
            pin_lines.append((line, trim(box, width, height), True))
        else:
            pin_lines.append((line, None, False))
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            rectangles = [item for item in pin_lines if item[2]]
            if use_signal and rectangles:
                stats["rectangles"] += len(rectangles)
                if not any(cut for _, cut, _ in rectangles):
                    stats["unreachable"].add(f"{macro}/{pin}")
                    out += [original for original, _, _ in pin_lines]
                else:
                    for original, cut, is_rect in pin_lines:
                        if not is_rect:
                            out.append(original)
                        elif cut is None:
                            stats["dropped"] += 1
                        else:
                            indent = original[:len(original) - len(original.lstrip())]
                            stats["cut"] += 1
                            out.append(f"{indent}RECT {cut[0]:.4f} {cut[1]:.4f} {cut[2]:.4f} {cut[3]:.4f} ;")
            else:
                out += [original for original, _, _ in pin_lines]
            pin = None
    if pin is not None:
        fail(f"{macro}/{pin} has no END")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True, help="technology view, for the via's cover")
    parser.add_argument("--via", default="VIA12", help="the via from the first routing layer down to the pins")
    parser.add_argument("--layer", default="M1", help="the pins' layer")
    parser.add_argument("--lef", nargs="+", required=True, help="cell views to copy")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    width, height = via_cover(args.tech_lef, args.via, args.layer)
    log(f"{args.via} covers {width * 1000:.0f} by {height * 1000:.0f} nm of {args.layer}")
    os.makedirs(args.out, exist_ok=True)
    for path in args.lef:
        stats = {"rectangles": 0, "cut": 0, "dropped": 0, "unreachable": set()}
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^MACRO ", text, re.M):
            fail(f"{path} holds no cell")
        copy = rewrite(text, args.layer, width, height, stats)
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(f"# Generated by scripts/metal_eco_pins.py from {path}: signal pins on {args.layer} cut back "
                         f"for {args.via}, for the ECO's routing session only\n")
            handle.write(copy)
        if stats["rectangles"] == 0:
            fail(f"{path}: no signal pin rectangle on {args.layer}")
        log(f"{os.path.basename(path)}: {stats['rectangles']} pin rectangles, {stats['cut']} cut back, "
            f"{stats['dropped']} too small, {len(stats['unreachable'])} pins kept whole for want of room")
        for name in sorted(stats["unreachable"])[:10]:
            log(f"  kept whole: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
