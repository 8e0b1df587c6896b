# Floorplan and scan settings check

import argparse
import os
import re
import sys
import tomllib

from layout_db import covered_tracks, is_fill, layer_tracks, load_design, read_flow_settings, reserved_stripes, run

# Floorplan targets
TARGET_UTILIZATION = 46.0
SPARE_NAME = re.compile(r"spare_c\d+_")
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
FREEZE_DIE_UM = (216.594, 135.540)
FREEZE_CORE_UM = (1.728, 1.08, 214.866, 134.46)
TOP_LAYER = "M7"
RESERVED_SHARE = 1.0 / 3.0
FEED_PITCH_UM = 40.0
MACRO_EDGE_TOLERANCE_UM = 2.0

# Macro rows, queues west to east
NORTH_QUEUES = [6, 0, 1, 2]
SOUTH_QUEUES = [7, 3, 4, 5]

# ID table regions, each beside the bank pair of its head class
TABLE_REGIONS = {"idt_np0": (1, "g_idtable[0].u_idt_np."), "idt_cpl0": (2, "g_idtable[0].u_idt_cpl."),
                 "idt_np1": (4, "g_idtable[1].u_idt_np."), "idt_cpl1": (5, "g_idtable[1].u_idt_cpl.")}

# Scan targets
SCAN_CHAINS = 8
HOST_CHAIN = 7
SCAN_ENABLE_FANOUT = 32
ASYNC_PORTS = {"rst_core_n"}

# Pin sides, first match wins
PIN_SIDES = [
    ("ing_*", "west"),
    ("egr_*", "east"),
    ("h*", "north"),
    ("clk_core", "north"),
    ("rst_core_n", "north"),
    ("scan_*", "north"),
]

# Flow settings read through the flow's own makefile
FLOW_SETTINGS = [
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER",
    "MAX_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
    "POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL",
]

# Rows of the pending list that this check owns, each with the checks that it lists as open
PENDING_PREFIX = "floorplan-"
PENDING_CHECKS = {
    "floorplan-feed-pitch": ["feed points VDD pitch", "feed points VSS pitch"],
    "floorplan-utilization": ["utilization"],
}

failures = []
open_items = {}
open_seen = set()
open_unjudged = set()


# Report a check, and hold a listed open item to failing
# An item listed as open that passes is a failure too, so that its listing cannot outlive the miss.
def report(name, passed, text):
    if name in open_items:
        open_seen.add(name)
        if passed:
            print(f"FAIL {name}: {text} (listed as open, but it passes; remove the listing)", flush=True)
            failures.append(name)
        else:
            print(f"OPEN {name}: {text} (listed miss: {open_items[name]})", flush=True)
        return
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


# Note a listed check that this stage does not judge
def not_judged(name, text):
    if name in open_items:
        open_unjudged.add(name)
        print(f"NOTE {name}: {text}, not judged at this stage (listed miss: {open_items[name]})", flush=True)
    else:
        print(f"NOTE {name}: {text}", flush=True)


# Take the listed misses from the pending list's rows of this check
# A row is a key and a reason, apart by white space. A line that is not a row, or a row of this check that names
# no check, is a failure.
def read_pending(path):
    if not os.path.isfile(path):
        report("pending list", False, f"{path} is missing")
        return
    rows = 0
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or line[0].isspace():
            report("pending list", False, f"{path} line {number} is not a key and a reason: {line.strip()!r}")
            continue
        key, reason = fields[0], fields[1].strip()
        if not key.startswith(PENDING_PREFIX):
            continue
        if key not in PENDING_CHECKS:
            report("pending list", False, f"{path} line {number}: {key} names no check of the floorplan check")
            continue
        rows += 1
        for name in PENDING_CHECKS[key]:
            open_items[name] = f"{key}: {reason}"
    print(f"check_floorplan: {rows} rows of {path} list {len(open_items)} checks as open", flush=True)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def layer_rank(tech):
    return {layer.getName(): index for index, layer in enumerate(tech.getLayers())}


