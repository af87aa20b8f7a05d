# ============================================================================
# check_floorplan.py : placed level against floorplan and scan targets
# ============================================================================

import os
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

UTILIZATION = {"dbc_tile": 0.54, "dbc_propagation": 0.46}
UTILIZATION_BAND = 0.03
TOP_LAYER = {"dbc_tile": "M6", "dbc_propagation": "M6", "dbc_top": "M7"}
EDGE_TOLERANCE_UM = 1.0

TILE_EDGES = [
    (r"chain_in_", "east"),
    (r"row_out_|frontier_|status_", "west"),
    (r".", "south"),
]


def propagation_edge(name):
    match = re.match(r"(frontier_bits)\[(\d+)\]$", name)
    if match:
        return "west" if int(match.group(2)) < 512 else "east"
    match = re.match(r"(frontier_valid|tile_idle|tile_matrix_done)\[(\d+)\]$", name)
    if match:
        return "west" if int(match.group(2)) < 2 else "east"
    if name.startswith("chain0_"):
        return "west"
    if name.startswith("chain1_"):
        return "east"
    return "south"


def tile_edge(name):
    for pattern, edge in TILE_EDGES:
        if re.match(pattern, name):
            return edge
    return "south"


def top_edge(name):
    if re.match(r"s_axis_|m_axis_|h(sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)\b", name):
        return "south"
    return None


EXPECTED_EDGE = {"dbc_tile": tile_edge, "dbc_propagation": propagation_edge, "dbc_top": top_edge}

# ============================================================================
# Report and geometry functions
# ============================================================================


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, label, detail=""):
        verdict = "pass" if passed else "MISS"
        print(f"  {verdict:5s} {label:44s} {detail}")
        if not passed:
            self.misses += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def nearest_edge(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# ============================================================================
# Checks
# ============================================================================


def check_settings(report, level):
    layer = os.environ.get("MAX_ROUTING_LAYER", "")
    report.check(layer == TOP_LAYER[level], "top routing layer", f"{layer} (target {TOP_LAYER[level]})")


def check_utilization(report, block, level):
    if level not in UTILIZATION:
        return
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        placed += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = placed / core_area
    target = UTILIZATION[level]
    report.check(abs(utilization - target) <= UTILIZATION_BAND, "utilization",
                 f"{utilization:.3f} (target {target:.2f} +/- {UTILIZATION_BAND:.2f})")


def check_macros(report, block, level):
    core = block.getCoreArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report.check(inside, f"macro inside core: {inst.getMaster().getName()}", inst.getName())
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                     "macro fixed", inst.getName())

    if level == "dbc_tile":
        slices = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"),
                        key=lambda inst: inst.getBBox().xMin())
        report.check(len(slices) == 8, "eight slice macros", str(len(slices)))
        orientations = [inst.getOrient() for inst in slices]
        report.check(orientations == ["MY", "R0"] * 4, "slice pairs face their channels",
                     " ".join(orientations))
        for inst in slices:
            report.check(core.yMax() - inst.getBBox().yMax() <= tolerance,
                         "slice macro on the north edge", inst.getName())
        memories = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
        report.check(len(memories) == 1, "one row memory macro", str(len(memories)))
        for inst in memories:
            report.check(core.yMax() - inst.getBBox().yMax() <= tolerance,
                         "row memory on the north edge, out of the chain corridor", inst.getName())
            report.check(inst.getOrient() in ("R0", "MY"), "row memory upright", inst.getOrient())

    if level == "dbc_propagation":
        labels = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
        report.check(len(labels) == 1, "one label macro", str(len(labels)))
        for inst in labels:
            report.check(core.yMax() - inst.getBBox().yMax() <= tolerance,
                         "label macro on the north edge, out of the chain corridor", inst.getName())
            report.check(inst.getOrient() in ("R0", "MY"), "label macro upright", inst.getOrient())

    if level == "dbc_top":
        lists = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
        report.check(len(lists) == 4, "four detection list macros", str(len(lists)))
        partitions = sorted((inst for inst in macros if inst.getMaster().getName() in
                             ("dbc_tile", "dbc_propagation")), key=lambda inst: inst.getBBox().xMin())
        names = [inst.getName() for inst in partitions]
        report.check(names == ["u_tile_west_far", "u_tile_west_near", "u_propagation",
                               "u_tile_east_near", "u_tile_east_far"],
                     "partitions in row order", " ".join(names))
        for inst in partitions:
            west = inst.getName().startswith("u_tile_west")
            expected = "MY" if west else "R0"
            report.check(inst.getOrient() == expected, "partition orientation",
                         f"{inst.getName()} {inst.getOrient()}")
        for left, right in zip(partitions, partitions[1:]):
            channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report.check(0 <= channel <= 12.0, "channel at most 12 um",
                         f"{left.getName()} to {right.getName()}: {channel:.2f}")


