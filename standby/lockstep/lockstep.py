# Lockstep test of the standby revision against the third revision
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_MODELS = [f"{KIT}/{SRAM_MACRO}.v", f"{KIT}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
SRAM_COUNT = 8
ROOT_GATE = "u_standby_gate"
PREFIXES = {"third": "third_", "standby": "standby_"}

CLOCK_GATE_MODEL = f"""// Clock gate cell
module {CLOCK_GATE_CELL} (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
"""


def fail(message):
    print(f"LOCKSTEP ERROR: {message}", flush=True)
    sys.exit(1)


def need_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")


# Write a black box of the SRAM macro from the kit model's port list
def write_macro_stub(model, path):
    with open(model) as handle:
        text = handle.read()
    body = re.search(rf"^module\s+{SRAM_MACRO}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"no module {SRAM_MACRO} in {model}")
    pins = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body.group(1), re.M)
    if not pins:
        fail(f"no pins of {SRAM_MACRO} found in {model}")
    declarations = ",\n".join(f"  {direction} {width + ' ' if width else ''}{pin}" for direction, width, pin in pins)
    with open(path, "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {SRAM_MACRO} (\n{declarations}\n);\nendmodule\n")


def read_design(source):
    path = os.path.join(source, "design.json")
    need_files([path])
    with open(path) as handle:
        design = json.load(handle)
    for key in ("files", "bench"):
        if key not in design:
            fail(f"{path} has no '{key}' section")
    need_files(design["files"] + design["bench"]["files"])
    return design


# Copy the RTL with every module name prefixed
def rename_sources(files, prefix, folder, case=None):
    os.makedirs(folder, exist_ok=True)
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
    modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    if "hdma" not in modules:
        fail(f"no module hdma among {len(files)} files")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    copies = []
    plains = []
    changed = 0
    for path in files:
        text = texts[path]
        if case:
            result = subprocess.run(["sed", "-f", case, path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
            if result.returncode != 0:
                fail(f"sed -f {case} {path}: {result.stderr.strip()}")
            changed += result.stdout != text
            text = result.stdout
        plain = os.path.join(folder, "plain", os.path.basename(path))
        os.makedirs(os.path.dirname(plain), exist_ok=True)
        with open(plain, "w") as handle:
            handle.write(text)
        copy = os.path.join(folder, prefix + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        plains.append(plain)
        copies.append(copy)
    return copies, plains, modules, changed


# Elaborate one design flat and read its registers, clocks and SRAM pins
def read_netlist(name, files, models, work):
    netlist = os.path.join(work, f"{name}_netlist.json")
    log = os.path.join(work, f"{name}_netlist.log")
    script = "; ".join([f"read_verilog -lib {model}" for model in models] + [
        f"read_slang --ignore-assertions --top hdma {' '.join(files)}",
        "hierarchy -top hdma", "proc", "opt_clean", f"write_json {netlist}"])
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"elaboration of the {name} revision failed, see {log}")
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if "hdma" not in modules:
        fail(f"{netlist} holds no module hdma")
    top = modules["hdma"]
    if any(not module.get("attributes", {}).get("blackbox") for key, module in modules.items() if key != "hdma"):
        fail(f"{netlist}: the {name} revision did not elaborate flat")

    # Name each bit of a net and each bit that a port drives
    bit_names = {}
    for net, entry in top["netnames"].items():
        for bit in entry["bits"]:
            bit_names.setdefault(bit, []).append(net)
    ports = {port: entry["bits"] for port, entry in top["ports"].items()}
    port_bits = {bit: port for port, bits in ports.items() for bit in bits if isinstance(bit, int)}
    gates = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == CLOCK_GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = (cell_name, cell["connections"]["CLK"][0])

    # Trace a flop's clock through the gate cells to a clock port
    def clock_root(bit):
        path = []
        while bit not in port_bits:
            if bit not in gates or len(path) > 16:
                fail(f"{name} revision: a clock net ({', '.join(bit_names.get(bit, ['unnamed']))}) "
                     f"does not lead to a clock port")
            path.append(gates[bit][0])
            bit = gates[bit][1]
        return port_bits[bit], path

    # Group the flops by the variable they drive
    registers = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind.startswith("$mem")):
            match = re.match(r"\$driver\$(.+)$", cell_name)
            if "dlatch" in kind or kind.startswith("$mem") or not match or "CLK" not in cell["connections"]:
                fail(f"{name} revision: cell {cell_name} ({kind}) is not a flop this script can name")
            if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
                fail(f"{name} revision: {match.group(1)} is clocked on the falling edge")
            clock, path = clock_root(cell["connections"]["CLK"][0])
            entry = registers.setdefault(match.group(1), {"width": 0, "clock": clock, "gates": path})
            if entry["clock"] != clock:
                fail(f"{name} revision: {match.group(1)} is clocked from {entry['clock']} and {clock}")
            entry["width"] += len(cell["connections"]["Q"])
            for bit in cell["connections"]["Q"]:
                entry.setdefault("bits", set()).add(bit)

    # Check each name against the net of that name
    for register, entry in registers.items():
        if register in top["netnames"]:
            width = len(top["netnames"][register]["bits"])
            if width != entry["width"]:
                fail(f"{name} revision: {register} has {entry['width']} flop bits of {width}")
        elif not re.search(r"\[\d+\]$", register) or register.rsplit("[", 1)[0] not in top["netnames"]:
            fail(f"{name} revision: flop name {register} matches no net")

    # Find the clock domain of each output port from the flops that drive it
    flop_clock = {bit: entry["clock"] for entry in registers.values() for bit in entry["bits"]}
    outputs = {}
    for port, entry in top["ports"].items():
        if entry["direction"] == "output":
            clocks = {flop_clock[bit] for bit in entry["bits"] if bit in flop_clock}
            outputs[port] = {"width": len(entry["bits"]), "clocks": sorted(clocks)}

    # List the SRAM macros and their pins
    macros = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == SRAM_MACRO:
            macros[cell_name] = {pin: (cell["port_directions"][pin], len(bits)) for pin, bits in cell["connections"].items()}
    root_gate = f"{ROOT_GATE}.u_cell" in top["cells"]
    return {"registers": registers, "outputs": outputs, "macros": macros, "netlist": netlist, "root_gate": root_gate}


def read_exclusions(path):
    excluded = {}
    if not path:
        return excluded
    need_files([path])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in ("third", "standby"):
                fail(f"{path} line {number}: expected 'NAME third|standby REASON'")
            excluded[fields[0]] = (fields[1], fields[2])
    return excluded


# Read the ports of hdma as written
def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+hdma\b(.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no header of module hdma in {path}")
    header = re.sub(r"//[^\n]*", "", header.group(1))
    parameters = re.search(r"#\s*\((.*?)\)\s*\(", header, re.S)
    ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
    if not ports:
        fail(f"no ports found in the header of hdma in {path}")
    return (parameters.group(1).strip() if parameters else ""), ports


def sv_name(name):
    # Escape each part of a hierarchical name that is not a plain identifier
    parts = re.findall(r"[^.\[\]]+(?:\[\d+\])*", name)
    return ".".join(part if re.match(r"^[A-Za-z_]\w*(\[\d+\])*$", part) else f"\\{part} " for part in parts)


def compare_lines(name, reference, indent="    "):
    third = f"u_third.{reference}"
    standby = f"u_standby.{reference}"
    return (f'{indent}if ({third} !== {standby}) mismatch("{name}", $sformatf("%h", {third}), '
            f'$sformatf("%h", {standby}));')


def write_wrapper(path, parameters, ports, registers, outputs, macros, sizes, root_gate):
    lines = ["// Lockstep wrapper of the third and standby revisions", "module hdma"]
    if parameters:
        lines.append(f"#({parameters})")
    lines.append("(")
    declarations = [f"  {direction} logic {width + ' ' if width else ''}{port}" for direction, width, port in ports]
    lines.append(",\n".join(declarations))
    lines += [");", ""]
    overrides = ", ".join(f".{name}({name})" for name in re.findall(r"\b(\w+)\s*=", parameters))
    instance_parameters = f" #({overrides})" if overrides else ""

    # Declare the third revision's outputs
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  logic {width + ' ' if width else ''}third_{port};")
    lines.append("")

    # Instantiate both revisions on the same inputs
    for instance, module in (("u_third", "third_hdma"), ("u_standby", "standby_hdma")):
        lines.append(f"  {module}{instance_parameters} {instance} (")
        connections = []
        for direction, width, port in ports:
            net = f"third_{port}" if instance == "u_third" and direction == "output" else port
            connections.append(f"    .{port} ({net})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines += [
        "  int unsigned clk_cycle = 0;",
        "  int unsigned clk_samples = 0;",
        "  int unsigned pclk_samples = 0;",
        "  int unsigned mismatches = 0;",
        "  string test_name = \"workload\";",
        "",
        "  initial begin",
        "    if ($value$plusargs(\"test=%s\", test_name)) begin end",
        "  end",
        "",
        "  // Count clk cycles as the bench does",
        "  always @(posedge clk) clk_cycle <= clk_cycle + 1;",
        "",
        "  // Report a difference",
        "  task automatic mismatch(input string name, input string third_value, input string standby_value);",
        "    mismatches++;",
        "    if (mismatches <= 10)",
        "      $display(\"LOCKSTEP MISMATCH test %s cycle %0d time %0.3f ns: %s third %s standby %s\",",
        "               test_name, clk_cycle, $realtime, name, third_value, standby_value);",
        "    if (mismatches == 1) $error(\"lockstep: the revisions differ at %s\", name);",
        "  endtask",
        "",
    ]

    # Count the edges that pass the standby revision's root gate
    if root_gate:
        lines += [
            "  int unsigned core_edges = 0;",
            "  int unsigned last_core_edges = 0;",
            "  int unsigned closed_cycles = 0;",
            "  int unsigned closures = 0;",
            "  int unsigned closed_run = 0;",
            "  int unsigned longest_closure = 0;",
            f"  always @(posedge u_standby.{ROOT_GATE}.gated_clk) core_edges <= core_edges + 1;",
            "",
        ]

    # Count the SRAM clock edges between samples
    edge_names = []
    for macro in sorted(macros):
        for pin, (direction, width) in sorted(macros[macro].items()):
            if direction == "input" and pin.endswith("_CLK") and "BIST" not in pin:
                label = re.sub(r"\W", "_", f"{macro}_{pin}")
                for instance in ("third", "standby"):
                    lines.append(f"  int unsigned {instance}_{label} = 0;")
                    lines.append(f"  always @(posedge u_{instance}.{sv_name(macro)}.{pin}) "
                                 f"{instance}_{label} <= {instance}_{label} + 1;")
                edge_names.append((f"{macro}.{pin}", label))
    lines.append("")

    # Compare on the falling edge of clk
    # The standby revision's gated clock rises a delta cycle after clk, so a
    # sample at the rising edge could see one revision before its edge and the
    # other after it.
    lines.append("  // Compare at the falling edge of clk, away from the gated clock's rising edge")
    lines.append("  always @(negedge clk) begin")
    lines.append("    clk_samples++;")
    if root_gate:
        lines += [
            "    // Closures of the root gate",
            "    if (core_edges == last_core_edges) begin",
            "      closed_cycles++;",
            "      closed_run++;",
            "      if (closed_run == 1) closures++;",
            "      if (closed_run > longest_closure) longest_closure = closed_run;",
            "    end else begin",
            "      closed_run = 0;",
            "    end",
            "    last_core_edges = core_edges;",
        ]
    lines.append("    // Output ports")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f'    if (third_{port} !== {port}) mismatch("{port}", $sformatf("%h", third_{port}), '
                         f'$sformatf("%h", {port}));')
    lines.append("    // Registers on clk")
    for name, entry in registers.items():
        if entry["clock"] == "clk":
            lines.append(compare_lines(name, sv_name(name)))
    lines.append("    // SRAM pins")
    for macro in sorted(macros):
        for pin, (direction, width) in sorted(macros[macro].items()):
            if pin.endswith("_CLK") and "BIST" not in pin:
                continue
            lines.append(compare_lines(f"{macro}.{pin}", f"{sv_name(macro)}.{pin}"))
    lines.append("    // SRAM clock edges")
    for name, label in edge_names:
        lines.append(f'    if (third_{label} != standby_{label}) mismatch("{name} rising edges", '
                     f'$sformatf("%0d", third_{label}), $sformatf("%0d", standby_{label}));')
    lines += ["  end", ""]

    # Compare the APB side on the falling edge of pclk
    lines.append("  // Compare the APB side at the falling edge of pclk")
    lines.append("  always @(negedge pclk) begin")
    lines.append("    pclk_samples++;")
    for port, entry in outputs.items():
        if entry["clocks"] == ["pclk"]:
            lines.append(f'    if (third_{port} !== {port}) mismatch("{port}", $sformatf("%h", third_{port}), '
                         f'$sformatf("%h", {port}));')
    for name, entry in registers.items():
        if entry["clock"] == "pclk":
            lines.append(compare_lines(name, sv_name(name)))
    lines += ["  end", ""]

    lines += [
        "  final begin",
        f"    $display(\"LOCKSTEP compared %0d clk cycles and %0d pclk cycles\", clk_samples, pclk_samples);",
        f"    $display(\"LOCKSTEP each clk cycle: {sizes['clk_bits']} register bits, {sizes['output_bits']} output bits, "
        f"{sizes['sram_bits']} SRAM pin bits and {sizes['sram_clocks']} SRAM clock pins\");",
        f"    $display(\"LOCKSTEP each pclk cycle: {sizes['pclk_bits']} register bits, {sizes['pclk_output_bits']} output bits\");",
        "    $display(\"LOCKSTEP mismatches %0d\", mismatches);",
    ] + ([
        f"    $display(\"LOCKSTEP root gate closed in %0d clk cycles, %0d closures, the longest %0d cycles\", "
        "closed_cycles, closures, longest_closure);",
    ] if root_gate else []) + [
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(arguments):
    work = os.path.abspath(arguments.work)
    # Clear a build folder of this script's own, and no other
    marker = os.path.join(work, ".lockstep")
    if os.path.isdir(work) and os.listdir(work):
        if not os.path.isfile(marker):
            fail(f"{work} is not empty and was not made by this script")
        shutil.rmtree(work)
    os.makedirs(work, exist_ok=True)
    open(marker, "w").close()
    third = read_design(arguments.third)
    standby = read_design(arguments.standby)

    # Copy the kit's SRAM model and write the gate cell model
    models = os.path.join(work, "models")
    os.makedirs(models)
    need_files(SRAM_MODELS)
    model_files = []
    for model in SRAM_MODELS:
        shutil.copy(model, models)
        model_files.append(os.path.join(models, os.path.basename(model)))
    gate_model = os.path.join(models, f"{CLOCK_GATE_CELL}.v")
    with open(gate_model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    model_files.append(gate_model)
    print(f"Lockstep: SRAM model from {KIT}, gate cell model in {models}", flush=True)

    # Rename both revisions
    third_files, third_plain, third_modules, _ = rename_sources(third["files"], PREFIXES["third"], os.path.join(work, "third"))
    standby_files, standby_plain, standby_modules, changed = rename_sources(standby["files"], PREFIXES["standby"],
                                                             os.path.join(work, "standby"), arguments.case)
    print(f"Lockstep: third revision {len(third_files)} files, {len(third_modules)} modules, from {arguments.third}")
    print(f"Lockstep: standby revision {len(standby_files)} files, {len(standby_modules)} modules, from {arguments.standby}")
    if arguments.case:
        print(f"Lockstep: {arguments.case} changes {changed} standby files")
        if changed == 0:
            fail(f"{arguments.case} changes no file of the standby revision")

    # Read registers, clocks and SRAM pins of both
    stub = os.path.join(work, "macro_stub.v")
    write_macro_stub(model_files[0], stub)
    third_net = read_netlist("third", third_plain, [stub, gate_model], work)
    standby_net = read_netlist("standby", standby_plain, [stub, gate_model], work)
    registers = third_net["registers"]
    print(f"Lockstep: third revision has {len(registers)} registers, "
          f"{sum(entry['width'] for entry in registers.values())} flop bits", flush=True)
    print(f"Lockstep: standby revision has {len(standby_net['registers'])} registers, "
          f"{sum(entry['width'] for entry in standby_net['registers'].values())} flop bits", flush=True)

    # Match the two register lists
    excluded = read_exclusions(arguments.exclusions)
    problems = []
    for name, (side, reason) in excluded.items():
        present = {"third": name in registers, "standby": name in standby_net["registers"]}
        other = "standby" if side == "third" else "third"
        if not present[side] or present[other]:
            problems.append(f"{name} is listed as a register of the {side} revision only, which it is not")
    for name in sorted(set(registers) ^ set(standby_net["registers"])):
        side = "third" if name in registers else "standby"
        if name in excluded:
            print(f"Lockstep: excluded {name} ({side} revision only): {excluded[name][1]}")
        else:
            problems.append(f"{name} is a register of the {side} revision only, with no reason listed")
    for name in sorted(set(registers) & set(standby_net["registers"])):
        if registers[name]["width"] != standby_net["registers"][name]["width"]:
            problems.append(f"{name} has {registers[name]['width']} bits in the third revision "
                            f"and {standby_net['registers'][name]['width']} in the standby revision")
    if set(third_net["macros"]) != set(standby_net["macros"]) or len(third_net["macros"]) != SRAM_COUNT:
        problems.append(f"SRAM macros differ or are not {SRAM_COUNT}: third {sorted(third_net['macros'])}, "
                        f"standby {sorted(standby_net['macros'])}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} differences between the register lists")
    compared = {name: entry for name, entry in registers.items() if name in standby_net["registers"]}

    # Write the register list
    listing = os.path.join(work, "registers.tsv")
    with open(listing, "w") as handle:
        handle.write("# register\twidth\tclock\tthird gates\tstandby gates\n")
        for name, entry in sorted(registers.items()):
            other = standby_net["registers"].get(name)
            handle.write(f"{name}\t{entry['width']}\t{entry['clock']}\t{','.join(entry['gates']) or '-'}\t"
                         f"{(','.join(other['gates']) or '-') if other else 'absent'}\n")
    for name, entry in compared.items():
        if standby_net["registers"][name]["clock"] != entry["clock"]:
            fail(f"{name} is on {entry['clock']} in the third revision and "
                 f"{standby_net['registers'][name]['clock']} in the standby revision")

    # Check the ports
    third_top = [path for path in third_plain if os.path.basename(path) == "hdma.sv"]
    standby_top = [path for path in standby_plain if os.path.basename(path) == "hdma.sv"]
    if len(third_top) != 1 or len(standby_top) != 1:
        fail("each revision must have exactly one hdma.sv")
    parameters, ports = read_ports(third_top[0])
    if read_ports(standby_top[0]) != (parameters, ports):
        fail("the ports of hdma differ between the revisions")

    # Write the wrapper
    macros = third_net["macros"]
    outputs = third_net["outputs"]
    widths = {port: entry["width"] for port, entry in outputs.items()}
    sizes = {
        "clk_bits": sum(entry["width"] for entry in compared.values() if entry["clock"] == "clk"),
        "pclk_bits": sum(entry["width"] for entry in compared.values() if entry["clock"] == "pclk"),
        "output_bits": sum(widths.values()),
        "pclk_output_bits": sum(widths[port] for port, entry in outputs.items() if entry["clocks"] == ["pclk"]),
        "sram_bits": sum(width for pins in macros.values() for pin, (direction, width) in pins.items()
                         if not (pin.endswith("_CLK") and "BIST" not in pin)),
        "sram_clocks": sum(1 for pins in macros.values() for pin in pins if pin.endswith("_CLK") and "BIST" not in pin),
    }
    wrapper = os.path.join(work, "hdma_lockstep.sv")
    write_wrapper(wrapper, parameters, ports, compared, outputs, macros, sizes, standby_net["root_gate"])
    if standby_net["root_gate"]:
        print(f"Lockstep: the standby revision has its root gate {ROOT_GATE}; its closures are counted")
    else:
        print(f"Lockstep: the standby revision has no {ROOT_GATE}, so no closure is counted")
    print(f"Lockstep: {len(compared)} registers compared, {sizes['clk_bits']} bits on clk and "
          f"{sizes['pclk_bits']} on pclk; {len(macros)} SRAM macros, {sizes['sram_bits']} pin bits "
          f"and {sizes['sram_clocks']} clock pins; {len(ports)} ports")
    print(f"Lockstep: register list {listing}, wrapper {wrapper}")

    # Write the file list, bench last and as its design lists it
    bench = standby["bench"]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for folder in bench.get("inc", []):
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in model_files + third_files + standby_files + [wrapper]:
            handle.write(f"{path}\n")
        for path in bench["files"]:
            handle.write(f"{os.path.abspath(path)}\n")
    with open(os.path.join(work, "tests.txt"), "w") as handle:
        handle.write("\n".join(bench.get("plusargs", [])) + "\n")
    if not bench.get("plusargs"):
        fail("the bench lists no tests")
    print(f"Lockstep: {len(bench['plusargs'])} tests: {' '.join(bench['plusargs'])}")


# Read one run's log
def judge(log_text, status):
    mismatch = re.search(r"^LOCKSTEP MISMATCH (.*)$", log_text, re.M)
    cycles = re.search(r"^LOCKSTEP compared (\d+) clk cycles and (\d+) pclk cycles$", log_text, re.M)
    count = re.search(r"^LOCKSTEP mismatches (\d+)$", log_text, re.M)
    closed = re.search(r"^LOCKSTEP root gate closed in (\d+) clk cycles, (\d+) closures, the longest (\d+) cycles$",
                       log_text, re.M)
    bench_pass = re.search(r"^BENCH PASS$", log_text, re.M)
    bench_fail = re.search(r"^BENCH FAIL: (.*)$", log_text, re.M)
    if mismatch:
        verdict = "MISMATCH"
    elif status == 0 and bench_pass and cycles and int(cycles.group(1)) > 0 and count and count.group(1) == "0":
        verdict = "PASS"
    elif bench_fail:
        verdict = "BENCH FAIL"
    else:
        verdict = "ERROR"
    return {
        "verdict": verdict,
        "clk": int(cycles.group(1)) if cycles else 0,
        "pclk": int(cycles.group(2)) if cycles else 0,
        "first": mismatch.group(1) if mismatch else (bench_fail.group(1) if bench_fail else ""),
        "closed": tuple(int(value) for value in closed.groups()) if closed else None,
    }


def run(arguments):
    work = os.path.abspath(arguments.work)
    need_files([os.path.join(work, "files.f"), os.path.join(work, "tests.txt")])
    with open(os.path.join(work, "tests.txt")) as handle:
        tests = [line.strip() for line in handle if line.strip()]
    cpus = [cpu for cpu in arguments.cpus.split(",") if cpu]
    slots = min(arguments.jobs, len(cpus)) if cpus else arguments.jobs
    if slots < 1:
        fail("no run slot")
    logs = os.path.join(work, "runs")
    os.makedirs(logs, exist_ok=True)
    print(f"Lockstep: {len(tests)} runs, {slots} at a time{' on CPUs ' + ','.join(cpus[:slots]) if cpus else ''}",
          flush=True)

    # Start the runs, each pinned to a free CPU
    start = time.time()
    waiting = list(tests)
    running = {}
    free = list(cpus[:slots]) if cpus else [None] * slots
    results = {}
    while waiting or running:
        while waiting and free:
            test = waiting.pop(0)
            cpu = free.pop(0)
            label = test.lstrip("+").replace("=", "_")
            log = os.path.join(logs, f"{label}.log")
            command = f"{arguments.simulate} {test} +period_ns={arguments.period}"
            if cpu is not None:
                command = f"taskset -c {cpu} {command}"
            with open(log + ".cmd", "w") as handle:
                handle.write(f"cd {os.getcwd()} && {command}\n")
            handle = open(log, "w")
            process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            running[process.pid] = (process, test, cpu, log, handle, time.time())
        time.sleep(0.5)
        for pid, (process, test, cpu, log, handle, began) in list(running.items()):
            status = process.poll()
            if status is None and time.time() - began > arguments.timeout:
                os.killpg(process.pid, 9)
                status = process.wait()
                handle.write(f"\nLOCKSTEP run stopped after {arguments.timeout} s\n")
            if status is None:
                continue
            handle.close()
            del running[pid]
            free.append(cpu)
            with open(log) as reader:
                result = judge(reader.read(), status)
            result.update(seconds=time.time() - began, status=status, log=log)
            results[test] = result
            gate = ""
            if result["closed"]:
                gate = (f", root gate closed in {result['closed'][0]} cycles ({result['closed'][1]} closures, "
                        f"longest {result['closed'][2]})")
            print(f"  {test}: {result['verdict']}, exit {status}, {result['clk']} clk and {result['pclk']} pclk "
                  f"cycles compared{gate}, {result['seconds']:.0f} s", flush=True)
            if result["first"]:
                print(f"    {result['first']}", flush=True)

    # Give one verdict
    elapsed = time.time() - start
    counts = {}
    for result in results.values():
        counts[result["verdict"]] = counts.get(result["verdict"], 0) + 1
    total_clk = sum(result["clk"] for result in results.values())
    summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
    print(f"Lockstep: {summary}; {total_clk} clk cycles compared in all; {elapsed:.0f} s wall clock")
    mismatched = [test for test in tests if results[test]["verdict"] == "MISMATCH"]
    if arguments.expect_mismatch:
        if mismatched:
            print(f"Lockstep: the case was caught by the compare in {len(mismatched)} of {len(tests)} runs: "
                  f"{' '.join(mismatched)}")
            return 0
        print("LOCKSTEP FAIL: the case was not caught by the compare in any run")
        return 1
    if counts.get("PASS", 0) == len(tests):
        print(f"LOCKSTEP PASS: {len(tests)} runs")
        return 0
    print(f"LOCKSTEP FAIL: {len(tests) - counts.get('PASS', 0)} of {len(tests)} runs did not pass")
    return 1


def main():
    parser = argparse.ArgumentParser(description="lockstep test of two revisions of hdma")
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("generate", help="write the renamed sources, register list and wrapper")
    maker.add_argument("--third", required=True, help="source folder of the third revision")
    maker.add_argument("--standby", required=True, help="source folder of the standby revision")
    maker.add_argument("--work", required=True)
    maker.add_argument("--exclusions", help="registers of one revision only, with reasons")
    maker.add_argument("--case", help="sed script applied to the standby revision's copy")
    runner = commands.add_parser("run", help="run every test of the bench on the wrapper")
    runner.add_argument("--work", required=True)
    runner.add_argument("--simulate", required=True, help="simulation command, to which the plusargs are added")
    runner.add_argument("--jobs", type=int, default=4)
    runner.add_argument("--cpus", default="", help="CPUs to pin the runs to, one run each")
    runner.add_argument("--period", default="8.333")
    runner.add_argument("--timeout", type=int, default=600, help="seconds a test may run")
    runner.add_argument("--expect-mismatch", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