def check_settings(settings, tech):
    rank = layer_rank(tech)
    names = [layer.getName() for layer in tech.getLayers()]
    above = names[names.index(TOP_LAYER) + 1:] if TOP_LAYER in names else names
    report("stack", TOP_LAYER in names and not above,
           f"technology layers end at {names[-1]}" + (f", above {TOP_LAYER}: {' '.join(above)}" if above else ""))

    for name in ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER",
                 "IO_PLACER_H", "IO_PLACER_V"]:
        value = settings[name]
        if not value:
            continue
        passed = value in rank and TOP_LAYER in rank and rank[value] <= rank[TOP_LAYER]
        report(f"setting {name}", passed, f"{value}, top allowed {TOP_LAYER}")
    report("setting MAX_ROUTING_LAYER is top", settings["MAX_ROUTING_LAYER"] == TOP_LAYER,
           f"{settings['MAX_ROUTING_LAYER']}, expected {TOP_LAYER}")

    hooks = {"scan_swap.tcl": ["POST_FLOORPLAN_TCL"],
             "scan_stitch.tcl": ["POST_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"]}
    for script, variables in hooks.items():
        found = []
        for variable in variables:
            path = settings[variable]
            if not path:
                continue
            if os.path.basename(path) == script:
                found.append(variable)
            elif os.path.isfile(path) and script in open(path).read():
                found.append(f"{variable} through {os.path.basename(path)}")
        report(f"hook {script}", bool(found), ", ".join(found) if found else f"not called from {' or '.join(variables)}")


def master_area(master):
    return master.getWidth() * master.getHeight()


def check_outline(block, dbu, stage):
    core = block.getCoreArea()
    die = block.getDieArea()
    cell_area = 0
    spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        if SPARE_NAME.match(inst.getName()):
            spare_area += master_area(master)
        else:
            cell_area += master_area(master)
    core_area = core.dx() * core.dy()
    utilization = 100.0 * cell_area / core_area
    text = (f"{utilization:.1f}% (cells, taps and macros over a core of {core_area / dbu / dbu:.0f} um2), "
            f"target {TARGET_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f} up to global placement")

    # Count the spare cells apart, since they join after the outline is sized
    if spare_area:
        print(f"NOTE utilization: spare cells {spare_area / dbu / dbu:.1f} um2, "
              f"{100.0 * (cell_area + spare_area) / core_area:.1f}% with them", flush=True)

    # Hold the starting figure only, since repair and the clock tree add cells later
    if stage == "detailed":
        not_judged("utilization", text)
    else:
        report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, text)

    aspect = die.dx() / die.dy()
    report("outline", abs(aspect / TARGET_ASPECT - 1.0) <= ASPECT_TOLERANCE,
           f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, ratio {aspect:.3f}, target {TARGET_ASPECT} +- "
           f"{ASPECT_TOLERANCE * 100:.0f}%")

    # Hold the die and core at their figures from RTL freeze
    die_um = (die.dx() / dbu, die.dy() / dbu)
    core_um = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
    same = (all(abs(a - b) < 0.001 for a, b in zip(die_um, FREEZE_DIE_UM))
            and all(abs(a - b) < 0.001 for a, b in zip(core_um, FREEZE_CORE_UM)))
    report("outline at freeze", same,
           f"die {die_um[0]:.3f} x {die_um[1]:.3f} um, core {core_um[0]:.3f} {core_um[1]:.3f} {core_um[2]:.3f} "
           f"{core_um[3]:.3f} um, freeze die {FREEZE_DIE_UM[0]} x {FREEZE_DIE_UM[1]} um")


def pin_side_of_macro(inst):
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    west = east = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        if (pin_box.xMin() + pin_box.xMax()) / 2 < centre_x:
            west += 1
        else:
            east += 1
    if west and not east:
        return "west"
    if east and not west:
        return "east"
    return "mixed"


