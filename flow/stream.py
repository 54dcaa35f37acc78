import os
import re
import sys

import pya


def environment(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"stream: {name} is not set")
    return value


def main():
    design = environment("STREAM_TOP")
    layout_def = environment("STREAM_DEF")
    target = environment("STREAM_GDS")
    lefs = environment("STREAM_LEFS").split()
    cells = environment("STREAM_CELLS").split()
    empty = re.compile(os.environ.get("STREAM_EMPTY", "^$"))

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The technology's LEF list names paths relative to the DEF, so every LEF
    # is given by its full path here, or the vias of the DEF are lost.
    technology = pya.Technology()
    technology.load(environment("STREAM_TECH"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(layout_def, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream: no cell {design} in {layout_def}")

    # CELL LAYOUTS
    # The abstracts that the LEF gave each cell are dropped and the cells'
    # own layouts read in their place; a cell that none of the files holds
    # stays empty and must match STREAM_EMPTY.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in cells:
        layout.read(path, merge)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    faults = 0
    for cell in result.each_cell():
        if cell.name != design and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            faults += 1
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            if empty.match(cell.name):
                print(f"stream: {cell.name} has no layout, as allowed")
            else:
                print(f"stream: {cell.name} has no layout")
                faults += 1
    if faults:
        sys.exit(f"stream: {faults} faults, no GDS written")
    result.write(target)
    print(f"stream: wrote {target} with {result.cells()} cells")


main()
