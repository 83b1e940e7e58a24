# cpcal GDS layer check

import os
import sys

import pya


def fail(message):
    print(f"gds-layers: FAIL {message}", flush=True)
    sys.exit(1)


# Check the arguments
path = globals().get("gds")
if not isinstance(path, str):
    fail("usage: klayout -zz -r flow/check_gds_layers.py -rd gds=LAYOUT.gds [-rd layers=134]")
if not os.path.isfile(path):
    fail(f"no layout {path}")

# TopMetal2 unless told otherwise, every datatype of each layer
NAMES = {134: "TopMetal2"}
numbers = [int(number) for number in globals().get("layers", "134").split(",")]

# Read the layout
layout = pya.Layout()
layout.read(path)
if len(layout.top_cells()) != 1:
    fail(f"{path} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
print(f"gds-layers: {path}, top cell {top.name}, {len(top.called_cells())} cells below it", flush=True)

# Count the shapes of each layer in the top cell and every cell below it
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count, first = 0, None
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if first is None:
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            first = (box.left, box.bottom, shapes.cell().name)
        count += 1
        shapes.next()
    if count:
        name = NAMES.get(info.layer, "layer")
        print(f"gds-layers: {name} {info.layer}/{info.datatype}: {count} shape{'s' if count > 1 else ''}, "
              f"the first at ({first[0]:.3f}, {first[1]:.3f}) in {first[2]}", flush=True)
        found += count

if found:
    fail(f"{found} shape{'s' if found > 1 else ''} on layers {', '.join(map(str, numbers))} in {path}")
print(f"gds-layers: PASS no shape on layers {', '.join(map(str, numbers))} in {path}", flush=True)