def check_macros(block, dbu, settings, stage):
    core = block.getCoreArea()
    tolerance = MACRO_EDGE_TOLERANCE_UM * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    records = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"]
    report("macro count", len(banks) == 16 and len(records) == 2,
           f"{len(banks)} fakeregfile_64x64 and {len(records)} fakeregfile_32x46, expected 16 and 2")

    unplaced = [inst.getName() for inst in macros if not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "COVER"))]
    report("macros placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:4]}" if unplaced else ""))

    north = [inst for inst in banks if inst.getBBox().yMax() >= core.yMax() - tolerance]
    south = [inst for inst in banks if inst.getBBox().yMin() <= core.yMin() + tolerance]
    report("macro rows", len(north) == 8 and len(south) == 8,
           f"{len(north)} banks flush with the north edge and {len(south)} with the south edge, expected 8 and 8")

    for row_name, row in (("north", north), ("south", south)):
        row = sorted(row, key=lambda inst: inst.getBBox().xMin())
        faults = []
        for west_bank, east_bank in zip(row[0::2], row[1::2]):
            orients = (west_bank.getOrient(), east_bank.getOrient())
            sides = (pin_side_of_macro(west_bank), pin_side_of_macro(east_bank))
            if orients != ("MY", "R0") or sides != ("east", "west"):
                faults.append(f"{west_bank.getName()} {orients[0]} pins {sides[0]}, "
                              f"{east_bank.getName()} {orients[1]} pins {sides[1]}")
        text = f"{len(row)} banks, each pair MY then R0 with pins facing the shared channel"
        report(f"bank pairs {row_name}", not faults and len(row) == 8,
               text if not faults else f"{text}, wrong: {'; '.join(faults[:3])}")

    # Compare the queue order west to east with the plan
    for row_name, row in (("north", north), ("south", south)):
        row = sorted(row, key=lambda inst: inst.getBBox().xMin())
        queues = []
        for inst in row[0::2]:
            match = re.search(r"queue\D*(\d+)", inst.getName())
            queues.append(int(match.group(1)) if match else None)
        partners = []
        for inst in row[1::2]:
            match = re.search(r"queue\D*(\d+)", inst.getName())
            partners.append(int(match.group(1)) if match else None)
        wanted = NORTH_QUEUES if row_name == "north" else SOUTH_QUEUES
        report(f"queue order {row_name}", queues == wanted and partners == wanted,
               f"queues {queues} west to east, partners {partners}, expected {wanted}")

    bank_east = max((inst.getBBox().xMax() for inst in banks), default=0)
    misplaced = [inst.getName() for inst in records if inst.getBBox().xMin() < bank_east]
    report("scoreboard macros", not misplaced and len(records) == 2,
           f"{len(records)} east of every queue bank" if not misplaced else f"not east of the banks: {misplaced}")

    halo_x = float(settings["MACRO_ROWS_HALO_X"] or 0) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"] or 0) * dbu
    zones = []
    smallest = None
    for macro in macros:
        halo = macro.getHalo()
        if halo is not None:
            keep_out = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
        else:
            keep_out = (halo_x, halo_y, halo_x, halo_y)
        smallest = min(keep_out) if smallest is None else min(smallest, min(keep_out))
        box = macro.getBBox()
        zones.append((box.xMin() - keep_out[0], box.yMin() - keep_out[1], box.xMax() + keep_out[2],
                      box.yMax() + keep_out[3], macro.getName()))

    def overlaps(box, zone):
        return box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]

    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), row.getName()))
    row_faults = [f"{row[4]} at {zone[4]}" for zone in zones for row in rows if overlaps(row, zone)]
    report("keep-outs", bool(macros) and smallest is not None and smallest > 0 and not row_faults,
           f"smallest keep-out {0 if smallest is None else smallest / dbu:.2f} um, {len(row_faults)} rows inside"
           + (f": {row_faults[:3]}" if row_faults else ""))

    # Count cells in the keep-outs once placement is legal
    cells = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
    intruders = [f"{cell[4]} at {zone[4]}" for zone in zones for cell in cells if overlaps(cell, zone)]
    if stage == "detailed":
        report("keep-outs clear", not intruders,
               f"{len(intruders)} cells inside" + (f": {intruders[:3]}" if intruders else ""))
    else:
        print(f"NOTE keep-outs: {len(intruders)} cells overlap a keep-out before legalization", flush=True)


