#!/usr/bin/env python3
# ============================================================================
# case_budget.py : budgeted ports left timed in their modes
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]")
SOURCE = re.compile(r"^\s*source\s+(/\S+|.*?([\w.]+\.(?:tcl|sdc))\]?)\s*$")


def fail(message):
    print(f"CASE BUDGET ERROR: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


# Budgets named for an interface, by mode. The catch-all entry ("*") gives
# every other port a share of the period and names no interface.
def named_budgets(limits):
    budgets = []
    for entry in limits.get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes")
        if not modes or not any(key.startswith(("input", "output")) for key in entry):
            continue
        for name in names:
            if name != "*":
                budgets.append((name, set(modes)))
    return budgets


# Ports held by case analysis in one mode's constraint files and the files
# that they source from their own folder
def held_ports(paths):
    held = {}
    pending = list(paths)
    while pending:
        path = pending.pop(0)
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            code = line.split(";#")[0]
            if code.lstrip().startswith("source"):
                match = SOURCE.match(code)
                if not match:
                    fail(f"{path}:{number}: unparsed source: {line.strip()}")
                if match.group(1).startswith("/"):
                    # the installed helper defines procedures only
                    print(f"not read: {match.group(1)} (sourced at {path}:{number})")
                else:
                    pending.append(str(Path(path).parent / match.group(2)))
                continue
            if "set_case_analysis" not in code:
                continue
            match = CASE.match(code)
            if not match:
                fail(f"{path}:{number}: unparsed case analysis: {line.strip()}")
            for port in match.group(2).split():
                held[port] = f"{path}:{number}"
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration of the level")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="use FILE for MODE in place of the configuration's files")
    arguments = parser.parse_args()

    config_path = ROOT / arguments.config
    config = load(config_path)
    include = config.get("include")
    if not include:
        fail(f"{arguments.config} includes no limits")
    budgets = named_budgets(load(ROOT / include))
    if not budgets:
        fail(f"{include} names no interface budget")

    replaced = {}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"--sdc {entry} is not MODE=FILE")
        replaced.setdefault(mode, []).append(path)

    modes = config.get("mode", [])
    if not modes:
        fail(f"{arguments.config} has no mode")

    misses = 0
    checked = 0
    for mode in modes:
        name = mode["name"]
        files = replaced.get(name, [str(ROOT / sdc) for sdc in mode.get("sdc", [])])
        held = held_ports(files)
        for port, where in sorted(held.items()):
            for pattern, budget_modes in budgets:
                if name in budget_modes and fnmatch.fnmatchcase(port, pattern):
                    print(f"{name}: {port} has the {pattern} budget but is held by case analysis ({where})")
                    misses += 1
        checked += 1

    if misses:
        print(f"CASE BUDGET FAIL: {misses} budgeted port(s) held by case analysis in {checked} modes")
        sys.exit(1)
    print(f"CASE BUDGET PASS: no budgeted port held by case analysis in {checked} modes")


if __name__ == "__main__":
    main()
