# ============================================================================
# handoff_gds.py : assembled GDS hierarchy check and partition merge
# ============================================================================

import argparse
import sys
import traceback
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


def read_layout(path):
    if not Path(path).is_file():
        raise GdsError(f"missing input {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def placements(layout, top):
    """Number of placements of every cell under the top cell, counted
    through the hierarchy and through arrays."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def direct_children(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.cell_inst.size()
    return counts


def parse_expected(entries):
    expected = {}
    for entry in entries:
        name, count = entry.split("=")
        expected[name] = int(count)
    return expected


# ============================================================================
# Check
# ============================================================================


def check(args):
    layout = read_layout(args.gds)
    lines = [f"GDS            {args.gds}", f"Database unit  {layout.dbu} um"]
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise GdsError(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    counts = placements(layout, top)
    direct = direct_children(layout, top)
    unmerged = []

    # Partitions
    lines += ["", "Partitions", f"  {'master':18s}  {'placed':>6s}  {'expected':>8s}  {'shapes':>9s}  {'children':>8s}  content"]
    for name, wanted in sorted(parse_expected(args.partition).items()):
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            unmerged.append(name)
            continue
        placed = direct.get(name, 0)
        shapes = shape_count(layout, cell)
        children = cell.child_cells()
        merged = shapes > 0 and children > 0 and not cell.is_ghost_cell()
        content = "layout" if merged else "empty abstract cell"
        lines.append(f"  {name:18s}  {placed:6d}  {wanted:8d}  {shapes:9d}  {children:8d}  {content}")
        if placed != wanted:
            faults.append(f"{name} placed {placed} times in {args.top}, expected {wanted}")
        if counts.get(cell.cell_index(), 0) != placed:
            faults.append(f"{name} also placed below the top level")
        if not merged:
            unmerged.append(name)

    # SRAM macros
    lines += ["", "SRAM macros", f"  {'master':18s}  {'placed':>6s}  {'expected':>8s}  {'shapes':>9s}  content  (parents)"]
    sram_content = set()
    for name, wanted in sorted(parse_expected(args.sram).items()):
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        placed = counts.get(cell.cell_index(), 0)
        shapes = shape_count(layout, cell)
        if shapes or cell.child_cells():
            layers = sum(1 for layer in layout.layer_indexes() if cell.shapes(layer).size())
            content = f"layout on {layers} layers"
        else:
            content = "empty abstract cell"
        sram_content.add(content.split(" on ")[0])
        parents = []
        for parent_index in cell.each_parent_cell():
            parent = layout.cell(parent_index)
            per_parent = direct_children(layout, parent).get(name, 0)
            parents.append(f"{parent.name} {per_parent} x {counts.get(parent_index, 0)}")
        lines.append(f"  {name:18s}  {placed:6d}  {wanted:8d}  {shapes:9d}  {content}  ({', '.join(parents)})")
        if placed != wanted:
            faults.append(f"{name} placed {placed} times through the hierarchy, expected {wanted}")

    lines += ["", f"Cells in the layout: {sum(1 for _ in layout.each_cell())}", ""]
    lines += [f"FAULT {fault}" for fault in faults]
    if unmerged:
        lines.append(f"FAULT the GDS does not merge the partitions: {', '.join(unmerged)} hold no layout")
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    print(report, end="")

    total = sum(parse_expected(args.sram).values())
    placed_srams = sum(counts.get(layout.cell(name).cell_index(), 0)
                       for name in parse_expected(args.sram) if layout.cell(name) is not None)
    partitions = sum(direct.get(name, 0) for name in parse_expected(args.partition))
    if unmerged:
        print(f"HANDOFF CHECK FAIL: GDS: {args.gds} does not merge the partitions ({', '.join(unmerged)} empty)")
        return 2
    if faults:
        print(f"HANDOFF CHECK FAIL: GDS: {len(faults)} faults, {partitions} partition instances, "
              f"{placed_srams} of {total} SRAMs")
        return 1
    print(f"HANDOFF CHECK PASS: GDS: {partitions} partition instances merged, {placed_srams} SRAMs "
          f"({' and '.join(sorted(sram_content))})")
    return 0


# ============================================================================
# Merge
# ============================================================================


# A partition cell that the top's GDS holds only as an empty abstract is
# filled from the partition's own GDS. Cells of the same name are replaced,
# not added to, so that the standard cells, which both files hold, get no
# shape twice.
def merge(args):
    layout = read_layout(args.gds)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for entry in args.partition_gds:
        name, path = entry.split("=", 1)
        if not Path(path).is_file():
            raise GdsError(f"missing input {path}")
        cell = layout.cell(name)
        if cell is not None and (shape_count(layout, cell) or cell.child_cells()):
            print(f"  {name} already holds layout, kept")
            continue
        layout.read(path, options)
        print(f"  {name} read from {path}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output))
    print(f"  merged GDS written to {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("gds")
    checker.add_argument("--top", required=True)
    checker.add_argument("--partition", action="append", default=[], metavar="MASTER=COUNT")
    checker.add_argument("--sram", action="append", default=[], metavar="MASTER=COUNT")
    checker.add_argument("--report", required=True)
    merger = commands.add_parser("merge")
    merger.add_argument("gds")
    merger.add_argument("--partition-gds", action="append", default=[], metavar="MASTER=GDS")
    merger.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        status = check(args) if args.command == "check" else merge(args)
    except GdsError as error:
        print(f"HANDOFF CHECK FAIL: GDS: {error}")
        status = 1
    except Exception:
        traceback.print_exc()
        print("HANDOFF CHECK FAIL: GDS: the script stopped on an error")
        status = 1
    sys.exit(status)


main()
