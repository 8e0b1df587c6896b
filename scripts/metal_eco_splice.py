#!/usr/bin/env python3
"""New branches spliced into the patched DEF, and the ECO layout checked against its start."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_def import Def, Net, components, path_elements, plain, vias  # noqa: E402

ALLOWED = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
CHECK_MARGIN = 1000


def log(text):
    print(f"metal_eco_splice: {text}", flush=True)


class Technology:
    """Routing and cut layers in order, and the layers of each via, from the technology LEF and a DEF's VIAS."""

    def __init__(self, tech_lef, def_texts):
        text = open(tech_lef).read()
        self.layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT) ;", text, re.M)
        self.order = [name for name, _ in self.layers]
        self.via_layers = {}
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            self.via_layers[name] = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if layer in self.order]
        for def_text in def_texts:
            for name, statement in vias(def_text):
                found = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                if match:
                    found = list(match.groups())
                self.via_layers[name] = [layer for layer in found if layer in self.order]

    def span(self, via):
        if via not in self.via_layers or not self.via_layers[via]:
            raise SystemExit(f"metal_eco_splice: FAIL: via {via} has no layers in the technology or the DEF")
        layers = sorted(set(self.via_layers[via]), key=self.order.index)
        return self.order[self.order.index(layers[0]):self.order.index(layers[-1]) + 1]

    def bottom_top(self, via):
        layers = self.span(via)
        return layers[0], layers[-1]

    def path_layers(self, words):
        _, elements = path_elements(words, self.bottom_top)
        found = set()
        for element in elements:
            found |= set(self.span(element[1])) if element[0] == "via" else {element[1]}
        return found, elements


def path_box(technology, words):
    """Corners of the points of a wiring path, in database units."""
    _, elements = path_elements(words, technology.bottom_top)
    points = []
    for element in elements:
        if element[0] == "segment":
            points += [element[2][:2], element[3][:2]]
        elif element[0] == "via":
            points.append(element[2])
        else:
            points += [element[2][:2], element[2][2:]]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return [min(xs), min(ys), max(xs), max(ys)]


def merged(boxes, margin):
    """The boxes grown by the margin, with those that overlap joined."""
    grown = [[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in boxes]
    changed = True
    while changed:
        changed = False
        result = []
        for box in grown:
            for other in result:
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    other[:] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]),
                                max(box[3], other[3])]
                    changed = True
                    break
            else:
                result.append(box)
        grown = result
    return grown


