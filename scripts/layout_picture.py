# Layout picture

import argparse
import collections
import math
import os
import re
import struct
import sys
import zlib

from layout_db import is_fill, is_tap, layer_tracks, load_design, read_flow_settings, reserved_stripes, run, stop

try:
    import numpy
except ImportError:
    numpy = None

RESERVED_LAYER = "M7"
UNLABELLED_LIMIT = 0.20
NET_PIN_LIMIT = 32
PROPAGATION_WAVES = 60
HOLD_BUFFER_NAME = re.compile(r"hold\d+$")
SPARE_NAME = re.compile(r"spare_c\d+_([a-z0-9]+)_\d+$")

# Units by instance path, first match wins
UNITS = [
    (r"g_queue\[0\]\.", "queue 0 posted VC0"),
    (r"g_queue\[1\]\.", "queue 1 non-posted VC0"),
    (r"g_queue\[2\]\.", "queue 2 completion VC0"),
    (r"g_queue\[3\]\.", "queue 3 posted VC1"),
    (r"g_queue\[4\]\.", "queue 4 non-posted VC1"),
    (r"g_queue\[5\]\.", "queue 5 completion VC1"),
    (r"g_queue\[6\]\.", "queue 6 UIO request"),
    (r"g_queue\[7\]\.", "queue 7 UIO completion"),
    (r"g_idtable\[0\]\.u_idt_np\.", "ID table non-posted VC0"),
    (r"g_idtable\[0\]\.u_idt_cpl\.", "ID table completion VC0"),
    (r"g_idtable\[1\]\.u_idt_np\.", "ID table non-posted VC1"),
    (r"g_idtable\[1\]\.u_idt_cpl\.", "ID table completion VC1"),
    (r"u_ingress\.", "ingress"),
    (r"u_credit_return\.", "credit return"),
    (r"u_grant_path\.u_arbiter\.", "arbiter"),
    (r"u_grant_path\.u_credit_pools\.", "credit pools"),
    (r"u_grant_path\.u_scoreboard\.", "scoreboard"),
    (r"u_grant_path\.u_egress\.", "egress"),
    (r"u_counters\.", "counters"),
    (r"u_ahb_slave\.", "AHB slave"),
    (r"u_core_regs\.", "core registers"),
    (r"u_reset_sync\.", "reset synchronizer"),
]

UNIT_COLOURS = [
    (230, 25, 75), (245, 130, 48), (200, 160, 0), (60, 180, 75), (0, 130, 200), (145, 30, 180),
    (240, 50, 230), (128, 128, 0), (170, 110, 40), (0, 128, 128), (100, 80, 220), (255, 140, 200),
    (128, 0, 0), (255, 180, 120), (0, 0, 128), (170, 255, 100), (255, 215, 0), (0, 210, 210),
    (0, 90, 40), (130, 170, 255), (210, 100, 0), (90, 40, 90),
]
UNLABELLED_COLOUR = (150, 150, 150)

KINDS = [
    ("logic", "logic", (120, 160, 210)),
    ("register", "registers", (20, 60, 160)),
    ("clock", "clock tree and gates", (240, 140, 0)),
    ("hold", "hold buffers", (0, 160, 60)),
    ("spare", "spare cells", (230, 0, 230)),
]

# Spare map: logic spares by flavour, spare flops by clock
SPARE_KINDS = [
    ("spare_slvt", "SLVT logic spares", (230, 0, 230)),
    ("spare_lvt", "LVT logic spares", (150, 60, 200)),
    ("spare_core", "clk_core spare flops", (20, 60, 160)),
    ("spare_host", "hclk spare flops", (0, 160, 60)),
    ("spare_tie", "tie cells", (240, 140, 0)),
]

# Drawing colours
PAPER = (255, 255, 255)
DIE = (222, 222, 222)
ROWS = (250, 250, 250)
OUTLINE = (40, 40, 40)
CORE_LINE = (150, 150, 150)
TAP = (200, 200, 200)
MACRO = (70, 78, 96)
MACRO_EDGE = (25, 28, 36)
MACRO_TEXT = (255, 255, 255)
STRIPE = (0, 150, 170)
STRAP = (190, 0, 0)
PIN = (0, 0, 0)
TEXT = (20, 20, 20)
CHANGED = (230, 0, 230)
UNCHANGED = (200, 206, 216)

