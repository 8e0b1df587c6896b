#!/usr/bin/env python3
"""Seven-layer ASAP7 stack"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED_LAYERS = set(REMOVED_METALS + REMOVED_CUTS)

# Numbers of the extraction rules: M1 to M9 are 1 to 9, Pad is 10
TOP_METAL = 7

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
LAYER_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"


def say(text):
    print(f"make_stack: {text}", flush=True)


def fail(text):
    print(f"make_stack: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Technology LEF

def strip_lef(text):
    """Drop the LAYER, VIA and VIARULE blocks that name a removed layer."""
    lines = text.splitlines(keepends=True)
    kept = []
    dropped = []
    index = 0
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        block = lines[index:end + 1]
        named = {m.group(1) for m in (re.match(r"^\s+LAYER\s+(\S+)\s*;", line) for line in block) if m}
        if (kind == "LAYER" and name in REMOVED_LAYERS) or named & REMOVED_LAYERS:
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept), dropped


def check_lef(text):
    layers = re.findall(r"^LAYER\s+(\S+)", text, flags=re.M)
    left = REMOVED_LAYERS & set(layers)
    if left:
        fail(f"technology LEF still defines {sorted(left)}")
    if re.search(r"^\s+LAYER\s+(M8|M9|V7|V8|V9|Pad)\s*;", text, flags=re.M):
        fail("technology LEF still refers to a removed layer")
    routing = [name for name in layers if re.fullmatch(r"M\d", name)]
    if routing[-1] != f"M{TOP_METAL}":
        fail(f"top routing layer is {routing[-1]}")


# Tracks and layer RC

def strip_lines(text, pattern):
    kept = []
    dropped = []
    for line in text.splitlines(keepends=True):
        if re.search(pattern, line):
            dropped.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), dropped


# Extraction rules

def strip_rcx(text):
    """Keep the rules of metals 1 to 7, and only their neighbours up to metal 7."""
    lines = text.splitlines(keepends=True)
    sections = []
    current = {"head": None, "lines": []}
    for line in lines:
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            sections.append(current)
            current = {"head": line.split(), "lines": [line]}
        else:
            current["lines"].append(line)
    sections.append(current)

    kept = []
    dropped = 0
    for section in sections:
        head = section["head"]
        if head is None or head[0] == "END":
            kept.append(section)
            continue
        metal = int(head[1])
        numbers = [int(word) for word in head[3:] if word.isdigit()]
        if metal > TOP_METAL or any(number > TOP_METAL for number in numbers):
            dropped += 1
            continue
        kept.append(section)

    # Empty the neighbour tables of the new top metal, as the kit does for its own top layer
    output = []
    for position, section in enumerate(kept):
        head = section["head"]
        if head and head[0] == "Metal" and len(head) == 3 and int(head[1]) == TOP_METAL:
            following = kept[position + 1]["head"] if position + 1 < len(kept) else None
            has_entries = following is not None and len(following) > 3 and following[:3] == head[:3]
            if head[2] in ("OVER", "RESOVER") or has_entries:
                output.append(section)
            elif head[2] in ("UNDER", "DIAGUNDER"):
                output.append({"head": head, "lines": [f"Metal {TOP_METAL} {head[2]}\n", "WIDTH Table 0 entries: \n", "\n"]})
            else:
                dropped += 1
            continue
        output.append(section)

    body = "".join("".join(section["lines"]) for section in output)
    body, count = re.subn(r"^LayerCount\s+\d+", f"LayerCount {TOP_METAL}", body, flags=re.M)
    if count != 1:
        fail("extraction rules have no LayerCount line")
    return body, dropped


def check_rcx(text):
    metals = {int(number) for number in re.findall(r"^Metal\s+(\d+)", text, flags=re.M)}
    if max(metals) != TOP_METAL:
        fail(f"extraction rules reach metal {max(metals)}")
    neighbours = re.findall(r"^Metal\s+\d+\s+\S+\s+(\d+)(?:\s+UNDER\s+(\d+))?", text, flags=re.M)
    for pair in neighbours:
        for number in pair:
            if number and int(number) > TOP_METAL:
                fail(f"extraction rules still refer to metal {number}")


# Pin order

def pin_order(def_path, out_path):
    """Write the placed pins edge by edge, west and east from south to north, north and south from west to east."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.M | re.S)
    if not section:
        fail(f"{def_path} has no PINS section")
    rows = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name or not place or not layer or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        x, y = int(place.group(1)), int(place.group(2))

        # Tell the edge by the shape, which runs into the block across its edge
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        if abs(y1 - y0) > abs(x1 - x0):
            edge = "south" if y - y_low < y_high - y else "north"
        else:
            edge = "west" if x - x_low < x_high - x else "east"
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1).replace("\\", ""), layer.group(1) if layer else "-", x / units, y / units))
    if not rows:
        fail(f"{def_path} has no placed pins")
    edges = ["north", "east", "south", "west"]
    rows.sort(key=lambda row: (edges.index(row[0]), row[1]))
    out = Path(out_path)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write("edge\tpin\tlayer\tx_um\ty_um\n")
        for edge, _, name, layer, x, y in rows:
            handle.write(f"{edge}\t{name}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in edges}
    say(f"wrote {len(rows)} pins to {out} ({', '.join(f'{edge} {counts[edge]}' for edge in edges)})")


def build_platform(kit, target):
    if not (kit / TECH_LEF).is_file():
        fail(f"{kit} is no ASAP7 platform")

    # Copy the kit
    if target.exists():
        shutil.rmtree(target)
    say(f"copying {kit} to {target}")
    shutil.copytree(kit, target, symlinks=False)

    # Strip the technology LEF
    lef_path = target / TECH_LEF
    lef, dropped = strip_lef(lef_path.read_text())
    check_lef(lef)
    lef_path.write_text(lef)
    say(f"{TECH_LEF}: removed {len(dropped)} blocks ({', '.join(dropped)})")

    # Strip the tracks
    tracks_path = target / TRACKS
    tracks, dropped = strip_lines(tracks_path.read_text(), r"^\s*make_tracks\s+(M8|M9|Pad)\s")
    if len(dropped) != 3:
        fail(f"{TRACKS}: expected three track lines to remove, found {len(dropped)}")
    tracks_path.write_text(tracks)
    say(f"{TRACKS}: removed tracks of M8, M9 and Pad")

    # Strip the layer RC
    rc_path = target / LAYER_RC
    rc, dropped = strip_lines(rc_path.read_text(), r"^\s*set_layer_rc\s+-(layer|via)\s+(M8|M9|Pad|V7|V8|V9)\s")
    if re.search(r"\b(M8|M9|V7|V8|V9|Pad)\b", rc):
        fail(f"{LAYER_RC} still names a removed layer")
    rc_path.write_text(rc)
    say(f"{LAYER_RC}: removed {len(dropped)} lines ({'; '.join(dropped)})")

    # Strip the extraction rules
    rcx_path = target / RCX_RULES
    rcx, dropped = strip_rcx(rcx_path.read_text())
    check_rcx(rcx)
    rcx_path.write_text(rcx)
    say(f"{RCX_RULES}: removed {dropped} tables above metal {TOP_METAL}")

    # Record the derivation
    (target / "STACK").write_text(
        f"ASAP7 from {kit}\nremoved layers: {' '.join(sorted(REMOVED_LAYERS))}\ntop routing layer: M{TOP_METAL}\n")
    say(f"platform ready in {target}")


def main():
    parser = argparse.ArgumentParser(description="Derive the seven-layer ASAP7 platform, or write the placed pin order.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/platform")
    parser.add_argument("--pins-from", metavar="DEF", help="placed DEF whose pin order is written")
    parser.add_argument("--pin-order", default="build/handoff/tlp_order_pins.tsv")
    args = parser.parse_args()

    if args.pins_from:
        pin_order(args.pins_from, args.pin_order)
    else:
        build_platform(Path(args.kit).resolve(), Path(args.out))


if __name__ == "__main__":
    main()
