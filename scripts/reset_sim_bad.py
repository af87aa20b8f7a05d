#!/usr/bin/env python3
# ============================================================================
# reset_sim_bad.py : bad inputs for the reset simulation
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESET_LINE = re.compile(r"(if \(!core_rst_n\) begin\n)\s*output_valid <= 1'b0;\n")
INSTANCE = "u_label_output"

parser = argparse.ArgumentParser()
parser.add_argument("change", choices=["rtl", "netlist"])
parser.add_argument("--netlist", type=Path, help="the top's netlist")
parser.add_argument("--output", required=True, type=Path, help="tree for the RTL copy, or the netlist copy")
args = parser.parse_args()

# The label output's valid register loses its reset in a copy of the RTL
if args.change == "rtl":
    if args.output.exists():
        shutil.rmtree(args.output)
    shutil.copytree(ROOT / "rtl", args.output / "rtl")
    path = args.output / "rtl" / "top" / "dbc_label_output.sv"
    text, count = RESET_LINE.subn(r"\1", path.read_text())
    if count != 1:
        sys.exit(f"reset_sim_bad: {count} resets of output_valid found")
    path.write_text(text)
    print(f"reset of output_valid removed in {path}")

# The label output instance of the netlist gets its core reset tied high
else:
    text = args.netlist.read_text()
    start = re.search(r"\s" + INSTANCE + r"\s*\(", text)
    if start is None:
        sys.exit(f"reset_sim_bad: no {INSTANCE} in {args.netlist}")
    end = text.index(");", start.end())
    block, count = re.subn(r"\.core_rst_n\([^)]*\)", ".core_rst_n(1'b1)", text[start.end():end])
    if count != 1:
        sys.exit(f"reset_sim_bad: {count} core_rst_n pins on {INSTANCE}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start.end()] + block + text[end:])
    print(f"core_rst_n of {INSTANCE} tied high in {args.output}")
