# ============================================================================
# slvt_share.py : SLVT share of the cells of each level
# ============================================================================

import os
import re
import sys

import odb

# The specification's limit counts cells, not area.
SLVT_LIMIT = 0.32
PARTITIONS = ("dbc_tile", "dbc_propagation")

# Taps, fill and decap have no function, and the flow places them in one
# flavor, so they are left out of the count.
LEFT_OUT = {"CORE_WELLTAP", "CORE_SPACER"}
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def fail(message):
    print(f"SLVT SHARE ERROR: {message}")
    sys.exit(1)


def count(block):
    dbu = block.getDbUnitsPerMicron()
    cells = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    area = {"L": 0.0, "R": 0.0, "SL": 0.0, "SRAM": 0.0}
    partitions = {name: 0 for name in PARTITIONS}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            if name in partitions:
                partitions[name] += 1
            continue
        if master.getType() in LEFT_OUT:
            continue
        match = FLAVOR.search(name)
        if not match:
            unknown.add(name)
            continue
        flavor = match.group(1)
        cells[flavor] += 1
        area[flavor] += master.getWidth() * master.getHeight() / (dbu * dbu)
    if unknown:
        fail(f"cells of no known flavor: {sorted(unknown)[:5]}")
    return cells, area, partitions


def share(cells):
    total = sum(cells.values())
    return cells["SL"] / total if total else None


def row(label, cells, area, misses):
    total = sum(cells.values())
    cell_share = share(cells)
    if cell_share is None:
        fail(f"{label} has no cell to count")
    area_share = area["SL"] / sum(area.values())
    verdict = "pass" if cell_share <= SLVT_LIMIT else "MISS"
    if verdict == "MISS":
        misses.append(f"{label} {100 * cell_share:.1f}%")
    print(f"  {label:42s} {total:8d} {cells['L']:8d} {cells['R']:8d} {cells['SL']:8d}"
          f" {100 * cell_share:7.1f}% {100 * area_share:7.1f}%   {verdict}")
    return cell_share


def main():
    paths = sys.argv[1:]
    if not paths:
        fail("no database given")

    levels = {}
    print(f"SLVT share of cells with a function (limit {100 * SLVT_LIMIT:.0f}% of cells)")
    print(f"  {'Level (stage)':42s} {'Cells':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s}"
          f" {'Cells':>8s} {'Area':>8s}")
    misses = []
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
        cells, area, partitions = count(block)
        levels[level] = (cells, area, partitions)
        cell_share = row(f"{level} ({stage})", cells, area, misses)
        summary.append(f"{level} {100 * cell_share:.1f}%")

    # Whole engine
    # The top counts each partition once for every instance of it.
    if "dbc_top" in levels and all(name in levels for name in PARTITIONS):
        cells = dict(levels["dbc_top"][0])
        area = dict(levels["dbc_top"][1])
        instances = levels["dbc_top"][2]
        for name in PARTITIONS:
            if instances[name] == 0:
                fail(f"the top holds no instance of {name}")
            for flavor in cells:
                cells[flavor] += instances[name] * levels[name][0][flavor]
                area[flavor] += instances[name] * levels[name][1][flavor]
        cell_share = row("engine (all instances)", cells, area, misses)
        summary.append(f"engine {100 * cell_share:.1f}%")

    if misses:
        print(f"SLVT SHARE FAIL: over {100 * SLVT_LIMIT:.0f}% of cells: " + ", ".join(misses))
        sys.exit(1)
    print(f"SLVT SHARE PASS: " + ", ".join(summary) + f" of cells (limit {100 * SLVT_LIMIT:.0f}%)")


main()
