# Design file of the second revision, whose sources are the patched copy
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_FOLDER")
design = json.load(open(sys.argv[1]))
folder = sys.argv[2].rstrip("/")


def moved(path):
    if path.startswith(("rtl/", "model/", "tb/")) or path == "tb":
        return f"{folder}/{path}"
    return path


# Point every source, bench file and include folder at the copy
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
