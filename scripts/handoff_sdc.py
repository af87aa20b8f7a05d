#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : standalone SDC of every level and mode
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_sdc.tcl"

# A constraint that matches nothing shows only as a warning, and write_sdc
# then leaves it out of the written file without a trace.
UNMATCHED = re.compile(r"^Warning \d+: .*(not found|no valid objects|matches nothing)")

# The fast Liberty has a few arcs that the slow one lacks, which the timer
# reports as not found when it pairs the corners. No constraint names them.
CORNER_ARCS = re.compile(r"^Warning 1111: cell \S+ .* timing group \S+ not found in cell ")

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_clock_gating_check", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "group_path",
    "set_max_time_borrow", "set_data_check", "set_disable_timing", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_load", "set_driving_cell", "set_drive",
    "set_input_transition", "set_fanout_load", "set_port_fanout_number", "set_timing_derate",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_ideal_network",
    "set_ideal_latency", "set_ideal_transition", "set_max_transition", "set_max_capacitance",
    "set_min_capacitance", "set_max_fanout", "set_max_area", "set_min_pulse_width", "set_resistance",
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "1ps": 1.0, "1ns": 1000.0}


class SdcError(Exception):
    pass


# ============================================================================
# Writing
# ============================================================================


def pairs(entries, what):
    found = []
    for entry in entries:
        if "=" not in entry:
            raise SdcError(f"{what} {entry} is not CORNER=FILE")
        found += entry.split("=", 1)
    return " ".join(found)


def write_level(options):
    options.output.mkdir(parents=True, exist_ok=True)
    options.reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "DBC_SDC_LEVEL": options.level,
        "DBC_SDC_PLATFORM": options.platform,
        "DBC_SDC_NETLIST": str(Path(options.netlist).resolve()),
        "DBC_SDC_CONSTRAINTS": str(Path(options.constraints).resolve()),
        "DBC_SDC_SPEF": pairs(options.spef, "parasitics"),
        "DBC_SDC_VIEWS": pairs(options.view, "view"),
    })

    for mode in options.modes:
        output = options.output / f"{options.level}.{mode}.sdc"
        output.unlink(missing_ok=True)
        environment["DBC_SDC_MODE"] = mode
        environment["DBC_SDC_OUTPUT"] = str(output.resolve())
        log_path = options.reports / f"{options.level}.{mode}.log"
        command = [options.sta, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
        try:
            with log_path.open("w") as log:
                result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=options.timeout)
        except FileNotFoundError:
            raise SdcError(f"no {options.sta} to run")
        except subprocess.TimeoutExpired:
            raise SdcError(f"{options.level} {mode} ran past {options.timeout} s, see {log_path}")

        lines = log_path.read_text().splitlines()
        for line in lines:
            if line.startswith(("HANDOFF SDC ERROR", "Error")):
                raise SdcError(f"{options.level} {mode}: {line}")
        if result.returncode != 0:
            raise SdcError(f"{options.level} {mode} ended with exit code {result.returncode}, see {log_path}")
        unmatched = [line for line in lines if UNMATCHED.match(line) and not CORNER_ARCS.match(line)]
        if unmatched:
            raise SdcError(f"{options.level} {mode}: {len(unmatched)} names match nothing, first: {unmatched[0]}")
        if f"HANDOFF SDC written {options.level} {mode} {output.resolve()}" not in lines or not output.is_file():
            raise SdcError(f"{options.level} {mode} wrote no SDC, see {log_path}")

        clocks = [line.split()[5:] for line in lines if line.startswith("HANDOFF SDC clock ")]
        shown = ", ".join(f"{name} {float(period):g}" for name, period in clocks)
        print(f"  {options.level:16s} {mode:5s}  {shown}  -> {output}")


# ============================================================================
# Checking
# ============================================================================


def matching(text, start, opening, closing):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == opening:
            depth += 1
        elif character == closing:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise SdcError(f"no closing {closing} for the {opening} at {text[start:start + 40]!r}")


# Commands from start up to the closing bracket, or to the end, go to found
# as lists of words, together with every variable that Tcl would substitute.
def parse_script(text, start, closing, found):
    commands = []
    words = []
    index = start
    while True:
        while index < len(text) and text[index] in " \t":
            index += 1
        if index >= len(text):
            if closing:
                raise SdcError(f"no closing {closing}")
            break
        character = text[index]
        if closing and character == closing:
            index += 1
            break
        if character in "\n;":
            if words:
                commands.append(words)
                words = []
            index += 1
            continue
        if character == "#" and not words:
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue

        if character == "{":
            end = matching(text, index, "{", "}")
            words.append(text[index + 1:end])
            index = end + 1
            if index < len(text) and text[index] not in " \t\n;" + (closing or ""):
                raise SdcError(f"extra characters after a closing brace: {text[index:index + 40]!r}")
            continue

        quoted = character == '"'
        if quoted:
            index += 1
        word = ""
        while True:
            if index >= len(text):
                if quoted:
                    raise SdcError("no closing quote")
                break
            character = text[index]
            if quoted and character == '"':
                index += 1
                break
            if not quoted and (character in " \t\n;" or (closing and character == closing)):
                break
            if character == "\\":
                word += text[index:index + 2]
                index += 2
                continue
            if character == "$":
                name = re.match(r"\$(\{[^}]*\}|[A-Za-z0-9_:]+)", text[index:])
                found["variables"].append(name.group(0) if name else "$")
            if character == "[":
                index = parse_script(text, index + 1, "]", found)
                word += "[...]"
                continue
            word += character
            index += 1
        words.append(word)

    if words:
        commands.append(words)
    found["commands"] += commands
    return index


