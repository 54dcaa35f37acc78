#!/usr/bin/env python3
"""Finds the nets that the STATUS fix of one ring node reads, by their logic function, and the spare cluster it uses.

usage: status_query.py NETLIST DEF NODE RECIPE PLAN REPORT LIBERTY...

NODE is the ring node's instance path (u_ring_node in the tile, u_ring_node.u_node in the quad). RECIPE lists the
spare gates of the new next-state logic. PLAN gets the Tcl that flow/status_fix.tcl sources; REPORT gets what was
found, for the run record.
"""

import gzip
import math
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(SDF|DFF|ICG)")
TIE = {"TIELOx1_ASAP7_75t_R": 0, "TIEHIx1_ASAP7_75t_R": 1}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
ABOVE_M4 = re.compile(r"^(M[5-9]|V[4-9])|^VIA[4-9]|^V[4-9]")


class Fault(Exception):
    pass


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found[1], None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found[1]
    return functions


def python_of(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index("(", text.index("module ")):]
    instances = {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.replace("\\", "").strip()
        instances[name.replace("\\", "")] = (master, connections)
    ports = set()
    for kind, spec in re.findall(r"\n\s*(input|output)\s+([^;]+);", text):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", spec.strip())
        if bus:
            high, low, name = int(bus[1]), int(bus[2]), bus[3]
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(spec.strip())
    return instances, ports


# LAYOUT
def read_layout(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    places = {}
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", components,
                                 re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    layers = {}
    nets = re.search(r"^NETS\s.*?^END NETS", text, re.M | re.S)[0]
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.M | re.S):
        words = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry[2]))
        words |= set(re.findall(r"\)\s+(\w*VIA\w*|V\d\w*)", entry[2]))
        layers[entry[1].replace("\\", "")] = words
    return places, layers


# RECIPE
# One gate a line: output, spare kind, then pin=signal; a signal is a role, an earlier output, low or high.
def read_recipe(path):
    gates = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or not all("=" in word for word in words[2:]):
            raise Fault(f"{path}:{number}: not a gate")
        gates.append({"out": words[0], "kind": words[1], "inputs": dict(word.split("=", 1) for word in words[2:])})
    return gates


