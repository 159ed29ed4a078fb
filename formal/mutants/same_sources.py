#!/usr/bin/env python3
# A revision's RTL against the one whose property checks it relies on
import argparse
import filecmp
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("proved", help="RTL folder on which the property checks ran")
parser.add_argument("relying", help="RTL folder of the revision that relies on them")
parser.add_argument("--files", nargs="+", help="only these files, the units that the checks read")
args = parser.parse_args()

print(f"Sources: {args.relying} against {args.proved}")
for folder in (args.proved, args.relying):
    if not os.path.isdir(folder):
        print(f"FAIL sources: cannot read {folder}")
        sys.exit(1)
proved = sorted(name for name in os.listdir(args.proved) if name.endswith((".sv", ".v", ".svh")))
relying = sorted(name for name in os.listdir(args.relying) if name.endswith((".sv", ".v", ".svh")))
if not proved:
    print(f"FAIL sources: {args.proved} holds no RTL")
    sys.exit(1)

# Compare only the named units, each of which must be in both folders
if args.files:
    missing = [name for name in args.files if name not in proved or name not in relying]
    if missing:
        print(f"FAIL sources: {missing[0]} is not in both folders")
        sys.exit(1)
    proved = relying = sorted(args.files)
faults = [f"{name} only in {args.proved}" for name in sorted(set(proved) - set(relying))]
faults += [f"{name} only in {args.relying}" for name in sorted(set(relying) - set(proved))]
faults += [f"{name} differs" for name in sorted(set(proved) & set(relying))
           if not filecmp.cmp(os.path.join(args.proved, name), os.path.join(args.relying, name), shallow=False)]
if faults:
    print(f"FAIL sources: {len(faults)} of {len(proved)} files differ, the first: {faults[0]}; "
          "the property checks must run on the changed units")
    sys.exit(1)
print(f"PASS sources: all {len(proved)} files equal, so the property checks of {args.proved} stand for {args.relying}")
