# cpcal density fill

import os
import sys
import time

import pya

start = time.time()


def log(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"fill: ERROR: {message}", flush=True)
    sys.exit(1)


# Check the arguments
source = globals().get("input")
target = globals().get("output")
threads = int(globals().get("threads", 4))
if not isinstance(source, str) or not isinstance(target, str):
    fail("usage: klayout -zz -r flow/density_fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=N] [-rd layers=Activ,Metal1,...]")
if not os.path.isfile(source):
    fail(f"no input layout {source}")

# Read the layout
layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {source}, expected one")
top = layout.top_cell()
dbu = layout.dbu
log(f"read {source}, top cell {top.name}")


def units(microns):
    return int(round(microns / dbu))


def area(region):
    return region.area() * dbu * dbu


# Take the die from the top's boundary, else from its extent
boundary_layer = layout.find_layer(189, 4)
die = pya.Region() if boundary_layer is None else pya.Region(top.shapes(boundary_layer)).merged()
if die.is_empty():
    die = pya.Region(top.bbox())
die_area = area(die)
log(f"die {die.bbox().to_dtype(dbu)}, {die_area:.0f} um2")

# Collect the outlines of the placed cells and macros
# A cell with shapes on a device layer is a standard cell or a macro, the rest
# are vias. A macro is taller than MACRO_HEIGHT and is taken by its instance
# box, since the boundary of a memory macro covers only part of it.
MACRO_HEIGHT = 20.0
device_layers = [index for index in layout.layer_indexes()
                 if layout.get_info(index).layer in (1, 5, 6, 7, 14, 31, 32)]
macro_boxes, outline_boxes = [], []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if all(cell.bbox_per_layer(layer).empty() for layer in device_layers):
        continue
    is_macro = cell.bbox().height() > units(MACRO_HEIGHT)
    if is_macro or boundary_layer is None or cell.shapes(boundary_layer).is_empty():
        boxes = macro_boxes if is_macro else outline_boxes
        boxes += [pya.Polygon(parent.child_inst().bbox()) for parent in cell.each_parent_inst()]
macros = pya.Region(macro_boxes).merged()
outlines = pya.Region(outline_boxes) + macros
if boundary_layer is not None:
    iterator = top.begin_shapes_rec(boundary_layer)
    iterator.min_depth = 1
    outlines += pya.Region(iterator)
outlines.merge()
log(f"{macros.count()} macros, cell and macro outlines cover {100 * area(outlines) / die_area:.1f} % of the die")

# Set the fill rules by layer
# Keep-out spacings are the kit's minima (AFil.c1, AFil.c, AFil.d, AFil.e,
# AFil.i, MnFil.c, MnFil.d, TMnFil.c, TMnFil.d) plus GUARD. The gap of the
# first box size sets the density in open areas, which must stay under the
# 60 % global and 75 % window maxima. Sizes keep within AFil.a and AFil.a1,
# MnFil.a1 and MnFil.a2, TMnFil.a and TMnFil.a1, and space within AFil.b,
# MnFil.b and TMnFil.b (the margin).
GUARD = 0.01
GRID = 0.005
EDGE = 1.0
LAYERS = [
    {"name": "Activ", "fill": (1, 22), "drawn": [(1, 0), (1, 20)], "edge": EDGE, "outlines": True,
     "keepouts": [([(1, 0), (1, 2), (1, 20)], 0.42), ([(5, 0), (6, 0)], 1.1), ([(31, 0), (32, 0)], 1.0),
                  ([(26, 0)], 1.0), ([(46, 21)], 1.5), ([(1, 23)], 0.0)],
     "passes": [(4.0, 4.0), (2.0, 2.0), (1.2, 1.2)], "gap": 0.6, "margin": 0.42, "width": (1.0, 5.0),
     "pieces": None},
]
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    LAYERS.append(
        {"name": name, "fill": (number, 22), "drawn": [(number, 0)], "edge": EDGE, "outlines": False,
         "keepouts": [([(number, 0), (number, 2), (number, 25)], 0.42), ([(26, 0)], 1.0), ([(number, 23)], 0.0)],
         "passes": [(3.0, 3.0)], "gap": 0.8, "margin": 0.42, "width": (1.0, 5.0),
         "pieces": (1.0, 5.0)})
