#!/usr/bin/env python3
"""Count the spare and decoupling cells of a final DEF and check the spares' places."""

import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_def(path):
    """Return the units and the placed components of a DEF."""
    units = None
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or not cells:
        sys.exit(f"spares: no units or components in {path}")
    return units, cells


def read_sizes(lef):
    """Return the width and height of each cell in a LEF."""
    sizes = {}
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            match = SIZE.match(line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_leakage(liberty, masters):
    """Return each named cell's leakage in W from a Liberty file."""
    text = open(liberty).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text).group(1)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit]
    leakage = {}
    for master in masters:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{.*?cell_leakage_power\s*:\s*([\d.eE+-]+)" % master, text, re.S)
        if not match:
            sys.exit(f"spares: no leakage for {master} in {liberty}")
        leakage[master] = float(match.group(1)) * scale
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, help="typical corner, for leakage")
    parser.add_argument("--same-as", help="a DEF whose spare cells must match in name, cell, place and orientation")
    parser.add_argument("--reach", type=float, default=210.0,
                        help="most distance in um from a logic cell to a group (about 200)")
    args = parser.parse_args()

    units, cells = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    decaps = [cell for cell in cells if cell[1].startswith("sg13g2_decap_")]
    if not spares or not decaps:
        sys.exit(f"spares: {len(spares)} spare and {len(decaps)} decap cells in {args.def_file}")
    leakage = read_leakage(args.liberty, sorted({cell[1] for cell in spares + decaps}))

    def area(group):
        return sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in group)

    # Group centres and the reach of the farthest logic cell
    groups = {}
    for name, master, x, y, _ in spares:
        group = re.match(r"spare_(\d+)_", name)
        if group:
            width, height = sizes[master]
            groups.setdefault(group.group(1), []).append((x / units + width / 2, y / units + height / 2))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in groups.values()]
    farthest = (0.0, "")
    for name, master, x, y, _ in cells:
        if name.startswith("spare_") or master not in sizes or master.startswith(("sg13g2_decap_", "sg13g2_fill_")):
            continue
        if not master.startswith("sg13g2_"):
            continue
        width, height = sizes[master]
        point = (x / units + width / 2, y / units + height / 2)
        distance = min(math.dist(point, centre) for centre in centres)
        if distance > farthest[0]:
            farthest = (distance, name)

    print(f"spares: {len(groups)} groups, {len(spares)} cells, {area(spares):.0f} um2, "
          f"leakage {sum(leakage[c[1]] for c in spares) * 1e6:.3f} uW at the typical corner")
    print(f"spares: farthest logic cell {farthest[0]:.1f} um from a group ({farthest[1]})")
    print(f"decap: {len(decaps)} cells, {area(decaps):.0f} um2, "
          f"leakage {sum(leakage[c[1]] for c in decaps) * 1e6:.3f} uW at the typical corner")
    status = 0
    if farthest[0] > args.reach:
        print(f"spares: {farthest[1]} lies over {args.reach:.0f} um from every group")
        status = 1

    # Same spare cells in the same places as in another revision
    if args.same_as:
        _, other = read_def(args.same_as)
        theirs = {cell for cell in other if cell[0].startswith("spare_")}
        ours = set(spares)
        differ = sorted(ours ^ theirs)
        for cell in differ[:10]:
            print(f"spares: only in {'this' if cell in ours else 'the other'} DEF: {' '.join(map(str, cell))}")
        print(f"spares: {len(differ)} spare cells differ from {args.same_as}")
        status |= bool(differ)
    sys.exit(status)


if __name__ == "__main__":
    main()