# Font of 5 by 7 dots, one byte a row, bit 4 leftmost
FONT = {
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1E),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x0A, 0x0A, 0x04, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x0A, 0x04, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    " ": (0, 0, 0, 0, 0, 0, 0), ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    "-": (0, 0, 0, 0x1F, 0, 0, 0), "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02), ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "_": (0, 0, 0, 0, 0, 0, 0x1F), "+": (0, 0x04, 0x04, 0x1F, 0x04, 0x04, 0),
    "=": (0, 0, 0x1F, 0, 0x1F, 0, 0), "[": (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]": (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E), "?": (0x0E, 0x11, 0x01, 0x02, 0x04, 0, 0x04),
}
GLYPH_WIDTH = 6
GLYPH_HEIGHT = 8


class Cell:
    __slots__ = ("name", "master", "box", "area", "kind", "inputs", "outputs", "clock_inputs", "label", "colour",
                 "clock_root")

    def __init__(self, name, master, box, area):
        self.name = name
        self.master = master
        self.clock_root = None
        self.box = box
        self.area = area
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clock_inputs = []
        self.label = -1


# Trace a clock pin back through buffers, inverters and clock gates to its port
def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for port in net.getBTerms():
            return port.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else inst.findITerm("A")
        if iterm is None:
            return None
    return None


def collect(block):
    cells = []
    macros = []
    taps = []
    index_of = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if is_tap(master):
            taps.append(outline)
            continue
        cell = Cell(inst.getName().replace("\\", ""), master.getName(), outline, master.getWidth() * master.getHeight())
        if SPARE_NAME.match(cell.name) and inst.findITerm("CLK") is not None:
            cell.clock_root = clock_root(inst.findITerm("CLK"))
        if master.isBlock():
            cell.kind = "macro"
            macros.append(cell)
        index_of[inst.getId()] = len(cells)
        cells.append(cell)
    return cells, macros, taps, index_of


def connect(block, cells, index_of):
    drivers = {}
    loads = {}
    pin_counts = {}
    clock_nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        net_id = net.getId()
        iterms = net.getITerms()
        pin_counts[net_id] = len(iterms) + len(net.getBTerms())
        net_loads = []
        for iterm in iterms:
            index = index_of.get(iterm.getInst().getId())
            if index is None:
                continue
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "OUTPUT":
                drivers[net_id] = index
                cells[index].outputs.append(net_id)
                continue
            net_loads.append(index)
            cells[index].inputs.append(net_id)
            if mterm.getSigType() == "CLOCK":
                cells[index].clock_inputs.append(net_id)
                clock_nets.add(net_id)
        loads[net_id] = net_loads
    return drivers, loads, pin_counts, clock_nets


def classify(cells, drivers, loads, clock_nets):
    # Grow the clock nets up through buffers and gates and down through buffers
    def single(cell):
        return len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.clock_inputs

    clock_cells = set()
    pending = list(clock_nets)
    while pending:
        net_id = pending.pop()
        driver = drivers.get(net_id)
        if driver is not None and driver not in clock_cells and cells[driver].kind != "macro":
            cell = cells[driver]
            if cell.clock_inputs or single(cell):
                clock_cells.add(driver)
                for upstream in (cell.clock_inputs or cell.inputs):
                    if upstream not in clock_nets:
                        clock_nets.add(upstream)
                        pending.append(upstream)
        for load in loads.get(net_id, []):
            cell = cells[load]
            if load not in clock_cells and cell.kind != "macro" and single(cell):
                clock_cells.add(load)
                for downstream in cell.outputs:
                    if downstream not in clock_nets:
                        clock_nets.add(downstream)
                        pending.append(downstream)

    for index, cell in enumerate(cells):
        if cell.kind == "macro":
            continue
        if index in clock_cells:
            cell.kind = "clock"
        elif cell.clock_inputs:
            cell.kind = "register"
        # Hold buffers and spares are known by their instance names alone
        elif HOLD_BUFFER_NAME.match(cell.name):
            cell.kind = "hold"
        # A spare flop is a register too, and shows as a spare in the picture by kind
        if SPARE_NAME.match(cell.name.replace("\\", "")):
            cell.kind = "spare"


def seed(cells, patterns):
    seeded = 0
    for cell in cells:
        for label, pattern in enumerate(patterns):
            if pattern.match(cell.name):
                cell.label = label
                seeded += 1
                break
    return seeded