def check_file(path, expected, faults):
    text = path.read_text()
    if "/opt/" in text:
        faults.append(f"{path.name}: names an installed path (/opt/)")
    joined = re.sub(r"\\\n", " ", text)
    found = {"commands": [], "variables": []}
    try:
        parse_script(joined, 0, None, found)
    except SdcError as error:
        faults.append(f"{path.name}: unparsed, {error}")
        return []

    for variable in sorted(set(found["variables"])):
        faults.append(f"{path.name}: Tcl variable {variable}")
    units = 1.0
    clocks = {}
    for words in found["commands"]:
        name = words[0]
        if name == "source":
            faults.append(f"{path.name}: sources {' '.join(words[1:])}")
        elif name == "proc":
            faults.append(f"{path.name}: defines the proc {words[1] if len(words) > 1 else ''}")
        elif name == "set":
            if words[1:2] != ["sdc_version"]:
                faults.append(f"{path.name}: sets the variable {' '.join(words[1:2])}")
        elif name not in SDC_COMMANDS:
            faults.append(f"{path.name}: {name} is not an SDC command")
        elif name == "set_units" and "-time" in words:
            unit = words[words.index("-time") + 1]
            if unit not in TIME_UNITS:
                faults.append(f"{path.name}: time unit {unit} not understood")
            units = TIME_UNITS.get(unit, 1.0)
        elif name == "create_clock":
            if "-name" not in words or "-period" not in words:
                faults.append(f"{path.name}: create_clock without -name or -period: {' '.join(words)}")
                continue
            clock = words[words.index("-name") + 1]
            try:
                clocks[clock] = float(words[words.index("-period") + 1]) * units
            except ValueError:
                faults.append(f"{path.name}: period of {clock} is not a number")

    for clock, period in expected.items():
        if clock not in clocks:
            faults.append(f"{path.name}: no clock {clock}")
        elif abs(clocks[clock] - period) > 1e-3:
            faults.append(f"{path.name}: {clock} has a period of {clocks[clock]:g} ps, expected {period:g}")
    for clock in clocks:
        if clock not in expected:
            faults.append(f"{path.name}: clock {clock} is not one of the mode's")
    return [(clock, clocks[clock]) for clock in clocks]


def check_folder(options):
    faults = []
    summary = []
    names = set()
    for entry in options.expect:
        if "=" not in entry:
            raise SdcError(f"expectation {entry} is not LEVEL.MODE=CLOCK:PERIOD,...")
        name, clock_list = entry.split("=", 1)
        expected = {}
        for item in clock_list.split(","):
            clock, period = item.split(":")
            expected[clock] = float(period)
        names.add(f"{name}.sdc")
        path = options.folder / f"{name}.sdc"
        if not path.is_file():
            faults.append(f"{path.name}: missing")
            continue
        clocks = check_file(path, expected, faults)
        shown = ", ".join(f"{clock} {period:g}" for clock, period in clocks)
        print(f"  {name:22s} {sum(1 for _ in path.open()):6d} lines  {shown}")
        summary.append(name)
    extra = sorted(path.name for path in options.folder.glob("*.sdc") if path.name not in names)
    for name in extra:
        faults.append(f"{name}: not one of the expected levels and modes")

    for fault in faults[:40]:
        print(f"  FAULT {fault}")
    if faults:
        print(f"HANDOFF CHECK FAIL: SDC: {len(faults)} faults")
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: SDC: {len(summary)} files with their clocks and plain commands")


# ============================================================================
# Main
# ============================================================================


def arguments():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)

    write = actions.add_parser("write", help="write one level's SDC in every mode")
    write.add_argument("--level", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
    write.add_argument("--view", action="append", default=[], metavar="CORNER=FILE",
                       help="Liberty view of a partition that the level holds as a macro")
    write.add_argument("--modes", nargs="+", required=True)
    write.add_argument("--constraints", default=str(ROOT / "constraints"))
    write.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    write.add_argument("--sta", default="sta")
    write.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    write.add_argument("--output", required=True, type=Path)
    write.add_argument("--reports", required=True, type=Path)

    check = actions.add_parser("check", help="check the delivered SDC of every level and mode")
    check.add_argument("folder", type=Path)
    check.add_argument("--expect", action="append", required=True, metavar="LEVEL.MODE=CLOCK:PERIOD,...",
                       help="a delivered SDC and its clocks with their periods in ps")
    return parser.parse_args()


def main():
    options = arguments()
    what = "SDC" if options.action == "check" else f"SDC of {options.level}"
    try:
        if options.action == "write":
            write_level(options)
        else:
            check_folder(options)
    except (SdcError, OSError, ValueError, IndexError) as error:
        print(f"HANDOFF CHECK FAIL: {what}: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"HANDOFF CHECK FAIL: {what}: the script stopped on an error")
        sys.exit(1)


main()
