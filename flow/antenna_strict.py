#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"antenna-strict: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("work")
parser.add_argument("--topcell", default="cpcal")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()
args.gds = os.path.abspath(args.gds)
args.work = os.path.abspath(args.work)
if not os.path.isfile(args.gds):
    fail(f"no layout {args.gds}")
os.makedirs(args.work, exist_ok=True)

# Derive the strict deck from the kit's
# The kit's deck excuses a net that touches any source or drain, so a net
# that only a higher metal joins to its driver passes. The copy drops that
# excuse and counts a net's ratio only when it has no diffusion of its own.
deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(deck_dir, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no antenna deck at {kit_deck}")
with open(kit_deck) as file:
    text = file.read()
edits = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{deck_dir}'"),
]
for old, new in edits:
    if text.count(old) != 1:
        fail(f"the kit's deck holds '{old}' {text.count(old)} times, expected once")
    text = text.replace(old, new)
deck = os.path.join(args.work, "strict.drc")
with open(deck, "w") as file:
    file.write(text)

# Run it
report = os.path.join(args.work, "antenna.lyrdb")
log = os.path.join(args.work, "antenna.log")
if os.path.exists(report):
    os.remove(report)
print(f"antenna-strict: {args.gds}, top cell {args.topcell}, {args.threads} thread(s), log {log}", flush=True)
with open(log, "w") as file:
    code = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}",
                            "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                            "-rd", f"threads={args.threads}"], stdout=file, stderr=subprocess.STDOUT)
if code != 0:
    fail(f"the deck exited with {code}")
if not os.path.isfile(report):
    fail("the deck wrote no report")

# Count the markers of each rule
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot read {report}: {error}")
rules = [category.findtext("name") for category in root.findall("./categories/category")]
if not rules:
    fail("the report lists no rules")
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
print(f"antenna-strict: {len(rules)} rules run, {sum(counts.values())} markers", flush=True)
for rule, count in sorted(counts.items()):
    print(f"antenna-strict: {rule}: {count}", flush=True)
if counts:
    fail(f"{sum(counts.values())} markers")
print("antenna-strict: PASS", flush=True)