def propagate(cells, neighbours, phase):
    # Label in waves, so that each cell takes the majority of the nearest labelled cells
    for wave in range(1, PROPAGATION_WAVES + 1):
        updates = []
        for index, cell in enumerate(cells):
            if cell.label >= 0:
                continue
            votes = collections.Counter()
            for other in neighbours(index):
                label = cells[other].label
                if label >= 0:
                    votes[label] += 1
            if votes:
                updates.append((index, max(votes.items(), key=lambda item: (item[1], -item[0]))[0]))
        for index, label in updates:
            cells[index].label = label
        if not updates:
            break
    left = sum(1 for cell in cells if cell.label < 0)
    print(f"labels by {phase}: {wave} waves, {left} cells left", flush=True)


def label_units(cells, drivers, loads, pin_counts, clock_nets):
    patterns = [re.compile(pattern) for pattern, name in UNITS]
    seeded = seed(cells, patterns)
    print(f"labels from names: {seeded} of {len(cells)} cells and macros", flush=True)

    # Give each cell the unit of the registers and macros that it feeds
    # Logic goes with its loads first, because flat logic mostly computes the next state of its own unit's registers.
    fanout = []
    for cell in cells:
        targets = []
        for net_id in cell.outputs:
            if pin_counts[net_id] <= NET_PIN_LIMIT:
                targets.extend(loads[net_id])
        fanout.append(targets)
    propagate(cells, lambda index: fanout[index], "fanout")

    # Label the rest from every neighbour, clock nets aside
    adjacent = [[] for cell in cells]
    for net_id, net_loads in loads.items():
        if net_id in clock_nets or pin_counts[net_id] > NET_PIN_LIMIT:
            continue
        members = list(net_loads)
        driver = drivers.get(net_id)
        if driver is not None:
            members.append(driver)
        for member in members:
            adjacent[member].extend(other for other in members if other != member)
    propagate(cells, lambda index: adjacent[index], "neighbours")


def percentile(pairs, share):
    total = sum(weight for value, weight in pairs)
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= share * total:
            return value
    return pairs[-1][0]


def report_units(cells, core, dbu, names):
    core_width = core.xMax() - core.xMin()
    groups = collections.defaultdict(list)
    for cell in cells:
        if cell.kind != "macro":
            groups[cell.label].append(cell)

    print(f"{'unit':<26} {'cells':>6} {'area um2':>9} {'centroid x,y um':>16} {'E-W':>5} "
          f"{'10-90% E-W':>11} {'flops E-W':>9} {'west':>5} {'mid':>5} {'east':>5}  bounding box um", flush=True)
    for label in list(range(len(names))) + [-1]:
        members = groups.get(label, [])
        if not members:
            print(f"{names[label] if label >= 0 else 'unlabelled':<26} {0:>6}", flush=True)
            continue
        area = sum(cell.area for cell in members)
        centre_x = sum(cell.area * (cell.box[0] + cell.box[2]) / 2 for cell in members) / area
        centre_y = sum(cell.area * (cell.box[1] + cell.box[3]) / 2 for cell in members) / area
        positions = sorted(((cell.box[0] + cell.box[2]) / 2, cell.area) for cell in members)
        low = (percentile(positions, 0.1) - core.xMin()) / core_width
        high = (percentile(positions, 0.9) - core.xMin()) / core_width
        registers = [cell for cell in members if cell.kind == "register"]
        register_x = "-"
        if registers:
            mean = sum((cell.box[0] + cell.box[2]) / 2 for cell in registers) / len(registers)
            register_x = f"{(mean - core.xMin()) / core_width:.2f}"
        shares = [0.0, 0.0, 0.0]
        for x, weight in positions:
            shares[min(2, max(0, int(3 * (x - core.xMin()) / core_width)))] += weight / area
        box = (min(cell.box[0] for cell in members), min(cell.box[1] for cell in members),
               max(cell.box[2] for cell in members), max(cell.box[3] for cell in members))
        name = names[label] if label >= 0 else "unlabelled"
        print(f"{name:<26} {len(members):>6} {area / dbu / dbu:>9.1f} "
              f"{f'{centre_x / dbu:.1f},{centre_y / dbu:.1f}':>16} "
              f"{(centre_x - core.xMin()) / core_width:>5.2f} {f'{low:.2f}-{high:.2f}':>11} {register_x:>9} "
              f"{100 * shares[0]:>4.0f}% {100 * shares[1]:>4.0f}% {100 * shares[2]:>4.0f}%  "
              f"({box[0] / dbu:.1f},{box[1] / dbu:.1f})-({box[2] / dbu:.1f},{box[3] / dbu:.1f})", flush=True)


