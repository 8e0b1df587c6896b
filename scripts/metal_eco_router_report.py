#!/usr/bin/env python3
"""Router violations of a metal-only ECO's routing session that stand against the layout.

The routing session blocks, on their layer, the boxes where an earlier attempt left a rule marker. Those boxes are
obstructions of that session alone and are not in the spliced layout. A branch whose pin lies inside such a box
must touch it, and the router then reports a short or a spacing against the obstruction. Such a violation says
nothing about the layout: the rule check of the spliced layout judges that place with every net as it is.

A violation is set aside only if each of its sources is an obstruction or a branch of the session
(metal_eco_branch_*), at least one is an obstruction, and its box meets a blocked box of its layer. Every other
violation is kept and counted. A line that is not part of the router's report format stops the script.
"""

import argparse
import re
import sys

VIOLATION = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\tsrcs: (.*)")
BOX = re.compile(r"\tbbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")


def read_report(path):
    """Each violation as (rule, sources, box, layer, text), in the router's order."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    violations = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        rule = VIOLATION.fullmatch(lines[index])
        sources = SOURCES.fullmatch(lines[index + 1]) if index + 1 < len(lines) else None
        box = BOX.fullmatch(lines[index + 2]) if index + 2 < len(lines) else None
        if not (rule and sources and box):
            raise ValueError(f"{path} line {index + 1} is not a violation of the router's report: {lines[index]!r}")
        numbers = tuple(float(value) for value in box.groups()[:4])
        violations.append((rule.group(1), sources.group(1).split(), numbers, box.group(5),
                           "\n".join(lines[index:index + 3])))
        index += 3
    return violations


def read_blocked(path):
    """The blocked boxes as (layer, x1, y1, x2, y2) in um."""
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise ValueError(f"{path} line {number} is not 'layer x1 y1 x2 y2': {line.strip()!r}")
            boxes.append((fields[0], *(float(value) for value in fields[1:])))
    return boxes


def against_blocking(sources, box, layer, blocked):
    obstructions = [source for source in sources if source == "obstruction:"]
    others = [source for source in sources if source != "obstruction:"]
    if not obstructions or any(not source.startswith("net:metal_eco_branch_") for source in others):
        return False
    return any(name == layer and box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3]
               for name, x1, y1, x2, y2 in blocked)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="the router's violation report of the routing session")
    parser.add_argument("--blocked", required=True, help="the boxes blocked in that session, 'layer x1 y1 x2 y2' "
                                                         "in um; an empty or missing file blocks nothing")
    parser.add_argument("--out", required=True, help="the violations that are kept")
    parser.add_argument("--set-aside", required=True, help="the violations against blocked boxes alone")
    args = parser.parse_args()

    try:
        violations = read_report(args.report)
        try:
            blocked = read_blocked(args.blocked)
        except FileNotFoundError:
            blocked = []
    except (OSError, ValueError) as error:
        print(f"metal_eco_router_report: FAIL: {error}")
        return 2

    kept = [item for item in violations if not against_blocking(item[1], item[2], item[3], blocked)]
    aside = [item for item in violations if item not in kept]
    with open(args.out, "w") as handle:
        handle.writelines(item[4] + "\n" for item in kept)
    with open(args.set_aside, "w") as handle:
        handle.writelines(item[4] + "\n" for item in aside)
    print(f"metal_eco_router_report: {len(violations)} router violations, {len(aside)} of them against blocked "
          f"boxes alone, {len(kept)} kept")
    for rule, sources, box, layer, _ in kept[:10]:
        print(f"  {rule} on {layer}: {' '.join(sources)} at {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f} um")
    return 1 if kept else 0


if __name__ == "__main__":
    sys.exit(main())
