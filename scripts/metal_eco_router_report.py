#!/usr/bin/env python3
"""Router violations of a metal-only ECO's routing session that stand against the spliced layout.

The routing session blocks, on their layer, the boxes where an earlier attempt left a rule marker. Those boxes are
obstructions of that session alone and are not in the spliced layout. A branch whose pin lies inside such a box
must touch it, and the router then reports a short or a spacing against the obstruction. Such a violation says
nothing about the layout: the rule check of the spliced layout judges that place with every net as it is.

In the session each branch is a net of its own, beside the kept wiring of the net that it joins. A branch that
meets that wiring, such as a new via set on the net's own via at a pin, is reported as a short or a spacing
between the two, and in the spliced layout both are one net.

A violation is set aside only if it has one branch among its sources, each other source is an obstruction or the
net that this branch joins, and, where an obstruction is among them, its box meets a blocked box of its layer.
Every other violation is kept and counted. A line that is not part of the router's report format stops the script.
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


def read_branches(path):
    """Branch name -> the net that it joins, from the session's request."""
    branches = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"lappend route_nets \[list \{(.+?)\} (metal_eco_branch_\d+) ", line)
            if not match:
                raise ValueError(f"{path} line {number} is not a branch of the request: {line.strip()!r}")
            branches[match.group(2)] = match.group(1).replace("\\", "")
    return branches


def set_aside(sources, box, layer, blocked, branches):
    """Whether a violation lies between one branch and only obstructions or its own net."""
    names = [source[4:].replace("\\", "") for source in sources if source.startswith("net:")]
    if any(source != "obstruction:" and not source.startswith("net:") for source in sources):
        return False
    own = [name for name in names if name in branches]
    if len(own) != 1 or any(name != branches[own[0]] for name in names if name != own[0]):
        return False
    if "obstruction:" in sources:
        return any(name == layer and box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3]
                   for name, x1, y1, x2, y2 in blocked)
    return len(names) == 2


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="the router's violation report of the routing session")
    parser.add_argument("--blocked", required=True, help="the boxes blocked in that session, 'layer x1 y1 x2 y2' "
                                                         "in um; an empty or missing file blocks nothing")
    parser.add_argument("--request", required=True, help="the session's request, which names each branch's net")
    parser.add_argument("--out", required=True, help="the violations that are kept")
    parser.add_argument("--set-aside", required=True, help="the violations of a branch against blocked boxes or "
                                                           "its own net alone")
    args = parser.parse_args()

    try:
        violations = read_report(args.report)
        branches = read_branches(args.request)
        try:
            blocked = read_blocked(args.blocked)
        except FileNotFoundError:
            blocked = []
    except (OSError, ValueError) as error:
        print(f"metal_eco_router_report: FAIL: {error}")
        return 2

    kept = [item for item in violations if not set_aside(item[1], item[2], item[3], blocked, branches)]
    aside = [item for item in violations if item not in kept]
    with open(args.out, "w") as handle:
        handle.writelines(item[4] + "\n" for item in kept)
    with open(args.set_aside, "w") as handle:
        handle.writelines(item[4] + "\n" for item in aside)
    print(f"metal_eco_router_report: {len(violations)} router violations, {len(aside)} of them of a branch "
          f"against blocked boxes or its own net alone, {len(kept)} kept")
    for rule, sources, box, layer, _ in kept[:10]:
        print(f"  {rule} on {layer}: {' '.join(sources)} at {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f} um")
    return 1 if kept else 0


if __name__ == "__main__":
    sys.exit(main())