# FUNCTIONS OF NETS
class Cone:
    def __init__(self, instances, ports, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs or (REGISTER.match(master) and pin in ("Q", "QN")) or master in TIE:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = ports
        self.sources = []
        self.tables = {}

    def is_source(self, net):
        if net in self.ports and net not in self.driver:
            return True
        name, _ = self.driver.get(net, (None, None))
        return name is not None and REGISTER.match(self.instances[name][0]) is not None

    def collect(self, net, seen):
        if net in seen:
            return
        seen.add(net)
        if self.is_source(net):
            if net not in self.sources:
                self.sources.append(net)
            return
        if net not in self.driver:
            raise Fault(f"net {net} has no driver")
        name, _ = self.driver[net]
        master, connections = self.instances[name]
        if master in TIE:
            return
        for pin, input_net in connections.items():
            if pin not in self.functions.get(master, {}):
                self.collect(input_net, seen)

    def table(self, net):
        if net in self.tables:
            return self.tables[net]
        size = 1 << len(self.sources)
        mask = (1 << size) - 1
        if net in self.sources:
            index = self.sources.index(net)
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            value = pattern
        else:
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            if master in TIE:
                value = mask if TIE[master] else 0
            else:
                pins = {input_pin: self.table(input_net) for input_pin, input_net in connections.items()
                        if input_pin not in self.functions[master]}
                value = eval(python_of(self.functions[master][pin]), {"pins": pins}) & mask
        self.tables[net] = value
        return value


def main(argv):
    if len(argv) < 8:
        raise Fault(__doc__.strip().splitlines()[2])
    netlist, layout, node, recipe_path, plan_path, report_path = argv[1:7]
    functions = read_functions(argv[7:])
    instances, ports = read_netlist(netlist)
    places, wire_layers = read_layout(layout)
    cone = Cone(instances, ports, functions)
    report = []

    # STICKY REGISTERS AND THEIR NEXT STATE
    def register(short):
        matches = [name for name in instances if name.startswith(f"{node}.{short}$")]
        if len(matches) != 1:
            raise Fault(f"{len(matches)} registers {node}.{short}, not one")
        return matches[0]

    sticky = {"busy": register("dropped_busy"), "reset": register("dropped_reset")}
    seen = set()
    for name in sticky.values():
        cone.collect(instances[name][1]["D"], seen)
    for port in ("ring_in_data[0]", "ring_in_data[1]"):
        if port not in ports:
            raise Fault(f"no port {port}")
        cone.collect(port, seen)
        # the port's buffers, which the node's own logic reads
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for name, pin in cone.loads.get(net, []):
                master, connections = instances[name]
                outputs = [(out, connections[out]) for out in functions.get(master, {}) if out in connections]
                if len(outputs) == 1 and functions[master][outputs[0][0]] == "A" and outputs[0][1] not in seen:
                    seen.add(outputs[0][1])
                    frontier.append(outputs[0][1])
    sources = {}
    for net in cone.sources:
        if net in ports:
            sources[net] = net
            continue
        name, pin = cone.driver[net]
        state = name[len(node) + 1:].split("$")[0] if name.startswith(node + ".") else name
        sources[state if pin == "Q" else f"~{state}"] = net
    report.append(f"node {node}: {len(cone.sources)} sources in the cone of the sticky registers")
    for role, net in sorted(sources.items()):
        report.append(f"  source {role}: {net}")

    # TARGET FUNCTIONS
    def value(role):
        if role in sources:
            return cone.table(sources[role])
        if f"~{role}" in sources:
            return ~cone.table(sources[f"~{role}"])
        raise Fault(f"no source {role} in the cone of the sticky registers")

    mask = (1 << (1 << len(cone.sources))) - 1
    valid, in_frame, write_hit = value("ring_in_valid"), value("in_frame"), value("write_hit")
    register_bits = [value(f"register[{bit}]") for bit in range(4)]
    core_reset = value("u_reset_sync.q")
    busy = value("request") | value("u_acknowledge_sync.q")
    write_beat = valid & in_frame & write_hit
    status_register = ~register_bits[3] & ~register_bits[2] & register_bits[1] & register_bits[0]
    core_register = ~register_bits[3] & ~register_bits[2] & (register_bits[1] ^ register_bits[0])
    core_write = write_beat & core_register
    targets = {
        "valid": valid,
        "in_frame_inverted": ~in_frame,
        "write_hit_inverted": ~write_hit,
        "write_beat": write_beat,
        "status_register": status_register,
        "not_status": ~status_register,
        "core_write": core_write,
        "core_write_running": core_write & ~core_reset,
        "crossing_busy": busy,
        "drop_busy": core_write & ~core_reset & busy,
        "core_reset_seen": core_reset,
        "ring_running": ~value("ring_rst"),
        "data_0": value("ring_in_data[0]"),
        "data_1": value("ring_in_data[1]"),
        "busy_inverted": ~value("dropped_busy"),
        "reset_inverted": ~value("dropped_reset"),
    }
    recipe = read_recipe(recipe_path)
    wanted = {signal for gate in recipe for signal in gate["inputs"].values()} - {gate["out"] for gate in recipe}
    wanted -= {"low", "high"}
    unknown = wanted - set(targets)
    if unknown:
        raise Fault(f"the recipe reads signals of no known function: {' '.join(sorted(unknown))}")
    targets_all = dict(targets)
    targets = {role: function for role, function in targets.items() if role in wanted}
    found = {role: [] for role in targets}
    for net in sorted(seen | {port for port in ports if port in seen}):
        table = cone.table(net)
        for role, target in targets.items():
            if table == target & mask:
                found[role].append(net)

    # SPARE CLUSTER NEAREST THE STICKY REGISTERS
    clusters = {}
    for name in places:
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(int(spare[1]), []).append(places[name])
    if not clusters:
        raise Fault("no spare cells in the layout")
    centre = [sum(places[name][axis] for name in sticky.values()) / 2 for axis in (0, 1)]
    distance = {index: math.dist(centre, [sum(point[axis] for point in points) / len(points) for axis in (0, 1)])
                for index, points in clusters.items()}
    cluster = min(distance, key=distance.get)
    report.append(f"sticky registers at ({centre[0]:.1f}, {centre[1]:.1f}) um, "
                  f"nearest spare cluster {cluster} at {distance[cluster]:.1f} um")

    # ONE NET FOR EACH ROLE
    # These nets keep their wires and gain a branch, so one wired only below V4 is taken where there is one, and
    # among those the one whose driver lies nearest the cluster.
    cluster_centre = [sum(point[axis] for point in clusters[cluster]) / len(clusters[cluster]) for axis in (0, 1)]

    def high(net):
        return any(ABOVE_M4.match(word) for word in wire_layers.get(net, ()))

    def reach(net):
        name = cone.driver.get(net, (None, None))[0]
        return math.dist(cluster_centre, places[name]) if name in places else 1e9

    chosen = {}
    for role, nets in found.items():
        for net in nets:
            report.append(f"  {role}: {net} on {' '.join(sorted(wire_layers.get(net, ()))) or 'no wire'}")
        if not nets:
            Path(report_path).write_text("\n".join(report) + "\n")
            raise Fault(f"no net of the function {role}")
        chosen[role] = min(nets, key=lambda net: (net in ports, high(net), reach(net), net))
        report.append(f"role {role}: {chosen[role]}")

    # The old next-state nets lose their wires with their loads, so they must lie below V4.
    for kind, name in sticky.items():
        if high(instances[name][1]["D"]):
            raise Fault(f"{name} has its D net {instances[name][1]['D']} wired above M4")

    # SPARES FOR THE RECIPE
    # The nearest cluster first, then the next, kind by kind.
    order = sorted(distance, key=distance.get)
    free = {}
    for name in sorted(places, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        spare = SPARE.match(name)
        if spare:
            free.setdefault((int(spare[1]), spare[2]), []).append(name)
    nets = dict(chosen)
    gates = []
    for gate in recipe:
        for index in order:
            if free.get((index, gate["kind"])):
                spare = free[(index, gate["kind"])].pop(0)
                break
        else:
            raise Fault(f"no spare {gate['kind']} left for {gate['out']}")
        index = int(SPARE.match(spare)[1])
        nets[gate["out"]] = f"status_{gate['out']}"
        gates.append((spare, gate["kind"], {pin: (f"spare_{index}_{signal}" if signal in ("low", "high") else nets[signal])
                                             for pin, signal in gate["inputs"].items()}, nets[gate["out"]]))
        report.append(f"gate {spare}: {gate['out']} = {gate['kind']} "
                      + " ".join(f"{pin}={signal}" for pin, signal in gate["inputs"].items()))

    # THE RECIPE AGAINST THE PATCHED NEXT STATE
    # dropped_busy <= ~ring_rst & ((dropped_busy & ~(status write & data bit 0)) | drop_busy), and the same for
    # dropped_reset with data bit 1 and a drop in the core's reset.
    cells = {"nand2": lambda a: ~(a["A"] & a["B"]), "nor2": lambda a: ~(a["A"] | a["B"]),
             "aoi22": lambda a: ~((a["A1"] & a["A2"]) | (a["B1"] & a["B2"])),
             "oai22": lambda a: ~((a["A1"] | a["A2"]) & (a["B1"] | a["B2"])),
             "inverter": lambda a: ~a["A"], "buffer": lambda a: a["A"], "xor2": lambda a: a["A"] ^ a["B"]}
    tables = {role: targets[role] & mask for role in chosen}
    tables.update(low=0, high=mask)
    for gate in recipe:
        tables[gate["out"]] = cells[gate["kind"]]({pin: tables[signal] for pin, signal in gate["inputs"].items()}) & mask
    status_write = write_beat & status_register
    expected = {
        "next_busy": ~value("ring_rst") & ((value("dropped_busy") & ~(status_write & value("ring_in_data[0]")))
                                          | targets_all["drop_busy"]),
        "next_reset": ~value("ring_rst") & ((value("dropped_reset") & ~(status_write & value("ring_in_data[1]")))
                                           | (core_write & core_reset)),
    }
    for signal, function in expected.items():
        if signal not in tables:
            raise Fault(f"the recipe has no output {signal}")
        if tables[signal] != function & mask:
            raise Fault(f"the recipe's {signal} is not the patched next state")
        report.append(f"recipe {signal}: equal to the patched next state over {len(cone.sources)} sources")

    with open(plan_path, "w") as plan:
        plan.write(f"set status_clusters {{{' '.join(str(index) for index in order[:2])}}}\n")
        plan.write(f"set status_sticky {{busy {{{sticky['busy']}}} reset {{{sticky['reset']}}}}}\n")
        plan.write(f"set status_outputs {{busy {nets['next_busy']} reset {nets['next_reset']}}}\n")
        plan.write("set status_gates {\n")
        for spare, kind, inputs, output in gates:
            plan.write(f"  {{{spare} {output} {{{' '.join(f'{pin} {{{net}}}' for pin, net in inputs.items())}}}}}\n")
        plan.write("}\n")
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith(("node", "sticky", "role"))))


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Fault as fault:
        sys.exit(f"status query: FAIL {fault}")
