# ============================================================================
# handoff_bad.py : faulty copies of hand-off inputs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def gds_drop_sram(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.input)
    cell = layout.cell(args.cell)
    master = layout.cell(args.master)
    victim = next((instance for instance in cell.each_inst() if instance.cell_index == master.cell_index()), None)
    if victim is None:
        sys.exit(f"{args.cell} holds no {args.master}")
    victim.delete()
    layout.write(args.output)
    print(f"Removed one {args.master} from {args.cell}.")


def gds_unmerge(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.input)
    for name in args.cell:
        cell = layout.cell(name)
        layout.prune_subcells(cell.cell_index(), -1)
        cell.clear()
        print(f"Emptied {name}.")
    layout.write(args.output)


def lef_drop_pin(args):
    text = Path(args.input).read_text()
    pattern = re.compile(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"no pin {args.pin} in {args.input}")
    Path(args.output).write_text(text)
    print(f"Removed pin {args.pin}.")


def rst_session(args):
    lines = Path(args.input).read_text().splitlines(keepends=True)
    changed = 0
    for index, line in enumerate(lines):
        if line.strip().startswith(args.bits + " ") and "256x" in line:
            lines[index] = re.sub(r"\d+(\s*)$", lambda match: args.session + match.group(1), line)
            changed += 1
    if changed != 1:
        sys.exit(f"{changed} macro map rows start with '{args.bits}'")
    Path(args.output).write_text("".join(lines))
    print(f"Session of bits {args.bits} set to {args.session}.")


def scan_drop_chain(args):
    description = json.loads(Path(args.input).read_text())
    description["chains"] = [chain for chain in description["chains"] if chain["bit"] != args.chain]
    Path(args.output).write_text(json.dumps(description, indent=1) + "\n")
    print(f"Removed chain {args.chain}.")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("gds-drop-sram", gds_drop_sram), ("gds-unmerge", gds_unmerge),
                           ("lef-drop-pin", lef_drop_pin), ("rst-session", rst_session),
                           ("scan-drop-chain", scan_drop_chain)):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("output")
        command.set_defaults(function=function)
        if name == "gds-drop-sram":
            command.add_argument("--cell", required=True)
            command.add_argument("--master", required=True)
        elif name == "gds-unmerge":
            command.add_argument("--cell", action="append", required=True)
        elif name == "lef-drop-pin":
            command.add_argument("--pin", required=True)
        elif name == "rst-session":
            command.add_argument("--bits", required=True)
            command.add_argument("--session", required=True)
        else:
            command.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()
    args.function(args)


main()
