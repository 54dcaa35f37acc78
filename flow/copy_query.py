#!/usr/bin/env python3
"""Finds the pins that the copy fix of one ring node moves, by their logic function, and the spares it uses.

usage: copy_query.py NETLIST DEF NODE RECIPE STATUS_PLAN PLAN REPORT LIBERTY...

NODE is the ring node's instance path. RECIPE lists the spare gates of the new enables. STATUS_PLAN is the STATUS
fix's plan, whose spares are taken. PLAN gets the Tcl that flow/status_fix.tcl sources after it; REPORT gets what
was found, for the run record.
"""

import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from status_query import (ABOVE_M4, REGISTER, SPARE, TIE, Fault, python_of, read_functions, read_layout,  # noqa: E402
                          read_netlist, read_recipe)

GROUPS = {"control": False, "scratch": True}     # copy group and the value of select that picks it
BITS = 8
SINGLE = re.compile(r"^(INV|BUF|HB)")

CELLS = {"nand2": lambda a: ~(a["A"] & a["B"]), "nor2": lambda a: ~(a["A"] | a["B"]),
         "aoi22": lambda a: ~((a["A1"] & a["A2"]) | (a["B1"] & a["B2"])),
         "oai22": lambda a: ~((a["A1"] | a["A2"]) & (a["B1"] | a["B2"])),
         "inverter": lambda a: ~a["A"], "buffer": lambda a: a["A"], "xor2": lambda a: a["A"] ^ a["B"]}


# FUNCTIONS OVER A FEW REGISTERS
# Each copy register is judged over six registers: the synchronized core reset and acknowledge, select, its
# core-side register, its write value bit and itself. A net whose cone reaches any other register or a port
# has no function here.
class Outside(Exception):
    pass


class Universe:
    def __init__(self, netlist, variables, patterns=None):
        self.instances, self.functions, self.driver = netlist
        self.variables = variables
        self.size = 1 << len(variables)
        self.mask = (1 << self.size) - 1
        self.patterns = patterns or {}
        self.tables = {}

    def variable(self, index):
        pattern = 0
        block = (1 << (1 << index)) - 1
        for start in range(1 << index, self.size, 2 << index):
            pattern |= block << start
        return pattern

    def table(self, net):
        if net in self.tables:
            return self.tables[net]
        if net in self.patterns:
            value = self.patterns[net] & self.mask
        elif net in self.variables:
            value = self.variable(self.variables.index(net))
        else:
            if net not in self.driver:
                raise Outside(net)
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            if master in TIE:
                value = self.mask if TIE[master] else 0
            elif REGISTER.match(master):
                raise Outside(net)
            else:
                pins = {input_pin: self.table(input_net) for input_pin, input_net in connections.items()
                        if input_pin not in self.functions[master]}
                value = eval(python_of(self.functions[master][pin]), {"pins": pins}) & self.mask
        self.tables[net] = value
        return value


