#!/usr/bin/env python3
"""Connection changes of a metal-only ECO in the routed DEF."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_def import Def, Net, components, escape, path_elements  # noqa: E402

try:
    import odb
except ImportError:
    odb = None

CUT_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
TIE_NET = re.compile(r"^spare_c\d+_(lo|hi)$")
TIE_MARGIN = 90


def log(text):
    print(f"metal_eco_patch: {text}", flush=True)


def fail(text):
    print(f"metal_eco_patch: FAIL: {text}", flush=True)
    sys.exit(1)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Geometry:
    """Shapes of pins and wiring elements, from the technology and the placed layout."""

    def __init__(self, lefs, def_file):
        self.db = odb.dbDatabase.create()
        for path in lefs:
            odb.read_lef(self.db, path)
        odb.read_def(self.db.getTech(), def_file)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.widths = {layer.getName(): layer.getWidth() for layer in self.tech.getLayers()
                       if layer.getType() == "ROUTING"}
        self.order = [layer.getName() for layer in self.tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
        self.via_cache = {}

    def via(self, name):
        """[(layer, box relative to the origin)], bottom layer, top layer."""
        if name not in self.via_cache:
            via = self.tech.findVia(name) or self.block.findVia(name)
            if via is None:
                fail(f"via {name} is in neither the technology nor the DEF")
            boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                     for box in via.getBoxes()]
            layers = sorted({layer for layer, _ in boxes}, key=self.order.index)
            self.via_cache[name] = (boxes, layers[0], layers[-1])
        return self.via_cache[name]

    def via_layers(self, name):
        _, bottom, top = self.via(name)
        return bottom, top

    def shapes(self, element):
        """[(layer, box)] of one wiring element."""
        kind = element[0]
        if kind == "rect":
            return [(element[1], element[2])]
        if kind == "via":
            boxes, _, _ = self.via(element[1])
            x, y = element[2]
            return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in boxes]
        _, layer, (x1, y1, e1), (x2, y2, e2) = element
        half = self.widths[layer] // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = ((y1, e1), (y2, e2)) if y1 <= y2 else ((y2, e2), (y1, e1))
            return [(layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))]
        low, high = ((x1, e1), (x2, e2)) if x1 <= x2 else ((x2, e2), (x1, e1))
        return [(layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))]

    def layers(self, element):
        return {layer for layer, _ in self.shapes(element)}

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            bterm = self.block.findBTerm(escape(pin))
            if bterm is None:
                fail(f"port {pin} is missing")
            return [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        inst = self.block.findInst(escape(instance))
        if inst is None:
            fail(f"instance {instance} is missing")
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getMaster().getName()} has no pin {pin}")
        return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                for layer, rect in iterm.getGeometries() if layer is not None]

    def centre(self, instance, pin):
        shapes = self.pin_shapes(instance, pin)
        return (sum((box[0] + box[2]) / 2 for _, box in shapes) / len(shapes),
                sum((box[1] + box[3]) / 2 for _, box in shapes) / len(shapes))


def groups(geometry, net, pins):
    """Pins joined by the net's wiring, as lists; a pin that no wiring touches stands alone."""
    elements = []
    for path_index, words in enumerate(net.paths):
        _, found = path_elements(words, geometry.via_layers)
        elements += [geometry.shapes(element) for element in found]
    parent = list(range(len(elements) + len(pins)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(first, second):
        parent[root(first)] = root(second)

    by_layer = {}
    for index, shapes in enumerate(elements):
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, index))
    for layer, items in by_layer.items():
        items.sort()
        for position, (box, index) in enumerate(items):
            for other_box, other in items[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if touches(box, other_box):
                    join(index, other)
    for pin_index, (instance, pin) in enumerate(pins):
        node = len(elements) + pin_index
        for layer, box in geometry.pin_shapes(instance, pin):
            for other_box, other in by_layer.get(layer, []):
                if other_box[0] > box[2]:
                    break
                if touches(box, other_box):
                    join(node, other)
    found = {}
    for pin_index, item in enumerate(pins):
        found.setdefault(root(len(elements) + pin_index), []).append(item)
    return list(found.values())


def prune(geometry, kept, removed, pins):
    """Paths that served only the cut pins, on M4 and below.

    A wire or via that touches no pin and at most one other wire or via is a dead end once the cut took its other
    side, and a via on one pin with nothing above it is left alone there. Either would stay below the minimum
    area, so it goes and its neighbour is looked at next. Patches go with the last wire they lie on."""
    shapes = {id(words): [shape for element in path_elements(words, geometry.via_layers)[1]
                          for shape in geometry.shapes(element)] for words in kept + removed}
    pin_shapes = [(pin, shape) for pin in pins for shape in geometry.pin_shapes(*pin)]

    def patch(words):
        return "RECT" in words

    def neighbours(words, among):
        return [other for other in among if other is not words and not patch(other) and
                any(layer == other_layer and touches(box, other_box)
                    for layer, box in shapes[id(words)] for other_layer, other_box in shapes[id(other)])]

    def pins_touched(words):
        return {pin for pin, (pin_layer, pin_box) in pin_shapes
                if any(layer == pin_layer and touches(box, pin_box) for layer, box in shapes[id(words)])}

    def island(words, among):
        """A via with a cover on M2, M3 or M4 that touches no wire, patch, other via or pin of its layer: the cut
        took the wire on that side and left a cover below the minimum area."""
        if not any(word.startswith("VIA") or word.startswith("via") for word in words[1:]):
            return False
        for cover_layer in ("M2", "M3", "M4"):
            covers = [box for layer, box in shapes[id(words)] if layer == cover_layer]
            if not covers:
                continue
            joined = any(layer == cover_layer and touches(box, cover)
                         for other in among if other is not words
                         for layer, box in shapes[id(other)] for cover in covers)
            joined = joined or any(pin_layer == cover_layer and touches(pin_box, cover)
                                   for _, (pin_layer, pin_box) in pin_shapes for cover in covers)
            if not joined:
                return True
        return False

    alive = list(kept)
    pruned = set()
    waiting = [words for words in kept if neighbours(words, removed) or
               any(touches(box, other_box) for layer, box in shapes[id(words)]
                   for other in removed for other_layer, other_box in shapes[id(other)] if layer == other_layer)]
    while waiting:
        words = waiting.pop()
        if id(words) in pruned or patch(words):
            continue
        if {layer for layer, _ in shapes[id(words)]} - set(CUT_LAYERS):
            continue
        touching = neighbours(words, alive)
        on_pins = pins_touched(words)
        if (not on_pins and len(touching) <= 1) or (len(on_pins) == 1 and not touching) or island(words, alive):
            pruned.add(id(words))
            alive.remove(words)
            waiting += touching
    for words in kept:
        if patch(words) and id(words) not in pruned and not neighbours(words, alive):
            if not {layer for layer, _ in shapes[id(words)]} - set(CUT_LAYERS):
                pruned.add(id(words))
    return pruned


def widen_pads(geometry, alive, removed, reach):
    """Wire pieces that bring a cut net's via-only pads on M2 to M4 back to the layer's minimum area.

    Where a cut leaves a stack of vias whose covers on a layer touch no wire of that layer, the pad is below the
    minimum area. It takes back a short piece of the wire that the cut removed there, which the routed layout held
    without fault, from the via along that wire; a piece that would reach into the cleared room about a leaving pin
    is not taken, and the pad is named. Returns the new paths and the pads left short."""
    dbu = geometry.block.getDbUnitsPerMicron()

    def elements(words):
        return path_elements(words, geometry.via_layers)[1]

    added = []
    short = []
    for words in alive:
        vias = [element for element in elements(words) if element[0] == "via"]
        if len(vias) != 1 or len(elements(words)) != 1:
            continue
        x, y = vias[0][2]
        for layer in ("M2", "M3", "M4"):
            covers = [box for name, box in geometry.shapes(vias[0]) if name == layer]
            if not covers:
                continue
            touching = [(other, element, box) for other in alive + added for element in elements(other)
                        for name, box in geometry.shapes(element)
                        if name == layer and any(touches(box, cover) for cover in covers)]
            if any(element[0] != "via" for _, element, _ in touching):
                continue
            # Only a pad that the cut made: one whose cover touched removed wiring of its layer
            if not any(name == layer and touches(box, cover) for other in removed for element in elements(other)
                       for name, box in geometry.shapes(element) for cover in covers):
                continue
            boxes = [box for _, _, box in touching]
            area = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
                    * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))
            minimum = geometry.tech.findLayer(layer).getArea() * dbu * dbu
            if area >= minimum:
                continue
            width = geometry.widths[layer]
            need = int(minimum // width) + 1
            piece = None
            for other in removed:
                for element in elements(other):
                    if element[0] != "segment" or element[1] != layer:
                        continue
                    (x1, y1, _), (x2, y2, _) = element[2], element[3]
                    on_wire = (x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2)) or \
                        (y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2))
                    if not on_wire:
                        continue
                    for far in ((x1, y1), (x2, y2)):
                        length = abs(far[0] - x) + abs(far[1] - y)
                        if length == 0:
                            continue
                        step = min(length, need)
                        end = (x + (step if far[0] > x else -step if far[0] < x else 0),
                               y + (step if far[1] > y else -step if far[1] < y else 0))
                        words_new = [layer, "(", str(x), str(y), ")", "(", str(end[0]), str(end[1]), ")"]
                        new_box = geometry.shapes(elements(words_new)[0])[0][1]
                        if any(name == layer and touches(new_box, box) for name, box in reach):
                            continue
                        piece = words_new
                        break
                    if piece:
                        break
                if piece:
                    break
            if piece:
                added.append(piece)
            else:
                short.append((layer, x / dbu, y / dbu))
    return added, short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed start layout")
    parser.add_argument("--edits", required=True, help="connection changes from metal_eco_assign.py")
    parser.add_argument("--out", required=True, help="patched DEF, with the kept wiring of every net")
    parser.add_argument("--request", required=True, help="nets and pins for the router (Tcl)")
    parser.add_argument("--summary", required=True, help="changed nets and their cuts (JSON)")
    parser.add_argument("--retry", help="violations of the last routing attempt")
    parser.add_argument("--retry-state", help="branches and attempts of the last routing attempt (JSON)")
    args = parser.parse_args()
    if odb is None:
        fail("the odb module is missing; run this script with openroad -python")
    started = time.time()

    with open(args.edits) as handle:
        edits = json.load(handle)
    text = Def(args.def_file)
    geometry = Geometry(args.lef, args.def_file)
    for item in edits.get("added_components", []):
        inst = odb.dbInst_create(geometry.block, geometry.db.findMaster(item["master"]), item["name"])
        inst.setOrient({"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}[item["orient"]])
        inst.setLocation(item["x"], item["y"])
        inst.setPlacementStatus("PLACED")
    log(f"read {args.def_file}: {len(text.order)} nets")

    # Rename the components that the edits name, and add or remove those of a test layout
    renames = dict(edits.get("renames", []))
    statements = []
    for name, statement in components(text.text):
        if name in edits.get("removed_components", []):
            continue
        if name in renames:
            statement = statement.replace(f"- {escape(name)} ", f"- {escape(renames[name])} ", 1)
        statements.append(statement)
    for item in edits.get("added_components", []):
        statements.append(f"    - {escape(item['name'])} {item['master']} + PLACED ( {item['x']} {item['y']} ) "
                          f"{item['orient']} ;\n")

    # New pin lists of the changed nets
    nets = {}
    for name in edits["changed_nets"]:
        if name in text.statements:
            nets[name] = Net(text.statements[name])
        elif name in edits["new_nets"]:
            nets[name] = Net(f"- {escape(name)} + USE SIGNAL ;")
        else:
            fail(f"net {name} is neither in {args.def_file} nor new")
    leaving = {}
    joining = {}
    for item in edits["connections"]:
        pin = (item["instance"], item["pin"])
        if item["from"]:
            net = nets[item["from"]]
            if pin not in net.pins:
                fail(f"{pin[0]}/{pin[1]} is not on {item['from']} in the start layout")
            net.pins.remove(pin)
            leaving.setdefault(item["from"], []).append(pin)
        if item["to"]:
            nets[item["to"]].pins.append(pin)
            joining.setdefault(item["to"], []).append(pin)

    # Cut each leaving pin's wiring where it touches the pin
    summary = {"nets": {}, "cut_layers": {}}
    for name, pins in sorted(leaving.items()):
        net = nets[name]
        kept = []
        removed = []
        pin_shapes = [shape for instance, pin in pins for shape in geometry.pin_shapes(instance, pin)]

        # A tie net also gives up its M1 and M2 wiring over the pin and a little beyond, so that the new branch can
        # reach the spare's pin; the pieces of the tie net that this parts are joined again inside the cluster.
        if TIE_NET.match(name):
            reach = [(layer, (box[0] - TIE_MARGIN, box[1] - TIE_MARGIN, box[2] + TIE_MARGIN, box[3] + TIE_MARGIN))
                     for _, box in pin_shapes for layer in ("M1", "V1", "M2")]
        else:
            reach = pin_shapes
        for words in net.paths:
            _, elements = path_elements(words, geometry.via_layers)
            hit = any(layer == pin_layer and touches(box, pin_box)
                      for element in elements for layer, box in geometry.shapes(element)
                      for pin_layer, pin_box in reach)
            if hit:
                layers = set().union(*(geometry.layers(element) for element in elements))
                outside = sorted(layers - set(CUT_LAYERS))
                if outside:
                    fail(f"the wiring of {name} touches {pins} on {', '.join(outside)}, above M4")
                removed.append(words)
                for layer in layers:
                    summary["cut_layers"][layer] = summary["cut_layers"].get(layer, 0) + 1
            else:
                kept.append(words)
        pruned = prune(geometry, kept, removed, net.pins)
        net.paths = [words for words in kept if id(words) not in pruned]
        removed += [words for words in kept if id(words) in pruned]
        clear = reach if TIE_NET.match(name) else [(layer, box) for layer, box in pin_shapes] + \
            [("M2", box) for _, box in pin_shapes]
        pieces, short = widen_pads(geometry, net.paths, removed, clear)
        net.paths += pieces
        for layer, x, y in short:
            log(f"{name}: a pad of vias on {layer} at {x:.3f} {y:.3f} um stays below the minimum area")
        if pieces:
            log(f"{name}: {len(pieces)} pads of vias widened to the minimum area with wire that the cut removed")
        summary["nets"].setdefault(name, {})["cut"] = [" ".join(words) for words in removed]
        log(f"{name}: {len(pins)} pins leave, {len(removed) - len(pruned)} wiring paths cut at them and "
            f"{len(pruned)} left without an end pruned")

    # Pins that the router joins: each new pin, and one pin of each group that the kept wiring holds together
    # A net whose branch the last routing attempt left with a violation takes the next pin of its groups. The pins
    # of a gate that the ECO replaced come last, since that gate is dead and its pins crowd the branch's access.
    attempts = {}
    if args.retry:
        with open(args.retry_state) as handle:
            state = json.load(handle)
        branch_net = {branch: name for name, branch in state["branches"].items()}
        with open(args.retry) as handle:
            report = handle.read()
        attempts = state["attempts"]
        named = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", report)}
        for name in sorted({branch_net.get(name, name) for name in named} & set(state["branches"])):
            attempts[name] = attempts.get(name, 0) + 1

        log("another attempt for the branches of " + ", ".join(sorted(attempts)))
    replaced = {item["instance"] for item in edits["connections"] if item["to"] is None}
    request = []
    for name in sorted(nets):
        net = nets[name]
        if len(net.pins) < 2:
            summary["nets"].setdefault(name, {})["route"] = []
            continue
        pieces = groups(geometry, net, net.pins)
        if len(pieces) == 1:
            summary["nets"].setdefault(name, {})["route"] = []
            continue
        fresh = [piece[0] for piece in pieces if len(piece) == 1 and piece[0] in joining.get(name, [])]
        points = [geometry.centre(*pin) for pin in fresh] or [geometry.centre(*pieces[0][0])]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        chosen = []
        for piece in pieces:
            if len(piece) == 1:
                chosen.append(piece[0])
                continue
            ranked = sorted(piece, key=lambda pin: (pin[0] == "PIN", pin[0] in replaced,
                                                    abs(geometry.centre(*pin)[0] - middle[0])
                                                    + abs(geometry.centre(*pin)[1] - middle[1])))
            chosen.append(ranked[attempts.get(name, 0) % len(ranked)])
        request.append((name, chosen))
        summary["nets"].setdefault(name, {})["route"] = [f"{first}/{second}" for first, second in chosen]
        log(f"{name}: {len(net.pins)} pins in {len(pieces)} groups, the router joins "
            + ", ".join(f"{first}/{second}" for first, second in chosen))

    # Patched DEF, with every pin of a renamed component under its new name
    order = list(text.order) + [name for name in edits["new_nets"] if name not in text.statements]
    out_statements = dict(text.statements)
    for name, net in nets.items():
        out_statements[name] = net.statement()
    for old_name, new_name in renames.items():
        inst = geometry.block.findInst(escape(old_name))
        if inst is None:
            fail(f"{old_name}, which the edits rename, is missing")
        for iterm in inst.getITerms():
            names = {iterm.getNet().getName().replace("\\", "")} if iterm.getNet() else set()
            names |= {name for name, net in nets.items() if (old_name, iterm.getMTerm().getName()) in net.pins}
            for net_name in names & out_statements.keys():
                statement = out_statements[net_name]
                marker = f"( {escape(old_name)} {iterm.getMTerm().getName()} )"
                out_statements[net_name] = statement.replace(marker, f"( {escape(new_name)} {iterm.getMTerm().getName()} )")
    text.write(args.out, out_statements, order, components=statements)
    with open(args.request, "w") as handle:
        handle.write(f"# Generated by scripts/metal_eco_patch.py from {args.edits}\n")
        for position, (name, pins) in enumerate(request):
            listed = " ".join("{" + f"{escape(renames.get(first, first))} {escape(second)}" + "}" for first, second in pins)
            handle.write(f"lappend route_nets [list {{{escape(name)}}} metal_eco_branch_{position} [list {listed}]]\n")
    summary["changed_nets"] = sorted(nets)
    summary["routed_nets"] = {name: f"metal_eco_branch_{position}" for position, (name, _) in enumerate(request)}
    if args.retry_state:
        with open(args.retry_state, "w") as handle:
            json.dump({"branches": summary["routed_nets"], "attempts": attempts}, handle, indent=1)
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(nets)} nets change, {len(request)} of them need the router; wrote {args.out}, {args.request} "
        f"in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