def row_area_in(rows, zone):
    area = 0
    for box in rows:
        width = min(box[2], zone[2]) - max(box[0], zone[0])
        height = min(box[3], zone[3]) - max(box[1], zone[1])
        if width > 0 and height > 0:
            area += width * height
    return area


def centre_in(cell, zone):
    x = (cell.box[0] + cell.box[2]) / 2
    y = (cell.box[1] + cell.box[3]) / 2
    return zone[0] <= x < zone[2] and zone[1] <= y < zone[3]


def report_columns(block, cells, taps, core, dbu, count):
    rows = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (row.getBBox() for row in block.getRows())]
    core_width = core.xMax() - core.xMin()
    bounds = [core.xMin() + core_width * step / count for step in range(count + 1)]
    cell_area = [0.0] * count
    for cell in cells:
        if cell.kind != "macro":
            x = (cell.box[0] + cell.box[2]) / 2
            cell_area[min(count - 1, max(0, int(count * (x - core.xMin()) / core_width)))] += cell.area
    tap_area = [0.0] * count
    for box in taps:
        x = (box[0] + box[2]) / 2
        tap_area[min(count - 1, max(0, int(count * (x - core.xMin()) / core_width)))] += \
            (box[2] - box[0]) * (box[3] - box[1])
    total = sum(cell_area)
    names = ["west", "mid", "east"] if count == 3 else [f"{step + 1}/{count}" for step in range(count)]
    print(f"{'part':<6} {'x um':>13} {'cell area um2':>14} {'share':>6} {'row area um2':>13} {'cells/rows':>11} "
          f"{'taps um2':>9}", flush=True)
    for part, name in enumerate(names):
        row_area = row_area_in(rows, (bounds[part], core.yMin(), bounds[part + 1], core.yMax()))
        density = cell_area[part] / row_area if row_area else 0.0
        print(f"{name:<6} {f'{bounds[part] / dbu:.1f}-{bounds[part + 1] / dbu:.1f}':>13} "
              f"{cell_area[part] / dbu / dbu:>14.1f} {100 * cell_area[part] / total:>5.1f}% "
              f"{row_area / dbu / dbu:>13.1f} {100 * density:>10.1f}% {tap_area[part] / dbu / dbu:>9.1f}",
              flush=True)


def find_zones(macros, core):
    banks = collections.defaultdict(list)
    for cell in macros:
        match = re.search(r"g_queue\[(\d+)\]", cell.name)
        if match:
            banks[int(match.group(1))].append(cell.box)
    zones = []
    for queue, boxes in sorted(banks.items()):
        if len(boxes) == 2:
            west, east = sorted(boxes)
            zones.append((f"pin channel {queue}", (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))))
    if not banks:
        return zones

    # Split the rest at the macro rows' inner edges and their east end
    boxes = [box for group in banks.values() for box in group]
    middle = (core.yMin() + core.yMax()) / 2
    south_top = max((box[3] for box in boxes if box[1] + box[3] < 2 * middle), default=core.yMin())
    north_bottom = min((box[1] for box in boxes if box[1] + box[3] >= 2 * middle), default=core.yMax())
    row_end = max(box[2] for box in boxes)
    zones.append(("central channel", (core.xMin(), south_top, row_end, north_bottom)))
    zones.append(("east zone", (row_end, core.yMin(), core.xMax(), core.yMax())))
    return zones


