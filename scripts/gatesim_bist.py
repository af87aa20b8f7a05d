#!/usr/bin/env python3
# ============================================================================
# gatesim_bist.py : BIST bench run on the final netlists
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODEL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"

# The kit models only the RVT flavour, and its sequential file is built on
# UDP tables, so scripts/gatesim_cells.v stands in for that file.
KIT_COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_PHYSICAL = "empty.v"
FLAVOURS = ["L", "SL"]

# The generated C++ is compiled at -O1 instead of Verilator's -Os, to keep
# the build of about 230,000 cells short.
OPTIMIZE = "-O1"

SRAM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
PARTITIONS = ["dbc_tile", "dbc_propagation"]

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"GATESIM BIST FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, limit):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran past {limit} s, see {log}")
    return result.returncode, time.time() - started


def tail(path, lines=30):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])


# ============================================================================
# Netlists and models
# ============================================================================


def instances(text):
    return [(cell, name) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]


def cell_models(work):
    """Kit files, flavoured copies of the combinational ones, and the
    project's sequential cells, with every module name they define."""
    files = []
    for name in KIT_COMBINATIONAL + [KIT_PHYSICAL]:
        path = KIT_MODEL_DIR / name
        if not path.is_file():
            fail(f"cell model missing: {path}")
        files.append(path)
    for name in KIT_COMBINATIONAL:
        text = (KIT_MODEL_DIR / name).read_text()
        for flavour in FLAVOURS:
            copy = work / "cells" / name.replace("_RVT_", f"_{flavour}VT_")
            copy.parent.mkdir(exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)
    files.append(ROOT / "scripts" / "gatesim_cells.v")
    defined = set()
    for path in files[:-1]:
        defined.update(MODULE.findall(path.read_text()))
    for flavour in ["R"] + FLAVOURS:
        defined.update(f"{cell}_ASAP7_75t_{flavour}" for cell in sequential_cells())
    return files, defined


def sequential_cells():
    text = (ROOT / "scripts" / "gatesim_cells.v").read_text()
    return re.findall(r"^`GATESIM_\w+\((\w+)_ASAP7_75t_``flavour", text, re.M)


def read_netlists(pairs):
    """Each netlist defines exactly its level's module, and the top holds
    the partitions by those names."""
    texts = {}
    for level, path in pairs:
        if not path.is_file():
            fail(f"netlist missing: {path}")
        text = path.read_text()
        modules = MODULE.findall(text)
        if modules != [level]:
            fail(f"{path} defines {' '.join(modules[:5]) or 'no module'}, expected {level} alone")
        texts[level] = text
    top = pairs[0][0]
    held = {cell for cell, _ in instances(texts[top])}
    for level, path in pairs[1:]:
        if level not in held:
            fail(f"the {top} netlist holds no {level}")
    return texts


def macro_paths(texts, top):
    """Hierarchical path of every SRAM macro from the bench's dut."""
    paths = []
    for cell, name in instances(texts[top]):
        if cell.startswith("fakeram_"):
            paths.append((f"{top}.{name.strip()}", f"dut.{name}"))
        elif cell in texts and cell != top:
            for inner_cell, inner_name in instances(texts[cell]):
                if inner_cell.startswith("fakeram_"):
                    paths.append((f"{name.strip()}.{inner_name.strip()}", f"dut.{name}.{inner_name}"))
    return paths


# ============================================================================
# Monitor bound into the bench
# ============================================================================


