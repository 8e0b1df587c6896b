# Spare cell report

import argparse
import os
import re
import sys

from layout_db import load_design, read_flow_settings, run

SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")

# Cells of one cluster: kind, copies, cell (a logic spare's without its flavour), tie level of its inputs
CLUSTER = [
    ("nand2", 2, "NAND2x1", "lo"),
    ("nor2", 2, "NOR2x1", "hi"),
    ("aoi21", 1, "AOI21x1", "lo"),
    ("oai21", 1, "OAI21x1", "hi"),
    ("aoi22", 1, "AOI22x1", "lo"),
    ("xor2", 1, "XOR2x1", "lo"),
    ("inv", 2, "INVx2", "lo"),
    ("buf", 2, "BUFx4f", "lo"),
    ("tielo", 1, "TIELOx1_ASAP7_75t_L", None),
    ("tiehi", 1, "TIEHIx1_ASAP7_75t_L", None),
    ("flop", 2, "SDFHx1_ASAP7_75t_L", "lo"),
]
KINDS = [kind for kind, _, _, _ in CLUSTER]
COPIES = {kind: copies for kind, copies, _, _ in CLUSTER}
CELL = {kind: cell for kind, _, cell, _ in CLUSTER}
TIE_LEVEL = {kind: level for kind, _, _, level in CLUSTER}
LOGIC_KINDS = KINDS[:8]
CLUSTER_SIZE = sum(COPIES.values())
TIE_PIN = {"tielo": "L", "tiehi": "H"}
CLOCK_PORTS = ("clk_core", "hclk")

# Planned figures of release 2.1
PLAN = [("clusters", 115), ("clusters west", 35), ("clusters east", 80), ("cells", 1850),
        ("cell area, um2", 240), ("flops", 230)]


# Follow a pin back through buffers and inverters, and through clock gates where asked, to an input port
def trace_back(iterm, through_gates):
    inverted = False
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None, inverted, "no net"
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName(), inverted, net.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None, inverted, f"{net.getName()} has no driver"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if through_gates and master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|HB\d)", master):
            iterm = inst.findITerm("A")
            inverted ^= master.startswith("INV")
        else:
            return None, inverted, f"{inst.getName()} ({master})"
    return None, inverted, "more than 64 stages"


# Name the flop or port that drives a scan input, past buffers and the inverter pairs of repair
def scan_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and driver.getMTerm().getName() == "QN":
            return inst.getName()
        if not re.match(r"(BUF|INV|HB\d)", master):
            return None
        iterm = inst.findITerm("A")
    return None


