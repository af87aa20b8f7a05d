#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the engine in every mode
# ============================================================================

import argparse
import os
import re
import concurrent.futures
import subprocess
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["SS", "FF"]
LEVELS = ["top", "u_tile_west_far", "u_tile_west_near", "u_tile_east_near", "u_tile_east_far",
          "u_propagation"]
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")

# A constraint or a SPEF entry that names nothing shows only as a warning.
UNMATCHED = re.compile(r"^Warning \d+: .*(not found|no valid objects|matches nothing)")


def fail(message):
    print(f"FLAT TIMING ERROR: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="folder of the top's outputs")
    parser.add_argument("--tile", required=True, help="folder of the tile's outputs")
    parser.add_argument("--propagation", required=True, help="folder of the propagation partition's outputs")
    parser.add_argument("--layout", choices=["signoff", "orfs", "handoff"], default="signoff",
                        help="signoff: layout/final.v and parasitics/CORNER.spef; "
                             "orfs: results/6_final.v and results/6_final.spef; "
                             "handoff: netlist/MODULE.v and spef/MODULE.CORNER.spef")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--standalone-sdc", action="store_true",
                        help="the constraints are plain SDC as the timer wrote them, with numbers only")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--reports", required=True, help="folder for logs and path reports")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side")
    return parser.parse_args()


# ============================================================================
# One session
# ============================================================================


def run_session(options, mode, corner):
    environment = dict(os.environ)
    environment.update({
        "DBC_FLAT_MODE": mode,
        "DBC_FLAT_CORNER": corner,
        "DBC_FLAT_LAYOUT": options.layout,
        "DBC_FLAT_STANDALONE": "1" if options.standalone_sdc else "0",
        "DBC_FLAT_PLATFORM": options.platform,
        "DBC_FLAT_CONSTRAINTS": os.path.abspath(options.constraints),
        "DBC_FLAT_REPORTS": os.path.abspath(options.reports),
        "DBC_FLAT_TOP": os.path.abspath(options.top),
        "DBC_FLAT_TILE": os.path.abspath(options.tile),
        "DBC_FLAT_PROPAGATION": os.path.abspath(options.propagation),
    })
    log_path = os.path.join(options.reports, f"{mode}_{corner}.log")
    command = [options.sta, "-no_init", "-no_splash", "-exit", SCRIPT]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except FileNotFoundError:
        fail(f"no {options.sta} to run")
    except subprocess.TimeoutExpired:
        fail(f"{mode} at {corner} ran past {options.timeout} s, see {log_path}")
    lines = open(log_path).read().splitlines()

    for line in lines:
        if line.startswith("FLAT ERROR") or line.startswith("Error"):
            fail(f"{mode} at {corner}: {line}")
    if result.returncode != 0:
        fail(f"{mode} at {corner} ended with exit code {result.returncode}, see {log_path}")
    unmatched = [line for line in lines if UNMATCHED.match(line)]
    if unmatched:
        fail(f"{mode} at {corner}: {len(unmatched)} names match nothing, first: {unmatched[0]}")
    if f"FLAT done {mode} {corner}" not in lines:
        fail(f"{mode} at {corner} did not finish, see {log_path}")
    return lines, log_path


def parse_session(lines, log_path, mode, corner):
    annotation = {}
    slack = {}
    boundary = {}
    for line in lines:
        if not line.startswith("FLAT "):
            continue
        fields = line.split()
        try:
            if fields[1] == "annotation":
                annotation[fields[4]] = (int(fields[6]), int(fields[8]))
            elif fields[1] == "slack":
                slack[fields[4]] = (float(fields[6]), float(fields[8]))
            elif fields[1] == "boundary":
                boundary[(fields[4], fields[5])] = (float(fields[6]), fields[7], fields[8])
            elif fields[1] == "unloaded":
                print(f"{mode:5s} {corner}  parasitics: {int(fields[4])} unannotated drivers without a load left out")
            elif fields[1] not in ("unannotated", "done"):
                raise ValueError(fields[1])
        except (IndexError, ValueError):
            fail(f"unparsed line in {log_path}: {line}")

    checks = ["setup", "hold"] if corner == "SS" else ["hold"]
    missing = [level for level in LEVELS if level not in annotation]
    missing += [check for check in checks if check not in slack]
    missing += [f"{check} {level}" for check in checks for level in LEVELS[1:]
                if (check, level) not in boundary]
    if missing:
        fail(f"{mode} at {corner}: no figure for {', '.join(missing)} in {log_path}")
    return annotation, slack, boundary


# ============================================================================
# Main
# ============================================================================


def main():
    options = arguments()
    os.makedirs(options.reports, exist_ok=True)

    misses = []
    figures = []
    worst_boundary = {}
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        runs = [pool.submit(run_session, options, mode, corner) for mode, corner in sessions]
        outputs = [run.result() for run in runs]

    for (mode, corner), (lines, log_path) in zip(sessions, outputs):
        annotation, slack, boundary = parse_session(lines, log_path, mode, corner)

        for level in LEVELS:
            missing, partial = annotation[level]
            print(f"{mode:5s} {corner}  parasitics {level:18s} unannotated {missing}, partial {partial}")
            if missing or partial:
                misses.append(f"{level} has {missing} unannotated and {partial} partly annotated nets"
                              f" at {corner}")
        for check, (wns, tns) in slack.items():
            print(f"{mode:5s} {corner}  {check:5s} WNS {wns:+9.1f} ps  TNS {tns:+11.1f} ps")
            figures.append(f"{check} {mode} {corner} {wns:+.1f}/{tns:+.1f}")
            if wns < 0:
                misses.append(f"{check} in {mode} at {corner} {wns:+.1f} ps")
        for (check, level), (value, start, end) in boundary.items():
            print(f"{mode:5s} {corner}  {check:5s} through {level:18s} {value:+9.1f} ps  {start} -> {end}")
            key = (check, corner)
            if key not in worst_boundary or value < worst_boundary[key][0]:
                worst_boundary[key] = (value, level, mode)

    for (check, corner), (value, level, mode) in sorted(worst_boundary.items()):
        figures.append(f"boundary {check} {corner} {value:+.1f} ({level}, {mode})")

    text = "; ".join(figures)
    if misses:
        print(f"FLAT TIMING FAIL: {'; '.join(misses)} | {text} (ps, WNS/TNS)")
        sys.exit(1)
    print(f"FLAT TIMING PASS: {text} (ps, WNS/TNS)")


main()
