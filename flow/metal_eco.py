#!/usr/bin/env python3
# cpcal revision 3: wire edits on the DEF

import argparse
import re
import sys

UPPER = ("Metal4", "Metal5", "TopMetal1", "TopMetal2")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
PIN_MARGIN = 100
VIA_PAD = 150
BRIDGE_VIA = "Via2_YX"
PAD_HALF = 105
NOTCH_REACH = 600


def say(message):
    print(f"metal_eco: {message}", flush=True)


def fail(message):
    say(f"ERROR {message}")
    sys.exit(1)


# Read and write the nets section
class Design:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.find("\nNETS ")
        end = self.text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            fail(f"{path} has no NETS section")
        self.head, body, self.tail = self.text[:start + 1], self.text[start + 1:end + 1], self.text[end + 1:]
        self.order = []
        self.raw = {}
        self.parsed = {}
        for match in re.finditer(r"    - (\S+)(.*?);\n", body[body.index("\n") + 1:], re.S):
            self.order.append(match.group(1))
            self.raw[match.group(1)] = match.group(0)

    # Nets are parsed when first asked for, and only those are written anew
    def net(self, name):
        if name not in self.parsed:
            if name not in self.raw:
                fail(f"no net {name}")
            text = self.raw[name]
            self.parsed[name] = parse_net(text[text.index(name) + len(name):text.rindex(";")])
        return self.parsed[name]

    def remove(self, name):
        self.order.remove(name)
        self.raw.pop(name)
        self.parsed.pop(name, None)

    # Mark the wires of every net but these as fixed, or back as routed
    def hold(self, free):
        for name in self.order:
            if name in free or name in self.parsed:
                continue
            self.raw[name] = self.raw[name].replace("+ ROUTED", "+ FIXED")
        for name in self.parsed:
            if name not in free:
                self.parsed[name]["fixed"] = True

    def release(self):
        for name in self.order:
            if name in self.parsed:
                self.parsed[name]["fixed"] = False
            else:
                self.raw[name] = self.raw[name].replace("+ FIXED", "+ ROUTED")

    def write(self, path):
        lines = [f"NETS {len(self.order)} ;\n"]
        for name in self.order:
            lines.append(format_net(name, self.parsed[name]) if name in self.parsed else self.raw[name])
        with open(path, "w") as file:
            file.write(self.head + "".join(lines) + self.tail)


def parse_net(text):
    match = re.search(r"\+ (ROUTED|FIXED)", text)
    routed = match.start() if match else -1
    head = text if routed < 0 else text[:routed]
    rest = "" if routed < 0 else text[match.end():]
    # Other properties follow the pins (USE, SOURCE, NONDEFAULTRULE, ...)
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    properties = head[len(head.split("+")[0]):].split()
    after = ""
    if rest:
        cut = re.search(r"\+ (?!ROUTED|FIXED)", rest)
        if cut:
            rest, after = rest[:cut.start()], rest[cut.start():]
    elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", rest) if part.strip()]
    return {"pins": pins, "properties": properties, "elements": elements, "after": " ".join(after.split()),
            "fixed": bool(match) and match.group(1) == "FIXED"}


def format_net(name, net):
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
    out = f"    - {name} {pins}"
    if net["properties"]:
        out += " " + " ".join(net["properties"])
    if net["elements"]:
        kind = "FIXED" if net.get("fixed") else "ROUTED"
        out += f"\n      + {kind} " + "\n      NEW ".join(net["elements"])
    if net["after"]:
        out += " " + net["after"]
    return out + " ;\n"


# Geometry of one routing element, as (layer, box) pieces in database units
def pieces(element):
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    shapes = []
    points = []
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if points:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
            else:
                x, y = int(values[0]), int(values[1])
            points.append((x, y))
            i = close + 1
        elif token == "RECT":
            close = tokens.index(")", i)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:close])
            x, y = points[-1]
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            i = close + 1
        elif token in ("TAPER", "VIRTUAL"):
            i += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
        else:
            kind = token.split("_")[0]
            if kind not in VIA_LAYERS:
                fail(f"unknown token {token} in '{element}'")
            x, y = points[-1]
            for via_layer in VIA_LAYERS[kind]:
                shapes.append((via_layer, (x - VIA_PAD, y - VIA_PAD, x + VIA_PAD, y + VIA_PAD)))
            shapes.append((kind, (x, y, x, y)))
            i += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if len(points) == 1 and not shapes:
        x, y = points[0]
        shapes.append((layer, (x, y, x, y)))
    return shapes


def overlap(a, b, margin=0):
    return a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin


def touches(first, second):
    for layer, box in first:
        for other_layer, other_box in second:
            if layer == other_layer and overlap(box, other_box):
                return True
    return False


