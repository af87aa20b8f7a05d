# ============================================================================
# handoff_abstracts.py : partition LEF and Liberty views with pin check
# ============================================================================

import argparse
import re
import shutil
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_netlist import NetlistError, read_verilog  # noqa: E402

VIEWS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
CLOCK_PIN = "core_clk"
SUPPLY_USES = ("POWER", "GROUND")


class AbstractError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise AbstractError(f"missing input {path}")
    return path


# ============================================================================
# LEF
# ============================================================================


def read_lef(path, level):
    macro = None
    size = None
    pins = {}
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != level:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise AbstractError(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": 0}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"] += 1
        elif pin and words == ["END", pin]:
            pin = None
    if macro is None or size is None:
        raise AbstractError(f"{path}: no MACRO {level} with a SIZE")
    return size, pins


# ============================================================================
# GDS labels
# ============================================================================


def read_labels(path, level):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(level)
    if cell is None:
        raise AbstractError(f"{path}: no cell {level}")
    labels = {}
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels[shape.text_string] = labels.get(shape.text_string, 0) + 1
    return labels


# ============================================================================
# Liberty
# ============================================================================


def read_liberty(path, level):
    text = path.read_text()
    header = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        if not match:
            raise AbstractError(f"{path}: no {key}")
        header[key] = float(match.group(1))
    match = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not match:
        raise AbstractError(f"{path}: no time unit")
    scale = 1000.0 if match.group(1) == "ns" else 1.0
    if not re.search(rf"cell\s*\(\s*\"?{level}\"?\s*\)", text):
        raise AbstractError(f"{path}: no cell {level}")

    widths = {}
    for name, width in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text):
        widths[name] = int(width)
    pins = {}
    clock_arcs = []
    lines = text.splitlines()
    depth = 0
    group = None
    group_depth = 0
    timing_type = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
        if match and group is None:
            group = (match.group(1), match.group(2))
            group_depth = depth
            bus_type = None
        elif group is not None:
            kind, name = group
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and depth == group_depth + 1:
                if kind == "bus":
                    if bus_type not in widths:
                        raise AbstractError(f"{path}: bus {name} without a known type")
                    for index in range(widths[bus_type]):
                        pins[f"{name}[{index}]"] = match.group(1)
                else:
                    pins[name] = match.group(1)
            match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", stripped)
            if match:
                bus_type = match.group(1)
            if name == CLOCK_PIN:
                match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
                if match:
                    timing_type = match.group(1)
                match = re.search(r"(cell_rise|cell_fall)\s*\(\s*scalar\s*\)", stripped)
                if match:
                    edge = match.group(1).split("_")[1]
                    clock_arcs.append([timing_type, edge, None])
                match = re.search(r"values\s*\(\s*\"([-\d.]+)\"\s*\)", stripped)
                if match and clock_arcs and clock_arcs[-1][2] is None:
                    clock_arcs[-1][2] = float(match.group(1)) * scale
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            group = None
    tree_arcs = [arc for arc in clock_arcs if arc[0] and arc[0].endswith("clock_tree_path")]
    if any(arc[2] is None for arc in tree_arcs):
        raise AbstractError(f"{path}: a clock tree path arc of {CLOCK_PIN} has no value")
    return header, pins, tree_arcs


def insertion_summary(arcs):
    """Each clock tree path group as 'type rise/fall' in ps, in file order."""
    groups = []
    for position in range(0, len(arcs), 2):
        pair = arcs[position:position + 2]
        kind = pair[0][0].replace("_clock_tree_path", "")
        values = "/".join(f"{arc[2]:.1f}" for arc in pair)
        groups.append(f"{kind} {values}")
    return groups


# ============================================================================
# Partition
# ============================================================================


