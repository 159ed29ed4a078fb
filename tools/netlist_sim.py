# Scan, unknown-value and activity runs in Poppy
import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
KIT_CELLS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CHAINS = 8


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def need_files(check, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(check, f"cannot read {path}")


def simulate(check, name, sources, top, plusargs, work, timeout, errors_fail=True, includes=("tb",)):
    need_files(check, sources)
    command = ["poppy", "sim", "-DFUNCTIONAL", "-nospecify", "--timescale", "1ns/1ps",
               "--threads", "4", "--build-threads", "4", *[item for folder in includes for item in ("-I", folder)],
               "--top", top, *sources, *plusargs]
    log = os.path.join(work, f"{name}.log")
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {os.getcwd()} && {' '.join(command)}\n")
    print(f"{check.capitalize()}: simulating {name} ({len(sources)} files)", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"{name} ran over {timeout} s")
    except OSError as error:
        fail(check, f"{name} could not start: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    print(f"{check.capitalize()}: {name} took {time.time() - start:.1f} s, log {log}", flush=True)
    if result.returncode != 0:
        for line in [line for line in result.stdout.splitlines() if "ERROR" in line][:5] or result.stdout.splitlines()[-15:]:
            print(f"  {line}")
        if errors_fail:
            fail(check, f"{name} exited with {result.returncode}")
    return result.returncode, result.stdout


def netlist_cells(check, work):
    cells = os.path.join(work, "cells.v")
    result = subprocess.run([sys.executable, "scripts/sim_cells.py", cells], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(check, "no cell models")
    return cells


def load_case(path):
    namespace = {}
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), namespace)
    return namespace


# Read the chain order that scan stitching wrote
def read_chains(check, path):
    need_files(check, [path])
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("flop", "lockup") or not fields[0].isdigit() \
                    or int(fields[0]) not in chains:
                fail(check, f"{path} line {number} not understood: {line.strip()}")
            if fields[1] == "flop":
                chains[int(fields[0])].append(fields[2])
    for chain, flops in chains.items():
        if not flops:
            fail(check, f"{path} lists no flop for chain {chain}")
    return chains


def scan(arguments):
    check = "scan"
    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(check, arguments.chains)
    expected = {chain: len(flops) for chain, flops in chains.items()}
    print(f"Scan: {arguments.chains} lists {sum(expected.values())} flops in {CHAINS} chains")
    need_files(check, [arguments.netlist])

    # Apply a case from tests/cases, if one is named
    netlist = arguments.netlist
    if arguments.case:
        print(f"Scan: applying {arguments.case}")
        with open(netlist) as handle:
            text = handle.read()
        try:
            changed = load_case(arguments.case)["mutate"](text, chains)
        except Exception as error:
            fail(check, f"{arguments.case} could not be applied: {error}")
        netlist = os.path.join(arguments.work, "case_netlist.v")
        with open(netlist, "w") as handle:
            handle.write(changed)

    # Shift a pattern through every chain
    shifts = max(expected.values()) + 256
    cells = netlist_cells(check, arguments.work)
    status, output = simulate(check, "scan_shift", [cells, *SRAM_MODELS, netlist, "scripts/scan_shift_tb.sv"],
                      "scan_shift_tb", [f"+shifts={shifts}"], arguments.work, arguments.timeout)
    sent = dict((int(chain), bits) for chain, bits in re.findall(r"^SCAN_IN (\d) ([01xz]+)$", output, re.M))
    seen = dict((int(chain), bits) for chain, bits in re.findall(r"^SCAN_OUT (\d) ([01xz]+)$", output, re.M))
    if not re.search(rf"^SCAN_DONE {shifts}$", output, re.M) or len(sent) != CHAINS or len(seen) != CHAINS:
        fail(check, "the bench did not report every chain")

    # Find where each pattern reappears at scan_out
    faults = []
    lengths = []
    for chain in range(CHAINS):
        pattern = sent[chain]
        stream = seen[chain]
        found = stream.find(pattern[:128])
        if found < 0:
            inverted = pattern[:128].translate(str.maketrans("01", "10"))
            if inverted in stream:
                faults.append(f"chain {chain} returns its pattern inverted")
            elif set(stream) <= {"x", "z"}:
                faults.append(f"scan_out[{chain}] stays unknown")
            else:
                faults.append(f"chain {chain}: the pattern never reaches scan_out[{chain}]")
            print(f"  chain {chain}: {expected[chain]} flops listed, pattern not found")
            continue
        tail = stream[found:]
        wrong = sum(1 for got, want in zip(tail, pattern) if got != want)
        lengths.append(found)
        print(f"  chain {chain}: {expected[chain]} flops listed, pattern arrives after {found} shifts, "
              f"{len(tail) - wrong} of {len(tail)} bits then match")
        if wrong:
            faults.append(f"chain {chain} garbles {wrong} of {len(tail)} bits after its first match")
        if found != expected[chain]:
            faults.append(f"chain {chain} shifts through {found} flops, {expected[chain]} listed")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(check, f"{len(faults)} of {CHAINS} chains wrong; first: {faults[0]}")
    print(f"PASS scan: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"each pattern arrives after exactly its chain's length")


def rtl_files(check, design, work, case):
    need_files(check, [design])
    with open(design) as handle:
        files = json.load(handle)["files"]
    need_files(check, files)
    print(f"Xcheck: RTL of {design}, {len(files)} files")
    if not case:
        return files

    # Apply a sed case to copies of the RTL
    print(f"Xcheck: applying {case}")
    folder = os.path.join(work, "case_rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = 0
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            subprocess.run(["sed", "-f", case, path], stdout=handle, check=True)
        with open(path) as original, open(copy) as edited:
            changed += original.read() != edited.read()
        copies.append(copy)
    print(f"Xcheck: the case changes {changed} RTL files")
    return copies


def judge_xcheck(name, status, output, packets):
    faults = []
    if status != 0:
        errors = len(re.findall(r"^\s*ERROR", output, re.M))
        faults.append(f"{name}: the simulation exited with {status} after {errors} errors")
    for line in re.findall(r"^XCHECK (?:unknown|timeout).*$", output, re.M):
        print(f"  {name}: {line[7:]}")
    samples = re.search(r"^XCHECK samples (\d+) link (\d+) apb, (\d+) unknown$", output, re.M)
    traffic = re.search(r"^XCHECK words (\d+) packets (\d+)$", output, re.M)
    unknown = len(re.findall(r"^XCHECK unknown", output, re.M))
    if unknown:
        faults.insert(0, f"{name}: unknown output samples, such as {re.search(r'^XCHECK unknown on (.*)$', output, re.M).group(1)}")
    if not re.search(r"^XCHECK done$", output, re.M) or not samples or not traffic:
        return faults + [f"{name}: the bench did not finish"], "not finished"
    unknown = int(samples.group(3))
    if unknown and not faults:
        faults.append(f"{name}: {unknown} unknown output samples")
    if int(traffic.group(2)) != packets:
        faults.append(f"{name}: {traffic.group(2)} packets on the link, {packets} expected")
    figure = (f"{samples.group(1)} link and {samples.group(2)} APB samples, {unknown} unknown, "
              f"{traffic.group(1)} words in {traffic.group(2)} packets")
    print(f"Xcheck: {name}: {figure}")
    return faults, figure


def xcheck(arguments):
    check = "xcheck"
    os.makedirs(arguments.work, exist_ok=True)
    packets = 32
    faults = []

    # Run the RTL with the kit's cells behind its wrappers
    rtl = rtl_files(check, arguments.design, arguments.work, arguments.case)
    status, output = simulate(check, "xcheck_rtl", [*KIT_CELLS, *SRAM_MODELS, *rtl, "scripts/xcheck_tb.sv"],
                              "xcheck_tb", [], arguments.work, arguments.timeout, errors_fail=False)
    found, rtl_figure = judge_xcheck("RTL", status, output, packets)
    faults += found

    # Run the netlist
    need_files(check, [arguments.netlist])
    cells = netlist_cells(check, arguments.work)
    status, output = simulate(check, "xcheck_netlist", [cells, *SRAM_MODELS, arguments.netlist, "scripts/xcheck_tb.sv"],
                              "xcheck_tb", [], arguments.work, arguments.timeout, errors_fail=False)
    found, netlist_figure = judge_xcheck("netlist", status, output, packets)
    faults += found

    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(check, f"{len(faults)} faults; first: {faults[0]}")
    print(f"PASS xcheck: no unknown link or APB output after both resets, RTL and netlist "
          f"(netlist: {netlist_figure})")


def vcd_span(check, path):
    first = None
    scale = ""
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"$timescale"):
                scale = line.decode(errors="replace") + handle.readline().decode(errors="replace")
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        ends = re.findall(r"^#(\d+)$", handle.read().decode(errors="replace"), re.M)
    if not re.search(r"\$timescale\s+1\s*ps\s+\$end", scale):
        fail(check, f"{path} is not in picoseconds")
    if first is None or not ends:
        fail(check, f"{path} holds no times")
    return first, int(ends[-1])


def activity(arguments):
    check = "power"
    os.makedirs(arguments.work, exist_ok=True)
    need_files(check, [arguments.netlist])
    cells = netlist_cells(check, arguments.work)
    need_files(check, [arguments.design])
    with open(arguments.design) as handle:
        bench = json.load(handle)["bench"]
    includes = bench["inc"]
    bench = bench["files"]
    need_files(check, bench)
    for folder in includes:
        if not os.path.isdir(folder):
            fail(check, f"include folder {folder} of {arguments.design} is missing")
    print(f"Activity: bench and model of {arguments.design}: {', '.join(bench)}, includes from {', '.join(includes)}")
    sources = [cells, *SRAM_MODELS, arguments.netlist, *bench, "scripts/activity_window.sv"]

    # Run the whole workload once for its windows
    status, output = simulate(check, "workload", sources, "activity_window", ["+test=workload"], arguments.work,
                              arguments.timeout, includes=includes)
    if not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"BENCH FAIL", output):
        fail(check, "the workload does not pass on the netlist")
    windows = {}
    for name in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", output, re.M)
        if not match:
            fail(check, f"the workload printed no {name}")
        windows[name] = float(match.group(1))
    print("Activity: windows " + ", ".join(f"{name} {value:.1f}" for name, value in windows.items()))

    # Dump each window in a run of its own
    for window in ("load", "idle"):
        start = windows[f"{window}_start_ns"]
        end = windows[f"{window}_end_ns"]
        if end <= start:
            fail(check, f"the {window} window is empty")
        vcd = os.path.join(arguments.work, f"{window}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        status, output = simulate(check, f"workload_{window}", sources, "activity_window",
                          ["+test=workload", f"+window_from_ns={start}", f"+window_to_ns={end}",
                           f"+window_vcd={vcd}"], arguments.work, arguments.timeout, includes=includes)
        if not re.search(r"^WINDOW end", output, re.M) or not os.path.isfile(vcd):
            fail(check, f"the {window} window was not dumped")

        # The power analysis takes the dump's first and last times as the window
        first, last = vcd_span(check, vcd)
        if (first, last) != (round(start * 1000), round(end * 1000)):
            fail(check, f"{vcd} spans {first} to {last} ps, not the {window} window")
        print(f"Activity: {window} window {start:.1f} to {end:.1f} ns, {os.path.getsize(vcd) / 1e6:.0f} MB in {vcd}")

    with open(os.path.join(arguments.work, "windows.txt"), "w") as handle:
        for name, value in windows.items():
            handle.write(f"{name} {value}\n")
    print("Activity: both windows dumped")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name in ("scan", "xcheck", "activity"):
    command = commands.add_parser(name)
    command.add_argument("--netlist", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--case", default="")
    command.add_argument("--timeout", type=int, default=900)
    if name == "scan":
        command.add_argument("--chains", required=True)
    if name in ("xcheck", "activity"):
        command.add_argument("--design", required=True)
arguments = parser.parse_args()
{"scan": scan, "xcheck": xcheck, "activity": activity}[arguments.command](arguments)
