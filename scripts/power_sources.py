# Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
import argparse
import re
import subprocess
import sys

BEGIN = "# Feed points, written by scripts/power_sources.py from the final DEF"
END = "# End of the feed points"


def fail(message):
    print(f"FAIL power sources: {message}")
    sys.exit(1)


def read_settings():
    names = ["chip_strap_pitch", "chip_strap_width", "chip_vdd_offset", "chip_vss_offset", "supply_pin_layer"]
    script = "source flow/settings.tcl; puts [list " + " ".join(f"${name}" for name in names) + "]"
    result = subprocess.run(["tclsh"], input=script, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != len(names):
        fail(f"flow/settings.tcl could not be read: {result.stdout.strip()}")
    settings = dict(zip(names, values))
    for name in names[:-1]:
        settings[name] = float(settings[name])
    return settings


# Read the upright straps of each supply net from the DEF
def read_straps(path, layer):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / scale
    straps = {}
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            bottom, top = sorted((int(y1) / scale, int(y2) / scale))
            straps.setdefault(net.group(1), []).append((int(x1) / scale, bottom, top))
    return straps, height


def feed_points(straps, height, offset, settings):
    points = []
    half = settings["chip_strap_width"] / 2
    y = offset
    while y <= height:
        for x, bottom, top in sorted(straps):
            if bottom + half <= y <= top - half:
                points.append((x, y))
        y += settings["chip_strap_pitch"]
    return points


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("config")
parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
arguments = parser.parse_args()

settings = read_settings()
layer = settings["supply_pin_layer"]
straps, height = read_straps(arguments.def_file, layer)
lines = [BEGIN]
for net, offset in (("VDD", settings["chip_vdd_offset"]), ("VSS", settings["chip_vss_offset"])):
    if net not in straps:
        fail(f"{arguments.def_file} has no {layer} strap on {net}")
    points = feed_points(straps[net], height, offset, settings)
    if not points:
        fail(f"no chip strap crosses a {layer} strap of {net}")
    print(f"Power sources: {net} fed at {len(points)} crossings of {len(straps[net])} {layer} straps")
    lines.append(f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for x, y in points) + "]")
lines.append(END)
block = "\n".join(lines)

config = open(arguments.config).read()
found = re.search(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", config, re.M | re.S)
if not found:
    fail(f"{arguments.config} has no feed point block")
if arguments.check:
    if found.group(0) != block:
        fail(f"{arguments.config} holds feed points of another layout: run make power-sources")
    print(f"PASS power sources: {arguments.config} matches {arguments.def_file}")
else:
    open(arguments.config, "w").write(config[:found.start()] + block + config[found.end():])
    print(f"Power sources: written into {arguments.config}")
