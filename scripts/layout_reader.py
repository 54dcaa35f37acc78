import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEFS = [PLATFORM / f"lef/fakeram_{size}.lef" for size in ("256x64", "256x128")]

# CELL ROLES (ASAP7)
# Cells without logic: fill, decap and taps.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Fault(Exception):
    pass


def read_lefs(paths):
    """Size and class of every macro in the LEF files, in microns."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"missing file {path}")
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)", body)
            masters[name] = {"width": float(size[1]) if size else 0.0, "height": float(size[2]) if size else 0.0,
                             "class": kind[1] if kind else "CORE"}
    return masters


class Layout:
    """Die, rows and components of a DEF, in microns."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise Fault(f"missing file {path}")
        text = Path(path).read_text(errors="replace")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA(.*?);", text, re.S)
        components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
        if not (units and die and components):
            raise Fault(f"{path}: no units, die area or components")
        self.path = path
        self.units = float(units[1])
        points = [self.um(v) for v in re.findall(r"-?\d+", die[1])]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        self.rows = [tuple(map(int, row)) for row in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        self.components = []
        for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components[2], re.M | re.S):
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry[3])
            self.components.append({"name": entry[1].replace("\\", ""), "master": entry[2],
                                    "at": (self.um(placed[1]), self.um(placed[2])) if placed else None,
                                    "orient": placed[3] if placed else None})
        if len(self.components) != int(components[1]):
            raise Fault(f"{path}: {len(self.components)} components read of {components[1]}")

    def um(self, value):
        return float(value) / self.units


def read_netlist_cells(path):
    """Instances of a Verilog netlist as (name, master), for every module in it."""
    if not Path(path).is_file():
        raise Fault(f"missing file {path}")
    text = Path(path).read_text(errors="replace")
    cells = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cells.append({"name": name.lstrip("\\"), "master": master})
    return cells


def cells_of(path):
    """Components of a DEF or instances of a netlist."""
    if str(path).endswith(".def"):
        return Layout(path).components
    return read_netlist_cells(path)


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fault(f"missing file {path}")
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            outputs[name] = {pin for pin, direction in
                             re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M) if direction == "OUTPUT"}
    return outputs
