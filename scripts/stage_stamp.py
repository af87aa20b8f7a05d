#!/usr/bin/env python3
# ============================================================================
# stage_stamp.py : redo flow stages by input content, not date
# ============================================================================

import argparse
import hashlib
import json
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stage prefixes of the flow's results and logs, in order. The first
# stage also writes a few results without a prefix.
STAGES = ["1_", "2_", "3_", "4_", "5_", "6_"]
SYNTH_EXTRAS = ("clock_period.txt", "mem.json")

# Within a stage the flow writes its results in name order, except that the
# merged GDS follows the final database that it is streamed from.
MERGED_LAST = ("6_1_merged.gds", "6_final.gds")

RTL_FOLDERS = {"dbc_tile": "tile", "dbc_propagation": "propagation", "dbc_top": "top"}

# Settings that synthesis does not read
LAYOUT_SETTINGS = {"layout.mk"}

# Scripts that only report, check or write views change no layout.
REPORT_SCRIPTS = {"abstract.tcl", "report.tcl", "rotate_macro.tcl", "gate.tcl",
                  "clock_report.tcl", "eco.tcl", "eco_extract.tcl", "eco_judge.tcl",
                  "eco_figures.tcl"}

# The ECO's scripts change only the final stage, which is redone when they
# change (its make target cannot go by their dates, since the stamp dates
# every current result after its inputs).
ECO_SCRIPTS = ("eco.tcl", "eco_extract.tcl", "eco_judge.tcl", "eco_figures.tcl")

# A level's own ECO steps (flow/LEVEL/eco_*.tcl) run after the flow's ECO,
# from the database that its judge kept (6_1_base), and change only the
# final stage. When they change, only their own make target is redone.
LEVEL_ECO_LOG = "6_eco_level.log"


# GDS records whose payload starts with the modification and access dates
GDS_DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_content(data):
    """A GDS stream with its library and structure dates cleared.

    The flow streams a partition's GDS again at every make (its rule has a
    phony prerequisite), and each stream carries the moment it was written,
    which would make the top's view stamp change with no change of layout.
    """
    out = bytearray(data)
    position = 0
    while position + 4 <= len(out):
        length = int.from_bytes(out[position:position + 2], "big")
        record = int.from_bytes(out[position + 2:position + 4], "big")
        if length < 4:
            break
        if record in GDS_DATED:
            out[position + 4:position + min(length, 28)] = bytes(min(length, 28) - 4)
        position += length
    return bytes(out)


def digest(paths, optional=()):
    hasher = hashlib.sha256()
    for path in sorted(set(paths) | set(optional)):
        hasher.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        if path.is_file() and path.suffix == ".gds":
            hasher.update(gds_content(path.read_bytes()))
        elif path.is_file():
            hasher.update(path.read_bytes())
        elif path in optional:
            hasher.update(b"absent")
        else:
            sys.exit(f"stage_stamp: missing input {path}")
    return hasher.hexdigest()


def files(*patterns):
    found = []
    for pattern in patterns:
        found.extend(path for path in ROOT.glob(pattern) if path.is_file())
    return found


def stage_files(build, prefixes):
    found = []
    for folder in ("results", "logs", "reports"):
        directory = build / folder
        if directory.is_dir():
            for path in directory.iterdir():
                if any(path.name.startswith(prefix) for prefix in prefixes):
                    found.append(path)
                elif "1_" in prefixes and folder == "results" and path.name in SYNTH_EXTRAS:
                    found.append(path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--views", nargs="*", default=[],
                        help="partition views that the level's layout reads")
    args = parser.parse_args()

    level = args.level
    build = Path(args.build) / level
    rtl = files("rtl/common/*.sv", f"rtl/{RTL_FOLDERS[level]}/*.sv")
    settings = [path for path in files("flow/common/*.mk", f"flow/{level}/config.mk",
                                       f"constraints/{level}.*", "flow/common/flow.sdc",
                                       f"flow/{level}/*.sdc")
                if path.name not in LAYOUT_SETTINGS]
    settings_after = files(*(f"flow/common/{name}" for name in LAYOUT_SETTINGS))
    level_eco = files(f"flow/{level}/eco_*.tcl")
    scripts = [path for path in files("flow/common/*.tcl", f"flow/{level}/*.tcl")
               if path.name not in REPORT_SCRIPTS and path not in level_eco]
    views = [Path(view) for view in args.views]
    eco = files(*(f"flow/common/{name}" for name in ECO_SCRIPTS))

    stamp = {
        "synth": digest(rtl + settings),
        "layout": digest(rtl + settings + settings_after + scripts, views),
        "eco": digest(eco),
    }
    if level_eco:
        stamp["level_eco"] = digest(level_eco)
    stamp_file = build / "stamp.json"
    previous = json.loads(stamp_file.read_text()) if stamp_file.is_file() else {}

    if previous.get("synth") != stamp["synth"]:
        stale = stage_files(build, STAGES)
        reason = "sources or settings changed"
    elif previous.get("layout") != stamp["layout"]:
        stale = stage_files(build, STAGES[1:])
        reason = "flow scripts or partition views changed"
    elif previous.get("eco") != stamp["eco"]:
        stale = stage_files(build, STAGES[-1:])
        reason = "ECO scripts changed"
    elif previous.get("level_eco") != stamp.get("level_eco"):
        stale = [path for path in [build / "logs" / LEVEL_ECO_LOG] if path.is_file()]
        reason = "the level's own ECO scripts changed"
    else:
        stale = []
        reason = ""

    for path in stale:
        path.unlink()
    if stale:
        print(f"stage_stamp: {level}: {reason}, {len(stale)} stage files removed")

    # Results that are still current are dated after every input and in the
    # order the flow writes them, so that make redoes nothing on a fresh
    # checkout.
    # The flow's own intermediate files (objects/, such as the layer map that
    # the GDS stream reads) count as inputs too: dated before them, a current
    # GDS was streamed again at every make, with a new timestamp in its
    # header, which changed the top's view stamp each time.
    inputs = rtl + settings + settings_after + scripts + eco + level_eco + \
        [view for view in views if view.is_file()]
    objects = [path for path in (build / "objects").rglob("*") if path.is_file()] \
        if (build / "objects").is_dir() else []
    newest = max(path.stat().st_mtime for path in inputs + objects)
    moment = max(newest, time.time() - 3600) + 1
    for prefix in STAGES:
        ordered = sorted(stage_files(build, [prefix]),
                         key=lambda path: (path.name not in SYNTH_EXTRAS, path.name in MERGED_LAST,
                                           path.name))
        for path in ordered:
            os.utime(path, (moment, moment))
            moment += 0.01
        moment += 1

    build.mkdir(parents=True, exist_ok=True)
    stamp_file.write_text(json.dumps(stamp, indent=2) + "\n")


if __name__ == "__main__":
    main()
