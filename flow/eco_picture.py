# cpcal revision 3 picture: the wires that the metal change drew

import sys

import pya

new_path = globals().get("new")
old_path = globals().get("old")
out_path = globals().get("out")
if not all(isinstance(value, str) for value in (new_path, old_path, out_path)):
    print("eco-picture: usage: klayout -zz -r flow/eco_picture.py -rd new=ECO.gds -rd old=DROP.gds -rd out=PICTURE.png")
    sys.exit(1)


def flat(path, layers):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    return layout, top, region


# Compare the drawn wires and vias of Metal1 to Metal3
wires = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0)]
layout, top, new_region = flat(new_path, wires)
_, _, old_region = flat(old_path, wires)
changed = new_region ^ old_region
print(f"eco-picture: {changed.count()} changed shapes on Metal1 to Metal3")

# Draw the die, the memories and the changed wires, widened to be seen
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("cpcal_eco")
die = picture.layer(1, 0)
memories = picture.layer(2, 0)
marks = picture.layer(3, 0)
cell.shapes(die).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        cell.shapes(memories).insert(instance.bbox())
cell.shapes(marks).insert(changed.sized(int(1.5 / layout.dbu)).merged())

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "cpcal_eco"
for layer, colour, dither in [(1, 0x000000, 1), (2, 0x808080, 2), (3, 0xd00000, 0)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(out_path, 960, 642)
print(f"eco-picture: wrote {out_path}")