def on_pin(shapes, box):
    return any(layer == "Metal1" and overlap(shape, box, PIN_MARGIN) for layer, shape in shapes)


def upper(element):
    return any(layer in UPPER or layer in ("Via3", "Via4", "TopVia1", "TopVia2") for layer, _ in pieces(element))


def read_plan(paths):
    plan = {"prune": [], "lost": {}, "keep": {}, "tap": {}, "route": set(), "loads": {}, "driver": {}}
    lines = [line for path in paths for line in open(path)]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "route":
            plan["route"].add(words[1])
        elif words[0] == "prune":
            plan["prune"].append(words[1])
        elif words[0] == "move":
            plan["lost"].setdefault(words[3], []).append(tuple(int(v) for v in words[5:9]))
        elif words[0] == "keep":
            plan["keep"].setdefault(words[1], []).append(tuple(int(v) for v in words[4:8]))
        elif words[0] == "tap":
            box = tuple(int(v) for v in words[4:8])
            plan["loads"].setdefault(words[1], []).append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
        elif words[0] == "driver":
            plan["driver"][words[1]] = tuple(int(v) for v in words[2:6])
        elif words[0] == "joint":
            plan["tap"][words[1]] = {"net": words[2], "layer": words[3], "x": int(words[4]), "y": int(words[5]),
                                     "pin_layer": words[6]}
    return plan


# Cut the wire that led to a pin the net has lost, up to the next joint
def prune(design, plan):
    for name in plan["prune"]:
        net = design.net(name)
        shapes = [pieces(element) for element in net["elements"]]
        keep = plan["keep"].get(name, [])
        lost = plan["lost"].get(name, [])
        # Metal3 under a via that stays keeps its area, so stays too
        held = {index for index in range(len(shapes)) if upper(net["elements"][index])}
        for index in range(len(shapes)):
            if all(layer in ("Metal3",) for layer, _ in shapes[index]) and \
                    any(touches(shapes[index], shapes[other]) for other in held if "Via3" in net["elements"][other]):
                held.add(index)
        removed = set()
        for index, element_shapes in enumerate(shapes):
            if any(on_pin(element_shapes, box) for box in lost) and not any(on_pin(element_shapes, box) for box in keep):
                removed.add(index)
        if not removed:
            fail(f"{name}: no wire reaches its lost pin")
        changed = True
        while changed:
            changed = False
            for index, element_shapes in enumerate(shapes):
                # Wire above Metal3 stays, even as a stub, since those masks are frozen
                if index in removed or index in held or \
                        any(on_pin(element_shapes, box) for box in keep):
                    continue
                neighbours = [other for other in range(len(shapes)) if other != index and touches(element_shapes, shapes[other])]
                if not any(other in removed for other in neighbours):
                    continue
                left = [other for other in neighbours if other not in removed]
                # A via is cut too once one of its layers joins nothing
                via_open = False
                layers = {layer for layer, _ in element_shapes if layer in LAYER_ORDER}
                if len(layers) == 2:
                    for layer in layers:
                        side = [(piece_layer, box) for piece_layer, box in element_shapes if piece_layer == layer]
                        if not any(touches(side, shapes[other]) for other in left):
                            via_open = True
                if len(left) <= 1 or via_open:
                    removed.add(index)
                    changed = True
        for index in sorted(removed):
            if upper(net["elements"][index]):
                fail(f"{name}: the wire to the lost pin reaches above Metal3 ({net['elements'][index]})")

        # Check that the rest still joins every kept pin in one piece
        rest = [index for index in range(len(shapes)) if index not in removed]
        reached = {rest[0]}
        frontier = [rest[0]]
        while frontier:
            index = frontier.pop()
            for other in rest:
                if other not in reached and touches(shapes[index], shapes[other]):
                    reached.add(other)
                    frontier.append(other)
        if len(reached) != len(rest):
            fail(f"{name}: the wire falls apart once the lost pin's branch is cut")
        for box in keep:
            if not any(on_pin(shapes[index], box) for index in rest):
                fail(f"{name}: a kept pin at {box} loses its wire")
        say(f"{name}: {len(removed)} of {len(shapes)} wire elements cut, all on Metal1 to Metal3")
        for index in sorted(removed):
            say(f"    cut {net['elements'][index]}")
        net["elements"] = [net["elements"][index] for index in rest]


# Choose each tap point: on the parent's Metal2 or Metal3 path, on a track of
# the other layer, where that layer is free around it for the tap's pin and
# the first micron of its wire
CLEAR = 360
LEAD = 700
BUCKET = 5000


