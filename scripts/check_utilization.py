# Utilization of the core from the DEF
import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read sizes and classes of sites and macros from the LEFs
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: {kind} {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            found = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.M)
            classes[name] = found.group(1) if found else ""
    return sizes, classes


def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


# Read rows and components from the DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        row = re.match(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$", line)
        if not row:
            fail(f"{path}: row not understood: {line}")
        name, site, x, y, across, up, step_x, step_y = row.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "across": int(across),
                     "up": int(up), "step_x": int(step_x) / scale, "step_y": int(step_y) / scale})
    if not rows:
        fail(f"{path} has no rows")
    count, body = section(text, "COMPONENTS", path)
    components = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        component = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not component:
            fail(f"{path}: component not understood: {statement[:120]}")
        name, master, rest = component.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y = place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale
        elif re.search(r"\+ UNPLACED", rest) or "+" not in rest:
            status, x, y = "UNPLACED", 0.0, 0.0
        else:
            fail(f"{path}: placement of {name} not understood: {rest[:120]}")
        components.append({"name": name, "master": master, "status": status, "x": x, "y": y})
    if len(components) != count:
        fail(f"{path} announces {count} components and holds {len(components)}")
    return {"rows": rows, "components": components}


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--case", default="")
arguments = parser.parse_args()

# Take the LEFs that the layout was made with
settings = subprocess.run(["tclsh"], input='source flow/settings.tcl; puts "$tech_lef $cell_lef $sram_lef"; '
                          'puts "$target_utilization $utilization_tolerance"',
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
lines = settings.stdout.strip().splitlines()
if settings.returncode != 0 or len(lines) != 2 or len(lines[1].split()) != 2:
    fail(f"flow/settings.tcl could not be read: {settings.stdout.strip()}")
sizes, classes = read_lef(lines[0].split())
target, tolerance = (float(value) for value in lines[1].split())
design = read_def(arguments.def_file)
print(f"Utilization: read {arguments.def_file}, {len(design['rows'])} rows and {len(design['components'])} components")

# Apply a case from tests/cases, if one is named
if arguments.case:
    print(f"Utilization: applying {arguments.case}")
    namespace = {}
    exec(compile(read_text(arguments.case), arguments.case, "exec"), namespace)
    namespace["mutate"](design, sizes)

# Core from the rows
left = bottom = float("inf")
right = top = float("-inf")
for row in design["rows"]:
    if row["site"] not in sizes:
        fail(f"site {row['site']} is in no LEF")
    width, height = sizes[row["site"]]
    left = min(left, row["x"])
    bottom = min(bottom, row["y"])
    right = max(right, row["x"] + (row["across"] - 1) * row["step_x"] + width)
    top = max(top, row["y"] + (row["up"] - 1) * row["step_y"] + height)
core = (right - left) * (top - bottom)

# Add up cells and macros, leaving out fill and decap cells
cell_area = macro_area = spacer_area = 0.0
cells = macros = spacers = 0
unplaced = []
for component in design["components"]:
    master = component["master"]
    if master not in sizes:
        fail(f"{component['name']} is a {master}, which no LEF defines")
    if component["status"] == "UNPLACED":
        unplaced.append(component["name"])
    area = sizes[master][0] * sizes[master][1]
    if classes[master].startswith("BLOCK"):
        macro_area += area
        macros += 1
    elif classes[master] == "CORE SPACER":
        spacer_area += area
        spacers += 1
    else:
        cell_area += area
        cells += 1
if unplaced:
    fail(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

utilization = (cell_area + macro_area) / core
print(f"Utilization: core {right - left:.2f} x {top - bottom:.2f} um, {core:.0f} um2")
print(f"Utilization: {cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, "
      f"{spacers} fill and decap cells {spacer_area:.0f} um2 left out")
# Hold the final layout to the target from both sides
figure = (f"{100 * utilization:.2f}% of the core used by cells and macros "
          f"(target {100 * target:.0f}% within {100 * tolerance:.1f} points)")
if abs(utilization - target) > tolerance:
    fail(figure)
print(f"PASS utilization: {figure}")