def check_table_regions(block, dbu, settings, stage):
    core = block.getCoreArea()
    halo = float(settings["MACRO_ROWS_HALO_Y"] or 0) * dbu
    pairs = {}
    for inst in block.getInsts():
        match = re.search(r"queue\D*(\d+)", inst.getName())
        if inst.getMaster().getName() == "fakeregfile_64x64" and match:
            pairs.setdefault(int(match.group(1)), []).append(inst.getBBox())
    regions = {region.getName(): region for region in block.getRegions()}
    found = [name for name in TABLE_REGIONS if name in regions]
    report("table regions", len(found) == len(TABLE_REGIONS),
           f"{len(found)} of {len(TABLE_REGIONS)} ID table regions" +
           (f", missing {sorted(set(TABLE_REGIONS) - set(found))}" if len(found) < len(TABLE_REGIONS) else ""))

    for name in found:
        queue, prefix = TABLE_REGIONS[name]
        region = regions[name]
        boxes = list(region.getBoundaries())
        faults = []
        if len(boxes) != 1 or len(pairs.get(queue, [])) != 2:
            faults.append(f"{len(boxes)} boxes, {len(pairs.get(queue, []))} banks of queue {queue}")
        else:
            box = boxes[0]
            west = min(bank.xMin() for bank in pairs[queue])
            east = max(bank.xMax() for bank in pairs[queue])
            north_row = pairs[queue][0].yMin() > (core.yMin() + core.yMax()) / 2
            if box.xMin() != west or box.xMax() != east:
                faults.append(f"x {box.xMin() / dbu:.2f} to {box.xMax() / dbu:.2f} um, pair {west / dbu:.2f} to "
                              f"{east / dbu:.2f} um")
            row_edge = pairs[queue][0].yMin() - halo if north_row else pairs[queue][0].yMax() + halo
            near = box.yMax() if north_row else box.yMin()
            if abs(near - row_edge) > 0.3 * dbu:
                faults.append(f"{abs(near - row_edge) / dbu:.2f} um off the row's halo")

        # Count the table's registers outside their region once placement is legal
        members = [inst for group in region.getGroups() for inst in group.getInsts()] + list(region.getRegionInsts())
        tables = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)
                  and inst.getMaster().getName().startswith(("SDFH", "DFF", "ICG"))]
        strays = [inst.getName() for inst in tables if inst not in members]
        if strays:
            faults.append(f"{len(strays)} of the table's {len(tables)} registers and gates not in the group")
        if stage == "detailed" and boxes:
            box = boxes[0]
            outside = [inst.getName() for inst in members
                       if not (box.xMin() <= inst.getLocation()[0] < box.xMax()
                               and box.yMin() <= inst.getLocation()[1] < box.yMax())]
            if outside:
                faults.append(f"{len(outside)} members placed outside, such as {outside[0]}")
        report(f"table region {name}", not faults and bool(tables),
               f"beside queue {queue}, {len(members)} cells in its group" + (f", {'; '.join(faults)}" if faults else ""))


def check_pins(block, dbu, tech, stage):
    die = block.getDieArea()
    rank = layer_rank(tech)
    wrong = []
    high = []
    unplaced = []
    checked = 0
    for port in block.getBTerms():
        name = port.getName()
        side = next((side for pattern, side in PIN_SIDES if glob_match(pattern, name)), None)
        pins = port.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            if rank[box.getTechLayer().getName()] > rank[TOP_LAYER]:
                high.append(name)
        if side is None:
            continue
        checked += 1
        box = boxes[0]
        actual = []
        if box.xMin() <= die.xMin():
            actual.append("west")
        if box.xMax() >= die.xMax():
            actual.append("east")
        if box.yMax() >= die.yMax():
            actual.append("north")
        if box.yMin() <= die.yMin():
            actual.append("south")
        if side not in actual:
            wrong.append(f"{name} on {'/'.join(actual) or 'no edge'}, expected {side}")
    if stage == "floorplan" and not checked:
        print(f"NOTE pins: {len(unplaced)} pins not placed yet at the floorplan", flush=True)
        return
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {unplaced[:4]}" if unplaced else ""))
    report("pin sides", not wrong and checked > 0, f"{checked} pins checked" + (f", {len(wrong)} wrong: {wrong[:4]}" if wrong else ""))
    report("pin layers", not high, f"{len(high)} pins above {TOP_LAYER}" + (f": {high[:4]}" if high else ""))


