# ============================================================================
# utilization.py : outlines, utilization and partition row of each level
# ============================================================================

import os
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = {"dbc_tile": 0.54, "dbc_propagation": 0.46}
UTILIZATION_BAND = 0.03

# Width over height of the core. The outline is rounded up to whole sites
# and rows, which moves the ratio by up to about 1.5%.
ASPECT = {"dbc_tile": 1.3, "dbc_propagation": 0.5}
ASPECT_BAND = 0.02

CHANNEL_MAX_UM = 12.0
ROW = ["u_tile_west_far", "u_tile_west_near", "u_propagation", "u_tile_east_near", "u_tile_east_far"]
MIRRORED = {"u_tile_west_far", "u_tile_west_near"}
PARTITIONS = {"dbc_tile", "dbc_propagation"}
STRIP_MACRO = "fakeram_256x64"

# Fill and decap (CORE SPACER) cover the free area after routing, so they
# are left out of the placed area.
LEFT_OUT = {"CORE_SPACER"}


class Report:
    def __init__(self):
        self.misses = []

    def check(self, passed, label, detail):
        verdict = "pass" if passed else "MISS"
        print(f"  {verdict:5s} {label:40s} {detail}")
        if not passed:
            self.misses.append(f"{label} ({detail})")


def fail(message):
    print(f"UTILIZATION ERROR: {message}")
    sys.exit(1)


# ============================================================================
# Areas of one level
# ============================================================================


def square_microns(block, width, height):
    dbu = block.getDbUnitsPerMicron()
    return width * height / (dbu * dbu)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def measure(block):
    cells = 0.0
    macros = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in LEFT_OUT:
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        area = square_microns(block, master.getWidth(), master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    core = block.getCoreArea()
    die = block.getDieArea()
    return {
        "cells": cells,
        "macros": macros,
        "unplaced": unplaced,
        "core_width": microns(block, core.dx()),
        "core_height": microns(block, core.dy()),
        "core": square_microns(block, core.dx(), core.dy()),
        "die_width": microns(block, die.dx()),
        "die_height": microns(block, die.dy()),
        "die": square_microns(block, die.dx(), die.dy()),
    }


def report_level(report, block, level, stage, figures):
    placed = (figures["cells"] + figures["macros"]) / figures["core"]
    free = figures["cells"] / (figures["core"] - figures["macros"])
    aspect = figures["core_width"] / figures["core_height"]

    print(f"{level} ({stage})")
    print(f"  Die                  {figures['die_width']:8.2f} x {figures['die_height']:7.2f} um"
          f"  {figures['die']:11.1f} um2")
    print(f"  Core                 {figures['core_width']:8.2f} x {figures['core_height']:7.2f} um"
          f"  {figures['core']:11.1f} um2")
    print(f"  Cells and taps       {figures['cells']:11.1f} um2")
    print(f"  Macros               {figures['macros']:11.1f} um2")
    print(f"  Utilization          {placed:.3f} (cells, taps and macros over the core)")
    print(f"  Free utilization     {free:.3f} (cells and taps over the core less macros)")

    report.check(not figures["unplaced"], "every instance placed",
                 f"{len(figures['unplaced'])} unplaced {figures['unplaced'][:3]}")
    if level in UTILIZATION:
        target = UTILIZATION[level]
        report.check(abs(placed - target) <= UTILIZATION_BAND, f"{level} utilization",
                     f"{placed:.3f} (target {target:.2f} +/- {UTILIZATION_BAND:.2f})")
    if level in ASPECT:
        target = ASPECT[level]
        report.check(abs(aspect / target - 1) <= ASPECT_BAND, f"{level} aspect",
                     f"{aspect:.3f} (target {target:.2f} +/- {100 * ASPECT_BAND:.0f}%)")
    return placed


# ============================================================================
# Partition row of the top
# ============================================================================


def report_row(report, block):
    core = block.getCoreArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS]
    partitions.sort(key=lambda inst: inst.getBBox().xMin())

    print("  Partition            Master            x (um)   y (um)   Width x height     Orient")
    for inst in partitions:
        box = inst.getBBox()
        print(f"  {inst.getName():20s} {inst.getMaster().getName():16s}"
              f" {microns(block, box.xMin()):8.2f} {microns(block, box.yMin()):8.2f}"
              f"   {microns(block, box.getDX()):6.2f} x {microns(block, box.getDY()):6.2f}   {inst.getOrient()}")

    names = [inst.getName() for inst in partitions]
    report.check(names == ROW, "partitions west to east", " ".join(names))
    for inst in partitions:
        expected = "MY" if inst.getName() in MIRRORED else "R0"
        report.check(inst.getOrient() == expected, "partition orientation",
                     f"{inst.getName()} {inst.getOrient()} (target {expected})")
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report.check(inside, "partition inside the core", inst.getName())

    bottoms = {inst.getBBox().yMin() for inst in partitions}
    report.check(len(bottoms) == 1, "partitions bottom-aligned",
                 " ".join(f"{microns(block, y):.3f}" for y in sorted(bottoms)))

    channels = []
    for left, right in zip(partitions, partitions[1:]):
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        channels.append(channel)
        report.check(0 <= channel <= CHANNEL_MAX_UM, "channel",
                     f"{left.getName()} to {right.getName()} {channel:.3f} um (at most {CHANNEL_MAX_UM:.0f})")

    # Detection list in the south strip
    row_bottom = min(bottoms) if bottoms else core.yMin()
    strip = [inst for inst in block.getInsts() if inst.getMaster().getName() == STRIP_MACRO]
    below = [inst for inst in strip if inst.getBBox().yMax() <= row_bottom]
    report.check(len(strip) == 4 and len(below) == 4, "detection list below the row",
                 f"{len(below)} of {len(strip)} macros")
    return channels


# ============================================================================
# Main
# ============================================================================


def main():
    paths = sys.argv[1:]
    if not paths:
        fail("no database given")
    report = Report()
    summary = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no database {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"no block in {path}")
        block = chip.getBlock()
        level = block.getName()
        stage = os.path.splitext(os.path.basename(path))[0]
        figures = measure(block)
        if figures["core"] <= 0 or figures["core"] <= figures["macros"]:
            fail(f"{path} has no core area free of macros")

        placed = report_level(report, block, level, stage, figures)
        summary.append(f"{level} {placed:.3f}")
        if level == "dbc_top":
            channels = report_row(report, block)
            if channels:
                summary.append(f"channels {min(channels):.2f} to {max(channels):.2f} um")
        print()

    if report.misses:
        print(f"UTILIZATION FAIL: {len(report.misses)} misses: " + "; ".join(report.misses))
        sys.exit(1)
    print("UTILIZATION PASS: " + ", ".join(summary))


main()
