#!/usr/bin/env python3
# Property checks of the surviving mutants

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "formal" / "mutants"
SOURCES = {"base": ROOT / "rtl", "eco": ROOT / "build" / "eco" / "src" / "rtl",
           "eco2": ROOT / "build" / "eco2" / "src" / "rtl", "standby": ROOT / "build" / "standby" / "src" / "rtl",
           "ordered": ROOT / "build" / "ordered" / "src" / "rtl"}
CELL_MODEL = HERE / "icg_model.v"
EQUIVALENCE_SCRIPT = ROOT / "tools" / "mutant_equivalence.tcl"


@dataclass
class Edit:
    file: str
    old: str
    new: str


@dataclass
class Check:
    name: str
    role: str
    revision: str
    files: list
    edits: list = field(default_factory=list)
    equivalence: dict = None


# Lost resets keep the register's clocked logic and drop only its reset, as
# when the reset pins of Yosys's flip-flop are cut.
TRANSPORT_OLD = """  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= port_valid;
    end
  end
"""
TRANSPORT_NEW = """  always_ff @(posedge pipe_clk) begin
    transport_valid <= port_valid;
  end
"""

SYNC_UNRESET = """endmodule

// Multi-flop synchronizer without its reset
module hdma_sync_unreset #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
"""

CURSOR_WIDTH = [
    Edit("hdma_coder.sv", "      cursor_width <= '0;\n", ""),
    Edit("hdma_coder.sv", "      cursor_width <= size_next.width;\n", ""),
    Edit("hdma_coder.sv", "  // Keep the length register",
         "  always_ff @(posedge clk) begin\n    if (coding) begin\n      cursor_width <= size_next.width;\n"
         "    end\n  end\n\n  // Keep the length register"),
]

BLOCK = [
    Edit("hdma_coder.sv", "      zone <= '0;\n      block <= '0;\n      slot <= 3'b001;\n      phase <= PHASE_BLOCK;\n"
         "      run_count <= '0;\n      group <= '0;\n    end else if (drain_start) begin\n",
         "      zone <= '0;\n      slot <= 3'b001;\n      phase <= PHASE_BLOCK;\n"
         "      run_count <= '0;\n      group <= '0;\n    end else if (drain_start) begin\n"),
    Edit("hdma_coder.sv", "      coding <= 1'b1;\n      zone <= '0;\n      block <= '0;\n",
         "      coding <= 1'b1;\n      zone <= '0;\n"),
    Edit("hdma_coder.sv", "      block <= block_next;\n", ""),
    Edit("hdma_coder.sv", "  // Hold the group under the cursor",
         "  always_ff @(posedge clk) begin\n    if (drain_start) begin\n      block <= '0;\n    end else begin\n"
         "      block <= block_next;\n    end\n  end\n\n  // Hold the group under the cursor"),
]

XFER_VALID = [
    Edit("hdma_stream_fifo.sv", "      xfer_valid <= 1'b0;\n      xfer_entry <= '0;\n", "      xfer_entry <= '0;\n"),
    Edit("hdma_stream_fifo.sv", "      xfer_valid <= send;\n", ""),
    Edit("hdma_stream_fifo.sv", "  // Check occupancy and credit limits",
         "  always_ff @(posedge gated_clk) begin\n    xfer_valid <= send;\n  end\n\n  // Check occupancy and credit limits"),
]

EVEN_WRITE = ("even_write[i] = write_pointer[0] ? (push_second && next_row == 3'(i)) : "
              "(push_first && write_row == 3'(i));")

CODER_FILES = ["hdma_coder.sv"]
CODER_EQUIVALENCE = {"top": "hdma_coder", "parameters": "BLOCK_BINS=32", "gated": False}
FIFO_FILES = ["hdma_stream_fifo.sv", "hdma_clock_gate.sv"]
PIPELINE_FILES = ["hdma_intake.sv", "hdma_accumulator.sv", "hdma_clock_gate.sv"]
CROSSING_FILES = ["hdma_reset_sync.sv", "hdma_sync.sv", "hdma_core_regs.sv", "hdma_apb_regs.sv"]
COMPRESSOR_FILES = ["hdma_compressor.sv", "hdma_block_slot.sv", "hdma_coder.sv", "hdma_packer.sv",
                    "hdma_clock_gate.sv"]