def report_zones(block, cells, core, dbu, zones, names):
    if not zones:
        print("zones: no queue macros, so no zones", flush=True)
        return
    rows = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (row.getBBox() for row in block.getRows())]
    standard = [cell for cell in cells if cell.kind != "macro"]
    zone_of = {}
    for cell in standard:
        zone_of[id(cell)] = next((name for name, zone in zones if centre_in(cell, zone)), "macro rows")

    # Show each zone's fill and its main units
    print(f"{'zone':<16} {'x um':>13} {'y um':>11} {'row area um2':>13} {'cell area um2':>14} {'cells/rows':>11}  "
          f"main units", flush=True)
    for name, zone in zones:
        members = [cell for cell in standard if zone_of[id(cell)] == name]
        area = sum(cell.area for cell in members)
        row_area = row_area_in(rows, zone)
        by_unit = collections.Counter()
        for cell in members:
            by_unit[cell.label] += cell.area
        main = ", ".join(f"{names[label] if label >= 0 else 'unlabelled'} {100 * value / area:.0f}%"
                         for label, value in by_unit.most_common(3)) if area else "-"
        print(f"{name:<16} {f'{zone[0] / dbu:.1f}-{zone[2] / dbu:.1f}':>13} {f'{zone[1] / dbu:.0f}-{zone[3] / dbu:.0f}':>11} "
              f"{row_area / dbu / dbu:>13.1f} {area / dbu / dbu:>14.1f} "
              f"{100 * area / row_area if row_area else 0.0:>10.1f}%  {main}", flush=True)

    # Show where each unit's cell area lies
    print(f"{'unit':<26} {'own channel':>11} {'channels':>9} {'central':>8} {'east':>6} {'rows':>6}", flush=True)
    for label, name in enumerate(names):
        members = [cell for cell in standard if cell.label == label]
        area = sum(cell.area for cell in members)
        if not area:
            continue
        shares = collections.Counter()
        queue = re.match(r"queue (\d+)", name)
        for cell in members:
            zone = zone_of[id(cell)]
            if zone.startswith("pin channel"):
                zone = "own channel" if queue and zone == f"pin channel {queue.group(1)}" else "channels"
            shares[zone] += cell.area / area
        own = f"{100 * shares['own channel']:.0f}%" if queue else "-"
        print(f"{name:<26} {own:>11} {100 * shares['channels']:>8.0f}% {100 * shares['central channel']:>7.0f}% "
              f"{100 * shares['east zone']:>5.0f}% {100 * shares['macro rows']:>5.0f}%", flush=True)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = numpy.empty((height, width, 3), dtype=numpy.float32)
        self.pixels[:, :] = PAPER

    def clip(self, x0, y0, x1, y1):
        return max(0, x0), max(0, y0), min(self.width, x1), min(self.height, y1)

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, y0, x1, y1 = self.clip(x0, y0, x1, y1)
        if x1 <= x0 or y1 <= y0:
            return
        region = self.pixels[y0:y1, x0:x1]
        region *= 1.0 - alpha
        region += alpha * numpy.array(colour, dtype=numpy.float32)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale=1):
        for character in string.upper():
            glyph = FONT.get(character, FONT["?"])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += GLYPH_WIDTH * scale

    def write_png(self, path):
        image = numpy.clip(self.pixels + 0.5, 0, 255).astype(numpy.uint8)
        rows = numpy.zeros((self.height, 1 + 3 * self.width), dtype=numpy.uint8)
        rows[:, 1:] = image.reshape(self.height, 3 * self.width)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def text_width(string, scale):
    return len(string) * GLYPH_WIDTH * scale


def macro_label(name):
    queue = re.search(r"g_queue\[(\d+)\].*bank\[(\d+)\]", name)
    if queue:
        return [f"Q{queue.group(1)}", f"B{queue.group(2)}"]
    scoreboard = re.search(r"u_scoreboard\.(\w+?)\.", name)
    if scoreboard:
        return ["SB", scoreboard.group(1).split("_")[-1]]
    return []