def check_pins(report, block, level):
    expected_edge = EXPECTED_EDGE[level]
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = expected_edge(bterm.getName())
        if expected is None:
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            unplaced.append(bterm.getName())
            continue
        edge = nearest_edge(block, pins[0].getBBox())
        if edge != expected:
            wrong.append(f"{bterm.getName()} on {edge}")
    report.check(not unplaced, "every port placed", " ".join(unplaced[:5]))
    report.check(not wrong, "ports on their edges", " ".join(wrong[:5]))


def check_band(report, block, level):
    if level == "dbc_top":
        return
    die = block.getDieArea()
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M6":
            continue
        # The band may stop short of the side edges by the settings' margin,
        # which leaves the partition's own M6 pins reachable
        margin = round(float(os.environ.get("DBC_BAND_EDGE", "0")) * block.getDbUnitsPerMicron())
        if box.xMin() - die.xMin() <= margin and die.xMax() - box.xMax() <= margin:
            bands.append(box)
    report.check(len(bands) == 1, "M6 band across the partition", str(len(bands)))
    if not bands:
        return
    band = bands[0]
    height = microns(block, band.yMax() - band.yMin())
    third = microns(block, die.dy()) / 3
    report.check(height >= third, "M6 band a third of the partition",
                 f"{height:.2f} um of {microns(block, die.dy()):.2f}")
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M6":
                    continue
                if wire.yMin() >= band.yMin() and wire.yMax() <= band.yMax():
                    straps += 1
    report.check(straps >= 2, "M6 supply straps through the band", f"{straps} straps")


def check_scan(report, block):
    """Every flop is a scan flop, except the two asynchronous stages of each
    reset synchronizer, which are named after the synchronizer instance."""
    plain = []
    loose = []
    synchronizer_stages = {}
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        flops += 1
        name = master.getName()
        if name.startswith("SDFH"):
            for pin in ("SE", "SI"):
                iterm = inst.findITerm(pin)
                if iterm is None or iterm.getNet() is None:
                    loose.append(f"{inst.getName()}/{pin}")
            continue
        parent = inst.getName().rpartition("/")[0]
        if name.startswith("DFFASRHQN") and parent.endswith("reset_sync"):
            synchronizer_stages[parent] = synchronizer_stages.get(parent, 0) + 1
            continue
        plain.append(inst.getName())
    extra = [parent for parent, count in synchronizer_stages.items() if count > 2]
    report.check(not plain and not extra, "every flop a scan flop",
                 f"{flops} flops, {sum(synchronizer_stages.values())} synchronizer stages, "
                 f"{len(plain)} plain {plain[:3]} {extra}")
    report.check(not loose, "scan pins connected", " ".join(loose[:3]))


# ============================================================================
# Main
# ============================================================================


def main():
    level = os.environ["DESIGN_NAME"]
    stage = os.environ.get("DBC_STAGE", "3_place")
    path = os.path.join(os.environ["RESULTS_DIR"], f"{stage}.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    print(f"Floorplan check of {level} on {path}")
    report = Report()
    check_settings(report, level)
    check_utilization(report, block, level)
    check_macros(report, block, level)
    check_pins(report, block, level)
    check_band(report, block, level)
    check_scan(report, block)

    if report.misses:
        print(f"FLOORPLAN CHECK FAILED: {report.misses} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
