# cpcal GDS stream

import pya

# Read the view list that the fill stage wrote
lefs, cells, layer_map = [], [], None
with open(views) as listing:
    for line in listing:
        kind, path = line.split()
        if kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            cells.append(path)
        elif kind == "map":
            layer_map = path
print(f"gds: {len(lefs)} LEF files, {len(cells)} cell layouts")

# Read the DEF with the cell layouts in place of the LEF abstracts
# The LEFs are named in full, since a reader that looks for them beside the
# DEF finds none and drops the vias with only a warning.
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
config.macro_layout_files = cells
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Check that every cell placed in the top has a layout
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    raise RuntimeError(f"gds: cells without a layout: {' '.join(sorted(empty)[:10])}")

# Copy the top's pin shapes onto the drawn metal, so that the DRC deck sees them
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(layout.layer(info))
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to drawn metal")

# Write the stream
layout.write(out)
print(f"gds: wrote {out}")
