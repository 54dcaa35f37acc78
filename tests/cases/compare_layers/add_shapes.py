import sys

import klayout.db as kdb

# add_shapes.py IN OUT LAYER/DATATYPE:LEFT,BOTTOM,RIGHT,TOP ... (database units)
source, target, *boxes = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
for box in boxes:
    pair, corners = box.split(":")
    layer, datatype = map(int, pair.split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(*map(int, corners.split(","))))
layout.write(target)
print(f"{target}: {len(boxes)} boxes added to {top.name}")
