# Block's share of the static IR drop, read from the sign-off report
import argparse
import hashlib
import json
import re
import sys


def fail(message):
    print(f"FAIL ir share: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--def", dest="def_file", required=True, help="the layout that the report must be of")
parser.add_argument("--share", type=float, required=True, help="the block's share of the supply, in percent")
parser.add_argument("--case", default="")
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
    ir = report["checks"]["ir"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{arguments.report} has no ir check: {error}")
# Take only a report of this layout
try:
    digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")
if report.get("inputs", {}).get(arguments.def_file) != digest:
    fail(f"{arguments.report} is not of the layout in {arguments.def_file}")
if arguments.case:
    print(f"IR share: applying {arguments.case}")
    namespace = {}
    exec(compile(open(arguments.case).read(), arguments.case, "exec"), namespace)
    namespace["mutate"](ir)

# Take the drop of each rail
drops = {}
for item in ir.get("items", []):
    name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
    if not name:
        continue
    value = re.match(r"([0-9.]+) %", item.get("text", ""))
    if not value:
        fail(f"drop of {name.group(1)} not understood: {item.get('text')}")
    drops[name.group(1)] = float(value.group(1))
for rail in ("VDD", "VSS"):
    if rail not in drops:
        fail(f"{arguments.report} gives no drop on {rail}")
# Take only a drop fed at the chip's crossings
notes = " ".join(ir.get("notes", []))
print(f"IR share: sign-off note: {notes}")
for rail in ("VDD", "VSS"):
    if not re.search(rf"{rail} at the \d+ points of power\.sources", notes):
        fail(f"{rail} was not fed at the feed points of power.sources")

over = [rail for rail, drop in drops.items() if drop > arguments.share]
figure = ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(drops.items()))
if over:
    fail(f"{figure} (block's share at most {arguments.share}%)")
print(f"PASS ir share: {figure} (block's share at most {arguments.share}%)")