def check_level(level, results, output, lines):
    faults = []
    lef_path = need(results / f"{level}.lef")
    netlist_path = need(results / "6_final.v")
    gds_path = need(results / "6_final.gds")
    lib_paths = {corner: need(results / f"{level}_{name}.lib") for corner, name in VIEWS}
    size, lef_pins = read_lef(lef_path, level)
    modules = read_verilog(netlist_path)
    if level not in modules:
        raise AbstractError(f"{netlist_path}: no module {level}")
    ports = dict(modules[level].port_bits())

    # LEF against the netlist
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    supply = sorted(name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES)
    for name in sorted(set(signal) - set(ports)):
        faults.append(f"{level}: LEF pin {name} is not a port of the netlist")
    for name in sorted(set(ports) - set(signal)):
        faults.append(f"{level}: netlist port {name} has no LEF pin")
    for name in sorted(set(signal) & set(ports)):
        lef_direction = (signal[name]["direction"] or "NONE").lower()
        if lef_direction != ports[name]:
            faults.append(f"{level}: {name} is {lef_direction} in the LEF, {ports[name]} in the netlist")
        if not signal[name]["shapes"]:
            faults.append(f"{level}: LEF pin {name} has no shape")
    if not supply:
        faults.append(f"{level}: LEF has no supply pins")

    # LEF against the GDS labels
    labels = read_labels(gds_path, level)
    for name in sorted(set(lef_pins) - set(labels)):
        faults.append(f"{level}: LEF pin {name} has no label in {gds_path.name}")
    for name in sorted(set(labels) - set(lef_pins)):
        faults.append(f"{level}: GDS label {name} is not a LEF pin")

    # Liberty views
    views = {}
    for corner, path in lib_paths.items():
        header, lib_pins, arcs = read_liberty(path, level)
        lib_pins = {name: direction for name, direction in lib_pins.items() if name not in supply}
        views[corner] = header
        if set(lib_pins) != set(ports):
            missing = sorted(set(ports) - set(lib_pins))[:3]
            extra = sorted(set(lib_pins) - set(ports))[:3]
            faults.append(f"{level} {corner}: Liberty pins differ from the netlist (missing {missing}, extra {extra})")
        for name in sorted(set(lib_pins) & set(ports)):
            if lib_pins[name] != ports[name]:
                faults.append(f"{level} {corner}: {name} is {lib_pins[name]} in the Liberty view")
        if not arcs:
            faults.append(f"{level} {corner}: {CLOCK_PIN} carries no clock tree path arc")
        header["arcs"] = arcs
    if not views["SS"]["nom_voltage"] < views["TT"]["nom_voltage"] < views["FF"]["nom_voltage"]:
        faults.append(f"{level}: view voltages {[views[corner]['nom_voltage'] for corner, _ in VIEWS]} "
                      "are not in the order SS, TT, FF")

    # Delivery
    folder = output / level
    folder.mkdir(parents=True, exist_ok=True)
    for path in [lef_path] + list(lib_paths.values()):
        shutil.copyfile(path, folder / path.name)

    counts = {}
    for pin in signal.values():
        counts[pin["direction"]] = counts.get(pin["direction"], 0) + 1
    lines += [
        f"{level}",
        f"  LEF            {lef_path.name}, {size[0]:.2f} x {size[1]:.2f} um",
        f"  signal pins    {len(signal)} in the LEF, {len(ports)} ports in {netlist_path.name} "
        f"({', '.join(f'{count} {direction.lower()}' for direction, count in sorted(counts.items()))})",
        f"  supply pins    {' '.join(supply) or 'none'}",
        f"  GDS labels     {len(labels)} names in the {level} cell of {gds_path.name}",
        f"  {'view':4s}  {'file':28s}  {'voltage':>7s}  {'temp':>5s}  clock tree path arcs on {CLOCK_PIN} (rise/fall, ps)",
    ]
    for corner, path in lib_paths.items():
        header = views[corner]
        groups = insertion_summary(header["arcs"])
        lines.append(f"  {corner:4s}  {path.name:28s}  {header['nom_voltage']:7.2f}  {header['nom_temperature']:5.0f}  "
                     f"{'; '.join(groups) or 'none'}")
    lines.append("")
    return faults, views, len(signal)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=RESULTS",
                        help="partition and its results folder")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    lines = []
    faults = []
    summary = []
    try:
        for entry in args.level:
            level, results = entry.split("=", 1)
            results = Path(results)
            level_faults, views, pins = check_level(level, results, args.output, lines)
            faults += level_faults
            mean = [next((arc[2] for arc in views[corner]["arcs"]), float("nan")) for corner, _ in VIEWS]
            summary.append(f"{level} {pins} pins, insertion {'/'.join(f'{value:.1f}' for value in mean)} ps")
    except (AbstractError, NetlistError, OSError, ValueError) as error:
        print(f"HANDOFF CHECK FAIL: abstracts: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("HANDOFF CHECK FAIL: abstracts: the script stopped on an error")
        sys.exit(1)

    lines.append("Insertion delay is the first clock tree path arc of each view, in the order SS/TT/FF.")
    lines += [f"FAULT {fault}" for fault in faults]
    report = "\n".join(lines) + "\n"
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "abstracts.txt").write_text(report)
    print(report, end="")
    if faults:
        print(f"HANDOFF CHECK FAIL: abstracts: {len(faults)} faults")
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: abstracts: {'; '.join(summary)}")


main()
