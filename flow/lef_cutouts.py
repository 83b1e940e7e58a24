# Abstract obstructions with pin cut-outs
#
# Run with klayout -zz -rd lef=FILE. The abstract blocks each layer over the
# whole die, its own pins included. Each layer's obstruction is rewritten as
# the die less every pin shape on it grown by the cut-out margin, so that a
# chip router can reach the pins and nothing else.

import re
import sys

import pya

MARGINS = {"TopMetal1": 2.0}
DEFAULT_MARGIN = 0.5
DBU = 1000


def fail(message):
    print(message)
    sys.exit(1)


path = lef  # noqa: F821 (given with -rd)
text = open(path).read()

# Read the die and the pin shapes by layer
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obs:
    fail("cutouts: no SIZE or OBS in %s" % path)
pins = {}
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    layer = None
    for line in block.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = (round(float(value) * DBU) for value in words[1:5])
            pins.setdefault(layer, pya.Region()).insert(pya.Box(x1, y1, x2, y2))

# Find the die box that the obstructions cover now
boxes = {}
for layer, body in re.findall(r"LAYER (\S+) ;\n(.*?)(?=\n\s*LAYER|\Z)", obs.group(1), re.S):
    rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
    if len(rects) != 1:
        fail("cutouts: layer %s has %d obstruction shapes, expected one over the die" % (layer, len(rects)))
    boxes[layer] = pya.Box(*(round(float(value) * DBU) for value in rects[0]))

# Cut each pin out of its layer's obstruction
lines = ["  OBS"]
removed = 0
for layer, box in boxes.items():
    region = pya.Region(box)
    if layer in pins:
        margin = round(MARGINS.get(layer, DEFAULT_MARGIN) * DBU)
        cut = pins[layer].sized(margin) & pya.Region(box)
        removed += len(pins[layer])
        region -= cut
    lines.append("    LAYER %s ;" % layer)
    for polygon in region.merged().each():
        for trapezoid in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            piece = trapezoid.bbox()
            if pya.Polygon(piece).area() != trapezoid.area():
                fail("cutouts: a piece on %s is not a rectangle" % layer)
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (
                piece.left / DBU, piece.bottom / DBU, piece.right / DBU, piece.top / DBU))
lines.append("  END")
text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
open(path, "w").write(text)
print("cutouts: %d pin shapes cut out of %d layers in %s" % (removed, len(boxes), path))
