#!/usr/bin/env python3
"""Report of one metal-only ECO run, from the files of its stages."""

import argparse
import json
import os
import re
import sys
from collections import Counter


STEPS = ("synthesis", "plan", "map", "assign", "precheck", "patch", "route", "timing", "gds", "compare", "equivalence")


def plural(count, word, words=None):
    return f"{count} {word if count == 1 else words or word + 's'}"


def log(text):
    print(f"metal_eco_report: {text}", flush=True)


def read_timing(folder, modes, corners):
    """{(mode, corner, check): (worst ps, total ps, failing)}"""
    found = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"{mode}_{corner}.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"metal_eco_report: FAIL: {path} is missing")
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 6:
                        raise SystemExit(f"metal_eco_report: FAIL: cannot read '{line.strip()}' in {path}")
                    _, _, check, worst, total, count = fields
                    found[(mode, corner, check)] = (worst, total, count)
    return found


def picoseconds(value):
    try:
        return f"{float(value):+.1f}"
    except ValueError:
        return value


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--work", required=True, help="the change's work folder")
    parser.add_argument("--start-timing", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = args.work

    with open(os.path.join(work, "edits.json")) as handle:
        edits = json.load(handle)
    with open(os.path.join(work, "layout", "splice.json")) as handle:
        splice = json.load(handle)
    with open(os.path.join(work, "layout", "summary.json")) as handle:
        summary = json.load(handle)
    with open(os.path.join(work, "plan", "plan.json")) as handle:
        plan = json.load(handle)
    with open(os.path.join(work, "gds_diff.log")) as handle:
        gds_text = handle.read()
    changed_layers = re.search(r"^changed layers: (.*)$", gds_text, re.M)
    allowed_layers = re.search(r"^gds_layer_diff: allowed layers: (.*?), \d+ s in all$", gds_text, re.M)
    gds_verdict = re.search(r"^gds_layer_diff: (PASS|FAIL, .*)$", gds_text, re.M)
    if not changed_layers or not allowed_layers or not gds_verdict:
        raise SystemExit("metal_eco_report: FAIL: the GDS comparison has no verdict")
    with open(os.path.join(work, "equiv", "run.log")) as handle:
        verdict = re.search(r"Verdict: ([A-Z -]+?) \(exit", handle.read())
    before = read_timing(args.start_timing, args.modes, args.corners)
    after = read_timing(os.path.join(work, "timing"), args.modes, args.corners)

    # Run time of each step
    starts, ends = {}, {}
    with open(os.path.join(work, "times.tsv")) as handle:
        for line in handle:
            name, seconds = line.split()
            step, edge = name.rsplit("_", 1)
            (starts if edge == "start" else ends)[step] = int(seconds)
    steps = [(step, ends[step] - starts[step]) for step in STEPS
             if step in starts and step in ends and ends[step] >= starts[step]]

    taken = Counter(kind for _, kind in edits["taken"])
    changed = splice["changed_nets"]
    misses = []
    timing_rows = []
    for mode in args.modes:
        for corner in args.corners:
            row = [mode, corner]
            for check in ("setup", "hold"):
                old = before[(mode, corner, check)]
                new = after[(mode, corner, check)]
                through = after.get((mode, corner, f"{check}_changed"), ("none",))[0]
                row += [picoseconds(old[0]), picoseconds(new[0]), picoseconds(through), new[2]]
                if float(new[0]) < 0:
                    misses.append(f"{check} in {mode} at {corner}: {picoseconds(new[0])} ps, {new[2]} failing "
                                  f"endpoints (start {picoseconds(old[0])} ps)")
            for check in ("slew", "capacitance"):
                count = int(after[(mode, corner, check)][0])
                row.append(f"{before[(mode, corner, check)][0]} / {count}")
                if count:
                    misses.append(f"{check} in {mode} at {corner}: {plural(count, 'pin')} over the limit")
            timing_rows.append(row)

    text = [f"Metal-only ECO {args.change}", "=" * len(f"Metal-only ECO {args.change}"), ""]
    text.append(f"Generated by scripts/metal_eco_report.py from the stage's files in {work}.")
    text.append("")
    text.append(f"The change takes {plural(len(edits['taken']), 'spare cell')}, with "
                f"{plural(len(plan['registers']), 'spare flop')} for new registers. It gives "
                f"{plural(len(plan['redrives']), 'net')} of the start a new driver and moves "
                f"{plural(len(plan['moves']), 'register input')} to new logic. Of the nets, {len(changed)} differ from "
                f"the start, {len(summary['routed_nets'])} with a new branch and "
                f"{len(splice.get('clock_nets_changed', []))} on a clock tree. The equivalence check of the ECO netlist "
                f"against the changed RTL ends {verdict.group(1) if verdict else 'without a verdict'}.")
    if not verdict or verdict.group(1) != "EQUIVALENT":
        misses.append("equivalence: the ECO netlist is not proved equal to the changed RTL")
    text += ["", "Spares taken", "------------", ""]
    text.append(table(["Type", "Taken"], [[kind, count] for kind, count in sorted(taken.items())]))
    text += ["", "Wire added", "----------", ""]
    wire = splice.get("wire_added_um", {})
    text.append(table(["Layer", "Length (um)"], [[layer, f"{length:.2f}"] for layer, length in wire.items()]
                      + [["all", f"{sum(wire.values()):.2f}"]]))
    vias = splice.get("vias_added", {})
    text += ["", "Vias added: " + ", ".join(f"{count} {name}" for name, count in vias.items()) + "."]
    with open(os.path.join(work, "layout", "route_misses.txt")) as handle:
        route_lines = handle.read().splitlines()
    faults = re.findall(r"violation type: (.*)\n\tsrcs: (.*)\n\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)",
                        "\n".join(route_lines[1:]))
    text += ["", "Routing", "-------", ""]
    text.append(f"The kept routing attempt ({route_lines[0] if route_lines else 'none recorded'}) is the one with the "
                f"fewest faults: violations that the router left on the new branches, and markers of the router's rule "
                f"check on the changed nets in the spliced layout, at three tile sizes.")
    if faults:
        text += ["", "The ECO layout keeps these faults, which sign-off's routing check is expected to report:", ""]
        text.append(table(["Rule", "Layer", "Nets", "x (um)", "y (um)"],
                          [[rule, layer, " ".join(name.replace("net:", "") for name in sources.split()),
                            f"{(float(x1) + float(x2)) / 2:.3f}", f"{(float(y1) + float(y2)) / 2:.3f}"]
                           for rule, sources, x1, y1, x2, y2, layer in faults]))
        misses.append(f"routing: {len(faults)} router violations or rule markers on changed nets")
    text += ["", "Layers changed", "--------------", ""]
    text.append(f"The GDS comparison (scripts/gds_layer_diff.py, allowed {allowed_layers.group(1)}) finds shapes "
                f"changed on {changed_layers.group(1)}, and its verdict is {gds_verdict.group(1)}.")
    if gds_verdict.group(1) != "PASS":
        misses.append(f"masks: {gds_verdict.group(1)[len('FAIL, '):]}")
    text += ["", "Timing", "------", ""]
    text.append("Worst slack in ps from the start layout to the ECO layout, and the worst path through a changed net, "
                "with sign-off's extraction, one session a corner and mode. The last two columns count the pins "
                "over their slew and capacitance limits, in the start and in the ECO layout.")
    text.append("")
    text.append(table(["Mode", "Corner", "Setup start", "Setup ECO", "Setup through change", "Setup failing",
                       "Hold start", "Hold ECO", "Hold through change", "Hold failing", "Slew over",
                       "Capacitance over"], timing_rows))
    text.append("")
    if misses:
        text.append("The ECO layout misses these targets, and the stage wrote it all the same:")
        text.append("")
        text += [f"- {miss}" for miss in misses]
    else:
        text.append("Setup and hold slack are not negative in any mode at any corner, and no pin is over its slew "
                    "or capacitance limit.")
    text += ["", "Run time", "--------", ""]
    text.append(table(["Step", "Seconds"], [[step, seconds] for step, seconds in steps]
                      + [["all", sum(seconds for _, seconds in steps)]]))
    text += ["", "Nets changed", "------------", ""]
    text += [f"- {name}" for name in changed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