# Name the flop or port that a scan output reaches, past buffers and inverters
def scan_sink(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            return port.getName()
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        inst = load.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and load.getMTerm().getName() == "SI":
            return inst.getName()
        if re.match(r"(BUF|INV|HB\d)", master):
            found = scan_sink(inst.findITerm("Y"), depth + 1)
            if found:
                return found
    return None


def net_name(iterm):
    net = iterm.getNet() if iterm is not None else None
    return net.getName() if net is not None else None


# Largest x and y distance from the rows to the nearest cluster box
# The nearest cluster is the one with the smallest larger-of-x-and-y distance, both taken to its bounding box.
def row_distances(block, boxes, step):
    worst_x = (0, None)
    worst_y = (0, None)
    samples = 0
    for row in block.getRows():
        row_box = row.getBBox()
        y = (row_box.yMin() + row_box.yMax()) // 2
        spans = sorted(((max(y0 - y, 0, y - y1), x0, x1) for x0, y0, x1, y1 in boxes))
        xs = list(range(row_box.xMin(), row_box.xMax(), step)) + [row_box.xMax()]
        for x in xs:
            best = None
            for dy, x0, x1 in spans:
                if best is not None and dy >= best[0]:
                    break
                dx = max(x0 - x, 0, x - x1)
                distance = max(dx, dy)
                if best is None or distance < best[0]:
                    best = (distance, dx, dy)
            samples += 1
            if best[1] > worst_x[0]:
                worst_x = (best[1], (x, y))
            if best[2] > worst_y[0]:
                worst_y = (best[2], (x, y))
    return worst_x, worst_y, samples


def main():
    parser = argparse.ArgumentParser(description="Report and check the spare clusters of a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the spare cells")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--max-distance-um", type=float, default=15.0,
                        help="largest distance in x and in y from any row point to the nearest cluster")
    parser.add_argument("--list", dest="list_file", help="write the spare cell list (TSV) here")
    parser.add_argument("--budget", action="store_true", help="print the figures against the planned budget")
    parser.add_argument("make_args", nargs="*", help="VAR=VALUE settings that the flow gets on make's command line")
    args = parser.parse_args()

    print(f"spare_cells: {args.def_file}", flush=True)
    settings = read_flow_settings(args.config, args.make_args, [])
    db, block = load_design(settings, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    faults = []

    def fault(kind, text):
        faults.append(kind)
        print(f"spare_cells: FAIL {kind}: {text}", flush=True)

    # Collect the spares by cluster
    clusters = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in COPIES:
            fault("incomplete cluster", f"{name} does not follow spare_cNNN_KIND_I")
            continue
        clusters.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = inst
    if not clusters:
        print(f"spare_cells: FAIL, {args.def_file} holds no spare cells", flush=True)
        sys.exit(1)
    print(f"spare_cells: clusters {len(clusters)}, spare cells {sum(len(cells) for cells in clusters.values())}",
          flush=True)

    # Split the core at its centre line
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) / 2
    print(f"spare_cells: halves split at x = {centre_x / dbu:.3f} um (the core's centre line), each cluster taken by "
          f"the centre of its bounding box", flush=True)

    # Check each cluster's cells, flavours and tie nets
    boxes = {}
    halves = {}
    spares = []
    for number in sorted(clusters):
        cells = clusters[number]
        cluster = f"c{number}"
        boxes[number] = (min(inst.getBBox().xMin() for inst in cells.values()),
                         min(inst.getBBox().yMin() for inst in cells.values()),
                         max(inst.getBBox().xMax() for inst in cells.values()),
                         max(inst.getBBox().yMax() for inst in cells.values()))
        half = "east" if (boxes[number][0] + boxes[number][2]) / 2 >= centre_x else "west"
        halves[number] = half

        expected = {(kind, index) for kind in KINDS for index in range(COPIES[kind])}
        missing = sorted(expected - set(cells))
        extra = sorted(set(cells) - expected)
        if missing or extra or len(cells) != CLUSTER_SIZE:
            fault("incomplete cluster", f"{cluster} holds {len(cells)} of {CLUSTER_SIZE} cells"
                  + (f", lacks {', '.join(f'{kind}_{index}' for kind, index in missing)}" if missing else "")
                  + (f", has extra {', '.join(f'{kind}_{index}' for kind, index in extra)}" if extra else ""))

        for (kind, index), inst in sorted(cells.items()):
            master = inst.getMaster().getName()
            spares.append((inst, kind, cluster, half))
            if re.search(r"xp\d", master):
                fault("xp cell", f"{inst.getName()} is {master}")
                continue
            if kind in LOGIC_KINDS:
                stem, _, flavour = master.partition("_ASAP7_75t_")
                wanted = "SL" if half == "east" else "L"
                if stem != CELL[kind]:
                    fault("incomplete cluster", f"{inst.getName()} is {master}, not {CELL[kind]}")
                elif flavour != wanted:
                    fault("wrong flavour", f"{inst.getName()} in the {half} half is {master}, "
                          f"not {CELL[kind]}_ASAP7_75t_{wanted}")
            elif master != CELL[kind]:
                fault("incomplete cluster", f"{inst.getName()} is {master}, not {CELL[kind]}")

        for level in ("lo", "hi"):
            tie_name = f"spare_{cluster}_{level}"
            net = block.findNet(tie_name)
            tie = cells.get((f"tie{level}", 0))
            if net is None:
                fault("tie net", f"{cluster} has no net {tie_name}")
                continue
            if tie is not None and net_name(tie.findITerm(TIE_PIN[f"tie{level}"])) != tie_name:
                fault("tie net", f"{tie.getName()} does not drive {tie_name}")
            outside = [iterm.getInst().getName() for iterm in net.getITerms()
                       if not iterm.getInst().getName().startswith(f"spare_{cluster}_")]
            outside += [f"port {port.getName()}" for port in net.getBTerms()]
            if outside:
                fault("tie net leaves its cluster", f"{tie_name} reaches {', '.join(sorted(outside)[:6])}")

        # Inputs on their tie net, outputs open
        for (kind, index), inst in sorted(cells.items()):
            if kind in LOGIC_KINDS:
                wanted = f"spare_{cluster}_{TIE_LEVEL[kind]}"
                off = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                       if iterm.isInputSignal() and net_name(iterm) != wanted]
                used = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                        if iterm.isOutputSignal() and iterm.getNet() is not None]
                if off or used:
                    fault("spare in use", f"{inst.getName()}: "
                          + ", ".join(([f"inputs {' '.join(off)} off {wanted}"] if off else [])
                                      + ([f"output {' '.join(used)} connected"] if used else [])))

    # Trace each spare flop's clock, scan enable and chain neighbours
    clocks = {}
    for inst, kind, cluster, _ in spares:
        if kind != "flop" or inst.getMaster().getName() != CELL["flop"]:
            continue
        name = inst.getName()
        clock, _, stop = trace_back(inst.findITerm("CLK"), True)
        enable, enable_inverted, enable_stop = trace_back(inst.findITerm("SE"), False)
        source = scan_source(inst.findITerm("SI"))
        sink = scan_sink(inst.findITerm("QN"))
        data = net_name(inst.findITerm("D"))
        print(f"  {name:22s} clock {clock or 'none'}, SI from {source or 'nothing'}, QN to {sink or 'nothing'}, "
              f"SE {'on scan_en' if enable == 'scan_en' and not enable_inverted else 'off scan_en'}, D on {data}",
              flush=True)
        if clock in CLOCK_PORTS:
            clocks[name] = clock
        else:
            fault("clock from neither port", f"{name} CLK stops at {stop}")
        if enable != "scan_en" or enable_inverted:
            fault("flop off its chain", f"{name} SE does not trace to scan_en ({enable_stop})")
        if source is None or sink is None:
            fault("flop off its chain", f"{name} SI from {source or 'nothing'}, QN to {sink or 'nothing'}")
        if data != f"spare_{cluster}_lo":
            fault("flop off its chain", f"{name} D is on {data}, not spare_{cluster}_lo")

    # Count clusters and spares by half
    print(f"spare_cells: clusters west {sum(h == 'west' for h in halves.values())}, "
          f"east {sum(h == 'east' for h in halves.values())}", flush=True)
    print(f"  {'kind':8s} {'west':>6s} {'east':>6s}", flush=True)
    for kind in KINDS:
        west = sum(1 for _, k, _, half in spares if k == kind and half == "west")
        east = sum(1 for _, k, _, half in spares if k == kind and half == "east")
        print(f"  {kind:8s} {west:6d} {east:6d}", flush=True)
    for clock in CLOCK_PORTS:
        print(f"spare_cells: spare flops on {clock}: {sum(value == clock for value in clocks.values())}", flush=True)

    # Measure the reach of the clusters over the rows
    step = round(dbu)
    (distance_x, point_x), (distance_y, point_y), samples = row_distances(block, list(boxes.values()), step)
    limit = args.max_distance_um
    print(f"spare_cells: {samples} row points sampled every 1 um, distances to the nearest cluster's bounding box",
          flush=True)
    for axis, distance, point in (("x", distance_x, point_x), ("y", distance_y, point_y)):
        where = f" at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) um" if point else ""
        print(f"spare_cells: largest distance in {axis} {distance / dbu:.3f} um{where}, limit {limit:.3f} um", flush=True)
        if distance / dbu > limit:
            fault("distance", f"a row point lies {distance / dbu:.3f} um in {axis} from the nearest cluster{where}")

    # Compare with the planned budget
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst, _, _, _ in spares) / dbu / dbu
    if args.budget:
        measured = {"clusters": len(clusters), "clusters west": sum(h == "west" for h in halves.values()),
                    "clusters east": sum(h == "east" for h in halves.values()), "cells": len(spares),
                    "cell area, um2": area, "flops": sum(1 for _, kind, _, _ in spares if kind == "flop")}
        print(f"  {'figure':16s} {'planned':>8s} {'measured':>9s} {'ratio':>6s}", flush=True)
        for figure, planned in PLAN:
            print(f"  {figure:16s} {planned:8d} {measured[figure]:9.1f} {measured[figure] / planned:6.2f}", flush=True)
    else:
        print(f"spare_cells: spare cells {len(spares)}, cell area {area:.1f} um2", flush=True)

    # Leave no list behind from a failed check, so that make does not take an old one for this result
    if faults:
        if args.list_file and os.path.exists(args.list_file):
            os.remove(args.list_file)
        print(f"spare_cells: FAIL ({', '.join(sorted(set(faults)))}), faults: {len(faults)}"
              + (f", {args.list_file} not written" if args.list_file else ""), flush=True)
        sys.exit(1)

    # Write the spare cell list
    if args.list_file:
        with open(args.list_file, "w") as handle:
            handle.write(f"# written by scripts/spare_cells.py from {args.def_file}\n")
            handle.write("instance\tcell\tclock\tcluster\tx_um\ty_um\n")
            for inst, kind, cluster, _ in sorted(spares, key=lambda spare: spare[0].getName()):
                box = inst.getBBox()
                clock = clocks[inst.getName()] if kind == "flop" else "-"
                handle.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{clock}\t{cluster}\t"
                             f"{box.xMin() / dbu:.3f}\t{box.yMin() / dbu:.3f}\n")
        print(f"spare_cells: wrote {args.list_file} with {len(spares)} spare cells", flush=True)
    print("spare_cells: PASS", flush=True)


run(main, "spare_cells")
