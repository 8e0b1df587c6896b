#!/usr/bin/env python3
"""Plan of a metal-only change that keeps the routed netlist's structure and changes only the patched signals.

The changed RTL is synthesized twice more with the project's settings, before and after the patch, with a keep on
each signal that the patch assigns anew. In those two netlists the kept signals are nets of their own, so the change
is where their functions differ. The routed netlist is searched for a net equal to each changed signal's old
function; that net takes a new driver, a copy of the changed signal's cone, and the logic behind it stays as routed.
A changed signal that the routed netlist does not hold as a net is followed forward to the first nets that it does
hold, which take the new function in turn. Cones are copied from the netlists after the patch and cut at routed
nets of equal function. Every equality that the plan rests on is proved by a satisfiability solver over the
registers, macros and ports, not taken from random values; random values only propose candidates. Register inputs
that still differ from the changed design on random values after the new drivers take copies of their own cones.
The stage then proves the whole result against the changed RTL before any wiring."""

import argparse
import json
import os
import sys
import time
from collections import defaultdict

from metal_eco_netlist import (MASK, PATTERNS, Library, Netlist, NetlistError, Simulator, ones, register_key)
from metal_eco_plan import CLOCK_PORTS, SPARE_PREFIX, Design, Planner, clock_nets, sink_pins
from metal_eco_sat import Miter, Prover, SatError

# Start nets of equal value tried for one net, best ranked first
CANDIDATES = 6


def log(text):
    print(f"metal_eco_kept_plan: {text}", flush=True)


def fail(text):
    print(f"metal_eco_kept_plan: FAIL: {text}", flush=True)
    sys.exit(1)


def canon(value):
    return value ^ MASK if value & 1 else value


def kept_name(net, names):
    """Whether a net is one bit of a kept signal: its last name part, without the index, is one of the names."""
    return net.split(".")[-1].split("[")[0] in names