def check_wiring_layers(block, tech):
    rank = layer_rank(tech)
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire_box in swire.getWires():
                if wire_box.isVia():
                    via = wire_box.getTechVia() or wire_box.getBlockVia()
                    layer = via.getTopLayer() if via is not None else None
                else:
                    layer = wire_box.getTechLayer()
                if layer is None or rank[layer.getName()] > rank[TOP_LAYER]:
                    high.add(net.getName())
    tracks_above = [grid.getTechLayer().getName() for grid in block.getTrackGrids()
                    if rank[grid.getTechLayer().getName()] > rank[TOP_LAYER]]
    report("grid layers", not high and not tracks_above,
           f"no supply wire or track above {TOP_LAYER}" if not high and not tracks_above
           else f"supply wires above {TOP_LAYER} on {sorted(high)}, tracks on {tracks_above}")


def check_reserved_stripes(block, dbu):
    die = block.getDieArea()
    tracks, vertical = layer_tracks(block, TOP_LAYER)
    if not tracks:
        report("M7 stripes", False, f"the design has no {TOP_LAYER} tracks")
        return
    stripes = reserved_stripes(block, TOP_LAYER, vertical)
    if not stripes:
        report("M7 stripes", False, f"no {TOP_LAYER} routing blockage spans the die")
        return
    reserved = covered_tracks(tracks, stripes)
    share = len(reserved) / len(tracks)
    step = tracks[1] - tracks[0] if len(tracks) > 1 else 1
    report("M7 stripes share", RESERVED_SHARE - 1.0 / len(tracks) <= share <= RESERVED_SHARE + 0.02,
           f"{len(reserved)} of {len(tracks)} tracks ({share * 100:.1f}%) in {len(stripes)} stripes, "
           f"target one third")

    stripes.sort()
    low_edge, high_edge = (die.xMin(), die.xMax()) if vertical else (die.yMin(), die.yMax())
    inner = [stripe for stripe in stripes if stripe[0] > low_edge and stripe[1] < high_edge] or stripes
    widths = [len(covered_tracks(tracks, [stripe])) for stripe in inner]
    pitches = [second[0] - first[0] for first, second in zip(stripes, stripes[1:])]
    even = (max(widths) - min(widths) <= 1 and
            (not pitches or max(pitches) - min(pitches) <= 2 * step))
    report("M7 stripes spread", even and len(stripes) >= 3,
           f"{len(stripes)} stripes, those inside the die {min(widths)} to {max(widths)} tracks wide"
           + (f", pitch {min(pitches) / dbu:.2f} to {max(pitches) / dbu:.2f} um" if pitches else ""))


