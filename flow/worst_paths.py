#!/usr/bin/env python3
"""Worst setup path of each mode and worst hold path from a sign-off run."""

import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    """Split a path report into paths with start, end, group, stages and slack."""
    paths = []
    path = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "stages": [], "required": False}
            path["start"] = path["start"].rstrip(")").split("(")[0] if path["start"].endswith(")") else path["start"]
            paths.append(path)
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            path["required"] = True
        elif SLACK.match(line):
            path["slack"] = float(SLACK.match(line).group(1))
        elif not path["required"]:
            match = STAGE.match(line)
            if not match:
                continue
            pin = match.group(5)
            if pin == path["start"] or pin.startswith(path["start"] + "/"):
                path["launched"] = True
            if path.get("launched"):
                path["stages"].append((float(match.group(2)), pin, match.group(6)))
    for path in paths:
        if "slack" not in path or "end" not in path or not path["stages"]:
            raise SystemExit(f"worst-paths: unparsed path in {report} from {path['start']}")
    return paths


def worst(folder, kind, group=None):
    """Find the worst path of one kind over the corners of one mode's folder."""
    best = None
    reports = sorted(folder.glob(f"*/{kind}.rpt"))
    if not reports:
        raise SystemExit(f"worst-paths: no {kind}.rpt under {folder}")
    for report in reports:
        for path in read_paths(report):
            if group is not None and path.get("group") != group:
                continue
            if best is None or path["slack"] < best["slack"]:
                best = dict(path, corner=report.parent.name)
    return best


def describe(mode, kind, path, stages):
    """Write a path as a short list for a run record."""
    top = sorted(path["stages"], key=lambda stage: -stage[0])[:stages]
    lines = [
        f"* {mode} {kind}, {path['corner']}, group {path.get('group', '-')}: slack {path['slack']:+.3f} ns",
        f"  from ``{path['start']}`` to ``{path['end']}``, {len(path['stages'])} stages;",
        "  largest stage delays: "
        + ", ".join(f"{delay:.3f} ns ``{pin}`` ({cell})" for delay, pin, cell in top),
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder (holds timing/MODE/CORNER)")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--group", action="append", default=[],
                        help="also give the worst setup path of this path group in each mode")
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"worst-paths: no timing folder with modes in {args.run}")
    hold = None
    for mode in modes:
        setup = worst(timing / mode, "setup")
        print(describe(mode, "setup", setup, args.stages))
        for group in args.group:
            path = worst(timing / mode, "setup", group)
            if path is not None and path is not setup and path["slack"] != setup["slack"]:
                print(describe(mode, "setup", path, args.stages))
        candidate = worst(timing / mode, "hold")
        if hold is None or candidate["slack"] < hold[1]["slack"]:
            hold = (mode, candidate)
    print(describe(hold[0], "hold", hold[1], args.stages))


if __name__ == "__main__":
    main()
