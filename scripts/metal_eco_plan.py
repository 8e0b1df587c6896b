#!/usr/bin/env python3
"""Functional difference of a routed netlist and a resynthesized one, as small cones of new logic."""

import argparse
import fnmatch
import json
import os
import sys
import time
from collections import defaultdict

from metal_eco_netlist import (MASK, PATTERNS, Library, Netlist, NetlistError, Simulator, ones, register_key,
                               translate)

# A net whose signature has fewer ones or zeros than this is not trusted as a cut point
RARE = 48
# Nor a new function that takes either value on fewer of the patterns where the sinks care
BALANCE = 32
SPARE_PREFIX = "spare_"
CLOCK_PORTS = ("clk_core", "hclk")


def log(text):
    print(f"metal_eco_plan: {text}", flush=True)


def fail(text):
    print(f"metal_eco_plan: FAIL: {text}", flush=True)
    sys.exit(1)


def balanced(value, care):
    """Whether a net takes both values often enough where the sinks care, so that its agreement is no accident of a
    net that is nearly constant."""
    return ones(value & care) >= BALANCE and ones(~value & care & MASK) >= BALANCE


def sink_pins(netlist, instance):
    """Data inputs of a register, clock gate or macro, whose function the change may alter."""
    master = netlist.cells[instance]
    found = []
    for pin, net in sorted(netlist.pins[instance].items()):
        if netlist.library.direction(master, pin) == "output":
            continue
        if master.startswith(("DFF", "SDF")) and pin == "D":
            found.append((pin, net))
        elif master.startswith("ICG") and pin == "ENA":
            found.append((pin, net))
        elif master.startswith("fakeregfile") and pin not in ("rclk", "wclk"):
            found.append((pin, net))
    return found


class Design:
    """One netlist with its simulation, levels and fan-out."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.simulator = Simulator(netlist)
        self.state = {}
        for instance in netlist.cells:
            if instance.startswith(SPARE_PREFIX) or not netlist.library.has(netlist.cells[instance]):
                continue
            if netlist.is_state(instance):
                key = register_key(instance)
                if key in self.state:
                    fail(f"register name {key} is used twice in {netlist.path}")
                self.state[key] = instance

    def value(self, net):
        return self.simulator.value(net)

    def gate_of(self, net):
        """The combinational cell that drives a net, or None for ports, registers, macros and ties."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        instance = driver[0]
        master = self.netlist.cells[instance]
        if self.netlist.is_state(instance) or master.startswith(("TIEHI", "TIELO")):
            return None
        return instance


def clock_nets(design):
    """Nets of the clock trees, from the clock ports through buffers, inverters and clock gates."""
    netlist = design.netlist
    found = set()
    stack = [port for port in CLOCK_PORTS if port in netlist.driver]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.cells[instance]
            if master.startswith(("BUF", "INV", "CKINV", "HB")) or (master.startswith("ICG") and pin == "CLK"):
                for out_pin, out_net in netlist.pins[instance].items():
                    if netlist.library.direction(master, out_pin) == "output":
                        stack.append(out_net)
    return found


def clock_source(design, net):
    """The clock port that drives a clock pin, traced back through the tree, and whether a clock gate lies between."""
    netlist = design.netlist
    gated = None
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, gated
        instance, pin = driver
        if instance == "<port>":
            return pin, gated
        master = netlist.cells[instance]
        if master.startswith("ICG"):
            gated = instance
            net = netlist.pins[instance]["CLK"]
        elif master.startswith(("BUF", "HB", "CKBUF")):
            net = netlist.pins[instance]["A"]
        else:
            return None, gated
    return None, gated


class Index:
    """Start nets by value, without the excluded ones."""

    def __init__(self, table, excluded):
        self.table = table
        self.excluded = excluded

    def __contains__(self, value):
        return any(net not in self.excluded for _, net in self.table.get(value, ()))

    def __getitem__(self, value):
        for _, net in self.table.get(value, ()):
            if net not in self.excluded:
                return net
        raise KeyError(value)


