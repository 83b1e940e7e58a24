#!/usr/bin/env python3
"""Sum a per-instance power report by unit and by class."""

import argparse
import collections
import sys

CLASSES = ["registers", "clock tree", "clock gates", "other logic", "memories", "leakage"]


def classify(name, cell):
    if name.startswith(("clkbuf_", "clock_split_")):
        return "(clock tree)", "clock tree"
    unit = name.split(".")[0] if "." in name else "(flat logic)"
    if cell.startswith(("sg13g2_sdf", "sg13g2_dfr")):
        return unit, "registers"
    if cell.startswith("sg13g2_slgcp"):
        return unit, "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return unit, "memories"
    return unit, "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="table of instance, cell, internal, switching, leakage, total (W)")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Sum dynamic power by unit and class, and leakage apart
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    lines = open(args.instances).read().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        print(f"power-table: FAIL: {args.instances} has no instance table header")
        return 1
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            print(f"power-table: FAIL: unparsed line: {line}")
            return 1
        name, cell = fields[:2]
        internal, switching, leakage, total = (float(value) for value in fields[2:])
        unit, kind = classify(name, cell)
        table[unit][kind] += total - leakage
        table[unit]["leakage"] += leakage
        registers[unit] += kind == "registers"

    # Print units by falling power, in mW
    if args.title:
        print(args.title)
    print(f"{'unit':<14}" + "".join(f"{kind:>12}" for kind in CLASSES) + f"{'total':>10}{'flops':>7}")
    sums = collections.defaultdict(float)
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        print(f"{unit:<14}" + "".join(f"{row[kind] * 1e3:12.3f}" for kind in CLASSES)
              + f"{sum(row.values()) * 1e3:10.3f}{registers[unit]:7d}")
        for kind in CLASSES:
            sums[kind] += row[kind]
    print(f"{'total':<14}" + "".join(f"{sums[kind] * 1e3:12.3f}" for kind in CLASSES)
          + f"{sum(sums.values()) * 1e3:10.3f}{sum(registers.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
