#!/usr/bin/env python3
"""Cells and nets that an ECO touched, by unit, for the run record."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict


def unit_of(name):
    name = name.replace("\\", "")
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


# Loads of each net and nets of each cell in a flat netlist
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    loads = defaultdict(list)
    outputs = {}
    cell_nets = {}
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "input", "output", "wire", "endmodule", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        nets = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s,]+)?\s*\)", connections):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            nets.append(net)
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                outputs[name] = outputs.get(name, []) + [net]
            else:
                loads[net].append(name)
        cell_nets[name] = nets
    return loads, outputs, cell_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the functional patch's plan (JSON)")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--changes", nargs="+", required=True, help="change lists of the ECO stages")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    loads, outputs, cell_nets = read_netlist(args.start)

    # A removed start cell belongs to the unit of the registers that it fed
    def fed_unit(name, seen=None):
        seen = seen if seen is not None else set()
        if name in seen:
            return None
        seen.add(name)
        own = unit_of(name)
        if own:
            return own
        for net in outputs.get(name, []):
            for load in loads.get(net, []):
                found = fed_unit(load, seen)
                if found:
                    return found
        return None

    new_unit = {cell["name"]: cell.get("unit") or "top" for cell in plan["cells"]}
    cells = Counter()
    nets = Counter()
    cell_unit = {}
    for path in args.changes:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                kind, name = words[0], words[1].replace("\\", "")
                if kind == "added":
                    unit = new_unit.get(name) or unit_of(name) or "timing repair"
                    if len(words) > 2 and words[2].startswith(("FILLER", "DECAP")):
                        unit = "fill"
                    cells[(unit, "added")] += 1
                    cell_unit[name] = unit
                elif kind == "removed":
                    unit = "fill" if len(words) > 2 and words[2] == "fill" else fed_unit(name) or "top"
                    cells[(unit, "removed")] += 1
                    cell_unit[name] = unit
                elif kind == "renamed":
                    cells[(unit_of(name) or "top", "renamed")] += 1
                elif kind == "rerouted":
                    if name.startswith(("clknet", "clk_")) or "clk" in name.split("_")[0]:
                        unit = "clock tree"
                    elif name.startswith("scan_en"):
                        unit = "scan enable tree"
                    else:
                        unit = None
                        for load in loads.get(name, []):
                            unit = unit_of(load) or cell_unit.get(load) or fed_unit(load)
                            if unit:
                                break
                        if unit is None:
                            unit = plan_net_unit(plan, name) or "top"
                    nets[unit] += 1
    units = sorted({unit for unit, _ in cells} | set(nets))
    print(f"{'unit':<20} {'added':>6} {'removed':>8} {'renamed':>8} {'nets':>6}")
    for unit in units:
        print(f"{unit:<20} {cells[(unit, 'added')]:>6} {cells[(unit, 'removed')]:>8} {cells[(unit, 'renamed')]:>8} "
              f"{nets[unit]:>6}")
    print(f"{'all':<20} {sum(v for (u, k), v in cells.items() if k == 'added'):>6} "
          f"{sum(v for (u, k), v in cells.items() if k == 'removed'):>8} "
          f"{sum(v for (u, k), v in cells.items() if k == 'renamed'):>8} {sum(nets.values()):>6}")
    return 0


def plan_net_unit(plan, net):
    for cell in plan["cells"]:
        for value in cell["pins"].values():
            if value and value[1] == net:
                return cell.get("unit")
    return None


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
