#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one."""

import argparse
import gzip
import hashlib
import fnmatch
import json
import re

import numpy
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net whose signature has fewer ones or zeros than this is not trusted as a cut point
RARE = 48

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeregfile")
FLOP_PREFIXES = ("DFF", "SDF")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty functions of the combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        depth += 1
                    elif body[pin_index] == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python expression over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", text)
    output = []
    previous_operand = False
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!]", token) is not None
        if previous_operand and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
            previous_operand = False
        elif token == "*":
            output.append("&")
            previous_operand = False
        elif token == "+":
            output.append("|")
            previous_operand = False
        elif token == "^":
            output.append("^")
            previous_operand = False
        elif token == "(":
            output.append("(")
            previous_operand = False
        elif token == ")":
            output.append(")")
            previous_operand = True
        elif token == "'":
            output[-1] = f"(~{output[-1]})"
            previous_operand = True
        elif token in ("0", "1"):
            output.append("0" if token == "0" else "MASK")
            previous_operand = True
        else:
            output.append(f"v['{token}']")
            previous_operand = True
    return "(" + " ".join(output) + ") & MASK"


# Flat structural Verilog
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.inputs = []
        self.outputs = []
        self.driver = {}       # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.declare(head, statement)
                continue
            if head in ("wire", "endmodule"):
                continue
            if head == "assign":
                raise SystemExit(f"eco_patch: {path} has an assign, which this reader does not take: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"eco_patch: {path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                    for position, bit in enumerate(bits):
                        bit = bit[1:] if bit.startswith("\\") else bit
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    continue
                net = net.strip()
                net = net[1:] if net.startswith("\\") else net
                pins[pin] = net
            self.cells[name] = master
            self.pins[name] = pins

    def declare(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if not match:
            raise SystemExit(f"eco_patch: cannot read port '{statement}'")
        _, bus, high, low, name = match.groups()
        names = [name] if not bus else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def connect(self, library):
        for name in self.inputs:
            self.driver[name] = ("<port>", name)
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            cell = library.get(master)
            if cell is None and not master.startswith(PHYSICAL_PREFIXES):
                raise SystemExit(f"eco_patch: no Liberty cell for {master} ({instance})")
            for pin, net in pins.items():
                direction = pin_direction(library, master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers in {self.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def pin_direction(library, master, pin):
    cell = library.get(master)
    if cell is None:
        return "input"
    if pin in cell:
        return cell[pin][0]
    bus = pin.split("[", 1)[0]
    if bus in cell:
        return cell[bus][0]
    if master.startswith("fakeregfile"):
        return "output" if bus == "rdata_out" else "input"
    raise SystemExit(f"eco_patch: {master} has no pin {pin}")


def base_name(instance):
    return instance.split("$", 1)[0]


# Each block of patterns draws the leaves with its own chance of a one, for ports and registers apart, so that
# corners where most inputs or registers sit at 0 or at 1 are visited too
BLOCK_BIASES = [(0.5, 0.5)] * 8 + [(0.1, 0.1), (0.9, 0.9), (0.02, 0.02), (0.98, 0.98), (0.02, 0.98), (0.98, 0.02),
                                    (0.2, 0.8), (0.8, 0.2)]
BLOCK = PATTERNS // len(BLOCK_BIASES)
PORT_BIAS = numpy.repeat(numpy.array([port for port, _ in BLOCK_BIASES]), BLOCK)
STATE_BIAS = numpy.repeat(numpy.array([state for _, state in BLOCK_BIASES]), BLOCK)
# The first four patterns are the corners themselves
for index, (port, state) in enumerate(((0.0, 0.0), (1.0, 1.0), (0.0, 1.0), (1.0, 0.0))):
    PORT_BIAS[index] = port
    STATE_BIAS[index] = state


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    bias = PORT_BIAS if key.startswith("port:") else STATE_BIAS
    bits = numpy.random.default_rng(seed).random(PATTERNS) < bias
    packed = numpy.packbits(bits, bitorder="little")
    return int.from_bytes(packed.tobytes(), "little") & MASK


# Bit-parallel simulation with random leaves
class Simulator:
    def __init__(self, netlist, library, functions, rename=None):
        self.netlist = netlist
        self.rename = rename if rename is not None else {}
        self.library = library
        self.functions = functions
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.values[current] = MASK
                else:
                    raise SystemExit(f"eco_patch: net {current} has no driver in {self.netlist.path}")
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            master = self.netlist.cells[instance]
            if master.startswith(FLOP_PREFIXES):
                key = base_name(instance)
                state = leaf_value("flop:" + self.rename.get(key, key))
                self.values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            if master.startswith(SEQUENTIAL_PREFIXES):
                self.values[current] = leaf_value(f"out:{instance}/{pin}")
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            inputs = {name: net for name, net in pins.items() if pin_direction(self.library, master, name) != "output"}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions[(master, pin)]
            self.values[current] = eval(expression, {"MASK": MASK}, {"v": {name: self.values[net] for name, net in inputs.items()}})
            stack.pop()
        return self.values[net]


def is_sink_pin(master, pin, direction):
    if direction == "output":
        return False
    if master.startswith(FLOP_PREFIXES):
        return pin == "D"
    if master.startswith("ICG"):
        return pin == "ENA"
    if master.startswith("fakeregfile"):
        return pin not in ("rclk", "wclk")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--target", required=True, help="resynthesised netlist of the changed RTL")
    parser.add_argument("--prefix", default="eco11_", help="name prefix of new cells and nets")
    parser.add_argument("--avoid", nargs="*", help="files of start nets that must not serve as cut points")
    parser.add_argument("--verify", action="store_true",
                        help="only compare the start netlist with the target, after the patch")
    parser.add_argument("--plan", required=True, help="change list for the layout script (JSON)")
    parser.add_argument("--plan-tcl", required=True, help="the same change as calls of the layout script's steps")
    parser.add_argument("--pair", nargs="*", default=[], metavar="TARGET=START",
                        help="register of the target that takes over a register of the start layout")
    parser.add_argument("--ignore-port", nargs="*", default=[], metavar="PATTERN",
                        help="output ports that layout drives otherwise, such as scan outputs")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    functions = {}
    for master, pins in library.items():
        for pin, (direction, function) in pins.items():
            if direction == "output" and function:
                functions[(master, pin)] = compile(compile_function(function), f"{master}/{pin}", "eval")
    log(f"{len(library)} cells from {len(args.liberty)} Liberty files")

    start = Netlist(args.start)
    target = Netlist(args.target)
    for netlist in (start, target):
        netlist.connect(library)
        log(f"{netlist.path}: {len(netlist.cells)} cells, {len(netlist.driver)} driven nets")


    # Pair the sequential cells and macros by register name
    def sequential(netlist):
        found = {}
        for instance, master in netlist.cells.items():
            if master.startswith(SEQUENTIAL_PREFIXES):
                key = base_name(instance)
                if key in found:
                    raise SystemExit(f"eco_patch: register name {key} is used twice in {netlist.path}")
                found[key] = instance
        return found

    start_seq = sequential(start)
    target_seq = sequential(target)

    # A renamed register keeps its start cell
    renamed = {}
    for pair in args.pair:
        target_key, start_key = pair.split("=", 1)
        if target_key not in target_seq or start_key not in start_seq or start_key in target_seq:
            raise SystemExit(f"eco_patch: cannot pair {pair}")
        start_seq[target_key] = start_seq.pop(start_key)
        renamed[start_key] = target_key
        log(f"{target_key} takes over {start_seq[target_key]}")
    start_sim = Simulator(start, library, functions, renamed)
    target_sim = Simulator(target, library, functions)
    added = sorted(set(target_seq) - set(start_seq))
    removed = sorted(set(start_seq) - set(target_seq))
    log(f"{len(target_seq)} registers, clock gates and macros in the target, {len(added)} new, {len(removed)} gone")
    log("new: " + ", ".join(target_seq[key] for key in added))
    log("gone: " + ", ".join(start_seq[key] for key in removed))

    # Compare every sink: register and clock-gate inputs, macro inputs and outputs
    changed = []
    for key, target_instance in sorted(target_seq.items()):
        master = target.cells[target_instance]
        for pin, net in sorted(target.pins[target_instance].items()):
            direction = pin_direction(library, master, pin)
            if not is_sink_pin(master, pin, direction):
                continue
            if key not in start_seq:
                changed.append(("new", key, pin, net))
                continue
            start_instance = start_seq[key]
            start_net = start.pins[start_instance].get(pin)
            if start_net is None or start_sim.value(start_net) != target_sim.value(net):
                changed.append(("cell", key, pin, net))
    for port in target.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
            continue
        if start_sim.value(port) != target_sim.value(port):
            changed.append(("port", port, None, port))
    if args.verify:
        for kind, key, pin, net in changed:
            log(f"differs: {kind} {key}/{pin}")
        log(f"verify: {len(changed)} of the target's register, clock-gate, macro and port inputs differ from {args.start}")
        return 1 if changed else 0
    log(f"{len(changed)} sinks differ: " + ", ".join(f"{key}/{pin}" if pin else key for _, key, pin, _ in changed[:40])
        + (" ..." if len(changed) > 40 else ""))

    # Index the start layout's nets by signature
    index = {}
    for net, driver in start.driver.items():
        value = start_sim.value(net)
        ones = bin(value).count("1")
        if ones < RARE or PATTERNS - ones < RARE:
            continue
        instance = driver[0]
        master = start.cells.get(instance, "")
        # Prefer a net that a logic cell drives over a copy behind a buffer, and that over an input port's own net,
        # which should keep its single input buffer
        rank = 2 if instance == "<port>" else 1 if master.startswith(("BUF", "HB")) else 0
        if value not in index or rank < index[value][0]:
            index[value] = (rank, net)
    avoided = 0
    for path in args.avoid or []:
        with open(path) as handle:
            banned = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        for value in [value for value, (rank, net) in index.items() if net in banned]:
            del index[value]
            avoided += 1
    log(f"{len(index)} start nets indexed by signature, {avoided} left out as the equivalence check refused them")

    # Build the changed cones from the target, cut at nets that the start layout already has
    new_cells = []
    new_nets = []
    realized = {}
    unit = [""]
    counter = [0]

    # An input port reaches the logic through its input buffer
    def port_net(port):
        buffers = [load for load, pin in start.loads.get(port, []) if start.cells[load].startswith("BUF")]
        if len(buffers) == 1:
            return start.pins[buffers[0]]["Y"]
        return port

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def realize(net):
        if net in realized:
            return realized[net]
        driver = target.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: target net {net} has no driver")
        instance, pin = driver
        if instance == "<port>":
            realized[net] = ("start", port_net(net))
            return realized[net]
        master = target.cells[instance]
        if master.startswith(SEQUENTIAL_PREFIXES):
            key = base_name(instance)
            if key in start_seq:
                start_instance = start_seq[key]
                start_net = start.pins[start_instance].get(pin)
                if start_net is None:
                    raise SystemExit(f"eco_patch: {start_instance} has no net on {pin}")
                realized[net] = ("start", start_net)
            else:
                realized[net] = ("new", f"{args.prefix}q_{key}_{pin}".replace(".", "_").replace("[", "_").replace("]", ""))
            return realized[net]
        value = target_sim.value(net)
        if value in index:
            realized[net] = ("start", index[value][1])
            return realized[net]
        output = new_name("net")
        realized[net] = ("new", output)
        new_nets.append(output)
        connections = {}
        for cell_pin, cell_net in target.pins[instance].items():
            if cell_pin == pin:
                connections[cell_pin] = ("new", output)
            elif pin_direction(library, master, cell_pin) == "output":
                connections[cell_pin] = None
            else:
                connections[cell_pin] = realize(cell_net)
        new_cells.append({"name": new_name("cell"), "master": master, "pins": connections, "from": instance,
                          "unit": unit[0]})
        return realized[net]

    reconnect = []
    new_registers = []
    for kind, key, pin, net in changed:
        unit[0] = key.split(".", 1)[0] if "." in key else "top"
        source = realize(net)
        if kind == "cell":
            reconnect.append({"instance": start_seq[key], "pin": pin, "net": source})
        elif kind == "port":
            raise SystemExit(f"eco_patch: output port {key} changed; a port driver change is not handled")
        else:
            reconnect.append({"instance": target_seq[key], "pin": pin, "net": source, "new": True})

    # New registers keep their synthesised names, with outputs on their own nets
    for key in added:
        instance = target_seq[key]
        master = target.cells[instance]
        if not master.startswith(FLOP_PREFIXES):
            raise SystemExit(f"eco_patch: new {master} {instance} is not a flop")
        outputs = {}
        for pin, net in target.pins[instance].items():
            if pin_direction(library, master, pin) == "output":
                outputs[pin] = realized.get(net, ("new", f"{args.prefix}q_{key}_{pin}".replace(".", "_").replace("[", "_").replace("]", "")))[1]
        new_registers.append({"name": instance, "master": master, "clock": target.pins[instance].get("CLK"),
                              "outputs": outputs})
    for entry in new_registers:
        for net in entry["outputs"].values():
            if net not in new_nets:
                new_nets.append(net)

    # Give each new register a start register of its clock to share its clock leaf, enable net and chain
    connected = defaultdict(set)
    for cell in new_cells:
        for kind, net in (value for value in cell["pins"].values() if value):
            connected[net].add(cell["name"])
    for entry in new_registers:
        clock = entry["clock"]
        module = entry["name"].rsplit(".", 1)[0] if "." in entry["name"] else ""
        candidates = [key for key, instance in sorted(start_seq.items())
                      if key in target_seq and target.pins[target_seq[key]].get("CLK") == clock
                      and start.cells[instance].startswith(FLOP_PREFIXES)]
        if not candidates:
            raise SystemExit(f"eco_patch: no start register shares the clock {clock} of {entry['name']}")
        # Prefer a register whose output the new register's cone reads, then one of the same module
        inputs = set()
        for item in reconnect:
            if item["instance"] == entry["name"]:
                inputs.add(item["net"][1])
        near = [key for key in candidates if start.pins[start_seq[key]].get("QN") in
                {cell_net for cell in new_cells for value in cell["pins"].values() if value for cell_net in [value[1]]}]
        same_module = [key for key in candidates if key.startswith(module + ".")]
        choice = (near or same_module or candidates)[0]
        entry["reference"] = start_seq[choice]

    plan = {
        "start": args.start,
        "target": args.target,
        "cells": new_cells,
        "nets": new_nets,
        "registers": new_registers,
        "removed_registers": [start_seq[key] for key in removed],
        "reconnect": reconnect,
        # Registers whose synthesised name changed with their reset or their code take the new name, so that
        # equivalence pairs them and reads their start state from it
        "renamed": [(start_seq[key], target_seq[key]) for key in sorted(target_seq)
                    if key in start_seq and start_seq[key] != target_seq[key]],
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)

    # The same change as calls of the layout script's steps
    with open(args.plan_tcl, "w") as handle:
        handle.write(f"# Functional patch, written by scripts/eco_patch.py from {args.start} and {args.target}\n")
        for net in new_nets:
            handle.write(f"eco_net {{{net}}}\n")
        for entry in new_registers:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(entry["outputs"].items()))
            handle.write(f"eco_register {{{entry['name']}}} {{{entry['master']}}} {{{entry['reference']}}} {{{pins}}}\n")
        for cell in new_cells:
            pins = " ".join(f"{{{pin}}} {value[0]} {{{value[1]}}}" for pin, value in sorted(cell["pins"].items()) if value)
            handle.write(f"eco_cell {{{cell['name']}}} {{{cell['master']}}} {{{pins}}}\n")
        for item in reconnect:
            handle.write(f"eco_reconnect {{{item['instance']}}} {{{item['pin']}}} {item['net'][0]} {{{item['net'][1]}}}\n")
        for name in plan["removed_registers"]:
            handle.write(f"eco_remove_register {{{name}}}\n")
        for old, new in plan["renamed"]:
            handle.write(f"eco_rename {{{old}}} {{{new}}}\n")
    log(f"{len(new_cells)} new logic cells, {len(new_registers)} new registers, {len(removed)} registers removed, "
        f"{len(reconnect)} inputs reconnected; plan in {args.plan}")
    by_master = defaultdict(int)
    for cell in new_cells:
        by_master[cell["master"]] += 1
    log("new cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
