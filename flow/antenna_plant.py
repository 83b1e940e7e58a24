# Planted antenna for the strict check

import pya

# One gate whose poly reaches a long Metal2 wire through Metal1 and no diffusion
out = globals().get("out", "antenna_plant.gds")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cpcal")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# Transistor gate, 0.13 x 1.0 um
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.435, -0.5, 0.565, 1.8)

# Contact on the poly over field, then Metal1, Via1 and 300 um of Metal2
box(6, 0.41, 1.5, 0.59, 1.68)
box(8, 0.3, 1.4, 0.7, 2.2)
box(19, 0.41, 1.9, 0.6, 2.09)
box(10, 0.3, 1.8, 300.0, 2.8)
layout.write(out)
print(f"antenna-plant: wrote {out}")