def obstacles(design, layers):
    grid = {}
    for name in design.order:
        text = design.raw[name]
        start = re.search(r"\+ (ROUTED|FIXED)", text)
        if not start:
            continue
        for element in re.split(r"\bNEW\b", text[start.end():text.rindex(";")]):
            element = " ".join(element.split())
            if not element or element.split()[0] not in layers and "Via" not in element:
                continue
            for layer, box in pieces(element):
                if layer not in layers:
                    continue
                for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                    for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                        grid.setdefault((layer, bx, by), []).append((name, box))
    return grid


def free(grid, layer, box, own):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            for name, other in grid.get((layer, bx, by), ()):
                if overlap(box, other, 100):
                    return False
    return True


def choose_taps(design, plan, out):
    tracks = {}
    for axis, start, step, layer in re.findall(r"TRACKS ([XY]) (\d+) DO \d+ STEP (\d+) LAYER (Metal[23]) ;", design.head):
        tracks[(layer, axis)] = (int(start), int(step))
    grid = obstacles(design, ("Metal2", "Metal3"))
    say(f"taps: {sum(len(v) for v in grid.values())} Metal2 and Metal3 shapes indexed")
    with open(out, "w") as file:
        for number, (name, loads) in enumerate(sorted(plan["loads"].items())):
            cx = sum(x for x, _ in loads) // len(loads)
            cy = sum(y for _, y in loads) // len(loads)
            best = None

            # Tap only wire that reaches the driver on Metal1 to Metal3, so
            # that the new branch never hangs on a gate alone while the upper
            # layers are made (an antenna that only a jumper above Metal3 mends)
            elements = design.net(name)["elements"]
            shapes = [pieces(element) for element in elements]
            low = [index for index in range(len(elements)) if not upper(elements[index])]
            grounded = {index for index in low if on_pin(shapes[index], plan["driver"][name])}
            frontier = list(grounded)
            while frontier:
                index = frontier.pop()
                for other in low:
                    if other not in grounded and touches(shapes[index], shapes[other]):
                        grounded.add(other)
                        frontier.append(other)
            for element in [elements[index] for index in sorted(grounded)]:
                layer = element.split()[0]
                if layer not in ("Metal2", "Metal3") or "RECT" in element or "Via" in element:
                    continue
                for piece_layer, (x1, y1, x2, y2) in pieces(element):
                    if piece_layer != layer:
                        continue
                    if layer == "Metal2" and x1 == x2 and y2 - y1 > 2 * LEAD:
                        # Vertical Metal2: the pin on Metal3, at a Metal3 track
                        offset, pitch = tracks[("Metal3", "Y")]
                        first = y1 + LEAD
                        first += (offset - first) % pitch
                        candidates = [(x1, y) for y in range(first, y2 - LEAD + 1, pitch)]
                        pin_layer = "Metal3"
                    elif layer == "Metal3" and y1 == y2 and x2 - x1 > 2 * LEAD:
                        offset, pitch = tracks[("Metal2", "X")]
                        first = x1 + LEAD
                        first += (offset - first) % pitch
                        candidates = [(x, y1) for x in range(first, x2 - LEAD + 1, pitch)]
                        pin_layer = "Metal2"
                    else:
                        continue
                    for x, y in candidates:
                        distance = abs(x - cx) + abs(y - cy)
                        if best is not None and distance >= best[0]:
                            continue
                        window = (x - CLEAR, y - CLEAR, x + CLEAR, y + CLEAR)
                        if pin_layer == "Metal2":
                            lead = [(x - CLEAR, y, x + CLEAR, y + LEAD + CLEAR), (x - CLEAR, y - LEAD - CLEAR, x + CLEAR, y)]
                        else:
                            lead = [(x, y - CLEAR, x + LEAD + CLEAR, y + CLEAR), (x - LEAD - CLEAR, y - CLEAR, x, y + CLEAR)]
                        if not free(grid, pin_layer, window, name):
                            continue
                        if not any(free(grid, pin_layer, box, name) for box in lead):
                            continue
                        best = (distance, layer, x, y, pin_layer)
            if best is None:
                fail(f"{name}: no free tap point on its Metal2 or Metal3 wire")
            distance, layer, x, y, pin_layer = best
            file.write(f"joint eco_tap_{number} {name} {layer} {x} {y} {pin_layer}\n")
            say(f"eco_tap_{number}: {name} at ({x / 1000:.3f}, {y / 1000:.3f}) um on {layer}, pin on {pin_layer}, "
                f"{distance / 1000:.1f} um from its {len(loads)} loads")


