# cpcal GDS layer XOR

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

start = time.time()


def log(message):
    print(f"xor: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"xor: FAIL {message}", flush=True)
    sys.exit(1)


# Check the arguments
new_path = globals().get("new")
old_path = globals().get("old")
threads = min(int(globals().get("threads", 4)), 4)
tile = float(globals().get("tile", 200.0))
summary_path = globals().get("summary")
if not isinstance(new_path, str) or not isinstance(old_path, str):
    fail("usage: klayout -zz -r flow/gds_xor.py -rd new=ECO.gds -rd old=DROP.gds [-rd summary=FILE.csv] "
         "[-rd threads=N] [-rd tile=MICRONS]")
for path in (new_path, old_path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")

# Name the layers after the kit's layer table
names = {}
table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.isfile(table):
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        name, pair = entry.findtext("name"), entry.findtext("source")
        if name and pair:
            names[pair.split("@")[0].strip()] = name.split()[0]

# Sort the layers into classes
# A metal-only change may touch Metal1 to TopMetal1 and Via1 to TopVia2 on
# every datatype. TopMetal2 belongs to the chip and must stay empty, and any
# other layer must not change at all.
METAL = {8, 10, 30, 50, 67, 126, 19, 29, 49, 66, 125, 133}
TOP_METAL2 = 134

# Read both layouts
layouts = {}
for role, path in (("new", new_path), ("old", old_path)):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, expected one")
    layouts[role] = layout
    log(f"read {role} {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
if abs(layouts["new"].dbu - layouts["old"].dbu) > 1e-9:
    fail(f"database units differ: {layouts['new'].dbu} and {layouts['old'].dbu}")
dbu = layouts["new"].dbu

# Collect the layer/datatype pairs that hold shapes in either layout
pairs = {}
for role, layout in layouts.items():
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), {})[role] = index
frame = layouts["new"].top_cell().bbox() + layouts["old"].top_cell().bbox()
log(f"{len(pairs)} layers, frame {frame.to_dtype(dbu)}, tiles of {tile:.0f} um, {threads} threads")


def shapes(role, pair):
    index = pairs[pair].get(role)
    if index is None:
        return None
    return layouts[role].top_cell().begin_shapes_rec(index)


def flat_texts(role, pair):
    """The layer's texts, flattened, as (string, orientation, x, y)."""
    found = set()
    iterator = shapes(role, pair)
    if iterator is not None:
        iterator.shape_flags = pya.Shapes.STexts
    while iterator is not None and not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, str(text.trans.rot), text.x, text.y))
        iterator.next()
    return found


def flat_count(role, pair):
    count = 0
    iterator = shapes(role, pair)
    while iterator is not None and not iterator.at_end():
        count += 1
        iterator.next()
    return count


def xor(pair):
    """The merged XOR of the layer's polygons in both layouts, computed tile by tile."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.frame = frame.to_dtype(dbu)
    kept = []
    for role in ("new", "old"):
        iterator = shapes(role, pair)
        if iterator is None:
            kept.append(pya.Region())
            processor.input(role, kept[-1])
        else:
            processor.input(role, iterator)
    result = pya.Region()
    processor.output("result", result)
    processor.queue("_output(result, new ^ old)")
    processor.execute(f"xor {pair[0]}/{pair[1]}")
    return result.merged()


# Compare each layer
rows = []
failures = []
for pair in sorted(pairs):
    key = f"{pair[0]}/{pair[1]}"
    name = names.get(key, "")
    label = f"{key} {name}".rstrip()
    region = xor(pair)
    count, area = region.count(), region.area() * dbu * dbu
    texts = len(flat_texts("new", pair) ^ flat_texts("old", pair))
    count += texts

    # Judge the layer by its class
    if pair[0] == TOP_METAL2:
        placed = flat_count("new", pair)
        verdict = "FAIL" if placed else ("same" if count == 0 else "listed")
        if placed:
            failures.append(f"{label}: {placed} shape{'s' if placed > 1 else ''} on TopMetal2 in the new layout")
    elif pair[0] in METAL:
        verdict = "same" if count == 0 else "listed"
    else:
        verdict = "same" if count == 0 else "FAIL"
        if count:
            failures.append(f"{label}: {count} XOR shape{'s' if count > 1 else ''} outside the metal stack")
    rows.append((key, name, count, area, verdict))

    detail = f", {texts} texts" if texts else ""
    if count:
        first = region.bbox().to_dtype(dbu) if not region.is_empty() else None
        where = f", within {first}" if first else ""
        log(f"{key:7s} {name:22s} {verdict:6s} {count} XOR shape{'s' if count > 1 else ''}, {area:.3f} um2{detail}{where}")
    else:
        log(f"{key:7s} {name:22s} {verdict}")

# Write the summary table
if summary_path:
    with open(summary_path, "w") as output:
        output.write("layer,name,xor_shapes,xor_area_um2,verdict\n")
        for key, name, count, area, verdict in rows:
            output.write(f"{key},{name},{count},{area:.3f},{verdict}\n")
    log(f"wrote {summary_path}")

# Report the result
changed = [row for row in rows if row[2]]
print("xor: layer   name                   XOR shapes  verdict", flush=True)
for key, name, count, area, verdict in changed:
    print(f"xor: {key:7s} {name:22s} {count:10d}  {verdict}", flush=True)
for failure in failures:
    print(f"xor: {failure}", flush=True)
elapsed = time.time() - start
if failures:
    print(f"xor: FAIL {len(failures)} of {len(rows)} layers fail, {len(changed)} differ, "
          f"{new_path} against {old_path} ({elapsed:.0f} s)", flush=True)
    sys.exit(1)
where = "all on Metal1 to TopMetal1 and their vias" if changed else "the layouts are equal"
print(f"xor: PASS {len(changed)} of {len(rows)} layers differ, {where}, {new_path} against {old_path} "
      f"({elapsed:.0f} s)", flush=True)