class Planner:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        log(f"{len(self.library.cells)} cells from {len(args.liberty)} Liberty files")
        self.start = Design(Netlist(args.start, self.library))
        self.target = Design(Netlist(args.target, self.library))
        for design in (self.start, self.target):
            log(f"{design.netlist.path}: {len(design.netlist.cells)} cells, {len(design.state)} registers, "
                f"clock gates and macros")
        self.clock = clock_nets(self.start)
        self.cells = []       # new cells in the target's library cells
        self.cell_of = {}     # target net -> index of the new cell that drives it
        self.redrives = []    # start nets whose old driver is disconnected, with the new driver
        self.moves = []       # sink pins that leave their start net
        self.registers = []   # registers that the target adds
        self.old_values = {}  # value of a redriven net before the change, which its old driver keeps
        self.table = None     # start nets by value, built again after each round

    # Signatures of the start nets that may serve as cut points
    def index(self, excluded=()):
        if self.table is None:
            table = defaultdict(list)
            start = self.start
            for net, (instance, pin) in start.netlist.driver.items():
                if net in self.clock or net.startswith(("1'b", "1'h")):
                    continue
                if instance != "<port>" and instance.startswith(SPARE_PREFIX):
                    continue
                value = self.start_value(net)
                count = ones(value)
                if count < RARE or PATTERNS - count < RARE:
                    continue
                # Prefer a net that a logic cell drives over a copy behind a buffer, and that over an input port,
                # whose own net keeps its single input buffer
                master = start.netlist.cells.get(instance, "")
                rank = 2 if instance == "<port>" else 1 if master.startswith(("BUF", "HB")) else 0
                table[value].append((rank, net))
            for nets in table.values():
                nets.sort()
            self.table = table
        return Index(self.table, set(excluded))

    def start_value(self, net):
        return self.current.get(net, self.start.value(net)) if hasattr(self, "current") else self.start.value(net)

    # Changed sinks of the start against the target
    def differences(self):
        start, target = self.start, self.target
        changed = []
        for key, target_instance in sorted(target.state.items()):
            if key not in start.state:
                continue
            start_instance = start.state[key]
            for pin, net in sink_pins(target.netlist, target_instance):
                start_net = start.netlist.pins[start_instance].get(pin)
                if start_net is None:
                    changed.append(("cell", key, pin, net, None))
                elif self.start_value(start_net) != target.value(net):
                    changed.append(("cell", key, pin, net, start_net))
        for port in target.netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.args.ignore_port):
                continue
            if self.start_value(port) != target.value(port):
                changed.append(("port", port, None, port, port))
        return changed

    # Re-simulation of a start net's fan-out with the net held at a value
    def fanout(self, net):
        netlist = self.start.netlist
        nets = []
        seen = {net}
        stack = [net]
        sinks = []
        while stack:
            current = stack.pop()
            for instance, pin in netlist.loads.get(current, []):
                if instance.startswith(SPARE_PREFIX):
                    continue
                master = netlist.cells[instance]
                if netlist.is_state(instance) or not self.library.has(master):
                    sinks.append((instance, pin))
                    continue
                for out_pin, out_net in netlist.pins[instance].items():
                    if self.library.direction(master, out_pin) == "output" and out_net not in seen:
                        seen.add(out_net)
                        nets.append(out_net)
                        stack.append(out_net)
        ports = [port for port in netlist.outputs if port in seen]
        return nets, sinks, ports

    def resimulate(self, forced, nets):
        """Values of the nets behind forced start nets, {net: value}."""
        netlist = self.start.netlist
        level = self.level
        values = dict(forced)
        for current in sorted(nets, key=lambda item: level.get(item, 0)):
            if current in forced:
                continue
            instance, pin = netlist.driver[current]
            inputs = netlist.input_pins(instance)
            function = self.library.evaluator(netlist.cells[instance], pin)
            values[current] = function(*(values[input_net] if input_net in values else self.start_value(input_net)
                                         for _, input_net in inputs))
        return values

    def levels(self):
        netlist = self.start.netlist
        level = {}
        for net in self.start.simulator.order:
            instance, pin = netlist.driver[net]
            level[net] = 1 + max((level.get(input_net, 0) for _, input_net in netlist.input_pins(instance)), default=0)
        self.level = level

    # Target value of each start sink, for the comparison after a change
    def sink_targets(self):
        start, target = self.start, self.target
        wanted = {}
        for key, start_instance in start.state.items():
            if key not in target.state:
                continue
            target_instance = target.state[key]
            for pin, net in sink_pins(target.netlist, target_instance):
                wanted[(start_instance, pin)] = target.value(net)
        for port in start.netlist.outputs:
            if port in target.netlist.driver and not any(fnmatch.fnmatchcase(port, pattern)
                                                         for pattern in self.args.ignore_port):
                wanted[("<port>", port)] = target.value(port)
        return wanted

    # One start net, or copies of it, whose new function explains every changed sink behind it
    # Repair may have cloned a gate or built an inverted copy, so nets of equal or opposite value form one candidate.
    def rectify(self, changed):
        netlist = self.start.netlist
        wanted = self.sink_targets()
        changed_sinks = {(self.start.state[key], pin) if kind == "cell" else ("<port>", key)
                         for kind, key, pin, _, _ in changed if kind in ("cell", "port")}
        if not changed_sinks:
            return None

        # Changed sinks that each net reaches
        reach = defaultdict(int)
        bits = {sink: 1 << index for index, sink in enumerate(sorted(changed_sinks))}
        everything = (1 << len(bits)) - 1
        for net in sorted(self.level, key=lambda item: -self.level[item]):
            mask = bits.get(("<port>", net), 0)
            for instance, pin in netlist.loads.get(net, []):
                if (instance, pin) in bits:
                    mask |= bits[(instance, pin)]
                elif not netlist.is_state(instance) and self.library.has(netlist.cells[instance]):
                    master = netlist.cells[instance]
                    for out_pin, out_net in netlist.pins[instance].items():
                        if self.library.direction(master, out_pin) == "output":
                            mask |= reach.get(out_net, 0)
            if mask:
                reach[net] = mask

        # Classes of equal or opposite value, those that reach the most changed sinks first
        classes = defaultdict(list)
        for net, mask in reach.items():
            if net in self.clock:
                continue
            value = self.start_value(net)
            inverted = value & 1
            classes[value ^ (MASK if inverted else 0)].append((net, inverted))
        candidates = []
        for members in classes.values():
            if len(members) > self.args.max_copies:
                continue
            mask = 0
            for net, _ in members:
                mask |= reach[net]
            candidates.append((-ones(mask), -max(self.level.get(net, 0) for net, _ in members), members))
        candidates.sort(key=lambda item: item[:2])
        candidates = [members for _, _, members in candidates[:self.args.candidates]]
        log(f"{len(classes)} classes of start nets reach the {len(changed_sinks)} changed sinks, the first "
            f"{len(candidates)} tried")

        # Take the class whose new value removes the most mismatches, with a gate count as tie-break
        # A class that serves only some of the changed sinks is taken too, since a change can enter the logic at
        # several nets; its new value is learned where its own value decides every sink behind it.
        started = time.time()
        best = None
        for tried, members in enumerate(candidates):
            if time.time() - started > self.args.search_seconds:
                log(f"rectification search stopped after {tried} candidates and {self.args.search_seconds} s")
                break
            nets, sinks, ports = set(), set(), set()
            for net, _ in members:
                member_nets, member_sinks, member_ports = self.fanout(net)
                nets.update(member_nets)
                sinks.update(member_sinks)
                ports.update(member_ports)
            roots = [(net, inverted) for net, inverted in members if net not in nets]
            ends = [(instance, pin, netlist.pins[instance][pin]) for instance, pin in sinks if (instance, pin) in wanted]
            ends += [("<port>", port, port) for port in ports if ("<port>", port) in wanted]
            if not any((instance, pin) in changed_sinks for instance, pin, _ in ends):
                continue
            now = {end: (self.start_value(end[2]) ^ wanted[end[:2]]) & MASK for end in ends}
            before = sum(ones(wrong) for wrong in now.values())
            ok = [MASK, MASK]
            for value in (0, MASK):
                forced = {net: value ^ (MASK if inverted else 0) for net, inverted in members}
                values = self.resimulate(forced, nets)
                for instance, pin, end_net in ends:
                    have = values[end_net] if end_net in values else self.start_value(end_net)
                    ok[value & 1] &= ~(have ^ wanted[(instance, pin)]) & MASK
            decided = (ok[0] | ok[1]) & ~(ok[0] & ok[1]) & MASK
            if ones(decided) < self.args.least_care:
                continue
            need_zero = ok[0] & ~ok[1] & MASK
            need_one = ok[1] & ~ok[0] & MASK
            excluded = nets | {net for net, _ in members}
            realized = self.realize_care(need_zero, need_one, excluded, roots)
            if realized is None:
                continue
            cost, source = realized
            value = self.source_value(source, roots)
            forced = {net: value ^ (MASK if inverted else 0) for net, inverted in members}
            values = self.resimulate(forced, nets)
            after = sum(ones((values[end_net] if end_net in values else self.start_value(end_net))
                             ^ wanted[(instance, pin)]) for instance, pin, end_net in ends)
            gain = before - after
            if gain <= 0:
                continue
            cost *= len(roots)
            key = (-gain, cost)
            if best is None or key < best[0]:
                best = (key, roots, members, source, nets, cost)
                log(f"candidate {', '.join(net for net, _ in roots)}: {len(ends)} sinks behind it, mismatches "
                    f"{before} to {after}, new value from {source[0]} {source[1]}, {cost} new cells")
            if after == 0 and before == sum(ones(wrong) for wrong in self.mismatches(changed_sinks, wanted)):
                break
        if best is None:
            return None
        key, roots, members, source, nets, cost = best
        return cost, roots, members, source, nets, None, None

    def mismatches(self, sinks, wanted):
        netlist = self.start.netlist
        found = []
        for instance, pin in sinks:
            net = pin if instance == "<port>" else netlist.pins[instance][pin]
            found.append((self.start_value(net) ^ wanted[(instance, pin)]) & MASK)
        return found

    def source_value(self, source, roots):
        """Value of a realization that realize_care found, before any cell is built."""
        def plain_value(item):
            kind, net, invert = item
            value = self.start_value(net) if kind == "start" else self.target.value(net)
            return ~value & MASK if invert else value
        if source[0] == "gate":
            old = self.start_value(roots[0][0])
            other = plain_value(source[2])
            return {"and": old & other, "or": old | other, "xor": old ^ other}[source[1]]
        return plain_value(source + (False,))

    def realize_care(self, need_zero, need_one, excluded, roots):
        """The cheapest way to the wanted value wherever the sinks care: a start net, a copy of a target net's cone,
        or one gate on the old value and such a net."""
        start_values = {}
        for start_net, (driver, _) in self.start.netlist.driver.items():
            if start_net in excluded or start_net in self.clock or start_net.startswith(("1'b", "1'h")):
                continue
            if driver != "<port>" and driver.startswith(SPARE_PREFIX):
                continue
            start_values[start_net] = self.start_value(start_net)
        # A start net that agrees on a small care set can agree by chance, so it is taken only where the sinks care
        # on many patterns; a target net carries the changed function itself.
        trusted = ones(need_zero | need_one) >= self.args.least_start_care
        for start_net, value in start_values.items() if trusted else ():
            if value & need_zero == 0 and ~value & need_one == 0 and balanced(value, need_zero | need_one):
                return 1, ("start", start_net)
        index = self.index(excluded)

        def cheapest(zero, one, limit):
            """The start net or target cone that is 0 on zero and 1 on one, with its new cells."""
            for start_net, value in start_values.items() if ones(zero | one) >= self.args.least_start_care else ():
                if not balanced(value, zero | one):
                    continue
                if value & zero == 0 and ~value & one == 0:
                    return 0, ("start", start_net, False)
                if ~value & zero & MASK == 0 and value & one == 0:
                    return 0, ("start", start_net, True)
            found = None
            for target_net in self.target.netlist.driver:
                if target_net.startswith(("1'b", "1'h")):
                    continue
                value = self.target.value(target_net)
                if value & zero or ~value & one & MASK or not balanced(value, zero | one):
                    continue
                size = self.cone_size(target_net, index, limit=found[0] if found else limit)
                if size is not None and (found is None or size < found[0]):
                    found = (size, ("target", target_net, False))
            return found

        best = None
        single = cheapest(need_zero, need_one, self.args.max_cells)
        if single is not None:
            best = (max(single[0], 1), single[1][:2])

        # One gate on the old value, when every root is a plain net of one polarity
        if len(roots) == 1 and not roots[0][1]:
            old = self.start_value(roots[0][0])
            for gate in ("and", "or", "xor"):
                if gate == "and":
                    if need_one & ~old & MASK:
                        continue
                    zero, one = need_zero & old, need_one
                elif gate == "or":
                    if need_zero & old:
                        continue
                    zero, one = need_zero, need_one & ~old & MASK
                else:
                    zero, one = (need_zero & ~old & MASK) | (need_one & old), (need_one & ~old & MASK) | (need_zero & old)
                limit = (best[0] - 1) if best else self.args.max_cells
                found = cheapest(zero, one, limit)
                if found is not None and (best is None or found[0] + 1 < best[0]):
                    best = (found[0] + 1, ("gate", gate, found[1]))
        return best

    def cone_size(self, net, index, limit):
        """Cells that a copy of the net's cone takes, or None past the limit."""
        seen = set()
        stack = [(net, True)]
        while stack:
            current, root = stack.pop()
            if current in seen or (not root and self.target.value(current) in index):
                continue
            gate = self.target.gate_of(current)
            if gate is None:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            stack.extend((input_net, False) for _, input_net in self.target.netlist.input_pins(gate)
                         if not input_net.startswith(("1'b", "1'h")))
        return max(len(seen), 1)

    def source_ref(self, source, index):
        kind, item, invert = source[:3]
        ref = ("start", item) if kind == "start" else self.realize(item, index, root=True)
        return ("not", ref) if invert else ref

    def ref_value(self, ref, cache=None):
        cache = {} if cache is None else cache
        kind, item = ref
        if kind == "start":
            return self.start_value(item)
        if kind == "old":
            return self.old_values[item]
        if kind == "not":
            return ~self.ref_value(item, cache) & MASK
        if kind == "constant":
            return MASK if item else 0
        if kind == "register":
            instance = self.target.state[item]
            pins = self.target.netlist.pins[instance]
            return self.target.value(pins.get("QN") or pins["Q"])
        if item not in cache:
            cell = self.cells[item]
            if "op" in cell:
                left, right = (self.ref_value(cell["inputs"][name], cache) for name in ("A", "B"))
                cache[item] = {"and": left & right, "or": left | right, "xor": left ^ right}[cell["op"]]
            elif "table" in cell:
                values = [self.ref_value(ref, cache) for ref in cell["inputs"]]
                result = 0
                for row in range(1 << len(values)):
                    if cell["table"] >> row & 1:
                        term = MASK
                        for index, value in enumerate(values):
                            term &= value if row >> index & 1 else ~value & MASK
                        result |= term
                cache[item] = result
            else:
                names = self.library.inputs(cell["master"])
                function = self.library.evaluator(cell["master"], cell["pin"])
                cache[item] = function(*(self.ref_value(cell["inputs"][name], cache) for name in names))
        return cache[item]

    # Copy a target net's cone as new cells, cut at start nets of equal value
    def realize(self, net, index, root=False):
        target = self.target
        value = target.value(net)
        if not root and value in index:
            return ("start", index[value])
        if net in self.cell_of:
            return ("cell", self.cell_of[net])
        driver = target.netlist.driver.get(net)
        if driver is None:
            fail(f"target net {net} has no driver")
        instance, pin = driver
        if instance == "<port>":
            return ("start", self.port_net(net))
        if target.netlist.is_state(instance):
            key = register_key(instance)
            if key in self.start.state:
                start_net = self.start.netlist.pins[self.start.state[key]].get(pin)
                if start_net is None:
                    fail(f"{self.start.state[key]} has no net on {pin}")
                return ("start", start_net)
            if target.netlist.is_flop(instance):
                return ("register", key)
            fail(f"the target's {instance} is neither in the start nor a flop")
        master = target.netlist.cells[instance]
        if master.startswith(("TIEHI", "TIELO")):
            return ("constant", 1 if master.startswith("TIEHI") else 0)
        inputs = {}
        for input_pin, input_net in target.netlist.input_pins(instance):
            if input_net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                inputs[input_pin] = ("constant", 1 if input_net.endswith("1") else 0)
            else:
                inputs[input_pin] = self.realize(input_net, index)
        self.cells.append({"master": master, "pin": pin, "inputs": inputs, "from": instance})
        self.cell_of[net] = len(self.cells) - 1
        return ("cell", len(self.cells) - 1)

    def port_net(self, port):
        """An input port reaches the logic through its input buffer."""
        netlist = self.start.netlist
        buffers = [load for load, _ in netlist.loads.get(port, []) if netlist.cells[load].startswith("BUF")]
        if len(buffers) == 1:
            return netlist.pins[buffers[0]]["Y"]
        return port

    def run(self):
        self.current = {}
        self.start.value(self.start.netlist.outputs[0])
        for net in self.start.netlist.driver:
            if not net.startswith(("1'b", "1'h")):
                try:
                    self.start.value(net)
                except NetlistError:
                    pass
        self.levels()

        added = sorted(set(self.target.state) - set(self.start.state))
        gone = sorted(key for key in set(self.start.state) - set(self.target.state))
        log(f"{len(self.target.state)} registers, clock gates and macros in the target, {len(added)} new, "
            f"{len(gone)} gone")
        if added:
            log("new: " + ", ".join(self.target.state[key] for key in added))
        if gone:
            log("gone, left in place: " + ", ".join(self.start.state[key] for key in gone[:20]))
        for key in added:
            instance = self.target.state[key]
            if not self.target.netlist.is_flop(instance):
                fail(f"the target adds {instance}, which is not a flop; spares hold flops only")

        changed = self.differences()
        log(f"{len(changed)} sinks differ: " + ", ".join(f"{key}/{pin}" if pin else key
                                                        for _, key, pin, _, _ in changed[:30])
            + (" ..." if len(changed) > 30 else ""))

        # Fix what one start net and its copies can, in rounds
        rounds = 0
        while changed and rounds < self.args.rounds:
            rounds += 1
            found = self.rectify(changed)
            if found is None:
                log(f"round {rounds}: no start net explains the changed sinks")
                break
            cost, roots, members, source, fanout, _, _ = found
            index = self.index(fanout | {net for net, _ in members})
            if source[0] == "gate":
                (net, _), = roots
                self.old_values[net] = self.start_value(net)
                operand = self.source_ref(source[2], index)
                self.cells.append({"op": source[1], "inputs": {"A": ("old", net), "B": operand}})
                root = ("cell", len(self.cells) - 1)
            else:
                root = self.source_ref(source + (False,), index)
            value = self.ref_value(root)
            for net, inverted in roots:
                driver = self.start.netlist.driver[net]
                self.redrives.append({"net": net, "driver": list(driver), "root": root, "inverted": bool(inverted)})
                log(f"round {rounds}: {net} (driven by {driver[0]}/{driver[1]}) takes a new driver"
                    + (", inverted" if inverted else ""))
            forced = {net: value ^ (MASK if inverted else 0) for net, inverted in members}
            self.current.update(self.resimulate(forced, fanout))
            self.table = None
            changed = self.differences()
            log(f"round {rounds}: {cost} new cells, {len(changed)} sinks still differ")

        # Copy the cone of each sink that still differs
        index = self.index()
        for kind, key, pin, net, start_net in changed:
            root = self.realize(net, index, root=False)
            if kind == "cell":
                self.moves.append({"instance": self.start.state[key], "pin": pin, "from": start_net, "root": root})
            else:
                fail(f"output port {key} changed; its driver would have to change at the port")
        for key in added:
            instance = self.target.state[key]
            pins = self.target.netlist.pins[instance]
            clock, gate = clock_source(self.target, pins.get("CLK"))
            if clock not in CLOCK_PORTS:
                fail(f"the clock of the new register {instance} does not trace to {' or '.join(CLOCK_PORTS)}")
            if gate is not None:
                fail(f"the new register {instance} sits behind the clock gate {gate}; a spare flop is on the ungated tree")
            root = self.realize(pins["D"], index, root=False)
            outputs = {pin: net for pin, net in pins.items() if self.library.direction(self.target.netlist.cells[instance], pin) == "output"}
            self.registers.append({"key": key, "name": instance, "master": self.target.netlist.cells[instance],
                                   "clock": clock, "d": root, "outputs": outputs})
        self.check()

    # Prove the plan on the random values before it is written
    def check(self):
        cache = {}
        wrong = 0
        for move in self.moves:
            key = register_key(move["instance"])
            target_net = self.target.netlist.pins[self.target.state[key]][move["pin"]]
            if self.ref_value(move["root"], cache) != self.target.value(target_net):
                log(f"check: {move['instance']}/{move['pin']} differs from the target")
                wrong += 1
        for register in self.registers:
            if self.ref_value(register["d"], cache) != self.target.value(self.target.netlist.pins[register["name"]]["D"]):
                log(f"check: new register {register['name']} differs from the target")
                wrong += 1
        left = self.differences()
        moved = {(move["instance"], move["pin"]) for move in self.moves}
        for kind, key, pin, _, _ in left:
            if kind != "cell" or (self.start.state[key], pin) not in moved:
                log(f"check: {key}/{pin} still differs after the new drivers")
                wrong += 1
        if wrong:
            fail(f"{wrong} patched sinks differ from the target on random values")
        log("check: every patched sink equals the target on random values")

    # Write the new logic as a module for mapping, and the plan
    def write(self):
        args = self.args
        inputs = {}
        outputs = []
        internal = {}

        def operand(ref):
            kind, item = ref
            if kind == "constant":
                return "1'b1" if item else "1'b0"
            if kind == "cell":
                return internal.setdefault(item, f"n{item}")
            if kind == "not":
                return f"(~{operand(item)})"
            name = f"i{len(inputs)}"
            return inputs.setdefault((kind, item), name)

        lines = []
        for position, cell in enumerate(self.cells):
            if "op" in cell:
                symbol = {"and": "&", "or": "|", "xor": "^"}[cell["op"]]
                expression = f"{operand(cell['inputs']['A'])} {symbol} {operand(cell['inputs']['B'])}"
            elif "table" in cell:
                # A function of a few inputs by its truth table, as a sum of its rows
                names = [operand(ref) for ref in cell["inputs"]]
                terms = []
                for row in range(1 << len(names)):
                    if cell["table"] >> row & 1:
                        terms.append("(" + " & ".join(name if row >> index & 1 else f"~{name}"
                                                      for index, name in enumerate(names)) + ")")
                expression = " | ".join(terms) if terms else "1'b0"
            else:
                names = self.library.inputs(cell["master"])
                arguments = {name: operand(cell["inputs"][name]) for name in names}
                expression = translate(self.library.function_text(cell["master"], cell["pin"]),
                                       lambda name: arguments[name], zero="1'b0", one="1'b1", negate="~")
            lines.append(f"  assign {operand(('cell', position))} = {expression};")
        roots = []
        for item in self.redrives + self.moves + self.registers:
            ref = item["root"] if "root" in item else item["d"]
            # A redriven net always takes a new cell, a spare buffer where a start net has the wanted value
            if ref[0] == "cell" or "net" in item:
                name = f"o{len(outputs)}"
                outputs.append(name)
                invert = "~" if item.get("inverted") else ""
                lines.append(f"  assign {name} = {invert}{operand(ref)};")
                item["output"] = name
            roots.append(ref)
        os.makedirs(args.out, exist_ok=True)
        ports = sorted(inputs.values(), key=lambda name: int(name[1:])) + outputs
        with open(os.path.join(args.out, "cones.v"), "w") as handle:
            handle.write(f"// Generated by scripts/metal_eco_plan.py from {args.start} and {args.target}\n")
            handle.write(f"module eco_cones ({', '.join(ports)});\n")
            for name in sorted(inputs.values(), key=lambda name: int(name[1:])):
                handle.write(f"  input {name};\n")
            for name in outputs:
                handle.write(f"  output {name};\n")
            for name in sorted(internal.values(), key=lambda name: int(name[1:])):
                handle.write(f"  wire {name};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
        plan = {
            "start": args.start,
            "target": args.target,
            "inputs": {name: list(ref) for ref, name in inputs.items()},
            "outputs": outputs,
            "redrives": self.redrives,
            "moves": self.moves,
            "registers": self.registers,
            "target_cells": len(self.cells),
        }
        with open(os.path.join(args.out, "plan.json"), "w") as handle:
            json.dump(plan, handle, indent=1)
        log(f"{len(self.cells)} cells of the target's library in {len(outputs)} cones, {len(self.redrives)} nets "
            f"take a new driver, {len(self.moves)} sink pins move, {len(self.registers)} new registers; "
            f"written to {args.out}/cones.v and plan.json")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--target", required=True, help="netlist of the changed RTL")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports that layout drives otherwise")
    parser.add_argument("--out", required=True, help="folder for cones.v and plan.json")
    parser.add_argument("--rounds", type=int, default=8, help="classes of start nets that may take a new driver")
    parser.add_argument("--candidates", type=int, default=600, help="classes of start nets tried in each round")
    parser.add_argument("--search-seconds", type=float, default=300, help="time of each round's search")
    parser.add_argument("--max-cells", type=int, default=40, help="largest new cone that a round accepts")
    parser.add_argument("--max-copies", type=int, default=8, help="most copies of one start net that a round redrives")
    parser.add_argument("--least-start-care", type=int, default=1024,
                        help="fewest patterns of a care set on which a start net may stand for a new function")
    parser.add_argument("--least-care", type=int, default=16,
                        help="fewest patterns on which a class's own value must decide its sinks")
    args = parser.parse_args()
    started = time.time()
    try:
        planner = Planner(args)
        planner.run()
        planner.write()
    except NetlistError as error:
        fail(str(error))
    log(f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
