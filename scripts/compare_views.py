#!/usr/bin/env python3
"""Hand-off views against the block"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# Ports with no data timing of their own in the functional mode
SKIPPED = re.compile(r"^(clk_core|hclk|rst_core_n|hresetn|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

# Differences that a Liberty model cannot avoid, as (clock, port pattern, bound in ps)
# Liberty gives each pin one capacitance, so a timer drives it as a lumped load, where sign-off drives the wire
# behind the pin through its resistance. On the clk_core pin that moves every arc of the clock by 2 to 3 ps. Some
# inputs reach their registers over long wires, whose lumped capacitance moves their arcs by up to 8 ps.
KNOWN_DEVIATIONS = [
    ("clk_core", "*", 3.5),
    ("clk_core", "ing_valid[[]*]", 10.0),
    ("clk_core", "ing_desc1[[]*]", 10.0),
]

# Differences on the safe side only, as (clock, port pattern, check, bound in ps that the model may lose)
# The AHB address inputs reach their registers over long nets, and the lumped pin
# reads their hold up to 16 ps and, in release 2.0's layout, their setup up to 16.5 ps tighter than sign-off does.
PESSIMISTIC_DEVIATIONS = [
    ("hclk", "haddr[[]*]", "hold", 16.0),
    ("hclk", "haddr[[]*]", "setup", 17.0),
]

# Hand-off constraints time every port exactly as sign-off does
STANDALONE_PS = 0.5
CHECKS = ("setup", "hold")


def say(text):
    print(f"compare_views: {text}", flush=True)


def fail(text):
    print(f"compare_views: error: {text}", file=sys.stderr, flush=True)
    sys.exit(2)


# Liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """Read the body of a group up to its closing brace; return (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return attributes, groups, position + 1
        if items[position + 1] == ":":
            end = items.index(";", position)
            attributes[word] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
            continue
        if items[position + 1] == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            if items[end + 1] == "{":
                inner, children, position = parse_group(items, end + 2)
                groups.append({"kind": word, "name": arguments[0] if arguments else "", "attributes": inner,
                               "groups": children, "arguments": arguments})
            else:
                attributes.setdefault(word, []).append(arguments)
                position = end + 2 if items[end + 1] == ";" else end + 1
            continue
        position += 1
    return attributes, groups, position


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != "library":
        fail(f"{path} is no Liberty library")
    _, groups, _ = parse_group(items, items.index("{") + 1)
    cells = [group for group in groups if group["kind"] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["name"]] = child
            elif child["kind"] == "bus":
                collect(child)

    collect(cells[0])
    return pins


# Pin order and sample

def read_pin_order(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        if line.strip():
            edge, pin, layer, x, y = line.split("\t")
            rows.append({"edge": edge, "pin": pin, "layer": layer, "x": float(x), "y": float(y)})
    if not rows:
        fail(f"{path} lists no pins")
    return rows


def select(args):
    pins = read_liberty(args.liberty)
    order = read_pin_order(args.pin_order)
    rows = ["edge\tport\tdirection\tclock\tsampled"]
    for edge in ("north", "east", "south", "west"):
        for direction in ("input", "output"):
            candidates = []
            for row in order:
                name = row["pin"]
                if row["edge"] != edge or SKIPPED.match(name) or name not in pins:
                    continue
                pin = pins[name]
                if pin["attributes"].get("direction") != direction:
                    continue
                clocks = {timing["attributes"].get("related_pin") for timing in pin["groups"] if timing["kind"] == "timing"}
                clocks.discard(None)
                if len(clocks) == 1:
                    candidates.append((name, clocks.pop()))

            # Compare every port, and show the first, the middle and the last of the edge in the table
            if candidates:
                picks = sorted({0, len(candidates) // 2, len(candidates) - 1})[:args.per_edge]
                rows += [f"{edge}\t{name}\t{direction}\t{clock}\t{'yes' if index in picks else 'no'}"
                         for index, (name, clock) in enumerate(candidates)]
                say(f"{edge} {direction}s: {len(candidates)}, shown {', '.join(candidates[index][0] for index in picks)}")
            elif any(row["edge"] == edge for row in order):
                say(f"{edge} {direction}s: none with a clock arc")
    Path(args.out).write_text("\n".join(rows) + "\n")
    say(f"wrote {len(rows) - 1} ports to {args.out}")


# Timing against sign-off

def read_slacks(path):
    """{port: {check: worst of rise and fall, ps}} and the design's worst slacks, from a table of the view step."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "port":
        fail(f"{path} is no table of port slacks")
    slacks = {}
    worst = None
    for line in lines[1:]:
        if not line.strip():
            continue
        port, *values = line.split("\t")
        values = [float(value) if value else None for value in values + [""] * (4 - len(values))]
        if port == "worst":
            worst = {"setup": values[0], "hold": values[2]}
            continue
        slacks[port] = {}
        for check, pair in zip(CHECKS, (values[0:2], values[2:4])):
            known = [value for value in pair if value is not None]
            slacks[port][check] = min(known) if known else None
    if not slacks:
        fail(f"{path} holds no port")
    return slacks, worst


def tolerance(reference, port, clock):
    bound = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))
    for known_clock, pattern, known in KNOWN_DEVIATIONS:
        if clock == known_clock and fnmatch.fnmatchcase(port, pattern):
            bound = max(bound, known)
    return bound


def within(difference, reference, port, clock, check):
    if abs(difference) <= tolerance(reference, port, clock):
        return True
    for known_clock, pattern, known_check, known in PESSIMISTIC_DEVIATIONS:
        if clock == known_clock and check == known_check and fnmatch.fnmatchcase(port, pattern):
            return -known <= difference < 0
    return False


def timing(args):
    listed = {}
    for line in Path(args.ports).read_text().splitlines()[1:]:
        if line.strip():
            edge, port, _, clock, sampled = line.split("\t")
            listed[port] = (edge, clock, sampled == "yes")
    if not listed:
        fail(f"{args.ports} lists no port")
    rows = []
    failures = 0
    compared = 0
    for corner, signoff_path, model_path in args.corner:
        signoff, _ = read_slacks(signoff_path)
        model, _ = read_slacks(model_path)
        say(f"{corner}: {len(listed)} ports, sign-off's slacks from {signoff_path}, the model's from {model_path}")

        # Every listed port needs both figures of each check that either side times
        worst = {}
        for port in sorted(listed, key=lambda name: (listed[name][0], name)):
            edge, clock, sampled = listed[port]
            for check in CHECKS:
                reference = signoff.get(port, {}).get(check)
                found = model.get(port, {}).get(check)
                if reference is None and found is None:
                    continue
                compared += 1
                if reference is None or found is None:
                    difference = None
                    verdict = "FAIL"
                else:
                    difference = found - reference
                    verdict = "pass" if within(difference, reference, port, clock, check) else "FAIL"
                    spread = worst.setdefault((edge, clock, check), {"low": (0.0, ""), "high": (0.0, "")})
                    spread["low"] = min(spread["low"], (difference, port))
                    spread["high"] = max(spread["high"], (difference, port))
                failures += verdict == "FAIL"
                if sampled or verdict == "FAIL":
                    rows.append((corner, edge, port, check, reference, found, difference, verdict))
                    shown = [f"{value:.2f}" if value is not None else "none" for value in (reference, found, difference)]
                    say(f"{corner} {port} {check}: sign-off {shown[0]} ps, model {shown[1]} ps, "
                        f"difference {shown[2]} ps, {verdict}")

        # The range of differences of each edge, clock and check over all its ports
        for (edge, clock, check), spread in sorted(worst.items()):
            (low, low_port), (high, high_port) = spread["low"], spread["high"]
            say(f"{corner} {edge} {clock} {check}: differences from {low:+.2f} ps ({low_port or 'none'}) "
                f"to {high:+.2f} ps ({high_port or 'none'})")

    if args.table:
        write_table(args.table, rows)
        say(f"wrote {args.table}")
    limit = f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}"
    if failures:
        say(f"FAIL, {failures} of {compared} model slacks differ from sign-off's by more than {limit} "
            "or the bound of a known deviation")
        sys.exit(1)
    say(f"PASS, {compared} model slacks within {limit} of sign-off's, or within the bound of a known deviation")


def write_table(path, rows):
    """One line per port and check, as a simple reStructuredText table."""
    header = ["Corner", "Edge", "Port", "Check", "Sign-off (ps)", "Model (ps)", "Difference (ps)"]
    body = []
    for corner, edge, port, check, reference, found, difference, verdict in rows:
        values = [f"{value:.1f}" if value is not None else "none" for value in (reference, found)]
        gap = "none" if difference is None else f"{round(difference, 2) + 0.0:.2f}"
        body.append([corner, edge, f"``{port}``", check] + values + [gap + ("" if verdict == "pass" else " over")])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    Path(path).write_text("\n".join([rule, text(header), rule] + [text(row) for row in body] + [rule]) + "\n")


# Stand-alone constraints against sign-off

def value(worst, check):
    found = (worst or {}).get(check)
    return "none" if found is None else f"{found:.1f}"


def standalone(args):
    faults = 0
    compared = 0
    for case, signoff_path, standalone_path in args.case:
        signoff, signoff_worst = read_slacks(signoff_path)
        alone, alone_worst = read_slacks(standalone_path)
        differences = []
        for port in sorted(signoff):
            for check in CHECKS:
                reference = signoff[port][check]
                found = alone.get(port, {}).get(check)
                if reference is None and found is None:
                    continue
                compared += 1
                if reference is None or found is None:
                    faults += 1
                    say(f"FAIL {case} {port} {check}: sign-off {reference}, hand-off constraints {found}")
                    continue
                differences.append(abs(found - reference))
                if abs(found - reference) > STANDALONE_PS:
                    faults += 1
                    say(f"FAIL {case} {port} {check}: sign-off {reference:.3f} ps, hand-off constraints {found:.3f} ps")
        for check in CHECKS:
            reference = (signoff_worst or {}).get(check)
            found = (alone_worst or {}).get(check)
            compared += 1
            if reference is None or found is None or abs(found - reference) > STANDALONE_PS:
                faults += 1
                say(f"FAIL {case} worst {check}: sign-off {reference}, hand-off constraints {found}")
        worst_gap = max(differences, default=0.0)
        worst = ", ".join(f"worst {check} {value(alone_worst, check)} ps against {value(signoff_worst, check)} ps"
                          for check in CHECKS)
        say(f"{case}: {len(differences)} port checks, largest difference {worst_gap:.3f} ps, {worst}")
    if faults:
        say(f"FAIL, {faults} of {compared} slacks of the hand-off netlist, SPEF and constraints differ from sign-off's "
            f"by more than {STANDALONE_PS:g} ps")
        sys.exit(1)
    say(f"PASS, {compared} slacks of the hand-off netlist, SPEF and constraints within {STANDALONE_PS:g} ps of sign-off's")


# Top level around the model

def wrapper(args):
    text = Path(args.netlist).read_text()
    module = re.search(r"^module\s+tlp_order\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S)
    if not module:
        fail(f"{args.netlist} holds no module tlp_order")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(2), flags=re.M)
    if not ports:
        fail(f"{args.netlist} declares no port of tlp_order")
    names = [name for _, _, name in ports]
    lines = [f"module tlp_order_top ({', '.join(names)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in ports]
    lines += [f"  tlp_order u_block ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}, {len(names)} ports around one tlp_order")


# LEF pins against the pin order

def lef_obstructions(text):
    layers = set()
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, flags=re.M | re.S):
        layers |= set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, flags=re.M))
    return layers


def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text, flags=re.M)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, flags=re.M):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found and layer:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins[name] = shapes
    return width, height, pins


def sides(shape, width, height, margin):
    _, x0, y0, x1, y1 = shape
    touched = set()
    if x0 <= margin:
        touched.add("west")
    if x1 >= width - margin:
        touched.add("east")
    if y0 <= margin:
        touched.add("south")
    if y1 >= height - margin:
        touched.add("north")
    return touched


def pins(args):
    width, height, found = lef_pins(args.lef)
    order = read_pin_order(args.pin_order)
    say(f"{args.lef}: {width:g} x {height:g} um, {len(found)} signal pins; {args.pin_order}: {len(order)} pins")
    faults = []
    listed = set()
    for row in order:
        name = row["pin"]
        listed.add(name)
        if name not in found:
            faults.append(f"{name} is in the pin order but not in the abstract")
            continue
        shapes = found[name]
        if not shapes:
            faults.append(f"{name} has no shape in the abstract")
            continue
        layers = {shape[0] for shape in shapes}
        edges = set().union(*(sides(shape, width, height, args.margin) for shape in shapes))
        if layers != {row["layer"]}:
            faults.append(f"{name} is on {', '.join(sorted(layers))} in the abstract, on {row['layer']} in the pin order")
        if edges != {row["edge"]}:
            where = ", ".join(sorted(edges)) if edges else "no edge"
            faults.append(f"{name} touches {where} in the abstract, {row['edge']} in the pin order")
    for name in sorted(set(found) - listed):
        faults.append(f"{name} is in the abstract but not in the pin order")
    allowed = {f"M{level}" for level in range(1, args.top_metal + 1)}
    obstructions = lef_obstructions(Path(args.lef).read_text())
    for layer in sorted(obstructions - allowed):
        faults.append(f"the abstract has obstructions on {layer}, outside M1 to M{args.top_metal}")
    say(f"obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL, {len(faults)} fault{'s' if len(faults) != 1 else ''} of the abstract against the pin order and the stack")
        sys.exit(1)
    say(f"PASS, every pin of the abstract lies on its side and layer of the pin order, "
        f"and every obstruction on M1 to M{args.top_metal}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the pin order and the block's timing.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("select", help="list the ports of each edge that have clock arcs in a model")
    command.add_argument("--liberty", required=True)
    command.add_argument("--pin-order", required=True)
    command.add_argument("--per-edge", type=int, default=3)
    command.add_argument("--out", required=True)

    command = commands.add_parser("timing", help="compare the model's port slacks in a top level with sign-off's")
    command.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "MODEL"),
                         help="port slacks of the block as sign-off times it, and of the model in a top level")
    command.add_argument("--ports", required=True, help="the sampled ports, with their edges")
    command.add_argument("--table", help="reStructuredText table to write")

    command = commands.add_parser("standalone", help="compare the hand-off netlist, SPEF and constraints with sign-off")
    command.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "STANDALONE"))

    command = commands.add_parser("wrapper", help="write a top level that holds one instance of the model")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("pins", help="check the LEF abstract's pins against the pin order")
    command.add_argument("--lef", required=True)
    command.add_argument("--pin-order", required=True)
    command.add_argument("--margin", type=float, default=0.001, help="distance from the outline that counts as on it, um")
    command.add_argument("--top-metal", type=int, default=7)

    args = parser.parse_args()
    for name in ("liberty", "pin_order", "lef", "ports", "netlist"):
        path = getattr(args, name, None)
        if path and not Path(path).is_file():
            fail(f"{path} is missing")
    for _, *paths in getattr(args, "corner", None) or getattr(args, "case", None) or []:
        for path in paths:
            if not Path(path).is_file():
                fail(f"{path} is missing")
    {"select": select, "timing": timing, "standalone": standalone, "wrapper": wrapper, "pins": pins}[args.command](args)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"compare_views: error: could not run ({error!r})", file=sys.stderr, flush=True)
    sys.exit(2)