CHECKS = [
    Check("m03_transport_valid", "survivor", "base", PIPELINE_FILES,
          [Edit("hdma_intake.sv", TRANSPORT_OLD, TRANSPORT_NEW)]),
    Check("m15_cfg_ack_sync", "survivor", "base", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (",
                "hdma_sync_unreset #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync ("),
           Edit("hdma_sync.sv", "endmodule\n", SYNC_UNRESET)]),
    Check("m19_cursor_width", "survivor", "base", CODER_FILES, CURSOR_WIDTH, CODER_EQUIVALENCE),
    Check("m20_block_lane0", "survivor", "base", CODER_FILES, BLOCK, CODER_EQUIVALENCE),
    Check("m26_push_first", "survivor", "base", FIFO_FILES,
          [Edit("hdma_stream_fifo.sv", EVEN_WRITE, EVEN_WRITE.replace(": (push_first &&", ": (1'b1 &&"))]),
    Check("m29_block_lane3", "survivor", "base", CODER_FILES, BLOCK, CODER_EQUIVALENCE),
    Check("m30_zone_final", "survivor", "base", ["hdma_coder.sv", "hdma_packer.sv"],
          [Edit("hdma_coder.sv", "assign zone_final = step & zone_ends;", "assign zone_final = 1'b0;")]),
    Check("m98_xfer_valid", "survivor", "base", FIFO_FILES + ["hdma_scheduler.sv", "hdma_prefetch.sv"], XFER_VALID),
    Check("m15_cfg_ack_sync_eco", "survivor", "eco", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (",
                "hdma_sync_unreset #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync ("),
           Edit("hdma_sync.sv", "endmodule\n", SYNC_UNRESET)]),
    Check("m15_cfg_ack_sync_eco2", "survivor", "eco2", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (",
                "hdma_sync_unreset #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync ("),
           Edit("hdma_sync.sv", "endmodule\n", SYNC_UNRESET)]),
    Check("m15_cfg_ack_sync_ordered", "survivor", "ordered", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (",
                "hdma_sync_unreset #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync ("),
           Edit("hdma_sync.sv", "endmodule\n", SYNC_UNRESET)]),
    Check("m15_cfg_ack_sync_standby", "survivor", "standby", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (",
                "hdma_sync_unreset #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync ("),
           Edit("hdma_sync.sv", "endmodule\n", SYNC_UNRESET)]),
    Check("m98_xfer_valid_eco", "survivor", "eco", FIFO_FILES + ["hdma_scheduler.sv", "hdma_prefetch.sv"], XFER_VALID),
    Check("m17_level", "survivor", "eco", COMPRESSOR_FILES,
          [Edit("hdma_compressor.sv", "    end else if (land_valid) begin\n      level <= level_next;\n    end\n",
                "    end else if (land_valid) begin\n      level <= level_next;\n    end else begin\n"
                "      level[12] <= 1'b1;\n    end\n")]),
    Check("c96_final_block", "control", "base", CODER_FILES,
          [Edit("hdma_coder.sv", "assign final_block = block == BLOCK_BITS'(256 / BLOCK_BINS - 1);",
                "assign final_block = 1'b0;")], CODER_EQUIVALENCE),
    Check("c27_packer_total", "control", "base", ["hdma_coder.sv", "hdma_packer.sv"],
          [Edit("hdma_packer.sv", "assign pointer_next = word_full ? 6'(total - 7'd32) : total[5:0];",
                "assign pointer_next = word_full ? 6'((total ^ 7'd8) - 7'd32) : total[5:0];")]),
    Check("c101_write_row", "control", "base", FIFO_FILES,
          [Edit("hdma_stream_fifo.sv", EVEN_WRITE,
                EVEN_WRITE.replace(": (push_first && write_row == 3'(i))", ": (push_first && !(write_row == 3'(i)))"))]),
    Check("c111_transport_condition", "control", "base", PIPELINE_FILES,
          [Edit("hdma_intake.sv", "    end else if (transport_valid) begin\n      a1_bank <= count_bank;",
                "    end else if (1'b0) begin\n      a1_bank <= count_bank;")]),
    Check("c05_mode_write", "control", "base", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "mode <= apb_wdata[1:0];", "mode <= {apb_wdata[1], 1'b1};")]),
    Check("c05_mode_write_eco2", "control", "eco2", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "mode <= apb_wdata[1:0];", "mode <= {apb_wdata[1], 1'b1};")]),
    Check("c05_mode_write_ordered", "control", "ordered", CROSSING_FILES,
          [Edit("hdma_apb_regs.sv", "mode <= apb_wdata[1:0];", "mode <= {apb_wdata[1], 1'b1};")]),
    Check("c01_reading", "control", "eco", COMPRESSOR_FILES,
          [Edit("hdma_compressor.sv", "assign read_enable = reading & (", "assign read_enable = 1'b1 & (")]),
    Check("c94_read_pointer", "control", "base", FIFO_FILES + ["hdma_scheduler.sv", "hdma_prefetch.sv"],
          [Edit("hdma_stream_fifo.sv", "read_pointer <= read_pointer + {3'b000, send};",
                "read_pointer <= {1'b1, read_pointer[2:0]} + {3'b000, send};")]),
]


