# Design file of a revision or grade, whose sources are a patched copy
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("folder")
parser.add_argument("--sdc", help="functional constraints of a grade, whose clk_period sets the core clock")
args = parser.parse_args()
design = json.load(open(args.design))
folder = args.folder.rstrip("/")


def moved(path):
    if path.startswith(("rtl/", "model/", "tb/")) or path == "tb":
        return f"{folder}/{path}"
    return path


# Point every source, bench file and include folder at the copy
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# Take a grade's core period from its constraints
if args.sdc:
    periods = re.findall(r"^set clk_period ([0-9.]+)\s*$", open(args.sdc).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"{args.sdc}: expected one 'set clk_period' line, found {len(periods)}")
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        sys.exit(f"{args.design}: no single clk clock")
    core[0]["period_ns"] = float(periods[0])
    core[0]["target_ns"] = float(periods[0])
    design["flow"]["sdc"] = [args.sdc]

json.dump(design, sys.stdout, indent=2)
print()