def monitor(paths):
    """Counts enabled macros in each core cycle of BIST mode, and keeps the
    BIST registers as the bench reads them over AHB-Lite."""
    count = len(paths)
    lines = ["// Generated by scripts/gatesim_bist.py from the final netlists. Do not edit.",
             "`timescale 1ns/1ps",
             "module gatesim_monitor;",
             f"  localparam int MACROS = {count};",
             "  wire [MACROS-1:0] enable;",
             "  string           names [MACROS];",
             ""]
    for index, (label, path) in enumerate(paths):
        lines.append(f"  assign enable[{index}] = dbc_tb.{path}.ce_in;")
    lines.append("  initial begin")
    for index, (label, path) in enumerate(paths):
        lines.append(f"    names[{index}] = \"{label.replace(chr(92), '')}\";")
    lines += ["  end",
              "",
              "  // Macros in BIST mode",
              "  logic [MACROS-1:0] touched = '0;",
              "  int                peak = 0;",
              "  longint            peak_cycle = 0;",
              "  longint            bist_cycles = 0;",
              "",
              "  always @(posedge dbc_tb.core_clk) begin",
              "    if (dbc_tb.bist_mode === 1'b1 && dbc_tb.core_rst_n === 1'b1) begin",
              "      bist_cycles++;",
              "      touched = touched | enable;",
              "      if ($countones(enable) > peak) begin",
              "        peak       = $countones(enable);",
              "        peak_cycle = dbc_tb.core_cycle;",
              "      end",
              "    end",
              "  end",
              "",
              "  // BIST registers as first read over AHB-Lite after a run has ended. The",
              "  // bench later clears them with a fabric reset while bist_done stays 1.",
              "  logic        read_pending = 1'b0;",
              "  logic [11:0] read_address = '0;",
              "  string       bist_status  = \"unread\";",
              "  string       bist_result0 = \"unread\";",
              "  string       bist_result1 = \"unread\";",
              "  int          reads_after_done = 0;",
              "",
              "  always @(posedge dbc_tb.fabric_clk) begin",
              "    if (dbc_tb.hready === 1'b1) begin",
              "      if (read_pending) begin",
              "        $display(\"GATESIM READ %h %h bist_done %b at core cycle %0d\", read_address,",
              "                 dbc_tb.hrdata, dbc_tb.bist_done, dbc_tb.core_cycle);",
              "        if (dbc_tb.bist_done === 1'b1) begin",
              "          case (read_address)",
              "            12'h040: if (bist_status == \"unread\") begin",
              "              bist_status = $sformatf(\"%h\", dbc_tb.hrdata); reads_after_done++;",
              "            end",
              "            12'h044: if (bist_result0 == \"unread\") begin",
              "              bist_result0 = $sformatf(\"%h\", dbc_tb.hrdata); reads_after_done++;",
              "            end",
              "            12'h048: if (bist_result1 == \"unread\") begin",
              "              bist_result1 = $sformatf(\"%h\", dbc_tb.hrdata); reads_after_done++;",
              "            end",
              "            default: ;",
              "          endcase",
              "        end",
              "      end",
              "      read_pending = dbc_tb.hsel === 1'b1 && dbc_tb.htrans[1] === 1'b1 && dbc_tb.hwrite === 1'b0",
              "                     && dbc_tb.haddr inside {12'h040, 12'h044, 12'h048};",
              "      read_address = dbc_tb.haddr;",
              "    end",
              "  end",
              "",
              "  final begin",
              "    for (int index = 0; index < MACROS; index++) begin",
              "      if (!touched[index]) $display(\"GATESIM MACRO never enabled %s\", names[index]);",
              "    end",
              "    $display(\"GATESIM MACROS %0d of %0d enabled, peak %0d at core cycle %0d, %0d BIST mode cycles\",",
              "             $countones(touched), MACROS, peak, peak_cycle, bist_cycles);",
              "    $display(\"GATESIM REGISTERS %0d reads status %s result0 %s result1 %s\", reads_after_done,",
              "             bist_status, bist_result0, bist_result1);",
              "  end",
              "",
              "endmodule",
              "",
              "bind dbc_tb gatesim_monitor u_gatesim_monitor ();",
              ""]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE",
                        help="the top's final netlist first, then each partition's")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--starts", nargs="+", default=["1"], help="Verilator seeds of random starts, or ones")
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros that the BIST run must reach")
    parser.add_argument("--active-limit", type=int, required=True, help="most macros enabled in one cycle")
    parser.add_argument("--cycle-limit", type=int, required=True, help="core cycles of one BIST run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-limit", type=int, default=5400, help="seconds for Verilator and the compiler")
    parser.add_argument("--run-limit", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            fail(f"{tool} not on PATH")
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlists
    pairs = []
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        pairs.append((level, Path(path).resolve()))
    top = pairs[0][0]
    if sorted(level for level, _ in pairs[1:]) != sorted(PARTITIONS):
        fail(f"netlists given for {' '.join(level for level, _ in pairs)}, expected {top} {' '.join(PARTITIONS)}")
    texts = read_netlists(pairs)

    # Models
    files, defined = cell_models(work)
    for model in SRAM_MODELS:
        path = ROOT / model
        if not path.is_file():
            fail(f"SRAM model missing: {path}")
        files.append(path)
        defined.update(MODULE.findall(path.read_text()))
    defined.update(texts)
    used = {cell for text in texts.values() for cell, _ in instances(text)}
    missing = sorted(used - defined)
    if missing:
        fail(f"no model of {' '.join(missing)}")

    # Bench
    design = json.loads((ROOT / "designs" / f"{top}.json").read_text())
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    for path in bench_files + [ROOT / name for name in bench["data"]]:
        if not path.exists():
            fail(f"bench file missing: {path}")
    paths = macro_paths(texts, top)
    if len(paths) != args.macros:
        fail(f"{len(paths)} SRAM macros in the netlists, expected {args.macros}")
    (work / "gatesim_monitor.sv").write_text(monitor(paths))

    print(f"Gate-level BIST run of {top}: {len(used)} cell types, {len(paths)} macros, netlists")
    for level, path in pairs:
        cells = sum(1 for cell, _ in instances(texts[level]) if cell not in texts)
        print(f"  {level:16s} {cells:8d} instances  {path}")

    # Build
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench["top"],
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", f"OPT_FAST={OPTIMIZE} OPT_SLOW={OPTIMIZE} OPT_GLOBAL={OPTIMIZE}",
               "--Mdir", str(work / "obj"), "-o", "gatesim"]
    command += [str(path) for path in files]
    command += [str(path) for _, path in pairs]
    command += [str(path) for path in bench_files]
    command.append(str(work / "gatesim_monitor.sv"))
    status, seconds = run(command, work / "build.log", ROOT, args.build_limit)
    print(f"  build {seconds:.0f} s, exit {status}")
    binary = work / "obj" / "gatesim"
    if status != 0 or not binary.is_file():
        print(tail(work / "build.log"))
        fail(f"Verilator could not build the simulation, see {work / 'build.log'}")

    # Runs from each start
    verdicts = []
    for start in args.starts:
        plusargs = ["+test=bist", f"+period_ns={design['clocks'][0]['period_ns']}"]
        if start == "ones":
            plusargs.append("+verilator+rand+reset+1")
        elif start.isdigit():
            plusargs += [f"+verilator+seed+{start}", "+verilator+rand+reset+2"]
        else:
            fail(f"unknown start {start}, expected a seed or ones")
        log_path = work / f"run_{start}.log"
        status, seconds = run([str(binary)] + plusargs, log_path, ROOT, args.run_limit)
        log = log_path.read_text(errors="replace")
        print(f"  run from start {start}: {seconds:.0f} s, exit {status}, {' '.join(plusargs)}")
        for line in log.splitlines():
            if line.startswith(("NOTE", "FIGURE", "BENCH", "GATESIM MACRO", "GATESIM REGISTERS", "%Error")):
                print(f"  | {line}")
        problems, summary = judge(log, status, args)
        verdicts.append((start, problems, summary))

    # Verdict
    failed = [start for start, problems, _ in verdicts if problems]
    for start, problems, summary in verdicts:
        print(f"  start {start}: {'FAIL: ' + '; '.join(problems) + '; ' if problems else ''}{summary}")
    if failed:
        first = next(entry for entry in verdicts if entry[1])
        print(f"GATESIM BIST FAIL: {len(failed)} of {len(verdicts)} starts; start {first[0]}: "
              f"{'; '.join(first[1])}; {first[2]}")
        sys.exit(1)
    print(f"GATESIM BIST PASS: {len(verdicts)} starts ({' '.join(args.starts)}); {verdicts[0][2]}")