def say(text):
    print(text, flush=True)


# Copy the unit's sources and apply the mutation
# The copy for the property check renames every module, so that it can stand
# beside the unit as designed; the copy for the equivalence check keeps them.
def build_copy(check, target, rename):
    source = SOURCES[check.revision]
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    texts = {}
    for name in check.files:
        path = source / name
        if not path.is_file():
            raise RuntimeError(f"missing source {path}")
        texts[name] = path.read_text()
    if rename:
        texts["icg_model.v"] = CELL_MODEL.read_text()
    for edit in check.edits:
        count = texts[edit.file].count(edit.old)
        if count != 1:
            raise RuntimeError(f"mutation text found {count} times in {edit.file}: {edit.old.strip()[:60]}")
        texts[edit.file] = texts[edit.file].replace(edit.old, edit.new)
    if rename:
        modules = set()
        for text in texts.values():
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
        texts = {name: pattern.sub(r"\1_mut", text) for name, text in texts.items()}
    for name, text in texts.items():
        (target / name).write_text(text)


# Read SBY's closing status
def sby_status(log_text):
    match = re.search(r"DONE \((\w+), rc=(\d+)\)", log_text)
    return match.group(1) if match else "NO STATUS"


def summary_lines(log_text):
    keep = ("summary:", "Assert failed", "failed assertion")
    return [line for line in log_text.splitlines() if any(word in line for word in keep)]


# Run one task of the property check: PASS, FAIL or another word for no answer
# A survivor's file has the tasks prove and cover, a control's file one bounded run.
def run_property(check, work, task=None):
    sby_file = HERE / f"{check.name}.sby"
    if not sby_file.is_file():
        raise RuntimeError(f"missing {sby_file.relative_to(ROOT)}")
    label = task or "bmc"
    run_dir = work / f"run_{label}"
    log_path = work / f"sby_{label}.log"
    command = ["sby", "-f", "-d", str(run_dir), str(sby_file)] + ([task] if task else [])
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = log_path.read_text()
    status = sby_status(text)
    for line in summary_lines(text)[-6:]:
        say("   " + line.split("] ", 1)[-1])
    trace = sorted(run_dir.glob("engine_*/trace*.vcd"))
    if trace:
        name = "cover.vcd" if task == "cover" else "counterexample.vcd"
        shutil.copy(trace[0], work / name)
        say(f"   trace: {(work / name).relative_to(ROOT)}")
    say(f"   {label}: {status}, sby exit {process.returncode}, {seconds:.0f} s")
    return status, seconds