# TopMetal2 belongs to the chip over the whole block and takes no fill here.
# Fill under two of the chip's wires would short them.
LAYERS.append(
    {"name": "TopMetal1", "fill": (126, 22), "drawn": [(126, 0)], "edge": 3.0, "outlines": False,
     "keepouts": [([(126, 0), (126, 2), (126, 25)], 3.0), ([(26, 0)], 4.9), ([(126, 23)], 0.0)],
     "passes": [(6.0, 6.0), (5.0, 5.0)], "gap": 3.0, "margin": 3.0, "width": (5.0, 10.0),
     "pieces": None})
TILE = 200.0
if "layers" in globals():
    LAYERS = [settings for settings in LAYERS if settings["name"] in layers.split(",")]


def opened(region, half):
    """The region less every part narrower than twice half, as one polygon per piece."""
    # Merge after the regrowth. Shrinking splits a piece at a neck, and each part
    # grows back on its own across the neck, so the parts would overlap.
    return region.sized(-half).sized(half).merged()


class TileFill(pya.TileOutputReceiver):
    """Fills the free area of each tile, in a layout of its own."""

    def __init__(self, settings):
        self.settings = settings
        self.margin = units(settings["margin"])
        self.scratch = pya.Layout()
        self.scratch.dbu = dbu
        self.cell = self.scratch.create_cell("fill")
        self.layer = self.scratch.layer(*settings["fill"])
        self.patterns = []
        for width, height in settings["passes"]:
            pattern = self.scratch.create_cell(f"box_{width}x{height}")
            box = pya.Box(0, 0, units(width), units(height))
            pattern.shapes(self.layer).insert(box)
            self.patterns.append((pattern.cell_index(), box))
        self.origin = die.bbox().p1 + pya.Vector(units(settings["edge"]), units(settings["edge"]))
        self.pieces = pya.Region()
        self.free = 0
        self.dropped = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        # Keep half a margin to the tile's edges, so that fill of neighbouring tiles stays apart
        grid = units(GRID)
        half = -(-self.margin // (2 * grid)) * grid
        inner = tile.enlarged(-half, -half)
        remaining = obj & pya.Region(inner)
        self.free += remaining.area()

        # Place the boxes, largest first, each size on a grid fixed to the die
        # A per-polygon origin would be off the 5 nm grid near tile edges, and
        # would let boxes of two touching polygons come closer than the margin.
        for step, (index, box) in enumerate(self.patterns):
            if remaining.is_empty():
                break
            parts, untouched = pya.Region(), pya.Region()
            gap = units(self.settings["gap"]) if step == 0 else self.margin
            self.cell.fill_region(remaining, index, box, pya.Vector(box.width() + gap, 0),
                                  pya.Vector(0, box.height() + gap), self.origin, parts,
                                  pya.Vector(self.margin, self.margin), untouched)
            remaining = parts + untouched
        if self.settings["pieces"] and not remaining.is_empty():
            self.cut(remaining, inner)

    def cut(self, remaining, inner):
        # Fill what the boxes left with its own shape, cut on a fixed grid
        # The narrow channels between routed wires take no box of a fixed width,
        # so the leftover area is taken whole: parts narrower than the minimum
        # width are removed, and grid lines one margin wide cut the rest into
        # pieces that fit the maximum width.
        width, pitch = (units(value) for value in self.settings["pieces"])
        grid = units(GRID)
        half = -(-(width + units(GUARD)) // (2 * grid)) * grid
        cut = -(-self.margin // (2 * grid)) * grid
        origin = self.origin
        lines = []
        first = (inner.left - origin.x) // pitch
        for k in range(first, first + inner.width() // pitch + 2):
            x = origin.x + k * pitch
            lines.append(pya.Polygon(pya.Box(x - cut, inner.bottom, x + cut, inner.top)))
        first = (inner.bottom - origin.y) // pitch
        for k in range(first, first + inner.height() // pitch + 2):
            y = origin.y + k * pitch
            lines.append(pya.Polygon(pya.Box(inner.left, y - cut, inner.right, y + cut)))
        pieces = opened(opened(remaining, half) - pya.Region(lines), half)

        # Drop any piece with a hole, or that breaks the width or spacing minimum
        markers = pieces.holes() + pieces.width_check(width).polygons(1) + pieces.space_check(self.margin).polygons(1)
        bad = pieces.interacting(markers)
        self.dropped += bad.count()
        self.pieces += pieces - bad

    def shapes(self):
        return pya.Region(self.cell.begin_shapes_rec(self.layer)) + self.pieces


class Total(pya.TileOutputReceiver):
    """Adds up a number over the tiles."""

    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def fill(settings):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    reach = max(spacing for _, spacing in settings["keepouts"]) + GUARD + 1.0
    processor.tile_border(reach, reach)
    processor.tile_origin(die.bbox().left * dbu, die.bbox().bottom * dbu)
    processor.frame = die.bbox().to_dtype(dbu)

    # Register each layer once; the processor holds regions by reference only, so keep them here
    names, kept = {}, []

    def region_input(name, region):
        kept.append(region)
        processor.input(name, region)

    def layer_input(pair, keepout, near=None):
        """The inputs of one layer: its shapes and, for a keep-out, a small box at each label."""
        index = layout.find_layer(*pair)
        if index is None:
            return []
        name = f"{'near' if near else 'all'}{pair[0]}_{pair[1]}"
        if name not in names:
            names[name] = True
            if near is None:
                processor.input(name, top.begin_shapes_rec(index))
            else:
                processor.input(name, pya.RecursiveShapeIterator(layout, top, index, near, True))
        if not keepout:
            return [name]
        if f"{name}_labels" not in names:
            labels = pya.Texts(top.begin_shapes_rec(index))
            names[f"{name}_labels"] = not labels.is_empty()
            if names[f"{name}_labels"]:
                region_input(f"{name}_labels", labels.extents(units(0.005)))
        return [name, f"{name}_labels"] if names[f"{name}_labels"] else [name]

    # Build the free area: the die less its edge, less each keep-out sized by its spacing
    inside = die.sized(-units(settings["edge"]))
    near = None
    if settings["outlines"]:
        # Read the keep-out layers only near the area that the outlines leave free, which is small
        inside -= outlines
        near = inside.sized(units(reach))
        kept.append(near)
    else:
        inside -= macros.sized(units(settings["margin"] + GUARD))
    region_input("inside", inside)
    free = "(inside & _tile)"
    for pairs, spacing in settings["keepouts"]:
        group = [name for pair in pairs for name in layer_input(pair, True, near)]
        if group:
            joined = "(" + " + ".join(group) + ")"
            free += f" - {joined}.sized({units(spacing + GUARD)})" if spacing > 0 else f" - {joined}"
    drawn = [name for pair in settings["drawn"] for name in layer_input(pair, False)]

    # Measure the drawn layer and fill the free area, tile by tile
    receiver, total = TileFill(settings), Total()
    processor.output("free", receiver)
    processor.output("drawn", total)
    processor.queue(f"_output(free, {free})")
    if drawn:
        processor.queue(f"_output(drawn, ((" + " + ".join(drawn) + ") & _tile).area)")
    processor.execute(f"fill {settings['name']}")
    return receiver, total.value * dbu * dbu


def verify(shapes, settings):
    """The fill less any shape off the grid, too narrow, too wide or too close to another."""
    grid = units(GRID)
    narrow, wide = (units(value) for value in settings["width"])
    merged = shapes.merged()
    markers = (merged.grid_check(grid, grid).polygons(1) + merged.width_check(narrow).polygons(1)
               + merged.space_check(units(settings["margin"])).polygons(1))
    bad = merged.interacting(markers) + merged.with_bbox_max(wide + 1, None)
    return shapes.not_interacting(bad), bad.count()


# Fill each layer and add the shapes to the top cell
written = 0
summary = []
for settings in LAYERS:
    receiver, drawn = fill(settings)
    shapes, rejected = verify(receiver.shapes(), settings)

    # Stop on fill shapes that overlap or touch, which the width and space checks merge away
    joined = shapes.count() - shapes.merged().count()
    if joined:
        fail(f"{settings['name']}: {joined} more fill shapes than after a merge, so some overlap or touch")

    before = 100.0 * drawn / die_area
    after = before + 100.0 * area(shapes) / die_area
    top.shapes(layout.layer(*settings["fill"])).insert(shapes)
    written += shapes.count()
    summary.append((settings["name"], before, after, shapes.count()))
    log(f"{settings['name']}: {shapes.count()} shapes in {receiver.free * dbu * dbu:.0f} um2 of free area "
        f"({receiver.dropped} pieces and {rejected} shapes dropped), density {before:.2f} % to {after:.2f} %")

if written == 0:
    fail("no fill was written")
layout.write(target)
log(f"wrote {written} fill shapes to {target}")
print("fill: layer      before   after  shapes")
for name, before, after, count in summary:
    print(f"fill: {name:10s} {before:6.2f} % {after:6.2f} % {count:7d}")