def shapes_above(technology, net, allowed):
    """The net's paths that touch a layer outside the allowed ones, as a multiset of words."""
    found = Counter()
    for words in net.paths:
        layers, _ = technology.path_layers(words)
        if layers - set(allowed):
            found[" ".join(words)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--start", required=True, help="routed start DEF")
    parser.add_argument("--patched", help="patched DEF with the kept wiring, from metal_eco_patch.py")
    parser.add_argument("--routed", help="DEF of the routing session")
    parser.add_argument("--summary", help="changed nets from metal_eco_patch.py")
    parser.add_argument("--edits", help="connection changes, for the renamed components")
    parser.add_argument("--out", help="DEF of the ECO result")
    parser.add_argument("--check", help="an ECO result to check against the start, without splicing")
    parser.add_argument("--report", required=True, help="figures of the change (JSON)")
    parser.add_argument("--boxes", help="boxes around the new and the cut wiring, for the router's rule check")
    parser.add_argument("--pin-vias", help="new vias down to M1, as 'net via x y' in DEF units, for the check that "
                                           "their M1 covers lie on the pins")
    args = parser.parse_args()

    start = Def(args.start)
    failures = []
    figures = {}
    if args.check:
        result_path = args.check
        summary = {"changed_nets": None}
        renames = {}
    else:
        with open(args.summary) as handle:
            summary = json.load(handle)
        with open(args.edits) as handle:
            renames = dict(json.load(handle).get("renames", []))
        patched = Def(args.patched)
        routed = Def(args.routed)
        technology = Technology(args.tech_lef, [patched.text, routed.text])

        # Append each routed net's new wiring to its kept wiring
        statements = dict(patched.statements)
        boxes = [path_box(technology, cut.split()) for item in summary["nets"].values() for cut in item.get("cut", [])]
        added = defaultdict(float)
        via_count = Counter()
        used_vias = set()
        pin_vias = []
        for name, branch_name in sorted(summary["routed_nets"].items()):
            if branch_name not in routed.statements:
                failures.append(f"the routing session has no branch {branch_name} of {name}")
                continue
            branch = Net(routed.statements[branch_name])
            if not branch.paths:
                failures.append(f"the router left {name} without wiring")
                continue
            net = Net(statements[name])
            # A via that the branch sets where its net's kept wiring has the same via is one shape: the router saw
            # the kept via as another net's, and a second cut on the first is a cut short
            kept_vias = {tuple(words) for words in net.paths if len(words) == 6 and words[1] == "(" and words[4] == ")"}
            doubled = [words for words in branch.paths if len(words) == 6 and words[1] == "(" and words[4] == ")" and tuple(words) in kept_vias]
            if doubled:
                log(f"{name}: {len(doubled)} vias of the branch lie on the same vias of the kept wiring and are left out")
            for words in [words for words in branch.paths if words not in doubled]:
                layers, elements = technology.path_layers(words)
                if layers - set(ALLOWED):
                    failures.append(f"new wiring of {name} on {', '.join(sorted(layers - set(ALLOWED)))}: {' '.join(words)}")
                for element in elements:
                    if element[0] == "segment":
                        _, layer, first, second = element
                        added[layer] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / start.units
                    elif element[0] == "via":
                        via_count[element[1]] += 1
                        used_vias.add(element[1])
                        if "M1" in technology.span(element[1]):
                            pin_vias.append((name, element[1], element[2][0], element[2][1]))
            net.paths += [words for words in branch.paths if words not in doubled]
            boxes += [path_box(technology, words) for words in branch.paths if words not in doubled]
            if net.kind != "ROUTED":
                failures.append(f"{name} has {net.kind} wiring, which the splice does not change")
            statements[name] = net.statement()
        figures["wire_added_um"] = {layer: round(length, 3) for layer, length in sorted(added.items())}
        figures["vias_added"] = dict(sorted(via_count.items()))

        # Carry over the definitions of vias that the router made
        known = {name for name, _ in vias(patched.text)}
        kept_vias = [statement for _, statement in vias(patched.text)]
        tech_vias = set(re.findall(r"^VIA (\S+)", open(args.tech_lef).read(), re.M))
        for name, statement in vias(routed.text):
            if name in used_vias and name not in known and name not in tech_vias:
                kept_vias.append(statement)
                log(f"via {name} comes from the routing session")
        patched.write(args.out, statements, patched.order,
                      vias=kept_vias if len(kept_vias) != len(known) else None)
        result_path = args.out
        log(f"spliced the branches of {len(summary['routed_nets'])} nets into {args.out}")
        if args.pin_vias:
            with open(args.pin_vias, "w") as handle:
                for name, via, x, y in pin_vias:
                    handle.write(f"{name} {via} {x} {y}\n")
        if args.boxes:
            with open(args.boxes, "w") as handle:
                for box in merged(boxes, CHECK_MARGIN):
                    handle.write(" ".join(str(number) for number in box) + "\n")

    # Check the result against the start
    result = Def(result_path)
    technology = Technology(args.tech_lef, [start.text, result.text])
    start_components = {name: statement for name, statement in components(start.text)}
    result_components = {name: statement for name, statement in components(result.text)}
    back = {new: old for old, new in renames.items()}
    inverse_unknown = [name for name in result_components if back.get(name, name) not in start_components]
    missing = [name for name in start_components if name not in result_components and name not in renames]
    moved = []
    for name, statement in result_components.items():
        old = back.get(name, name)
        if old in start_components:
            if statement.split(None, 3)[2:] != start_components[old].split(None, 3)[2:]:
                moved.append(name)
    for kind, names in (("new", inverse_unknown), ("removed", missing), ("moved or changed", moved)):
        if names:
            failures.append(f"{len(names)} components {kind}: {', '.join(names[:5])}")
    for section in ("SPECIALNETS", "PINS", "BLOCKAGES", "DIEAREA", "ROW"):
        if section in ("DIEAREA", "ROW"):
            before = re.findall(rf"^{section} .*$", start.text, re.M)
            after = re.findall(rf"^{section} .*$", result.text, re.M)
        else:
            before, after = start.section(section), result.section(section)
        if before != after:
            failures.append(f"{section} differs from the start")

    # Nets: untouched ones word for word, changed ones with the same shapes above M4
    changed = []
    for name in sorted(set(start.order) | set(result.order)):
        if name not in result.statements or name not in start.statements:
            changed.append(name)
            continue
        if start.statements[name] == result.statements[name]:
            continue
        before, after = Net(start.statements[name]), Net(result.statements[name])
        if before.paths == after.paths:
            # Only the pin list differs, as on a net of a renamed component
            if sorted(before.pins) != sorted(after.pins) and not renames:
                changed.append(name)
            elif sorted((back.get(first, first), second) for first, second in after.pins) != sorted(before.pins):
                changed.append(name)
            continue
        changed.append(name)
        lost = shapes_above(technology, before, ALLOWED) - shapes_above(technology, after, ALLOWED)
        gained = shapes_above(technology, after, ALLOWED) - shapes_above(technology, before, ALLOWED)
        for kind, items in (("removed", lost), ("added", gained)):
            for words in items:
                failures.append(f"{name}: a path above M4 {kind}: {words}")
    if summary.get("changed_nets") is not None and sorted(summary["changed_nets"]) != sorted(changed):
        extra = sorted(set(changed) - set(summary["changed_nets"]))
        lost = sorted(set(summary["changed_nets"]) - set(changed))
        if extra:
            failures.append(f"nets changed beyond the plan: {', '.join(extra[:10])}")
        if lost:
            log(f"planned nets that kept their wiring and pins: {', '.join(lost[:10])}")
    clock_nets = [name for name in changed if name in start.statements and "+ USE CLOCK" in start.statements[name]]
    if clock_nets:
        failures.append(f"clock nets changed: {', '.join(clock_nets[:10])}")
    figures["changed_nets"] = changed
    figures["dbu_per_um"] = start.units
    figures["clock_nets_changed"] = clock_nets
    figures["components_renamed"] = sorted(renames.items())
    figures["failures"] = failures
    with open(args.report, "w") as handle:
        json.dump(figures, handle, indent=1)
    log(f"{len(changed)} nets differ from the start: {', '.join(changed[:12])}" + (" ..." if len(changed) > 12 else ""))
    if "wire_added_um" in figures:
        log("wire added: " + ", ".join(f"{layer} {length:.2f} um" for layer, length in figures["wire_added_um"].items()))
    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        log(f"FAIL, {len(failures)} faults against the start")
        return 1
    log("PASS, every component in place and no shape changed above M4")
    return 0


if __name__ == "__main__":
    sys.exit(main())
