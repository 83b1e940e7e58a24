#!/usr/bin/env python3
"""Check a placed cpcal DEF against the floorplan settings."""

import fnmatch
import os
import re
import sys


def tcl_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split()[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end]
    return settings


def tcl_words(value):
    """Split a Tcl list of plain words and braced groups."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", value):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def read_lef(paths):
    """Cell sizes, pin directions and, for blocks, the edges that hold signal pins."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "block": False, "pins": {}, "pin_box": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                cells[name]["block"] = True
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin and not pin.endswith("!"):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                box = cells[name]["pin_box"]
                if box is None:
                    box = [x1, y1, x2, y2]
                box = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
                cells[name]["pin_box"] = box
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def read_def(path):
    """Die, rows, tracks, components, pins and nets of a DEF."""
    design = {"rows": [], "tracks": set(), "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "TRACKS":
                design["tracks"].add(words[-2])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        record, statement = statement, []
        if record[0] != "-":
            continue
        name = record[1].replace("\\", "")
        if section == "COMPONENTS":
            entry = {"master": record[2], "placed": False}
            for index, word in enumerate(record):
                if word in ("PLACED", "FIXED"):
                    entry.update(placed=True, x=float(record[index + 2]), y=float(record[index + 3]),
                                 orient=record[index + 5])
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layer": None, "placed": False, "supply": "POWER" in record or "GROUND" in record}
            for index, word in enumerate(record):
                if word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = record[index + 1]
                    entry["shape"] = " ".join(record[index + 2:index + 10])
                if word in ("PLACED", "FIXED"):
                    entry.update(placed=True, x=float(record[index + 2]), y=float(record[index + 3]))
            design["pins"][name] = entry
        elif section == "NETS":
            # Connections come before the first '+'; routed wires follow it
            cut = record.index("+") if "+" in record else len(record)
            members = []
            for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(record[:cut])):
                members.append((match.group(1).replace("\\", ""), match.group(2)))
            design["nets"][name] = members
    return design