def check_feed_points(block, dbu, signoff_config):
    if not os.path.isfile(signoff_config):
        report("feed points", False, f"{signoff_config} is missing")
        return
    with open(signoff_config, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        report("feed points", False, f"{signoff_config} has no [power] sources")
        return
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    die = block.getDieArea()
    for rail in ("VDD", "VSS"):
        points = sources.get(rail, [])
        net = block.findNet(rail)
        if not points or net is None:
            report(f"feed points {rail}", False, f"no sources or no net {rail}")
            continue
        straps = [box for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == TOP_LAYER]
        off_strap = []
        for layer, x, y in points:
            px, py = round(x * dbu), round(y * dbu)
            on = any(box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax() for box in straps)
            if layer != TOP_LAYER or not on:
                off_strap.append(f"({layer} {x} {y})")
        report(f"feed points {rail} on straps", not off_strap and bool(straps),
               f"{len(points)} points, {len(straps)} {TOP_LAYER} straps"
               + (f", off a strap: {off_strap[:3]}" if off_strap else ""))

        # Judge the pitch in database units, exactly
        xs = sorted({round(x * dbu) for _, x, _ in points})
        ys = sorted({round(y * dbu) for _, _, y in points})
        pitch = round(FEED_PITCH_UM * dbu)
        gaps = [b - a for a, b in zip(xs, xs[1:])] + [b - a for a, b in zip(ys, ys[1:])]
        edges = [xs[0] - die.xMin(), die.xMax() - xs[-1], ys[0] - die.yMin(), die.yMax() - ys[-1]]
        pitch_ok = bool(gaps) and all(gap == pitch for gap in gaps)
        edge_ok = all(edge <= pitch for edge in edges)
        report(f"feed points {rail} pitch", pitch_ok and edge_ok,
               f"{len(xs)} columns by {len(ys)} rows, gaps {min(gaps, default=0) / dbu:.3f} to "
               f"{max(gaps, default=0) / dbu:.3f} um, widest edge margin {max(edges) / dbu:.3f} um, "
               f"target {FEED_PITCH_UM:.3f} um")

        rows_hit = 0
        for row in (sorted(banks, key=lambda inst: inst.getBBox().yMax())[-8:], sorted(banks, key=lambda inst: inst.getBBox().yMin())[:8]):
            if row and any(min(inst.getBBox().yMin() for inst in row) <= y <= max(inst.getBBox().yMax() for inst in row) for y in ys):
                rows_hit += 1
        report(f"feed points {rail} macro rows", rows_hit == 2, f"feed rows through {rows_hit} of 2 macro rows")


# Timing repair also puts the kit's clock inverters (CKINVDC) on data nets, such as a scan path that shares a flop's
# output with its logic
def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace_driver(iterm, through_gates, inverted=None):
    parity = 0
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return "none", None
        if inverted is not None:
            inverted[0] = parity
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return "port", port.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return "none", None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if through_gates and master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB[0-9])", master):
            iterm = inst.findITerm("A")
            parity ^= is_inverter(master)
        else:
            return "inst", inst.getName()
    return "none", None


def scan_successors(net, parity=0, seen=None):
    found = []
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
            found.append(("port", port.getName(), parity))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst, parity))
        elif re.match(r"(BUF|HB[0-9])", master) or is_inverter(master):
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                step = 1 if is_inverter(master) else 0
                for kind, item, item_parity in scan_successors(output.getNet(), parity ^ step):
                    if kind == "flop" or kind == "port":
                        found.append((kind, item, item_parity))
    return found


