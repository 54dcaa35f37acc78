#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CORNERS = {"ss": "SS", "ff": "FF"}
DESIGN = Path(__file__).resolve().parent.parent / "design.json"

# Layer RC of the platform's setRC.tcl, in kohm and fF per um
LAYERS = {"M4": (2.03083e-02, 1.89434e-01), "M5": (1.93005e-02, 1.71593e-01)}
SEGMENT_UM = 5.0
REPEATER_UM = 70.0

# Floorplan (um)
SPINE_TO_TILE_PINS = 20.0  # spine centre line to the tile's spine-facing edge
TILE_HEIGHT = 126.0
SOUTH_BAR = 10.0
CHANNEL = 8.0
CENTRE_Y = SOUTH_BAR + TILE_HEIGHT + CHANNEL / 2
PIN_TO_REGISTER = 10.0  # tile pin to its port register, inside the pin band
# The broadcast reaches four tiles: 214 um of wire in all, of which the longest branch is 150
BROADCAST_BRANCHES_FF = 64 * 0.18 + 3 * 0.6


def routes():
    """Name, launch side, vertical and horizontal run (um) of the longest and shortest route of each interface."""
    north_far = SOUTH_BAR + TILE_HEIGHT + CHANNEL + TILE_HEIGHT
    return [
        ("col_worst", "spine", CENTRE_Y - SOUTH_BAR, SPINE_TO_TILE_PINS),
        ("col_best", "spine", CHANNEL / 2, SPINE_TO_TILE_PINS),
        ("sum_worst", "tile", CENTRE_Y - SOUTH_BAR, SPINE_TO_TILE_PINS),
        ("sum_best", "tile", CHANNEL / 2, SPINE_TO_TILE_PINS),
        ("wake_worst", "spine", north_far - SOUTH_BAR / 2, SPINE_TO_TILE_PINS),
        ("wake_best", "spine", SOUTH_BAR / 2, SPINE_TO_TILE_PINS),
        ("ready_worst", "tile", north_far - SOUTH_BAR / 2, SPINE_TO_TILE_PINS),
        ("ready_best", "tile", SOUTH_BAR / 2, SPINE_TO_TILE_PINS),
    ]


