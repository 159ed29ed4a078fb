#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's deck, counting diodes layer by layer"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a net's diode as protecting every layer, even where only
# a higher metal joins the diode to the gate. The changes below give each layer's
# ratio a diode only where that layer's connectivity reaches it.
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="hdma")
parser.add_argument("--work", required=True)
parser.add_argument("--klayout", default="klayout")
arguments = parser.parse_args()

# Write the deck with diodes counted layer by layer
kit_decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(kit_decks, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no kit deck at {kit_deck}")
if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")
text = open(kit_deck).read()
for pattern, replacement in CHANGES:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        fail(f"the kit deck holds '{pattern}' {count} times, not once")
text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_decks}'", text)
if count != 1:
    fail(f"the kit deck sets script_dir {count} times, not once")
os.makedirs(arguments.work, exist_ok=True)
deck = os.path.join(arguments.work, "antenna_by_layer.drc")
with open(deck, "w") as handle:
    handle.write(text)
print(f"Antenna: deck with diodes counted by layer in {deck}")

# Run it on the GDS
report = os.path.abspath(os.path.join(arguments.work, "antenna.lyrdb"))
log = os.path.join(arguments.work, "antenna.log")
if os.path.exists(report):
    os.remove(report)
print(f"Antenna: {arguments.gds}, top cell {arguments.top}, log {log}")
start = time.time()
with open(log, "w") as handle:
    status = subprocess.call([arguments.klayout, "-b", "-r", deck,
                              "-rd", f"input={os.path.abspath(arguments.gds)}",
                              "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"],
                             stdout=handle, stderr=subprocess.STDOUT)
print(f"Antenna: the deck took {time.time() - start:.0f} s")
if status != 0:
    fail(f"the deck stopped with status {status}, see {log}")
if not os.path.isfile(report):
    fail(f"the deck wrote no report {report}")

# Count the markers of each rule
root = ElementTree.parse(report).getroot()
rules = {category.findtext("name", "").strip("'") for category in root.iter("category")}
rules = {rule for rule in rules if rule.startswith("Ant.")}
if not rules:
    fail(f"{report} names no antenna rule")
markers = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    markers[rule] = markers.get(rule, 0) + 1
print(f"Antenna: {len(rules)} rules, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"FAIL antenna: {rule}, {count} markers")
if markers:
    sys.exit(1)
print(f"Antenna: no marker in {arguments.gds}")