def check_scan(block, stage):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    report("scan flops", bool(flops) and not plain,
           f"{len(flops)} scan flops, {len(plain)} registers without scan" + (f": {plain[:4]}" if plain else ""))

    domain = {}
    unknown = []
    for inst in flops:
        kind, root = trace_driver(inst.findITerm("CLK"), True)
        if kind == "port" and root in ("clk_core", "hclk"):
            domain[inst.getName()] = root
        else:
            unknown.append(inst.getName())
    report("flop clocks", not unknown, f"{len(unknown)} flops reach neither clk_core nor hclk" + (f": {unknown[:4]}" if unknown else ""))

    enable_roots = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        pin = "SE" if master.startswith(("SDFH", "ICG")) else None
        if pin:
            inverted = [0]
            kind, root = trace_driver(inst.findITerm(pin), False, inverted)
            if kind == "port" and inverted[0]:
                root = f"{root} inverted"
            enable_roots[inst.getName()] = root if kind == "port" else f"{kind} {root}"
    off_enable = [name for name, root in enable_roots.items() if root != "scan_en"]
    report("scan enable", bool(enable_roots) and not off_enable, f"{len(enable_roots)} SE pins, {len(off_enable)} not on scan_en"
           + (f": {off_enable[:4]}" if off_enable else ""))

    port = block.findBTerm("scan_en")
    widest = 0
    if port is not None and port.getNet() is not None:
        pending = [port.getNet()]
        while pending:
            net = pending.pop()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            widest = max(widest, len(loads))
            for iterm in loads:
                if iterm.getInst().getMaster().getName().startswith(("BUF", "INV")):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        pending.append(output)
    stitched = any(inst.findITerm("SI").getNet() is not None for inst in flops)
    if stage == "floorplan" and not stitched:
        print("NOTE chains: not stitched and scan_en not buffered yet, as expected at the floorplan", flush=True)
        return
    report("scan enable tree", 0 < widest <= SCAN_ENABLE_FANOUT,
           f"largest fanout in the scan_en tree {widest}, limit {SCAN_ENABLE_FANOUT}")

    first_stage = set()
    for inst in flops:
        kind, source = trace_driver(inst.findITerm("D"), False)
        name = inst.getName()
        if kind == "inst" and source in domain and domain[source] != domain.get(name):
            first_stage.add(name)
        elif kind == "port" and (source in ASYNC_PORTS or (source.startswith("h") and domain.get(name) == "clk_core")):
            first_stage.add(name)

    print(f"NOTE chains: {len(first_stage)} first synchronizer stages, such as {sorted(first_stage)[:3]}", flush=True)
    visited = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            report(f"chain {chain}", False, f"scan_in[{chain}] is missing or unconnected")
            lengths.append(0)
            continue
        net = start.getNet()
        members = []
        fault = None
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                fault = f"{len(successors)} scan successors after {members[-1].getName() if members else 'scan_in'}"
                break
            kind, item, _ = successors[0]
            if kind == "port":
                if item != end_name:
                    fault = f"ends on {item}"
                break
            if item.getName() in visited:
                fault = f"{item.getName()} is in two chains or a loop"
                break
            visited.add(item.getName())
            members.append(item)
            net = item.findITerm("QN").getNet()
            if net is None:
                fault = f"{item.getName()} has no QN net"
                break
        lengths.append(len(members))
        wanted = "hclk" if chain == HOST_CHAIN else "clk_core"
        foreign = [inst.getName() for inst in members if domain.get(inst.getName()) != wanted]
        if not fault and foreign:
            fault = f"{len(foreign)} flops not on {wanted}, such as {foreign[0]}"
        if not fault and members and members[-1].getName() in first_stage:
            fault = f"ends on the first synchronizer stage {members[-1].getName()}"
        report(f"chain {chain}", fault is None and bool(members),
               f"{len(members)} flops on {wanted}" + (f", {fault}" if fault else ""))

    missing = len(flops) - len(visited)
    report("chain coverage", missing == 0 and bool(flops), f"{len(visited)} of {len(flops)} scan flops in chains")
    core_lengths = lengths[:HOST_CHAIN]
    report("chain balance", max(core_lengths) - min(core_lengths) <= 1,
           f"clk_core chains hold {min(core_lengths)} to {max(core_lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan or placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration with [power] sources")
    parser.add_argument("--stage", choices=["floorplan", "global", "detailed"], default="global")
    parser.add_argument("--pending", help="the pending list, whose floorplan-* rows list misses that must fail")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    print(f"check_floorplan: {args.def_file} at the {args.stage} stage", flush=True)
    if args.pending:
        read_pending(args.pending)
    settings = read_flow_settings(args.config, args.make_args, FLOW_SETTINGS)
    db, block = load_design(settings, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()

    check_settings(settings, tech)
    check_outline(block, dbu, args.stage)
    check_macros(block, dbu, settings, args.stage)
    check_table_regions(block, dbu, settings, args.stage)
    check_pins(block, dbu, tech, args.stage)
    check_wiring_layers(block, tech)
    check_reserved_stripes(block, dbu)
    check_feed_points(block, dbu, args.signoff)
    check_scan(block, args.stage)

    unknown = sorted(set(open_items) - open_seen - open_unjudged)
    if unknown:
        report("open items", False, f"listed as open and not run: {', '.join(unknown)}")
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    unjudged = f"; listed, not judged at this stage: {', '.join(sorted(open_unjudged))}" if open_unjudged else ""
    if open_seen:
        print(f"check_floorplan: OPEN, every other check passes, {len(open_seen)} listed misses: "
              f"{', '.join(sorted(open_seen))}{unjudged}", flush=True)
        return
    print(f"check_floorplan: PASS{unjudged}", flush=True)


run(main, "check_floorplan")