# Run the equivalence check: PASS, FAIL or another word for no answer
def run_equivalence(check, work):
    settings = check.equivalence
    build_copy(check, work / "plain", False)
    source = SOURCES[check.revision]
    environment = dict(os.environ, EQ_TOP=settings["top"], EQ_PARAMETERS=settings["parameters"],
                       EQ_REFERENCE_FILES=" ".join(str(source / name) for name in check.files),
                       EQ_MUTANT_FILES=" ".join(str(work / "plain" / name) for name in check.files),
                       EQ_WORK=str(work / "equivalence"), EQ_GATED="1" if settings["gated"] else "0",
                       EQ_BUDGET=str(settings.get("budget", 900)))
    log_path = work / "equivalence.log"
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(["tclsh", str(EQUIVALENCE_SCRIPT)], cwd=ROOT, env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    status = {0: "PASS", 1: "FAIL", 2: "UNKNOWN"}.get(process.returncode, "ERROR")
    shown = ("Verdict", "EQUIVALENT", "DIFFERENT", "NO ANSWER", "ERROR", "leaves a value open", "failed")
    for line in log_path.read_text().splitlines():
        if any(word in line for word in shown):
            say("   " + line.split("] ", 1)[-1][:240])
    trace = work / "equivalence" / "out" / "trace.vcd"
    if status == "FAIL" and trace.is_file():
        shutil.copy(trace, work / "equivalence_difference.vcd")
        say(f"   trace: {(work / 'equivalence_difference.vcd').relative_to(ROOT)}")
    say(f"   equivalence check: {status}, exit {process.returncode}, {seconds:.0f} s")
    return status, seconds


def run_check(check):
    work = BUILD / check.name
    say(f"== {check.name}: {check.role} on the {check.revision} revision")
    statuses = {}
    seconds = 0.0
    try:
        if check.equivalence:
            statuses["equivalence"], spent = run_equivalence(check, work)
            seconds += spent
        build_copy(check, work / "mut", True)
        if check.role == "survivor":
            statuses["property"], spent = run_property(check, work, "prove")
            seconds += spent
            statuses["cover"], spent = run_property(check, work, "cover")
            seconds += spent
        else:
            statuses["property"], spent = run_property(check, work)
            seconds += spent
    except (RuntimeError, OSError) as error:
        say(f"   error: {error}")
        statuses["setup"] = "ERROR"
    return statuses, seconds


# Name the outcome
# Every engine must answer. A control must end with a difference, and a survivor's
# cover must show the mutation at work, or its proof could rest on a mutant that
# never acts.
def verdict(check, statuses):
    listing = ", ".join(f"{name} {value}" for name, value in statuses.items())
    if check.role == "control":
        if set(statuses.values()) == {"FAIL"}:
            return f"difference found ({listing}), as expected", True
        return f"no difference found ({listing})", False
    cover = statuses.pop("cover", None)
    values = set(statuses.values())
    if values - {"PASS", "FAIL"} or cover != "PASS":
        return f"undecided ({listing}, cover {cover})", False
    if len(values) > 1:
        return f"engines disagree ({listing})", False
    if values == {"PASS"}:
        return f"proved by {' and '.join(statuses)} check, mutation reached", True
    return f"counterexample from {' and '.join(statuses)} check", True


def main():
    parser = argparse.ArgumentParser(description="Property checks of the surviving mutants")
    parser.add_argument("names", nargs="*", help="checks to run, all by default")
    arguments = parser.parse_args()
    chosen = [check for check in CHECKS if not arguments.names or check.name in arguments.names]
    unknown = set(arguments.names) - {check.name for check in CHECKS}
    if unknown:
        say(f"unknown checks: {' '.join(sorted(unknown))}")
        return 1
    for tool in ("sby", "tclsh"):
        if shutil.which(tool) is None:
            say(f"{tool} not found")
            return 1
    results = []
    for check in chosen:
        statuses, seconds = run_check(check)
        text, good = verdict(check, statuses)
        results.append((check, text, good, seconds))
        say(f"{check.name}: {text} ({seconds:.0f} s)")
    say("")
    say("Mutant property checks")
    for check, text, good, seconds in results:
        say(f"  {check.name:28s} {check.role:8s} {text} ({seconds:.0f} s)")
    failed = [check.name for check, text, good, seconds in results if not good]
    say(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
