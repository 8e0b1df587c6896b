"""Proofs that two nets of flat netlists are equal, as satisfiability problems for an external solver.

Registers, macros, clock gates and ports are free variables named as the simulation names them, so that a register's
output is one variable in every netlist that holds it. A cone is written as clauses gate by gate from the cells'
truth tables, and the miter asks for a difference. The solver reads DIMACS and answers as solvers of the yearly
competition do: exit 10 with a 'v' solution, 20 where there is none. Any other answer stops the caller: a proof
that did not end is no proof."""

import os
import subprocess
import tempfile

from metal_eco_netlist import FLOP_PREFIXES, STATE_PREFIXES, NetlistError, register_key

CONSTANTS = {"1'b0": False, "1'h0": False, "1'b1": True, "1'h1": True}


class SatError(Exception):
    pass


class Miter:
    """Clauses of the cones of nets from several netlists, on shared leaves."""

    def __init__(self):
        self.count = 1            # variable 1 is the constant true
        self.clauses = [[1]]
        self.leaves = {}          # leaf key -> variable
        self.nets = {}            # (netlist id, net) -> literal
        self.tables = {}

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    def leaf_literal(self, netlist, net):
        """The literal of a leaf net, or None for a net that a gate drives."""
        if net in CONSTANTS:
            return 1 if CONSTANTS[net] else -1
        if net not in netlist.driver:
            raise NetlistError(f"net {net} has no driver in {netlist.path}")
        instance, pin = netlist.driver[net]
        if instance == "<port>":
            return self.leaf("port:" + pin)
        master = netlist.cells[instance]
        if master.startswith(FLOP_PREFIXES):
            variable = self.leaf("flop:" + register_key(instance))
            return -variable if pin.startswith("QN") else variable
        if master.startswith(STATE_PREFIXES):
            return self.leaf(f"out:{instance}/{pin}")
        if master.startswith("TIEHI"):
            return 1
        if master.startswith("TIELO"):
            return -1
        return None

    def table(self, library, master, pin):
        """Rows (inputs as a bit mask, output) of a cell's truth table."""
        key = (master, pin)
        if key not in self.tables:
            names = library.inputs(master)
            width = len(names)
            if width > 12:
                raise SatError(f"{master} has {width} inputs, too many for a truth table")
            rows = 1 << width
            full = (1 << rows) - 1
            arguments = []
            for index in range(width):
                value = 0
                for row in range(rows):
                    if row >> index & 1:
                        value |= 1 << row
                arguments.append(value)
            result = library.evaluator(master, pin)(*arguments) & full
            self.tables[key] = [(row, bool(result >> row & 1)) for row in range(rows)]
        return self.tables[key]

    def literal(self, netlist, net):
        """The literal of a net, with the clauses of its cone added once."""
        tag = id(netlist)
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.nets:
                stack.pop()
                continue
            leaf = self.leaf_literal(netlist, current)
            if leaf is not None:
                self.nets[(tag, current)] = leaf
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            inputs = netlist.input_pins(instance)
            if any(input_net is None for _, input_net in inputs):
                raise NetlistError(f"{instance} has an open input in {netlist.path}")
            missing = [input_net for _, input_net in inputs if (tag, input_net) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            literals = [self.nets[(tag, input_net)] for _, input_net in inputs]
            output = self.new()
            for row, value in self.table(netlist.library, netlist.cells[instance], pin):
                clause = [-literal if row >> index & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if value else -output)
                self.clauses.append(clause)
            self.nets[(tag, current)] = output
            stack.pop()
        return self.nets[(tag, net)]

    def gate(self, kind, literals):
        """A new variable for the AND, OR or XOR of literals."""
        output = self.new()
        if kind == "and":
            for literal in literals:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in literals])
        elif kind == "or":
            for literal in literals:
                self.clauses.append([output, -literal])
            self.clauses.append([-output] + list(literals))
        elif kind == "xor":
            first, second = literals
            self.clauses += [[-output, first, second], [-output, -first, -second],
                             [output, -first, second], [output, first, -second]]
        else:
            raise SatError(f"no gate {kind}")
        return output


class Prover:
    """Equality of two literals under any values of the leaves, by an external solver."""

    def __init__(self, command, work):
        if not command:
            raise SatError("no solver command")
        self.command = command
        self.work = work
        self.calls = 0
        os.makedirs(work, exist_ok=True)

    def differ(self, miter, first, second):
        """None where the two literals are equal always, else the leaf values of a difference."""
        clauses = miter.clauses + [[first, second], [-first, -second]]
        return self.solve(miter, clauses)

    def solve(self, miter, clauses):
        self.calls += 1
        handle, path = tempfile.mkstemp(suffix=".cnf", dir=self.work)
        with os.fdopen(handle, "w") as out:
            out.write(f"p cnf {miter.count} {len(clauses)}\n")
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        proof = path[:-4] + ".lrat"
        try:
            result = subprocess.run(self.command + [path, proof], capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise SatError(f"the solver did not end within 600 s on {path}")
        finally:
            for name in (proof,):
                if os.path.exists(name):
                    os.remove(name)
        if result.returncode == 20:
            os.remove(path)
            return None
        if result.returncode != 10:
            raise SatError(f"the solver ended with exit {result.returncode} on {path}: {result.stderr[-300:]}")
        os.remove(path)
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(word) for word in line.split()[1:] if word != "0")
        if not values:
            raise SatError("the solver found a solution but printed no values")
        return {key: variable in values for key, variable in miter.leaves.items()}
