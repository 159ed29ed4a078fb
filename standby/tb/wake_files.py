# File list of the standby wake tests
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
BENCH = "standby/tb/hdma_standby_tb.sv"
LOCKSTEP = "standby/lockstep/lockstep.py"
LOCKSTEP_EXCLUSIONS = "standby/lockstep/excluded_registers.txt"
LOCKSTEP_GATE = "dut.u_standby.standby_enable"


def fail(message):
    print(f"Wake files: ERROR: {message}", flush=True)
    sys.exit(1)


def need_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")


def read_design(source):
    path = os.path.join(source, "design.json")
    need_files([path])
    with open(path) as handle:
        design = json.load(handle)
    if not design.get("files"):
        fail(f"{path} lists no source files")
    need_files(design["files"])
    return design


# Copy the RTL and apply a sed script to the file that it names
def spoil(files, case, folder):
    need_files([case])
    with open(case) as handle:
        names = re.findall(r"^# file: (\S+)\s*$", handle.read(), re.M)
    if len(names) != 1:
        fail(f"{case}: expected one '# file:' line, found {len(names)}")
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = False
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        if os.path.basename(path) == names[0]:
            result = subprocess.run(["sed", "-f", case, path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
            if result.returncode != 0:
                fail(f"sed -f {case} {path}: {result.stderr.strip()}")
            with open(path) as handle:
                changed = result.stdout != handle.read()
            with open(copy, "w") as handle:
                handle.write(result.stdout)
        else:
            shutil.copyfile(path, copy)
        copies.append(os.path.abspath(copy))
    if not changed:
        fail(f"{case} changes nothing in {names[0]}")
    print(f"Wake files: {case} applied to {names[0]}")
    return copies


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="source folder of the standby revision, with design.json")
parser.add_argument("--third", help="source folder of the third revision, for the lockstep wrapper")
parser.add_argument("--work", required=True)
parser.add_argument("--case", help="sed script applied to a copy of the standby RTL")
parser.add_argument("--lockstep", choices=["auto", "yes", "no"], default="auto")
parser.add_argument("--no-gate", action="store_true", help="allow a design without the standby gate")
args = parser.parse_args()

design = read_design(args.source)
os.makedirs(args.work, exist_ok=True)
need_files([BENCH] + CELL_MODELS + SRAM_MODELS)
top = [path for path in design["files"] if os.path.basename(path) == "hdma.sv"]
if len(top) != 1:
    fail(f"{args.source}/design.json lists no single hdma.sv")
with open(top[0]) as handle:
    has_gate = re.search(r"\bu_standby_gate\b", handle.read()) is not None
lockstep = args.lockstep == "yes" or (args.lockstep == "auto" and os.path.isfile(LOCKSTEP))

lines = []
if lockstep:
    # Let the lockstep generator build both revisions and its wrapper, then put this bench in place of its own
    if not args.third:
        fail("the lockstep wrapper needs --third")
    folder = os.path.join(args.work, "lockstep")
    command = [sys.executable, LOCKSTEP, "generate", "--third", args.third, "--standby", args.source,
               "--exclusions", LOCKSTEP_EXCLUSIONS, "--work", folder]
    if args.case:
        command += ["--case", args.case]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"lockstep generator exited with {result.returncode}")
    generated = os.path.join(folder, "files.f")
    need_files([generated])
    bench_files = {os.path.abspath(path) for path in design.get("bench", {}).get("files", [])}
    with open(generated) as handle:
        kept = [line.strip() for line in handle if line.strip() and line.strip() not in bench_files]
    if not any(line.endswith("hdma_lockstep.sv") for line in kept):
        fail(f"{generated} has no lockstep wrapper")
    lines += kept
    lines.append(f"+define+STANDBY_GATE_ENABLE={LOCKSTEP_GATE}")
    print(f"Wake files: lockstep wrapper of the third and standby revisions, gate enable {LOCKSTEP_GATE}")
else:
    sources = [os.path.abspath(path) for path in design["files"]]
    if args.case:
        sources = spoil(sources, args.case, os.path.join(args.work, "rtl"))
    lines += CELL_MODELS + SRAM_MODELS + sources
    print(f"Wake files: {len(sources)} RTL files from {args.source}")

if not has_gate:
    if not args.no_gate:
        print(f"Wake files: {top[0]} has no u_standby_gate, so the gate checks will fail")
    else:
        lines.append("+define+WAKE_GATE_ABSENT")
        print(f"Wake files: {top[0]} has no u_standby_gate, gate checks skipped")
lines.append(os.path.abspath(BENCH))

with open(os.path.join(args.work, "files.f"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"Wake files: {os.path.join(args.work, 'files.f')}")