class KeptPlanner:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        log(f"{len(self.library.cells)} cells from {len(args.liberty)} Liberty files")
        self.start = Design(Netlist(args.start, self.library))
        self.before = Design(Netlist(args.kept_start, self.library))
        self.after = Design(Netlist(args.kept_target, self.library))
        for design in (self.start, self.before, self.after):
            self.simulate(design)
            log(f"{design.netlist.path}: {len(design.netlist.cells)} cells, {len(design.state)} registers, "
                f"clock gates and macros")
        self.clock = clock_nets(self.start)
        self.prover = Prover(args.solver, args.work)
        self.proved = {}
        self.excluded = set()
        self.cells = []
        self.memo = {}
        self.redrives = []
        self.moves = []
        self.registers = []
        self.old_values = {}
        self.index()

    @staticmethod
    def simulate(design):
        for net in design.netlist.driver:
            if not net.startswith(("1'b", "1'h")):
                try:
                    design.value(net)
                except NetlistError:
                    pass

    # Start nets by value, each with the rank of its driver: a logic cell, a buffer, then a port
    def index(self):
        table = defaultdict(list)
        netlist = self.start.netlist
        for net, (instance, pin) in netlist.driver.items():
            if net in self.clock or net.startswith(("1'b", "1'h")):
                continue
            if instance != "<port>" and instance.startswith(SPARE_PREFIX):
                continue
            master = netlist.cells.get(instance, "")
            rank = 2 if instance == "<port>" else 1 if master.startswith(("BUF", "HB")) else 0
            table[canon(self.start.value(net))].append((rank, net))
        for nets in table.values():
            nets.sort()
        self.table = table

    def equal(self, design, net, start_net, inverted):
        """Proof that a net of a design equals a start net, or its complement."""
        key = (id(design), net, start_net, inverted)
        if key not in self.proved:
            miter = Miter()
            first = miter.literal(design.netlist, net)
            second = miter.literal(self.start.netlist, start_net)
            self.proved[key] = self.prover.differ(miter, first, -second if inverted else second) is None
        return self.proved[key]

    def find_start(self, design, net, excluded=None):
        """A start net proved equal to a design's net, or to its complement: (net, inverted), or None."""
        excluded = self.excluded if excluded is None else excluded
        value = design.value(net)
        tried = 0
        for _, start_net in self.table.get(canon(value), ()):
            if start_net in excluded:
                continue
            inverted = self.start.value(start_net) != value
            if tried >= CANDIDATES:
                break
            tried += 1
            if self.equal(design, net, start_net, inverted):
                return start_net, inverted
        return None

    def find_all_start(self, design, net):
        """Every start net proved equal to a design's net or its complement, of any rank."""
        value = design.value(net)
        found = []
        for _, start_net in self.table.get(canon(value), ())[:4 * CANDIDATES]:
            inverted = self.start.value(start_net) != value
            if self.equal(design, net, start_net, inverted):
                found.append((start_net, inverted))
        return found

    # The changed signals: kept nets of equal name whose functions differ before and after the patch
    def changed_signals(self):
        names = set(self.args.kept)
        before = {net for net in self.before.netlist.driver if kept_name(net, names)}
        after = {net for net in self.after.netlist.driver if kept_name(net, names)}
        if not before or not after:
            fail(f"no net of the kept signals {', '.join(sorted(names))} in the netlists before and after the patch")
        if before != after:
            fail("the kept nets differ before and after the patch: "
                 + ", ".join(sorted(before ^ after)[:10]))
        changed = []
        for net in sorted(before):
            miter = Miter()
            first = miter.literal(self.before.netlist, net)
            second = miter.literal(self.after.netlist, net)
            if self.prover.differ(miter, first, second) is not None:
                changed.append(net)
        log(f"{len(before)} kept nets, {len(changed)} of them changed: {', '.join(changed)}")
        return changed

    # Nets of the netlist before the patch that a changed signal reaches through logic
    def affected(self, changed):
        netlist = self.before.netlist
        found = set(changed)
        stack = list(changed)
        while stack:
            net = stack.pop()
            for instance, _ in netlist.loads.get(net, []):
                if netlist.is_state(instance) or not self.library.has(netlist.cells[instance]):
                    continue
                master = netlist.cells[instance]
                for pin, out in netlist.pins[instance].items():
                    if self.library.direction(master, pin) == "output" and out not in found:
                        found.add(out)
                        stack.append(out)
        return found

    # Start nets that take the new function: each changed signal's old net, or the first held nets behind it
    def redrive_points(self, changed):
        netlist = self.before.netlist
        points = []     # (before-netlist net, [(start net, inverted)])
        sinks = []      # (register key, pin, before-netlist net) reached with no start net on the way
        seen = set()
        stack = list(changed)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.find_all_start(self.before, net)
            # A copy behind a buffer follows its source, so only nets that no other found net drives are taken
            found = [item for item in found if not self.behind_any(item[0], {other for other, _ in found} - {item[0]})]
            if found:
                points.append((net, found))
                log(f"{net} is held as " + ", ".join(f"{'~' if inverted else ''}{start_net}"
                                                    for start_net, inverted in found))
                continue
            log(f"{net} is not held as a net; its loads are followed")
            for instance, pin in netlist.loads.get(net, []):
                master = netlist.cells[instance]
                if netlist.is_state(instance) or not self.library.has(master):
                    sinks.append((register_key(instance), pin, net))
                    continue
                for out_pin, out in netlist.pins[instance].items():
                    if self.library.direction(master, out_pin) == "output":
                        stack.append(out)
            if net in netlist.outputs:
                fail(f"{net} drives an output port, whose driver would have to change at the port")
        return points, sinks

    def behind_any(self, net, sources):
        """Whether a start net is driven from one of the sources through buffers and inverters."""
        netlist = self.start.netlist
        for _ in range(50):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return False
            master = netlist.cells[driver[0]]
            if not master.startswith(("BUF", "HB", "INV")):
                return False
            net = netlist.pins[driver[0]]["A"]
            if net in sources:
                return True
        return False

    def fanout(self, nets):
        """Start nets behind the given ones, which change once they take new drivers."""
        netlist = self.start.netlist
        found = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for instance, _ in netlist.loads.get(net, []):
                if netlist.is_state(instance) or not self.library.has(netlist.cells[instance]):
                    continue
                master = netlist.cells[instance]
                for pin, out in netlist.pins[instance].items():
                    if self.library.direction(master, pin) == "output" and out not in found:
                        found.add(out)
                        stack.append(out)
        return found

    # New logic, as cells of the library with references to start nets
    def realize(self, design, net, root=False):
        """A reference to the value of a net of the design after the patch; for the netlist before the patch, a net
        that a changed signal reaches is built anew, with the changed signals from the netlist after it."""
        key = (id(design), net, root)
        if key in self.memo:
            return self.memo[key]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return ("constant", 1 if net.endswith("1") else 0)
        if design is self.before and net in self.changed:
            reference = self.realize(self.after, net, root=True)
            self.memo[key] = reference
            return reference
        if not root:
            found = self.find_start(design, net) if (design is self.after or net not in self.reach) else None
            if found:
                start_net, inverted = found
                reference = ("not", ("start", start_net)) if inverted else ("start", start_net)
                self.memo[key] = reference
                return reference
        netlist = design.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} of {netlist.path} has no driver")
        instance, pin = driver
        if instance == "<port>" or netlist.is_state(instance) or netlist.cells[instance].startswith("TIE"):
            found = self.find_start(design, net, excluded=set())
            if not found:
                fail(f"{net} of {netlist.path}, a port, register or tie, has no equal in the start")
            start_net, inverted = found
            reference = ("not", ("start", start_net)) if inverted else ("start", start_net)
            self.memo[key] = reference
            return reference
        inputs = {}
        for input_pin, input_net in netlist.input_pins(instance):
            inputs[input_pin] = self.realize(design, input_net)
        self.cells.append({"master": netlist.cells[instance], "pin": pin, "inputs": inputs, "from": instance})
        reference = ("cell", len(self.cells) - 1)
        self.memo[key] = reference
        return reference

    def ref_value(self, ref, cache):
        return Planner.ref_value(self, ref, cache)

    def start_value(self, net):
        """A start net's value for the references of the new logic: the new value for a net that takes a new
        driver, since the new logic reads it after the change."""
        if net in getattr(self, "new_values", {}):
            return self.new_values[net]
        return self.start.value(net)

    def run(self):
        self.changed = set(self.changed_signals())
        if not self.changed:
            fail("the patch changes none of the kept signals")
        self.reach = self.affected(self.changed)
        # Values of the netlist before the patch with the changed signals as after it: the design after the patch,
        # with the structure before it
        self.patched = Simulator(self.before.netlist, held={net: self.after.value(net) for net in self.changed})
        points, sinks = self.redrive_points(sorted(self.changed))
        chosen = {}
        for net, found in points:
            for start_net, inverted in found:
                chosen.setdefault(start_net, (net, inverted))
        # Start nets that hold an old function of the changed logic apart from the nets already taken, in the cones
        # of register inputs that still differ, take the new function too, in rounds
        for round_number in range(1, self.args.rounds + 1):
            differing = self.differing(chosen, sinks)
            log(f"round {round_number}: {len(chosen)} start nets take a new driver, {len(differing)} register inputs "
                f"still differ")
            if not differing:
                break
            cone = self.fanin({start_net for _, _, start_net, _ in differing if start_net})
            excluded = self.fanout(set(chosen))
            added = 0
            for net in sorted(self.reach):
                value = self.before.value(net)
                for _, start_net in self.table.get(canon(value), ())[:4 * CANDIDATES]:
                    if start_net in excluded or start_net in chosen or start_net not in cone:
                        continue
                    inverted = self.start.value(start_net) != value
                    if self.equal(self.before, net, start_net, inverted):
                        chosen[start_net] = (net, inverted)
                        excluded |= self.fanout({start_net})
                        added += 1
            log(f"round {round_number}: {added} more start nets hold an old function of the changed logic")
            if not added:
                break
        # Only the first of a chain of copies takes a new driver
        kept = {start_net: item for start_net, item in chosen.items()
                if not self.behind_any(start_net, set(chosen) - {start_net})}
        self.excluded = self.fanout(set(kept))
        log(f"{len(kept)} start nets take a new driver, {len(self.excluded)} start nets behind them are not used "
            f"as inputs")
        # Functions of three nets first; the nets that they read then serve as helpers for functions of four
        # A net's old value is its old driver's output once the nets before it have their new values, and the other
        # new drivers' nets may serve as inputs with their new values, where they do not lie behind the net.
        self.kept = kept
        self.helpers = []
        waiting = []
        for start_net, (net, inverted) in sorted(kept.items()):
            driver = self.start.netlist.driver[start_net]
            small = self.small_function(start_net, inverted, net)
            if small is not None:
                self.redrives.append({"net": start_net, "driver": list(driver), "root": small, "inverted": False})
            else:
                waiting.append((start_net, net, inverted))
        for start_net, net, inverted in waiting:
            driver = self.start.netlist.driver[start_net]
            small = self.small_function(start_net, inverted, net, helpers=self.helpers)
            if small is not None:
                self.redrives.append({"net": start_net, "driver": list(driver), "root": small, "inverted": False})
                continue
            root = self.realize(self.before, net, root=True)
            self.redrives.append({"net": start_net, "driver": list(driver), "root": root, "inverted": bool(inverted)})
            log(f"{start_net} ({'~' if inverted else ''}{net}) takes a new driver, a copy of the cone")
        for key, pin, net in sinks:
            instance = self.start.state.get(key)
            if instance is None:
                fail(f"register {key} is not in the start")
            self.moves.append({"instance": instance, "pin": pin, "from": self.start.netlist.pins[instance].get(pin),
                               "root": self.realize(self.before, self.before.netlist.pins[self.before.state[key]][pin])})
        self.complete()
        log(f"{len(self.cells)} cells of the library, {len(self.redrives)} new drivers, {len(self.moves)} register "
            f"inputs moved; {self.prover.calls} proofs")

    # A new function of at most four nets, one of them the net's old value from its old driver
    # Where the change adds a term to a signal, its new value is mostly a small function of its old value and of
    # nets that its old cone already holds; that keeps the routed logic and takes a few spares. Candidates come
    # from random values and each is proved before it is taken.
    def small_function(self, start_net, inverted, net, helpers=None):
        want = self.patched.value(net) ^ (MASK if inverted else 0)
        others = {other: item for other, item in self.kept.items() if other != start_net}
        after = self.forced_values(others)
        behind = self.fanout({start_net})
        redriven = [other for other in sorted(others) if other not in behind]
        pool = self.pool(start_net) if helpers is None else \
            [other for other in helpers if other not in self.excluded] + redriven + \
            self.pool(start_net)[:self.args.triple_pool]
        items = [("old", start_net)] + [("start", other) for other in pool]
        values = {item: after.get(item[1], self.start.value(item[1])) for item in items}
        old = items[0]

        # Differences that the solver found for earlier candidates: the values of every item and of the net there
        found = []

        def table_of(chosen):
            """The truth table that agrees with the net on random values and on the differences found, or None."""
            table = 0
            seen = 0
            for row in range(1 << len(chosen)):
                rows = MASK
                for index, item in enumerate(chosen):
                    rows &= values[item] if row >> index & 1 else ~values[item] & MASK
                if not rows:
                    continue
                seen |= 1 << row
                hit = rows & want
                if hit == rows:
                    table |= 1 << row
                elif hit:
                    return None
            for point, point_want in found:
                row = sum(1 << index for index, item in enumerate(chosen) if point[item])
                if seen >> row & 1:
                    if bool(table >> row & 1) != point_want:
                        return None
                    continue
                seen |= 1 << row
                table |= (1 << row) if point_want else 0
            return table

        def searches():
            if helpers is not None:
                others = items[1:]
                for index, first in enumerate(others):
                    for second_index in range(index + 1, len(others)):
                        for third in others[second_index + 1:]:
                            yield (old, first, others[second_index], third)
                return
            for item in items:
                yield (item,)
            for index, first in enumerate(items):
                for second in items[index + 1:]:
                    yield (first, second)
            others = items[1:]
            for index, first in enumerate(others):
                for second in others[index + 1:]:
                    yield (old, first, second)
            limited = others[:self.args.triple_pool]
            for index, first in enumerate(limited):
                for second_index in range(index + 1, len(limited)):
                    for third in limited[second_index + 1:]:
                        yield (first, limited[second_index], third)

        # Each candidate is proved, and a difference that the solver finds sets its row of the table, until the
        # table either proves or contradicts the values seen
        tried = 0
        proved = None
        for chosen in searches():
            for _ in range((1 << len(chosen)) + 1):
                table = table_of(chosen)
                if table is None:
                    break
                tried += 1
                if tried > self.args.proofs_per_point:
                    break
                difference = self.prove_table(start_net, net, inverted, chosen, table)
                if difference is None:
                    proved = table
                    break
                point = {item: self.evaluate(self.start.netlist, item[1], difference, overrides=others)
                         for item in items}
                point_want = self.evaluate(self.before.netlist, net, difference, patched=True) != bool(inverted)
                row = sum(1 << index for index, item in enumerate(chosen) if point[item])
                if bool(table >> row & 1) == point_want:
                    fail(f"the solver's difference for {start_net} does not differ when the netlists are evaluated")
                found.append((point, point_want))
            if proved is not None or tried > self.args.proofs_per_point:
                break
        if proved is not None:
            table = proved
            self.old_values[start_net] = values[old]
            for kind, item in chosen:
                if kind == "start" and item not in self.helpers:
                    self.helpers.append(item)
            self.cells.append({"table": table, "inputs": [(kind, item) for kind, item in chosen],
                               "from": f"function of {len(chosen)} nets"})
            log(f"{start_net} ({'~' if inverted else ''}{net}) takes a new driver, a function of "
                + ", ".join(f"{kind} {item}" for kind, item in chosen) + f" (table {table:#x}), proved after "
                f"{tried} proofs")
            return ("cell", len(self.cells) - 1)
        log(f"{start_net}: no function of its old value and at most {2 if helpers is None else 3} more nets is "
            f"proved, {tried} tried")
        return None

    def pool(self, start_net):
        """Start nets of the old driver's cone, nearest first, that the new function may read."""
        netlist = self.start.netlist
        found = []
        seen = {start_net}
        frontier = [start_net]
        for _ in range(self.args.pool_depth):
            following = []
            for net in frontier:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "<port>" or netlist.is_state(driver[0]):
                    continue
                if not self.library.has(netlist.cells[driver[0]]):
                    continue
                for _, input_net in netlist.input_pins(driver[0]):
                    if input_net in seen or input_net is None or input_net.startswith(("1'b", "1'h")):
                        continue
                    seen.add(input_net)
                    following.append(input_net)
                    if input_net not in self.excluded and input_net not in self.clock:
                        found.append(input_net)
            frontier = following
        # One net of each value, so that copies behind buffers do not crowd the pool
        unique = {}
        for net in found:
            unique.setdefault(canon(self.start.value(net)), net)
        return list(unique.values())[:self.args.pool]

    def prove_table(self, start_net, net, inverted, chosen, table):
        """Proof that the function of the chosen start nets, the old value among them, is the net's new value, where
        the other nets that take new drivers hold their new values."""
        miter = Miter()
        before, after = self.before.netlist, self.after.netlist
        for changed in self.changed:
            miter.nets[(id(before), changed)] = miter.literal(after, changed)
        for other, (other_net, other_inverted) in self.kept.items():
            if other != start_net:
                literal = miter.literal(before, other_net)
                miter.nets[(id(self.start.netlist), other)] = -literal if other_inverted else literal
        wanted = miter.literal(before, net)
        wanted = -wanted if inverted else wanted
        literals = [miter.literal(self.start.netlist, item) for _, item in chosen]
        output = miter.new()
        for row in range(1 << len(literals)):
            clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
            clause.append(output if table >> row & 1 else -output)
            miter.clauses.append(clause)
        return self.prover.differ(miter, output, wanted)

    def evaluate(self, netlist, net, leaves, patched=False, overrides=None):
        """A net's value where the leaves take the given values; with patched, the netlist before the patch reads the
        changed signals from the netlist after it; overrides gives start nets that take the new value of a net
        before the patch, {start net: (net, inverted)}."""
        memo = {}
        if overrides:
            for other, (other_net, other_inverted) in overrides.items():
                memo[(id(self.start.netlist), other)] = \
                    self.evaluate(self.before.netlist, other_net, leaves, patched=True) != bool(other_inverted)

        def leaf(current):
            if current in ("1'b0", "1'h0"):
                return False
            if current in ("1'b1", "1'h1"):
                return True
            instance, pin = source.driver[current]
            if instance == "<port>":
                return leaves.get("port:" + pin, False)
            master = source.cells[instance]
            if master.startswith(("DFF", "SDF")):
                value = leaves.get("flop:" + register_key(instance), False)
                return not value if pin.startswith("QN") else value
            if source.is_state(instance):
                return leaves.get(f"out:{instance}/{pin}", False)
            if master.startswith("TIEHI"):
                return True
            if master.startswith("TIELO"):
                return False
            return None

        source = netlist
        stack = [(netlist, net)]
        while stack:
            source, current = stack[-1]
            key = (id(source), current)
            if key in memo:
                stack.pop()
                continue
            if patched and source is self.before.netlist and current in self.changed:
                target = (self.after.netlist, current)
                if (id(target[0]), current) in memo:
                    memo[key] = memo[(id(target[0]), current)]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            value = leaf(current)
            if value is not None:
                memo[key] = value
                stack.pop()
                continue
            instance, pin = source.driver[current]
            inputs = [input_net for _, input_net in source.input_pins(instance)]
            missing = [(source, input_net) for input_net in inputs if (id(source), input_net) not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.library.evaluator(source.cells[instance], pin)
            memo[key] = bool(function(*(1 if memo[(id(source), input_net)] else 0 for input_net in inputs)) & 1)
            stack.pop()
        return memo[(id(netlist), net)]

    def fanin(self, nets):
        """Start nets in the logic cones of the given ones."""
        netlist = self.start.netlist
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>" or netlist.is_state(driver[0]):
                continue
            if not self.library.has(netlist.cells[driver[0]]):
                continue
            stack.extend(input_net for _, input_net in netlist.input_pins(driver[0]) if input_net)
        return found

    def forced_values(self, chosen):
        """Start values once the chosen nets take the new function, on random values."""
        netlist = self.start.netlist
        forced = {start_net: (~self.patched.value(net) & MASK if inverted else self.patched.value(net))
                  for start_net, (net, inverted) in chosen.items()}
        behind = self.fanout(set(forced))
        values = dict(forced)
        for net in self.start.simulator.order:
            if net in forced or net not in behind:
                continue
            instance, pin = netlist.driver[net]
            function = self.library.evaluator(netlist.cells[instance], pin)
            values[net] = function(*(values.get(input_net, self.start.value(input_net))
                                     for _, input_net in netlist.input_pins(instance)))
        return values

    def differing(self, chosen, sinks):
        """Register inputs of the start that differ from the design after the patch, once the chosen nets take the
        new function: (instance, pin, start net, net after the patch)."""
        values = self.forced_values(chosen)
        moved = {(self.start.state.get(key), pin) for key, pin, _ in sinks}
        found = []
        for key, after_instance in sorted(self.after.state.items()):
            start_instance = self.start.state.get(key)
            if start_instance is None:
                fail(f"register {key} of the changed design is not in the start; this plan adds no register")
            for pin, after_net in sink_pins(self.after.netlist, after_instance):
                if (start_instance, pin) in moved:
                    continue
                start_net = self.start.netlist.pins[start_instance].get(pin)
                have = values.get(start_net, self.start.value(start_net)) if start_net else None
                if have != self.after.value(after_net):
                    found.append((start_instance, pin, start_net, after_net))
        return found

    # Register inputs that still differ from the design after the patch, on random values, take their own cones
    def complete(self):
        cache = {}
        forced = {}
        self.new_values = {start_net: (~self.patched.value(net) & MASK if inverted else self.patched.value(net))
                           for start_net, (net, inverted) in getattr(self, "kept", {}).items()}
        for item in self.redrives:
            value = self.ref_value(item["root"], cache)
            forced[item["net"]] = ~value & MASK if item["inverted"] else value
            if item["net"] in self.new_values and forced[item["net"]] != self.new_values[item["net"]]:
                fail(f"the new driver of {item['net']} differs from its new function on random values")
        netlist = self.start.netlist
        values = dict(forced)
        for net in self.start.simulator.order:
            if net in forced or net not in self.excluded:
                continue
            instance, pin = netlist.driver[net]
            function = self.library.evaluator(netlist.cells[instance], pin)
            values[net] = function(*(values.get(input_net, self.start.value(input_net))
                                     for _, input_net in netlist.input_pins(instance)))
        moved = {(item["instance"], item["pin"]) for item in self.moves}
        differing = []
        for key, after_instance in sorted(self.after.state.items()):
            start_instance = self.start.state.get(key)
            if start_instance is None:
                fail(f"register {key} of the changed design is not in the start; this plan adds no register")
            for pin, after_net in sink_pins(self.after.netlist, after_instance):
                start_net = self.start.netlist.pins[start_instance].get(pin)
                if (start_instance, pin) in moved:
                    move = next(item for item in self.moves if (item["instance"], item["pin"]) == (start_instance, pin))
                    have = self.ref_value(move["root"], cache)
                else:
                    have = values.get(start_net, self.start.value(start_net)) if start_net else None
                if have != self.after.value(after_net):
                    differing.append((start_instance, pin, start_net, after_net))
        for port in self.after.netlist.outputs:
            if port.startswith("scan_out"):
                continue
            if values.get(port, self.start.value(port)) != self.after.value(port):
                fail(f"output port {port} differs after the new drivers")
        log(f"{len(differing)} register inputs differ from the changed design after the new drivers")
        for start_instance, pin, start_net, after_net in differing:
            self.moves.append({"instance": start_instance, "pin": pin, "from": start_net,
                               "root": self.realize(self.after, after_net, root=True)})
            log(f"  {start_instance}/{pin} takes a copy of its cone")
        cache = {}
        for move in self.moves:
            key = register_key(move["instance"])
            after_net = self.after.netlist.pins[self.after.state[key]][move["pin"]]
            if self.ref_value(move["root"], cache) != self.after.value(after_net):
                fail(f"{move['instance']}/{move['pin']} differs from the changed design after its move")

    def write(self):
        Planner.write(self)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--target", required=True, help="netlist of the changed RTL, named in the plan")
    parser.add_argument("--kept-start", required=True, help="netlist of the RTL before the patch, signals kept")
    parser.add_argument("--kept-target", required=True, help="netlist of the RTL after the patch, signals kept")
    parser.add_argument("--kept", nargs="+", required=True, help="names of the kept signals")
    parser.add_argument("--solver", nargs="+", required=True, help="command of a DIMACS solver, before the file")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports that layout drives otherwise")
    parser.add_argument("--rounds", type=int, default=4, help="rounds that look for more start nets to redrive")
    parser.add_argument("--pool", type=int, default=150, help="nets of the old cone that a new function may read")
    parser.add_argument("--pool-depth", type=int, default=8, help="levels of the old cone searched for them")
    parser.add_argument("--triple-pool", type=int, default=40,
                        help="nets among which functions of three without the old value are tried")
    parser.add_argument("--proofs-per-point", type=int, default=200, help="proofs of candidate functions at most")
    parser.add_argument("--out", required=True, help="folder for cones.v and plan.json")
    args = parser.parse_args()
    started = time.time()
    try:
        planner = KeptPlanner(args)
        planner.run()
        planner.write()
    except (NetlistError, SatError) as error:
        fail(str(error))
    log(f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