def judge(log, status, args):
    lines = [line for line in log.splitlines() if line.strip()]
    problems = []
    if status != 0:
        problems.append(f"simulation exit {status}")
    bench_lines = [line for line in lines if not line.startswith(("GATESIM", "- "))]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append("no BENCH PASS")
    for line in lines:
        if line.startswith(("BENCH FAIL", "%Error")) or "Assertion failed" in line:
            problems.append(line.strip())
    first = re.search(r"^FIGURE bist_cycles (\d+)", log, re.M)
    second = re.search(r"^NOTE second BIST run (\d+) cycles", log, re.M)
    cycles = [int(match.group(1)) for match in (first, second) if match]
    if len(cycles) != 2:
        problems.append("BIST cycles of both runs not printed")
    elif max(cycles) > args.cycle_limit:
        problems.append(f"BIST run of {max(cycles)} cycles, over {args.cycle_limit}")
    macros = re.search(r"^GATESIM MACROS (\d+) of (\d+) enabled, peak (\d+)", log, re.M)
    if not macros:
        problems.append("no macro count")
    else:
        if int(macros.group(1)) != args.macros:
            problems.append(f"{macros.group(1)} of {args.macros} macros enabled")
        if int(macros.group(3)) > args.active_limit:
            problems.append(f"{macros.group(3)} macros enabled at once, over {args.active_limit}")
    registers = re.search(r"^GATESIM REGISTERS (\d+) reads status (\S+) result0 (\S+) result1 (\S+)", log, re.M)
    if not registers:
        problems.append("no register reads")
    elif registers.group(2, 3, 4) != ("00000001", "00000000", "00000000"):
        problems.append("BIST registers read with a failure or unknown bits")

    summary = (f"bist cycles {' and '.join(str(value) for value in cycles) or 'none'}, "
               f"macros {macros.group(1) if macros else '?'} of {args.macros} "
               f"(peak {macros.group(3) if macros else '?'} at once), "
               f"read BIST_STATUS {registers.group(2) if registers else '?'} "
               f"BIST_RESULT1:0 {registers.group(4) if registers else '?'}_{registers.group(3) if registers else '?'}")
    return problems, summary

main()