def main():
    arguments = sys.argv[1:]
    band = None
    base_path = None
    while len(arguments) > 2 and arguments[-2] == "--base" or len(arguments) > 3 and arguments[-3] == "--band":
        if arguments[-2] == "--base":
            base_path = arguments[-1]
            arguments = arguments[:-2]
        else:
            band = (float(arguments[-2]), float(arguments[-1]))
            arguments = arguments[:-3]
    if len(arguments) != 2:
        print("usage: check_floorplan.py PLACED.def config.tcl [--band LOW HIGH] [--base BASE.def]")
        return 2
    def_path, config_path = arguments
    for path in [def_path, config_path] + ([base_path] if base_path else []):
        if not os.path.isfile(path):
            print(f"check: FAIL  {path} is missing, so nothing can be checked")
            return 1
    settings = tcl_settings(config_path)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef")
             for master in tcl_words(settings["macro_masters"])]
    cells = read_lef(lefs)
    design = read_def(def_path)
    dbu = design["dbu"]
    failures = []

    def check(ok, message):
        print(("check: ok    " if ok else "check: FAIL  ") + message)
        if not ok:
            failures.append(message)

    # Core and utilisation as the plan defines it
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, 0.0]
    height = cells[next(iter(cells))]["size"][1]
    core[3] = max(row[1] for row in design["rows"]) / dbu + height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            check(False, f"{name} has no LEF view ({component['master']})")
            continue
        if not component["placed"]:
            unplaced += 1
        area = cell["size"][0] * cell["size"][1]
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if cell["block"]:
            macro_area += area
        else:
            cell_area += area
    check(unplaced == 0, f"{unplaced} components unplaced")
    utilisation = 100.0 * cell_area / (core_area - macro_area)
    low, high = band or (float(value) for value in tcl_words(settings["density_band"]))
    print(f"check: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2")
    check(low <= utilisation <= high, f"utilisation {utilisation:.1f} % (placed cells over core less macros), "
          f"band {low:.0f} to {high:.0f} %")

    # Macros: orientation, pin side, halo and edge bands
    halo_channel = float(settings["halo_channel"])
    halo_pins = float(settings["halo_pins"])
    edge_band = float(settings["edge_band"])
    plan = tcl_words(settings["macro_plan"])
    flipped = {"N": False, "FS": True, "S": True, "FN": False}
    names = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    boxes = {}
    for unit, orient, side in zip(plan[0::3], plan[1::3], plan[2::3]):
        pattern = re.compile(r"(^|[./])" + re.escape(unit) + r"[./]u_macro$")
        found = [name for name in design["components"] if pattern.search(name)]
        if len(found) != 1:
            check(False, f"{unit}: {len(found)} macros found")
            continue
        component = design["components"][found[0]]
        cell = cells[component["master"]]
        width, depth = cell["size"]
        x, y = component["x"] / dbu, component["y"] / dbu
        check(names.get(component["orient"]) == orient,
              f"{unit} orientation {names.get(component['orient'], component['orient'])}, planned {orient}")
        pin_box = cell["pin_box"]
        lef_side = "south" if pin_box[3] < depth / 2 else "north"
        if flipped.get(component["orient"], False):
            lef_side = {"south": "north", "north": "south"}[lef_side]
        check(lef_side == side, f"{unit} pins face {lef_side}, planned {side}")
        halo = {edge: halo_channel for edge in ("west", "east", "south", "north")}
        halo[lef_side] = halo_pins
        box = (x - halo["west"], y - halo["south"], x + width + halo["east"], y + depth + halo["north"])
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and \
            box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        check(inside, f"{unit} with its halo lies inside the core")
        clear = x >= core[0] + edge_band and x + width <= core[2] - edge_band
        check(clear, f"{unit} keeps out of the {edge_band:.0f} um edge bands")
        boxes[unit] = box
    units = sorted(boxes)
    for first_index, first in enumerate(units):
        for second in units[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3
            if overlap:
                check(False, f"halos of {first} and {second} overlap")

    # Ports on their planned sides, on signal layers only
    die = [value / dbu for value in design["die"]]
    sides = tcl_words(settings["pin_sides"])
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        planned = [side for side, patterns in zip(sides[0::2], sides[1::2])
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        if not pin["placed"] or len(planned) != 1:
            wrong.append(f"{name} (unplaced or no single planned side)")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != planned[0] or distance[planned[0]] > 5.0:
            wrong.append(f"{name} (not on the {planned[0]} edge)")
        if pin["layer"] not in layers:
            wrong.append(f"{name} (on {pin['layer']})")
    check(not wrong, "ports on their planned sides and signal layers" + (": " + ", ".join(wrong[:5]) if wrong else ""))

    # Signal routing on Metal1 to Metal5
    check(settings.get("signal_layers") == "Metal1-Metal5",
          f"signal layers set to {settings.get('signal_layers')}, planned Metal1-Metal5")
    check(all(layer in design["tracks"] for layer in layers), "tracks on Metal1 to Metal5")

    # Scan chains, traced through buffers from scan_in to scan_out
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    components = design["components"]

    def direction(inst, pin):
        return cells[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def is_scan(inst):
        return inst in components and components[inst]["master"].startswith("sg13g2_sdf")

    def driver_input(inst):
        master = components[inst]["master"]
        inputs = [pin for pin, kind in cells[master]["pins"].items() if kind == "INPUT"]
        if "slgcp" in master:
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            members = design["nets"][net]
            ports = [pin for kind, pin in members if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in members
                       if name != "PIN" and direction(name, pin) == "OUTPUT"]
            if not drivers:
                return None
            source = driver_input(drivers[0][0])
            if source is None:
                return None
            net = pin_net.get((drivers[0][0], source))
        return None

    def next_in_chain(net):
        # Follow buffers, hold delays and inverter pairs that repair put in
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, parity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design["nets"][net]:
                if parity == 0 and name == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if parity == 0 and name != "PIN" and pin == "SCD" and is_scan(name):
                    return ("flop", name)
            for name, pin in design["nets"][net]:
                if name == "PIN" or direction(name, pin) != "INPUT" or is_scan(name):
                    continue
                master = components[name]["master"]
                if "buf" in master or "dlygate" in master or "_inv_" in master:
                    outputs = [p for p, kind in cells[master]["pins"].items() if kind == "OUTPUT"]
                    out = pin_net.get((name, outputs[0])) if outputs else None
                    if out:
                        queue.append((out, parity ^ ("_inv_" in master)))
        return None

    sync_patterns = tcl_words(settings["sync_first_stages"])
    chains = []
    scan_in = sorted((name for name in design["pins"] if name.startswith("scan_in[")),
                     key=lambda name: int(name[8:-1]))
    for port in scan_in:
        flops = []
        step = next_in_chain(port)
        end = None
        while step is not None and step[0] == "flop" and len(flops) <= len(components):
            flops.append(step[1])
            net = pin_net.get((step[1], "Q"))
            step = next_in_chain(net) if net else None
        if step is not None and step[0] == "port":
            end = step[1]
        if flops:
            chains.append((port, end, flops))
    check(len(chains) == 9, f"{len(chains)} scan chains, planned 9")
    scan = [name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")]
    spares = [name for name in scan if name.startswith("spare_")]
    stitched = [flop for _, _, flops in chains for flop in flops]
    check(len(stitched) == len(scan) - len(spares),
          f"{len(stitched)} of {len(scan) - len(spares)} scan flops in chains, {len(spares)} spare flops left out")
    check(not any(flop.startswith("spare_") for flop in stitched), "no spare flop in a chain")
    for index, (port, end, flops) in enumerate(chains):
        clocks = {clock_of(flop) for flop in flops}
        expected = f"scan_out[{port[8:-1]}]"
        check(end == expected, f"chain {index} from {port} ends at {end}, {len(flops)} flops, clocks "
              + " ".join(sorted(str(clock) for clock in clocks)))
        wanted = "clk_reg" if index == 8 else "clk_core"
        check(clocks == {wanted}, f"chain {index} holds only {wanted} flops")
        check(not any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in sync_patterns),
              f"chain {index} does not end on a synchroniser's first stage")

    # A revision built in the base's outline keeps its macros and pins
    if base_path:
        base = read_def(base_path)
        check(design["die"] == base["die"], f"die {design['die']} as in the base {base['die']}")
        check(design["rows"] == base["rows"], f"{len(design['rows'])} rows as in the base ({len(base['rows'])})")
        base_macros = {name: component for name, component in base["components"].items()
                       if cells.get(component["master"], {}).get("block")}
        for name, component in sorted(base_macros.items()):
            mine = design["components"].get(name)
            place = lambda entry: (entry.get("x"), entry.get("y"), entry.get("orient"))
            check(mine is not None and place(mine) == place(component),
                  f"macro {name} at {place(component)} as in the base, here {mine and place(mine)}")
        supplies = {name for pins in (base["pins"], design["pins"]) for name, entry in pins.items() if entry["supply"]}
        compared = (set(base["pins"]) | set(design["pins"])) - (supplies - (set(base["pins"]) & set(design["pins"])))
        moved = [name for name in compared
                 if [(entry or {}).get(key) for entry in [base["pins"].get(name)] for key in ("layer", "x", "y", "shape")]
                 != [(entry or {}).get(key) for entry in [design["pins"].get(name)] for key in ("layer", "x", "y", "shape")]]
        signal_pins = sum(1 for entry in base["pins"].values() if not entry["supply"])
        check(not moved, f"{signal_pins} signal pins with the base's layer, place and shape"
              + (f"; differ: {' '.join(sorted(moved)[:5])}" if moved else ""))

    if failures:
        print(f"check: {len(failures)} item(s) failed; the first: {failures[0]}")
        return 1
    print("check: the floorplan holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