# Join each tap net to its parent at the tap point
def merge(design, plan, pins_text):
    taps = plan["tap"]
    for tap, joint in taps.items():
        net = design.net(tap)
        parent = design.net(joint["net"])
        x, y = joint["x"], joint["y"]
        box = (x - PIN_MARGIN, y - PIN_MARGIN, x + PIN_MARGIN, y + PIN_MARGIN)
        layer = joint["pin_layer"]

        # Find where the tap's wire meets the tap point on the tap layer
        ends = []
        for element in net["elements"]:
            for piece_layer, piece in pieces(element):
                if piece_layer == layer and overlap(piece, box):
                    ends.append(piece)
        if not ends:
            fail(f"{tap}: its wire does not reach the tap point ({x}, {y}) on {layer}")
        covered = any(piece[0] <= x <= piece[2] and piece[1] <= y <= piece[3] for piece in ends)
        elements = list(net["elements"])
        if not covered:
            piece = ends[0]
            near_x = min(max(x, piece[0]), piece[2])
            near_y = min(max(y, piece[1]), piece[3])
            if near_x != x:
                elements.append(f"{layer} ( {near_x} {near_y} ) ( {x} * )")
            if near_y != y:
                elements.append(f"{layer} ( {x} {near_y} ) ( * {y} )")
        elements.append(f"Metal2 ( {x} {y} ) {BRIDGE_VIA}")

        # Fill the notch that a 0.2 um wire leaves between this via's Metal2
        # pad and another via's close by on the same vertical track
        for element in net["elements"] + parent["elements"]:
            words = element.split()
            if len(words) != 6 or not re.match(r"Via[12]_", words[5]) or words[1] != "(":
                continue
            vx, vy = int(words[2]), int(words[3])
            if vx == x and 0 < abs(vy - y) <= NOTCH_REACH:
                low = min(y, vy)
                elements.append(f"Metal2 ( {x} {low} ) RECT ( -{PAD_HALF} 0 {PAD_HALF} {abs(vy - y)} )")
        parent["pins"] += [pin for pin in net["pins"] if pin[0] != "PIN"]
        parent["elements"] += elements
        design.remove(tap)
        say(f"{tap}: joined to {joint['net']} at ({x / 1000:.3f}, {y / 1000:.3f}) um, "
            f"{len(net['pins']) - 1} pins, {len(elements)} elements")

    # Drop the tap pins
    head = design.head
    start = head.find("\nPINS ")
    end = head.find("\nEND PINS", start)
    section = head[start + 1:end + 1]
    entries = re.findall(r"    - .*?;\n", section[section.index("\n") + 1:], re.S)
    kept = [entry for entry in entries if entry.split()[1] not in taps]
    if len(entries) - len(kept) != len(taps):
        fail(f"{len(entries) - len(kept)} tap pins found, expected {len(taps)}")
    design.head = head[:start + 1] + f"PINS {len(kept)} ;\n" + "".join(kept) + head[end + 1:]


# Compare the change with the drop: only nets whose pins changed may have
# other wires, and nothing above Metal3 may differ
def compare(old, new):
    old_names, new_names = set(old.order), set(new.order)
    added = sorted(new_names - old_names)
    if old_names - new_names:
        fail(f"nets removed: {sorted(old_names - new_names)}")
    rerouted, faults = [], []
    for name in old.order:
        if old.raw[name] == new.raw[name]:
            continue
        before, after = old.net(name), new.net(name)
        if before["elements"] != after["elements"]:
            rerouted.append(name)
            if sorted(before["pins"]) == sorted(after["pins"]):
                faults.append(f"{name}: wire changed, pins the same")
        for element in set(before["elements"]) ^ set(after["elements"]):
            if upper(element):
                faults.append(f"{name}: above Metal3 '{element}'")
        if before["properties"] != after["properties"]:
            faults.append(f"{name}: properties changed")
    for name in added:
        for element in new.net(name)["elements"]:
            if upper(element):
                faults.append(f"{name}: new net above Metal3 '{element}'")
    say(f"compare: {len(added)} nets added, {len(rerouted)} nets with new wire, all with changed pins"
        if not faults else f"compare: {len(faults)} faults")
    for name in rerouted:
        say(f"    rerouted {name}")
    for fault in faults:
        say(f"    FAULT {fault}")
    if faults:
        fail("the change reaches beyond the nets whose pins changed, or above Metal3")
    say("compare: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prune", "merge", "compare"])
    parser.add_argument("plan", help="plan files, joined by commas; for compare, the drop's DEF")
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()
    if args.step == "compare":
        compare(Design(args.plan), Design(args.input))
        return
    plan = read_plan(args.plan.split(","))
    say(f"{args.step}: reading {args.input}")
    design = Design(args.input)
    # Every wire that is not to be routed is fixed while the router runs
    if args.step == "prune":
        prune(design, plan)
        choose_taps(design, plan, args.output.rsplit("/", 1)[0] + "/taps.txt")
        design.hold(plan["route"] | {joint for joint in plan["tap"]})
    else:
        merge(design, plan, None)
        design.release()
    design.write(args.output)
    say(f"{args.step}: wrote {args.output}")


if __name__ == "__main__":
    main()
