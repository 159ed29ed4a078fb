# Slack of the one-cycle loops
import os
import re
import sys

LOOPS = ("packer pointer", "credit and grant", "same-word forward")


def fail(message):
    print(f"FAIL loops: {message}")
    sys.exit(1)


# Accept a DEF only beside the database that the loop report reads
if sys.argv[1] == "--stage":
    design, database = sys.argv[2], sys.argv[3]
    for path in (design, database):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if os.path.realpath(os.path.dirname(design)) != os.path.realpath(os.path.dirname(database)):
        fail(f"{design} does not lie beside {database}, which the loop report reads")
    print(f"Loops: timing {database}, the database of {design}")
    sys.exit(0)

report, database = sys.argv[1], sys.argv[2]
for path in (report, database):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
if os.path.getmtime(report) < os.path.getmtime(database):
    fail(f"{report} is older than {database}")

# Read one line for each loop
slacks = {}
with open(report) as handle:
    for line in handle:
        if not line.strip():
            continue
        found = re.match(r"^(.+?)\s{2,}(\S+)\s+slack\s+(-?[\d.]+) ns\s+from (\S+) to (\S+)$", line.rstrip())
        if not found or found.group(1) not in LOOPS or found.group(1) in slacks:
            fail(f"{report}: line not understood: {line.strip()}")
        loop, pattern, slack, start, end = found.groups()
        slacks[loop] = float(slack)
        print(f"Loops: {loop:18s} {float(slack):7.3f} ns from {start} to {end}")
missing = [loop for loop in LOOPS if loop not in slacks]
if missing:
    fail(f"{report} has no line for the {', '.join(missing)} loop")

figure = ", ".join(f"{loop} {slacks[loop]:+.3f} ns" for loop in LOOPS)
late = [loop for loop in LOOPS if slacks[loop] < 0.0]
if late:
    fail(f"negative slack: {figure}")
print(f"PASS loops: {figure}")
