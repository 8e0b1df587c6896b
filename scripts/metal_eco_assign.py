#!/usr/bin/env python3
"""Spare cells for the mapped cones, and the connection changes that take them."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from metal_eco_netlist import Library, Netlist, NetlistError, register_key

SPARE = re.compile(r"^spare_(c\d+)_(nand2|nor2|aoi21|oai21|aoi22|xor2|inv|buf|tielo|tiehi|flop)_(\d+)$")
KIND_OF_MASTER = {"NAND2x1": "nand2", "NOR2x1": "nor2", "AOI21x1": "aoi21", "OAI21x1": "oai21", "AOI22x1": "aoi22",
                  "XOR2x1": "xor2", "INVx2": "inv", "BUFx4f": "buf"}
CLOCK_PORTS = ("clk_core", "hclk")


def log(text):
    print(f"metal_eco_assign: {text}", flush=True)


def fail(text):
    print(f"metal_eco_assign: FAIL: {text}", flush=True)
    sys.exit(1)


def def_name(name):
    return name.replace("\\", "")


def read_places(path):
    """Lower-left corners of the components and places of the pins, in DEF units."""
    places = {}
    units = 1000
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[def_name(words[1])] = (int(match.group(1)), int(match.group(2)))
            elif section == "pins":
                if line.lstrip().startswith("- "):
                    pin = def_name(line.split()[1])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places["<port>/" + pin] = (int(match.group(1)), int(match.group(2)))
    return places, units


class Assigner:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        self.start = Netlist(args.start, self.library)
        self.mapped = Netlist(args.mapped, self.library)
        with open(args.plan) as handle:
            self.plan = json.load(handle)
        self.places, self.units = read_places(args.def_file)
        self.prefix = args.prefix
        self.connections = []
        self.renames = []
        self.taken = []
        self.new_nets = []
        self.cluster_load = Counter()

    # Spares of the start layout that are still free
    def free_spares(self):
        start = self.start
        ties = {}
        for instance, master in start.cells.items():
            match = SPARE.match(instance)
            if match and match.group(2) in ("tielo", "tiehi"):
                for pin, net in start.pins[instance].items():
                    if self.library.direction(master, pin) == "output":
                        ties[net] = (match.group(1), match.group(2))
        free = defaultdict(list)
        counts = Counter()
        for instance, master in start.cells.items():
            match = SPARE.match(instance)
            if not match or match.group(2) in ("tielo", "tiehi"):
                continue
            cluster, kind, _ = match.groups()
            counts[kind] += 1
            if instance not in self.places:
                fail(f"{instance} has no place in {self.args.def_file}")
            pins = start.pins[instance]
            outputs = [pin for pin in self.library.cells[master] if self.library.direction(master, pin) == "output"]
            if kind == "flop":
                if ties.get(pins.get("D"), (None,))[0] != cluster:
                    continue
                clock = self.clock_of(pins.get("CLK"))
                free[("flop", clock)].append(instance)
                continue
            if any(pins.get(pin) for pin in outputs):
                continue
            if any(ties.get(pins.get(pin), (None,))[0] != cluster for pin in self.library.inputs(master)):
                continue
            free[kind].append(instance)
        self.ties = ties
        self.cluster_tie = {(cluster, kind): net for net, (cluster, kind) in ties.items()}
        log("spares in the start: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
        log("free: " + ", ".join(f"{kind if isinstance(kind, str) else kind[0] + ' on ' + str(kind[1])} "
                                 f"{len(items)}" for kind, items in sorted(free.items(), key=str)))
        return free

    def clock_of(self, net):
        for _ in range(200):
            driver = self.start.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "<port>":
                return pin if pin in CLOCK_PORTS else None
            master = self.start.cells[instance]
            if master.startswith(("BUF", "HB", "CKBUF")):
                net = self.start.pins[instance]["A"]
            else:
                return None
        return None

    def place_of_net(self, net):
        """Where a start net begins: its driver's place."""
        driver = self.start.driver.get(net)
        if driver is None:
            fail(f"start net {net} has no driver")
        instance, pin = driver
        key = "<port>/" + pin if instance == "<port>" else instance
        if key not in self.places:
            fail(f"{key} has no place")
        return self.places[key]

    # Each spare already taken in a cluster counts as some distance more, so that the new branches of a large
    # change spread over several clusters and do not crowd the tracks around one
    def nearest(self, candidates, point):
        def cost(instance):
            cluster = SPARE.match(instance).group(1)
            return (abs(self.places[instance][0] - point[0]) + abs(self.places[instance][1] - point[1])
                    + self.args.cluster_penalty * self.units * self.cluster_load[cluster], instance)
        chosen = min(candidates, key=cost)
        self.cluster_load[SPARE.match(chosen).group(1)] += 1
        return chosen

    def run(self):
        free = self.free_spares()
        plan = self.plan
        mapped = self.mapped

        # Names of the cone ports in the layout
        net_of = {}
        fixed_place = {}
        register_spare = {}

        # New registers take the nearest free spare flop of their clock, near the start nets of their cone
        for register in plan["registers"]:
            points = [self.place_of_net(item) for name, (kind, item) in plan["inputs"].items() if kind == "start"]
            if register["d"][0] == "start":
                points.append(self.place_of_net(register["d"][1]))
            point = (sum(x for x, _ in points) // max(len(points), 1), sum(y for _, y in points) // max(len(points), 1))
            choices = free.get(("flop", register["clock"]), [])
            if not choices:
                fail(f"no free spare flop on {register['clock']} for {register['name']}")
            spare = self.nearest(choices, point)
            choices.remove(spare)
            register_spare[register["key"]] = spare
            self.taken.append((spare, "flop"))
            self.renames.append((spare, register["name"]))
            log(f"{register['name']} takes {spare} on {register['clock']}")

        for name, (kind, item) in plan["inputs"].items():
            if kind == "start":
                net_of[name] = item
                fixed_place[name] = self.place_of_net(item)
            elif kind == "old":
                net_of[name] = f"{self.prefix}old_{len(self.new_nets)}"
                self.new_nets.append(net_of[name])
                fixed_place[name] = self.place_of_net(item)
            elif kind == "register":
                spare = register_spare[item]
                net_of[name] = self.start.pins[spare]["QN"]
                fixed_place[name] = self.places[spare]
            else:
                fail(f"cone input {name} is {kind}, which has no net in the layout")

        # Outputs: the redriven net, a new net to a moved sink, or a new register's data
        for item in plan["redrives"]:
            net_of[item["output"]] = item["net"]
            fixed_place[item["output"]] = self.place_of_net(item["net"])
        for item in plan["moves"]:
            if "output" in item:
                net_of[item["output"]] = f"{self.prefix}n{len(self.new_nets)}"
                self.new_nets.append(net_of[item["output"]])
                fixed_place[item["output"]] = self.places[item["instance"]]
        for register in plan["registers"]:
            if "output" in register:
                net_of[register["output"]] = f"{self.prefix}n{len(self.new_nets)}"
                self.new_nets.append(net_of[register["output"]])
                fixed_place[register["output"]] = self.places[register_spare[register["key"]]]

        # Internal nets of the mapped cones
        gates = sorted(mapped.cells)
        for gate in gates:
            master = mapped.cells[gate]
            if master.split("_ASAP7")[0] not in KIND_OF_MASTER:
                fail(f"mapped cell {gate} is {master}, not a spare type")
            for pin, net in mapped.pins[gate].items():
                if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    fail(f"mapped cell {gate} has a constant on {pin}; the cones are expected without constants")
                if net not in net_of and net not in mapped.inputs and net not in mapped.outputs:
                    net_of[net] = f"{self.prefix}n{len(self.new_nets)}"
                    self.new_nets.append(net_of[net])
        for port in mapped.inputs + mapped.outputs:
            if port not in net_of:
                fail(f"cone port {port} has no net in the plan")

        # Take the nearest free spare of each gate's type, the gate with the most placed neighbours first
        placed = dict(fixed_place)
        spare_of = {}
        waiting = list(gates)
        while waiting:
            best = None
            for gate in waiting:
                points = [placed[net] for net in mapped.pins[gate].values() if net in placed]
                if best is None or len(points) > len(best[1]):
                    best = (gate, points)
            gate, points = best
            if not points:
                fail(f"mapped cell {gate} has no placed neighbour")
            point = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            kind = KIND_OF_MASTER[mapped.cells[gate].split("_ASAP7")[0]]
            if not free.get(kind):
                fail(f"no free spare {kind} is left for {gate}")
            spare = self.nearest(free[kind], point)
            free[kind].remove(spare)
            spare_of[gate] = spare
            self.taken.append((spare, kind))
            for pin, net in mapped.pins[gate].items():
                if self.library.direction(mapped.cells[gate], pin) == "output":
                    placed[net] = self.places[spare]
            waiting.remove(gate)
            distance = (abs(self.places[spare][0] - point[0]) + abs(self.places[spare][1] - point[1])) / self.units
            log(f"{gate} ({kind}) takes {spare}, {distance:.1f} um from its neighbours' mean")

        # Connection changes
        for gate, spare in spare_of.items():
            for pin, net in mapped.pins[gate].items():
                self.connect(spare, pin, self.start.pins[spare].get(pin), net_of[net])
        for item in plan["redrives"]:
            instance, pin = item["driver"]
            old_net = None
            for name, (kind, net) in plan["inputs"].items():
                if kind == "old" and net == item["net"]:
                    old_net = net_of[name]
            self.connect(instance, pin, item["net"], old_net)
        for item in plan["moves"]:
            self.connect(item["instance"], item["pin"], item["from"], self.root_net(item, net_of, register_spare))
        for register in plan["registers"]:
            spare = register_spare[register["key"]]
            self.connect(spare, "D", self.start.pins[spare]["D"], self.root_net(register, net_of, register_spare))
        self.spare_of = spare_of
        self.buffer_long_branches(free)

    def pin_place(self, instance, pin):
        key = "<port>/" + pin if instance == "<port>" else instance
        if key not in self.places:
            fail(f"{key} has no place")
        return self.places[key]

    # A spare buffer ahead of each long new branch
    # A new branch adds its wire to the load of the net's driver, which may be a cell of the smallest drive, and the
    # stage cannot resize a cell. Where new sink pins lie farther than the bound from every pin that the net keeps
    # (its driver and the sinks that stay, or a new net's driver), the nearest free spare buffer to the closest
    # kept pin takes them, so that the driver sees only the short wire to the buffer.
    def buffer_long_branches(self, free):
        bound = self.args.buffer_distance * self.units
        joined = defaultdict(list)
        for item in self.connections:
            if item["to"] and self.library.direction(self.start.cells[item["instance"]], item["pin"]) != "output":
                joined[item["to"]].append(item)
        leaving = {(item["instance"], item["pin"]) for item in self.connections if item["from"]}
        drivers = {item["to"]: (item["instance"], item["pin"]) for item in self.connections
                   if item["to"] and self.library.direction(self.start.cells[item["instance"]], item["pin"]) == "output"}
        for net, items in sorted(joined.items()):
            anchors = []
            if net in drivers:
                anchors.append(self.pin_place(*drivers[net]))
            elif net in self.start.driver:
                anchors.append(self.pin_place(*self.start.driver[net]))
                anchors += [self.pin_place(instance, pin) for instance, pin in self.start.loads.get(net, [])
                            if (instance, pin) not in leaving]
            if not anchors:
                fail(f"net {net} has neither a driver nor a kept pin")

            def reach(item):
                place = self.pin_place(item["instance"], item["pin"])
                return min(abs(place[0] - x) + abs(place[1] - y) for x, y in anchors)
            far = [item for item in items if reach(item) > bound]
            if not far:
                continue
            centre = (sum(self.pin_place(item["instance"], item["pin"])[0] for item in far) // len(far),
                      sum(self.pin_place(item["instance"], item["pin"])[1] for item in far) // len(far))
            anchor = min(anchors, key=lambda place: abs(place[0] - centre[0]) + abs(place[1] - centre[1]))
            if not free.get("buf"):
                fail(f"no free spare buffer is left for the long branch of {net}")
            spare = self.nearest(free["buf"], anchor)
            free["buf"].remove(spare)
            self.taken.append((spare, "buf"))
            branch = f"{self.prefix}n{len(self.new_nets)}"
            self.new_nets.append(branch)
            master = self.start.cells[spare]
            inputs = self.library.inputs(master)
            outputs = [pin for pin in self.library.cells[master] if self.library.direction(master, pin) == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                fail(f"spare buffer {spare} ({master}) has not one input and one output")
            self.connect(spare, inputs[0], self.start.pins[spare].get(inputs[0]), net)
            self.connect(spare, outputs[0], self.start.pins[spare].get(outputs[0]), branch)
            for item in far:
                item["to"] = branch
            distance = max(reach(item) for item in far) / self.units
            log(f"{net}: {len(far)} new sink pins lie up to {distance:.1f} um from its kept pins; {spare} drives them "
                f"on {branch}")

    def root_net(self, item, net_of, register_spare):
        if "output" in item:
            return net_of[item["output"]]
        kind, name = item["root"] if "root" in item else item["d"]
        if kind == "start":
            return name
        if kind == "register":
            return self.start.pins[register_spare[name]]["QN"]
        fail(f"root {kind} {name} has no net")

    def connect(self, instance, pin, old, new):
        if old == new:
            return
        self.connections.append({"instance": instance, "pin": pin, "from": old, "to": new})

    def write(self):
        changed = set()
        for item in self.connections:
            changed.update(net for net in (item["from"], item["to"]) if net)
        edits = {
            "plan": self.args.plan,
            "connections": self.connections,
            "renames": [list(pair) for pair in self.renames],
            "new_nets": self.new_nets,
            "taken": [list(pair) for pair in self.taken],
            "changed_nets": sorted(changed),
        }
        with open(self.args.out, "w") as handle:
            json.dump(edits, handle, indent=1)
        kinds = Counter(kind for _, kind in self.taken)
        log("spares taken: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        log(f"{len(self.connections)} pin connections change on {len(changed)} nets, {len(self.new_nets)} of them new; "
            f"written to {self.args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF, for places")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mapped", required=True, help="the cones mapped onto the spare types")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new nets")
    parser.add_argument("--cluster-penalty", type=float, default=3.0,
                        help="um that each spare already taken in a cluster adds to its distance")
    parser.add_argument("--buffer-distance", type=float, default=40.0,
                        help="um from a net's kept pins beyond which new sink pins take a spare buffer")
    parser.add_argument("--out", required=True, help="connection changes (JSON)")
    args = parser.parse_args()
    try:
        assigner = Assigner(args)
        assigner.run()
        assigner.write()
    except NetlistError as error:
        fail(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
