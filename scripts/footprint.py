# Footprint extract of a routed layout

import argparse
import os
import sys

from layout_db import load_design, read_flow_settings, run

DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS", "MYR90": "FE"}
DEF_STATUS = {"PLACED": "PLACED", "SUGGESTED": "PLACED", "FIRM": "FIXED", "LOCKED": "FIXED", "COVER": "COVER"}


def point(x, y):
    return f"( {x} {y} )"


def bounding_rows(block, core):
    # Keep the first row that reaches each edge of the core, since the core is the rows' bounding box
    chosen = []
    for reaches in (lambda box: box.xMin() == core.xMin(), lambda box: box.yMin() == core.yMin(),
                    lambda box: box.xMax() == core.xMax(), lambda box: box.yMax() == core.yMax()):
        row = next(row for row in block.getRows() if reaches(row.getBBox()))
        if row.getName() not in [name for name, _ in chosen]:
            chosen.append((row.getName(), row))
    return [row for _, row in chosen]


def row_line(row):
    x, y = row.getOrigin()
    spacing = row.getSpacing()
    step = f"STEP {spacing} 0" if row.getDirection() == "HORIZONTAL" else f"STEP 0 {spacing}"
    shape = f"DO {row.getSiteCount()} BY 1" if row.getDirection() == "HORIZONTAL" else f"DO 1 BY {row.getSiteCount()}"
    return f"ROW {row.getName()} {row.getSite().getName()} {x} {y} {DEF_ORIENT[row.getOrient()]} {shape} {step} ;"


def pin_lines(bterm):
    net = bterm.getNet()
    special = " + SPECIAL" if net.isSpecial() else ""
    lines = [f"    - {bterm.getName()} + NET {net.getName()}{special} + DIRECTION {bterm.getIoType()} "
             f"+ USE {bterm.getSigType()}"]
    for bpin in bterm.getBPins():
        boxes = list(bpin.getBoxes())
        if not boxes:
            continue
        # Give the shapes relative to the centre of the first, as the router's DEF does
        first = boxes[0]
        origin_x = (first.xMin() + first.xMax()) // 2
        origin_y = (first.yMin() + first.yMax()) // 2
        lines.append("      + PORT")
        for box in boxes:
            lines.append(f"        + LAYER {box.getTechLayer().getName()} "
                         f"{point(box.xMin() - origin_x, box.yMin() - origin_y)} "
                         f"{point(box.xMax() - origin_x, box.yMax() - origin_y)}")
        lines.append(f"        + {DEF_STATUS[bpin.getPlacementStatus()]} {point(origin_x, origin_y)} N")
    lines[-1] += " ;"
    return lines


def extract(block, source):
    die = block.getDieArea()
    core = block.getCoreArea()
    units = block.getDefUnits()
    ports = list(block.getBTerms())
    unplaced = [bterm.getName() for bterm in ports if not any(list(bpin.getBoxes()) for bpin in bterm.getBPins())]
    if unplaced:
        print(f"footprint: FAIL, {len(unplaced)} ports have no pin shape, such as {unplaced[0]}", flush=True)
        sys.exit(1)

    lines = [
        f"# Footprint of {block.getName()}: die area, the rows that bound the core, the macros and every pin",
        f"# Written by scripts/footprint.py from {source}",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {block.getName()} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA {point(die.xMin(), die.yMin())} {point(die.xMax(), die.yMax())} ;",
    ]
    lines += [row_line(row) for row in bounding_rows(block, core)]

    # Place the register files too, since a start without cells is no netlist to compare ports with
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    lines.append(f"COMPONENTS {len(macros)} ;")
    for inst in macros:
        x, y = inst.getLocation()
        lines.append(f"    - {inst.getName()} {inst.getMaster().getName()} + {DEF_STATUS[inst.getPlacementStatus()]} "
                     f"{point(x, y)} {DEF_ORIENT[inst.getOrient()]} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(ports)} ;")
    for bterm in ports:
        lines += pin_lines(bterm)
    lines.append("END PINS")

    # List each port's net with its pin alone, supplies as special nets
    special = [bterm for bterm in ports if bterm.getNet().isSpecial()]
    signal = [bterm for bterm in ports if not bterm.getNet().isSpecial()]
    if special:
        lines.append(f"SPECIALNETS {len(special)} ;")
        lines += [f"    - {bterm.getNet().getName()} ( PIN {bterm.getName()} ) + USE {bterm.getSigType()} ;"
                  for bterm in special]
        lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(signal)} ;")
    lines += [f"    - {bterm.getNet().getName()} ( PIN {bterm.getName()} ) + USE {bterm.getSigType()} ;"
              for bterm in signal]
    lines.append("END NETS")
    lines.append("END DESIGN")

    print(f"footprint: die {die.dx() / units:.3f} x {die.dy() / units:.3f} um, core "
          f"({core.xMin() / units:.3f} {core.yMin() / units:.3f}) ({core.xMax() / units:.3f} {core.yMax() / units:.3f}) um, "
          f"{len(ports)} ports, {len(special)} of them supplies, {len(macros)} macros", flush=True)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the footprint extract of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--source", required=True, help="how the extract names the DEF in its header")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="extract to write")
    output.add_argument("--check", help="committed extract that the DEF must give line for line")
    args = parser.parse_args()

    print(f"footprint: {args.def_file}", flush=True)
    settings = read_flow_settings(args.config, [], [])
    db, block = load_design(settings, args.def_file)
    text = extract(block, args.source)

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"footprint: wrote {args.out}, {text.count(chr(10))} lines", flush=True)
        return

    # Compare with the committed extract
    if not os.path.isfile(args.check):
        print(f"ERROR the extract {args.check} is missing", flush=True)
        sys.exit(2)
    with open(args.check) as handle:
        committed = handle.read().splitlines()
    built = text.splitlines()
    differ = [(number, old, new) for number, (old, new) in enumerate(zip(committed, built), 1) if old != new]
    if len(committed) != len(built):
        differ.append((min(len(committed), len(built)) + 1, f"{len(committed)} lines", f"{len(built)} lines"))
    for number, old, new in differ[:5]:
        print(f"footprint: line {number}: {args.check} has '{old.strip()}', the DEF gives '{new.strip()}'", flush=True)
    if differ:
        print(f"footprint: FAIL, {len(differ)} of {len(committed)} lines of {args.check} differ from {args.def_file}",
              flush=True)
        sys.exit(1)
    print(f"footprint: PASS, {args.check} is the extract of {args.def_file}, {len(built)} lines", flush=True)


run(main, "footprint")