class Spef:
    def __init__(self):
        self.nets = []

    def wire(self, net, driver, load, parts, branch_ff=0.0):
        """A chain of wire pieces [(layer, um)] from driver to load, cut into segments, with other branches as a lump."""
        nodes, caps, resistors, count = [driver], {driver: branch_ff}, [], 0
        for layer, length in parts:
            resistance, capacitance = LAYERS[layer]
            pieces = max(1, round(length / SEGMENT_UM))
            for _ in range(pieces):
                count += 1
                node = f"{net}:{count}"
                resistors.append((nodes[-1], node, resistance * length / pieces))
                caps[nodes[-1]] = caps.get(nodes[-1], 0) + capacitance * length / pieces / 2
                caps[node] = caps.get(node, 0) + capacitance * length / pieces / 2
                nodes.append(node)
        resistors.append((nodes[-1], load, 0.001))
        self.nets.append((net, driver, load, caps, resistors))

    def text(self):
        lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "paths"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
                 '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
        for net, driver, load, caps, resistors in self.nets:
            lines.append(f"*D_NET {net} {sum(caps.values()):.4f}")
            lines += ["*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
            lines += [f"{i + 1} {node} {value:.4f}" for i, (node, value) in enumerate(caps.items())]
            lines.append("*RES")
            lines += [f"{i + 1} {a} {b} {value:.5f}" for i, (a, b, value) in enumerate(resistors)]
            lines += ["*END", ""]
        return "\n".join(lines)


def build(folder):
    """One launch and capture register pair a route, with a repeater every REPEATER_UM and the tile's port buffer."""
    verilog = ["module paths (input clk, input d_in);"]
    spef = Spef()
    for name, launch_side, vertical, horizontal in routes():
        repeaters = int((vertical + horizontal) // REPEATER_UM)
        step = (vertical + horizontal) / (repeaters + 1)
        legs, left = [], vertical + horizontal
        for _ in range(repeaters + 1):
            upright = min(step, max(0.0, left - horizontal))
            legs.append([part for part in (("M5", upright), ("M4", step - upright)) if part[1] > 0.01])
            left -= step

        # Wire i ends at buffer i, and the last wire at the capture register
        repeater_cells = [(f"{name}_rep{i}", "BUFx4_ASAP7_75t_L") for i in range(repeaters)]
        pin_cell, pin_wire = (f"{name}_pin", "BUFx2_ASAP7_75t_L"), [("M4", PIN_TO_REGISTER)]
        if launch_side == "spine":
            wires, buffers = legs + [pin_wire], repeater_cells + [pin_cell]
        else:
            wires, buffers = [pin_wire] + legs, [pin_cell] + repeater_cells

        verilog.append(f"  SDFHx2_ASAP7_75t_L {name}_launch (.CLK(clk), .D(d_in), .SE(1'b0), .SI(1'b0), .QN({name}_n0));")
        driver = f"{name}_launch:QN"
        for index, wire in enumerate(wires):
            net = f"{name}_n{index}"
            branches = BROADCAST_BRANCHES_FF if name.startswith("col") and index == 0 else 0.0
            if index < len(buffers):
                instance, cell = buffers[index]
                spef.wire(net, driver, f"{instance}:A", wire, branches)
                verilog.append(f"  {cell} {instance} (.A({net}), .Y({name}_n{index + 1}));")
                driver = f"{instance}:Y"
            else:
                spef.wire(net, driver, f"{name}_capture:D", wire, branches)
                verilog.append(f"  SDFHx1_ASAP7_75t_L {name}_capture (.CLK(clk), .D({net}), .SE(1'b0), .SI(1'b0), .QN());")
    verilog.append("endmodule")
    (folder / "paths.v").write_text("\n".join(verilog) + "\n")
    (folder / "paths.spef").write_text(spef.text())


def clock_period_ps():
    """clk's period in the design description."""
    periods = [clock["period_ns"] for clock in json.loads(DESIGN.read_text())["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        sys.exit(f"{DESIGN}: {len(periods)} entries for clk, not one")
    return round(1000 * periods[0])


def time(folder, corner):
    """{route: (arrival at the tile pin, arrival at the capture register, required time)} in ps."""
    side = "max" if corner == "ss" else "min"
    libraries = [LIBRARY / f"asap7sc7p5t_SEQ_LVT_{CORNERS[corner]}_nldm_220123.lib",
                 LIBRARY / f"asap7sc7p5t_INVBUF_LVT_{CORNERS[corner]}_nldm_220122.lib.gz"]
    script = [f"read_liberty {library}" for library in libraries]
    script += [
        f"read_verilog {folder / 'paths.v'}", "link_design paths", f"read_spef {folder / 'paths.spef'}",
        f"create_clock -name clk -period {clock_period_ps()} [get_ports clk]",
        "set_timing_derate -early 0.95", "set_timing_derate -late 1.05",
        "set_input_transition 20 [all_inputs]",
    ]
    script += [f"report_checks -to {name}_capture/D -path_delay {side} -fields {{input_pins}} -digits 1" for name, *_ in routes()]
    (folder / f"paths_{corner}.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run(["sta", "-no_init", "-exit", str(folder / f"paths_{corner}.tcl")], capture_output=True, text=True)
    (folder / f"paths_{corner}.log").write_text(result.stdout + result.stderr)
    if result.returncode or "Error" in result.stdout:
        sys.exit(f"sta failed at {corner}: see {folder / f'paths_{corner}.log'}")
    found, name, pin, arrival = {}, None, None, None
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("Endpoint:"):
            name = words[1].split("_capture")[0]
        elif len(words) >= 4 and "_pin" in words[3]:
            # The tile pin lies at the port buffer's input (from the spine) or output (to the spine)
            if words[3].endswith("/A") and name and name.startswith(("col", "wake")) or words[3].endswith("/Y") and name and name.startswith(("sum", "ready")):
                pin = float(words[1])
        elif line.strip().endswith("data arrival time") and len(words) == 4:
            arrival = float(words[0])
        elif line.strip().endswith("data required time") and len(words) == 4:
            found[name] = (pin, arrival, float(words[0]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Time the spine-to-tile routes of the floorplan in OpenSTA.")
    parser.add_argument("--out", default="build/timing_budgets")
    folder = Path(parser.parse_args().out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    build(folder)
    slow, fast = time(folder, "ss"), time(folder, "ff")
    print(f"{'route':12} {'um':>5} {'SS pin':>7} {'SS D':>6} {'SS req':>7} {'FF pin':>7} {'FF D':>6} {'FF req':>7}")
    for name, side, vertical, horizontal in routes():
        if name not in slow or name not in fast:
            sys.exit(f"{name}: no path was timed")
        print(f"{name:12} {vertical + horizontal:5.0f} {slow[name][0]:7.1f} {slow[name][1]:6.1f} {slow[name][2]:7.1f}"
              f" {fast[name][0]:7.1f} {fast[name][1]:6.1f} {fast[name][2]:7.1f}")


if __name__ == "__main__":
    main()