def draw(args, block, cells, macros, taps, legend_entries, title, on_top):
    die = block.getDieArea()
    core = block.getCoreArea()
    margin = max(4, args.width // 160)
    scale = (args.width - 2 * margin) / die.dx()
    text_scale = 2 if args.width >= 1200 else 1
    layout_height = int(math.ceil(die.dy() * scale)) + 2 * margin

    def pixel_x(x):
        return margin + (x - die.xMin()) * scale

    def pixel_y(y):
        return margin + (die.yMax() - y) * scale

    def pixel_box(box):
        return (int(math.floor(pixel_x(box[0]))), int(math.floor(pixel_y(box[3]))),
                max(int(math.floor(pixel_x(box[0]))) + 1, int(math.ceil(pixel_x(box[2])))),
                max(int(math.floor(pixel_y(box[3]))) + 1, int(math.ceil(pixel_y(box[1])))))

    # Lay out the legend below the block
    entry_height = (GLYPH_HEIGHT + 3) * text_scale
    swatch = (GLYPH_HEIGHT - 1) * text_scale
    entry_width = max(text_width(text, text_scale) for text, colour in legend_entries) + swatch + 12 * text_scale
    columns = max(1, (args.width - 2 * margin) // entry_width)
    legend_rows = (len(legend_entries) + columns - 1) // columns
    legend_top = layout_height + 4 * text_scale
    height = legend_top + entry_height * (legend_rows + 1) + margin
    canvas = Canvas(args.width, height)

    # Paint the die, rows and taps
    canvas.fill(*pixel_box((die.xMin(), die.yMin(), die.xMax(), die.yMax())), DIE)
    for row in block.getRows():
        box = row.getBBox()
        canvas.fill(*pixel_box((box.xMin(), box.yMin(), box.xMax(), box.yMax())), ROWS)
    for box in taps:
        canvas.fill(*pixel_box(box), TAP, 0.5)

    # Paint cells by coverage, so that sparse rows stay pale
    cover = numpy.zeros((height, args.width), dtype=numpy.float32)
    colour_sum = numpy.zeros((height, args.width, 3), dtype=numpy.float32)
    pixel_area = 1.0 / (scale * scale)
    for cell in cells:
        if cell.kind == "macro" or cell.kind in on_top:
            continue
        x0, y0, x1, y1 = pixel_box(cell.box)
        share = cell.area / (pixel_area * (x1 - x0) * (y1 - y0))
        cover[y0:y1, x0:x1] += share
        colour_sum[y0:y1, x0:x1] += share * numpy.array(cell.colour, dtype=numpy.float32)
    painted = cover > 0
    alpha = numpy.clip(0.25 + 1.25 * cover, 0.0, 1.0)[..., None]
    mean = colour_sum / numpy.maximum(cover, 1e-9)[..., None]
    canvas.pixels = numpy.where(painted[..., None], canvas.pixels * (1 - alpha) + mean * alpha, canvas.pixels)

    # Paint the few cells of a kind that blending would hide
    for cell in cells:
        if cell.kind in on_top:
            canvas.fill(*pixel_box(cell.box), cell.colour)

    # Paint the macros with their queue and bank
    for cell in macros:
        x0, y0, x1, y1 = pixel_box(cell.box)
        canvas.fill(x0, y0, x1, y1, MACRO)
        canvas.frame(x0, y0, x1, y1, MACRO_EDGE)
        lines = macro_label(cell.name)
        line_height = GLYPH_HEIGHT * text_scale
        if lines and max(text_width(line, text_scale) for line in lines) + 2 <= x1 - x0 \
                and line_height * len(lines) + 2 <= y1 - y0:
            top = (y0 + y1) // 2 - line_height * len(lines) // 2
            for number, line in enumerate(lines):
                left = (x0 + x1) // 2 - text_width(line, text_scale) // 2 + text_scale // 2
                canvas.text(left, top + number * line_height, line, MACRO_TEXT, text_scale)

    # Hatch the chip top's reserved M7 stripes
    _, vertical = layer_tracks(block, RESERVED_LAYER)
    vertical = vertical is not False
    period = 6 * text_scale
    rows_index, columns_index = numpy.indices((height, args.width))
    hatch = ((rows_index + columns_index) % period < text_scale)[..., None]
    for low, high in reserved_stripes(block, RESERVED_LAYER, vertical):
        if vertical:
            x0, y0, x1, y1 = pixel_box((low, die.yMin(), high, die.yMax()))
        else:
            x0, y0, x1, y1 = pixel_box((die.xMin(), low, die.xMax(), high))
        canvas.fill(x0, y0, x1, y1, STRIPE, 0.14)
        region = canvas.pixels[y0:y1, x0:x1]
        lines = hatch[y0:y1, x0:x1]
        canvas.pixels[y0:y1, x0:x1] = numpy.where(lines, region * 0.6 + 0.4 * numpy.array(STRIPE), region)

    # Draw the M7 power straps
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None or box.getTechLayer().getName() != RESERVED_LAYER:
                    continue
                x0, y0, x1, y1 = pixel_box((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                canvas.fill(x0, y0, x1, y1, STRAP, 0.4)

    # Mark the thirds of the core
    for step in (1, 2):
        x = int(round(pixel_x(core.xMin() + (core.xMax() - core.xMin()) * step / 3)))
        for y in range(int(pixel_y(core.yMax())), int(pixel_y(core.yMin())), 4 * text_scale):
            canvas.fill(x, y, x + 1, y + 2 * text_scale, OUTLINE)

    # Outline the core and the die
    canvas.frame(*pixel_box((core.xMin(), core.yMin(), core.xMax(), core.yMax())), CORE_LINE)
    canvas.frame(*pixel_box((die.xMin(), die.yMin(), die.xMax(), die.yMax())), OUTLINE)

    # Mark the pins on the edges
    reach = max(2, margin - 1)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre_x = pixel_x((box.xMin() + box.xMax()) / 2)
                centre_y = pixel_y((box.yMin() + box.yMax()) / 2)
                x = int(centre_x)
                y = int(centre_y)
                if box.xMin() <= die.xMin() or box.xMax() >= die.xMax():
                    start = int(pixel_x(die.xMin())) - reach if box.xMin() <= die.xMin() else int(pixel_x(die.xMax()))
                    canvas.fill(start, y, start + reach + 1, y + 1, PIN)
                else:
                    start = int(pixel_y(die.yMax())) - reach if box.yMax() >= die.yMax() else int(pixel_y(die.yMin()))
                    canvas.fill(x, start, x + 1, start + reach + 1, PIN)

    # Write the title and legend
    canvas.text(margin, legend_top, title, TEXT, text_scale)
    for number, (text, colour) in enumerate(legend_entries):
        x = margin + (number % columns) * entry_width
        y = legend_top + entry_height * (1 + number // columns)
        if colour == "stripe":
            canvas.fill(x, y, x + swatch, y + swatch, STRIPE, 0.25)
            for step in range(0, swatch, period):
                canvas.fill(x + step, y, x + step + 1, y + swatch, STRIPE, 0.75)
        else:
            canvas.fill(x, y, x + swatch, y + swatch, colour)
        canvas.text(x + swatch + 3 * text_scale, y, text, TEXT, text_scale)
    return canvas


def main():
    parser = argparse.ArgumentParser(description="Draw the block's cells, macros, M7 stripes and pins to a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--color-by", dest="color_by", choices=["kind", "unit", "change", "spare"],
                        default="kind", help="colour cells by kind, by the unit that they serve, by whether an ECO "
                        "added them, or only the spare cells, by flavour and clock")
    parser.add_argument("--changes", nargs="+", help="an ECO's change lists, whose added cells --color-by change marks")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    print(f"layout_picture: {args.def_file}, colour by {args.color_by}", flush=True)
    if numpy is None:
        stop("numpy is missing in this Python")
    if args.width < 200:
        stop(f"a width of {args.width} pixels is too small for the legend")
    if not os.path.isfile(args.def_file):
        stop(f"DEF {args.def_file} is missing")
    settings = read_flow_settings(args.config, args.make_args, [])
    _, block = load_design(settings, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Collect the cells and their nets
    cells, macros, taps, index_of = collect(block)
    standard = [cell for cell in cells if cell.kind != "macro"]
    if not standard:
        stop(f"{args.def_file} holds no standard cells")
    print(f"cells: {len(standard)} standard cells, {len(macros)} macros, {len(taps)} taps, fill left out", flush=True)
    drivers, loads, pin_counts, clock_nets = connect(block, cells, index_of)
    classify(cells, drivers, loads, clock_nets)
    counts = collections.Counter(cell.kind for cell in standard)
    print("kinds: " + ", ".join(f"{counts[kind]} {name}" for kind, name, colour in KINDS), flush=True)

    failed = False
    names = [name for pattern, name in UNITS]
    if args.color_by == "unit":
        label_units(cells, drivers, loads, pin_counts, clock_nets)
        for cell in cells:
            cell.colour = UNIT_COLOURS[cell.label % len(UNIT_COLOURS)] if cell.label >= 0 else UNLABELLED_COLOUR
        report_units(cells, core, dbu, names)
        report_zones(block, cells, core, dbu, find_zones(macros, core), names)
        unlabelled = sum(cell.area for cell in standard if cell.label < 0)
        total = sum(cell.area for cell in standard)
        left = sum(1 for cell in standard if cell.label < 0)
        print(f"unlabelled: {left} cells, {unlabelled / dbu / dbu:.1f} um2, {100 * unlabelled / total:.1f}% of the "
              f"cell area, limit {100 * UNLABELLED_LIMIT:.0f}%", flush=True)
        failed = unlabelled > UNLABELLED_LIMIT * total
        unit_counts = collections.Counter(cell.label for cell in standard)
        legend = [(f"{name} {unit_counts[label]}", UNIT_COLOURS[label % len(UNIT_COLOURS)])
                  for label, name in enumerate(names)]
        legend.append((f"unlabelled {left}", UNLABELLED_COLOUR))
        title = f"{block.getName()} cells by unit"
    elif args.color_by == "change":
        if not args.changes or not all(os.path.isfile(path) for path in args.changes):
            stop("--color-by change needs the ECO's change lists (--changes)")
        added = set()
        for path in args.changes:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 3 and words[0] == "added" and not words[2].startswith(("FILLER", "DECAP")):
                        added.add(words[1].replace("\\", ""))
        marked = 0
        for cell in cells:
            if cell.kind == "macro":
                cell.colour = MACRO
            elif cell.name.replace("\\", "") in added:
                cell.colour = CHANGED
                cell.kind = "changed"
                marked += 1
            else:
                cell.colour = UNCHANGED
        if marked != len(added):
            stop(f"{len(added)} cells are added in {' '.join(args.changes)}, {marked} of them found in the layout")
        print(f"change: {marked} added cells marked", flush=True)
        legend = [(f"added by the ECO {marked}", CHANGED), (f"unchanged {len(standard) - marked}", UNCHANGED)]
        title = f"{block.getName()} cells that the ECO added"
    elif args.color_by == "spare":
        spare_colours = {kind: colour for kind, name, colour in SPARE_KINDS}
        spare_counts = collections.Counter()
        for cell in cells:
            match = SPARE_NAME.match(cell.name.replace("\\", ""))
            if cell.kind == "macro":
                cell.colour = MACRO
                continue
            if not match:
                cell.colour = UNCHANGED
                continue
            if match.group(1) == "flop":
                kind = "spare_host" if cell.clock_root == "hclk" else "spare_core"
            elif match.group(1) in ("tielo", "tiehi"):
                kind = "spare_tie"
            else:
                kind = "spare_slvt" if cell.master.endswith("_SL") else "spare_lvt"
            cell.kind = kind
            cell.colour = spare_colours[kind]
            spare_counts[kind] += 1
        if not spare_counts:
            stop(f"{args.def_file} holds no spare cells")
        print("spares: " + ", ".join(f"{spare_counts[kind]} {name}" for kind, name, colour in SPARE_KINDS), flush=True)
        legend = [(f"{name} {spare_counts[kind]}", colour) for kind, name, colour in SPARE_KINDS]
        legend.append((f"other cells {len(standard) - sum(spare_counts.values())}", UNCHANGED))
        title = f"{block.getName()} spare cells"
    else:
        colours = {kind: colour for kind, name, colour in KINDS}
        for cell in cells:
            cell.colour = colours.get(cell.kind, MACRO)
        legend = [(f"{name} {counts[kind]}", colour) for kind, name, colour in KINDS]
        title = f"{block.getName()} cells by kind"
    report_columns(block, cells, taps, core, dbu, 3)
    report_columns(block, cells, taps, core, dbu, 10)
    legend += [(f"macros {len(macros)}", MACRO), ("reserved M7", "stripe"), ("M7 straps", STRAP)]

    # Remove an older picture, so that a failed run leaves none behind
    if failed:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"layout_picture: FAIL, more than {100 * UNLABELLED_LIMIT:.0f}% of the cell area has no unit, "
              f"{args.out} not written", flush=True)
        sys.exit(1)

    # Draw and write the picture
    on_top = {"clock", "hold", "spare"} if args.color_by == "kind" else {"changed"} if args.color_by == "change" \
        else {kind for kind, name, colour in SPARE_KINDS} if args.color_by == "spare" else set()
    canvas = draw(args, block, cells, macros, taps, legend, title, on_top)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.write_png(args.out)
    print(f"layout_picture: wrote {args.out}, {canvas.width} x {canvas.height} pixels", flush=True)


run(main, "layout_picture")