def main(argv):
    if len(argv) < 9:
        raise Fault(__doc__.strip().splitlines()[2])
    netlist_path, layout_path, node, recipe_path, status_plan_path, plan_path, report_path = argv[1:8]
    functions = read_functions(argv[8:])
    instances, ports = read_netlist(netlist_path)
    places, wire_layers = read_layout(layout_path)
    report = []

    driver = {}
    loads = {}
    for name, (master, connections) in instances.items():
        outputs = functions.get(master, {})
        for pin, net in connections.items():
            if pin in outputs or (REGISTER.match(master) and pin in ("Q", "QN")) or master in TIE:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    netlist = (instances, functions, driver)

    # REGISTERS
    # A register's output net and whether it is the inverted one.
    def register(short):
        matches = [name for name in instances if name.startswith(f"{node}.{short}$")]
        if len(matches) != 1:
            raise Fault(f"{len(matches)} registers {node}.{short}, not one")
        return matches[0]

    def output(name):
        connections = instances[name][1]
        if "QN" in connections:
            return connections["QN"], True
        return connections["Q"], False

    shared = {role: output(register(short)) for role, short in
              (("core_reset", "u_reset_sync.q"), ("acknowledge", "u_acknowledge_sync.q"), ("select", "select"))}
    for role, (net, inverted) in shared.items():
        report.append(f"source {role}: {net}{' (inverted)' if inverted else ''}")

    # Nets that carry one register's value through inverters and buffers alone, as candidates for a role
    def chain(net):
        found = [net]
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if not SINGLE.match(master):
                    continue
                outputs = [connections[out] for out in functions.get(master, {}) if out in connections]
                if len(outputs) == 1 and outputs[0] not in found:
                    found.append(outputs[0])
                    frontier.append(outputs[0])
        return found

    def high(net):
        return any(ABOVE_M4.match(word) for word in wire_layers.get(net, ()))

    recipe = read_recipe(recipe_path)
    recipe_outputs = {gate["out"] for gate in recipe}
    wanted = {signal for gate in recipe for signal in gate["inputs"].values()} - recipe_outputs - {"low", "high"}

    # EACH COPY REGISTER
    moves = []
    roles = {}
    copies = []
    for group, select_value in GROUPS.items():
        for bit in range(BITS):
            copy_name = register(f"{group}_copy[{bit}]")
            copies.append(copy_name)
            nets = {"core_reset": shared["core_reset"], "acknowledge": shared["acknowledge"],
                    "select": shared["select"], "core": output(register(f"{group}[{bit}]")),
                    "write": output(register(f"write_value[{bit}]")), "copy": output(copy_name)}
            variables = [net for net, _ in nets.values()]
            universe = Universe(netlist, variables)

            def positive(role):
                net, inverted = nets[role]
                value = universe.table(net)
                return ~value & universe.mask if inverted else value

            reset, acknowledge, select = positive("core_reset"), positive("acknowledge"), positive("select")
            core, write, copy = positive("core"), positive("write"), positive("copy")
            picked = acknowledge & (select if select_value else ~select)

            # Roles of the recipe, on the nets that carry one register's value
            role_functions = {"acknowledge_inverted": ~acknowledge, "select": select, "select_inverted": ~select,
                              "reset_inverted": ~reset}
            unknown = wanted - set(role_functions)
            if unknown:
                raise Fault(f"the recipe reads signals of no known function: {' '.join(sorted(unknown))}")
            role_tables = {}
            for role in wanted:
                source = {"acknowledge_inverted": "acknowledge", "select": "select", "select_inverted": "select",
                          "reset_inverted": "core_reset"}[role]
                candidates = [net for net in chain(nets[source][0])
                              if universe.table(net) == role_functions[role] & universe.mask]
                if not candidates:
                    raise Fault(f"no net of the function {role}")
                if role not in roles:
                    roles[role] = min(candidates, key=lambda net: (high(net), net != nets[source][0], net))
                    report.append(f"role {role}: {roles[role]} of {' '.join(candidates)}")
                elif roles[role] not in candidates:
                    raise Fault(f"role {role} differs between copy registers")
                role_tables[role] = universe.table(roles[role])

            # The recipe's outputs, for this register's choice of select
            tables = dict(role_tables)
            tables.update(low=0, high=universe.mask)
            outputs = {}
            for gate in recipe:
                inputs = {pin: tables[signal] for pin, signal in gate["inputs"].items()}
                tables[gate["out"]] = CELLS[gate["kind"]](inputs) & universe.mask
                outputs[gate["out"]] = tables[gate["out"]]

            # The next-state gate, and each pin's function with the acknowledge narrowed to this group and the
            # core-side register replaced by the write value
            d_net = instances[copy_name][1]["D"]
            gate_name, _ = driver[d_net]
            master, connections = instances[gate_name]
            if REGISTER.match(master) or master in TIE:
                raise Fault(f"{copy_name} has no gate on its D pin")
            core_net, core_inverted = nets["core"]
            acknowledge_net, acknowledge_inverted = nets["acknowledge"]
            patterns = {core_net: ~write if core_inverted else write,
                        acknowledge_net: ~picked if acknowledge_inverted else picked}
            narrowed = Universe(netlist, variables, patterns)
            new_tables = {}
            for pin, net in connections.items():
                if pin in functions[master]:
                    continue
                try:
                    old, new = universe.table(net), narrowed.table(net)
                except Outside as outside:
                    raise Fault(f"{gate_name} pin {pin} reads {outside}, outside the copy's registers")
                new_tables[pin] = new
                if old == new:
                    continue
                # A recipe output first, one that no other recipe gate reads before one that drives a
                # buffer, then a net that carries the write value bit
                read = {signal for gate in recipe for signal in gate["inputs"].values()}
                matches = sorted((out in read, out) for out, table in outputs.items() if table == new)
                target = f"copy_{matches[0][1]}" if matches else None
                if target is None:
                    candidates = [candidate for candidate in chain(nets["write"][0])
                                  if universe.table(candidate) == new]
                    if not candidates:
                        raise Fault(f"{gate_name} pin {pin} needs a net of a function that neither the recipe nor "
                                    f"the write value gives")
                    target = min(candidates, key=lambda candidate: (high(candidate), candidate))
                moves.append((gate_name, pin, target, net))
                report.append(f"{copy_name}: {gate_name} {master} pin {pin} from {net} to {target}")

            # THE EDITED GATE AGAINST THE PATCHED NEXT STATE
            # control_copy <= core reset seen ? 0 : acknowledge seen and not select ? write_value : control_copy,
            # and scratch_copy the same with select.
            value = eval(python_of(functions[master][driver[d_net][1]]), {"pins": new_tables}) & universe.mask
            expected = ~reset & ((picked & write) | (~picked & copy)) & universe.mask
            if value != expected:
                raise Fault(f"{copy_name}: the edited gate is not the patched next state")
            report.append(f"{copy_name}: edited next state equal to the patched one over {len(variables)} registers")

    # SPARES
    # The cluster nearest the copy registers first, then the next, kind by kind, leaving the STATUS fix's spares.
    taken = set(re.findall(r"\b(spare_\d+_[a-z0-9]+_\d+)\b", Path(status_plan_path).read_text()))
    clusters = {}
    for name in places:
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(int(spare[1]), []).append(places[name])
    if not clusters:
        raise Fault("no spare cells in the layout")
    centre = [sum(places[name][axis] for name in copies) / len(copies) for axis in (0, 1)]
    distance = {index: math.dist(centre, [sum(point[axis] for point in points) / len(points) for axis in (0, 1)])
                for index, points in clusters.items()}
    order = sorted(distance, key=distance.get)
    report.append(f"copy registers at ({centre[0]:.1f}, {centre[1]:.1f}) um, nearest spare cluster {order[0]} "
                  f"at {distance[order[0]]:.1f} um")
    free = {}
    for name in sorted(places, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        spare = SPARE.match(name)
        if spare and name not in taken:
            free.setdefault((int(spare[1]), spare[2]), []).append(name)
    used_outputs = {target for _, _, target, _ in moves}
    gates = []
    for gate in recipe:
        if f"copy_{gate['out']}" not in used_outputs and not any(
                signal == gate["out"] for other in recipe for signal in other["inputs"].values()):
            raise Fault(f"the recipe's {gate['out']} drives nothing")
        for index in order:
            if free.get((index, gate["kind"])):
                spare = free[(index, gate["kind"])].pop(0)
                break
        else:
            raise Fault(f"no spare {gate['kind']} left for {gate['out']}")
        index = int(SPARE.match(spare)[1])
        inputs = {pin: (f"spare_{index}_{signal}" if signal in ("low", "high")
                        else f"copy_{signal}" if signal in recipe_outputs else roles[signal])
                  for pin, signal in gate["inputs"].items()}
        gates.append((spare, f"copy_{gate['out']}", inputs))
        report.append(f"gate {spare}: {gate['out']} = {gate['kind']} "
                      + " ".join(f"{pin}={signal}" for pin, signal in gate["inputs"].items()))

    # Nets that lose a load lose their wire and are routed anew, unless they are wired above M4, whose masks are
    # reused: those lose only the stub to the pin.
    for net in sorted({old for _, _, _, old in moves}):
        report.append(f"{net} loses a load: {'the stub is cut' if high(net) else 'routed anew'}")

    with open(plan_path, "w") as plan:
        plan.write(f"set copy_clusters {{{' '.join(str(index) for index in order[:2])}}}\n")
        plan.write("set copy_gates {\n")
        for spare, output_net, inputs in gates:
            plan.write(f"  {{{spare} {output_net} {{{' '.join(f'{pin} {{{net}}}' for pin, net in inputs.items())}}}}}\n")
        plan.write("}\n")
        plan.write("set copy_moves {\n")
        for gate_name, pin, target, _ in moves:
            plan.write(f"  {{{{{gate_name}}} {pin} {{{target}}}}}\n")
        plan.write("}\n")
    Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith(("source", "role", "copy registers", "gate"))))
    print(f"copy query: {len(moves)} pins move, {len(gates)} spares")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Fault as fault:
        sys.exit(f"copy query: FAIL {fault}")
