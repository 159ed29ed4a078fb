#!/usr/bin/env python3
# Abstract of a grade against the base's: outline and every pin shape
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL abstract: cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL abstract: {path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                if layer is None:
                    sys.exit(f"FAIL abstract: {path} pin {name} has a shape before any layer")
                shapes.append((layer,) + tuple(round(float(value), 3) for value in rect.groups()))
        if not shapes:
            sys.exit(f"FAIL abstract: {path} pin {name} has no shape")
        pins[name] = sorted(shapes)
    if not pins:
        sys.exit(f"FAIL abstract: {path} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("reference")
args = parser.parse_args()

print(f"Abstract: {args.abstract} against {args.reference}")
size, pins = read_abstract(args.abstract)
reference_size, reference_pins = read_abstract(args.reference)
faults = []
if size != reference_size:
    faults.append(f"outline {size[0]} x {size[1]} um, where the reference has {reference_size[0]} x {reference_size[1]} um")
for name in sorted(set(reference_pins) - set(pins)):
    faults.append(f"pin {name} is missing")
for name in sorted(set(pins) - set(reference_pins)):
    faults.append(f"pin {name} is not in the reference")
moved = [name for name in sorted(set(pins) & set(reference_pins)) if pins[name] != reference_pins[name]]
for name in moved:
    differ = [shape for shape in pins[name] if shape not in reference_pins[name]] or pins[name]
    faults.append(f"pin {name} has {len(pins[name])} shapes against the reference's {len(reference_pins[name])}, such as {differ[0]}")
shapes = sum(len(shape) for shape in reference_pins.values())
print(f"Abstract: outline {size[0]} x {size[1]} um, {len(pins)} pins with {sum(len(s) for s in pins.values())} shapes; "
      f"reference {len(reference_pins)} pins with {shapes} shapes")
if faults:
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"FAIL abstract: {len(faults)} differences from {args.reference}, the first: {faults[0]}")
    sys.exit(1)
print(f"PASS abstract: same outline and the same {len(pins)} pins, shape for shape, as {args.reference}")
