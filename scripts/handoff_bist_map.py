# ============================================================================
# handoff_bist_map.py : BIST macro map from the final netlists
# ============================================================================

import argparse
import csv
import itertools
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_netlist import Graph, Library, NetlistError, platform_libraries, read_verilog  # noqa: E402

MACRO = re.compile(r"^fakeram_(\d+x\d+)$")
COLLAR = re.compile(r"^(.*)/g_(?:wide|narrow)\.u_sram/u_macro$")
CONTROLLER = "u_bist_controller"
RESULT_FLOP = re.compile(rf"^{CONTROLLER}/(?:stat_bist_)?result\[(\d+)\]")
SESSION_FLOP = re.compile(rf"^{CONTROLLER}/session\[(\d+)\]")
REGISTER_FLOP = re.compile(r"^u_regs/bist_result\[(\d+)\]")
MAX_FREE_INPUTS = 14

# Collar of each macro as the interface specification names it
ITEM_COLLARS = {
    "slice": "u_slices/g_slice[{index}].u_collar",
    "row memory": "u_rows/u_collar",
    "detection list": "u_detection_list/g_list[{index}].u_collar",
    "labels": "u_label_store/u_label_collar",
}


class MapError(Exception):
    pass


def flop_of(graph, instance):
    outputs = graph.outputs.get(instance, {})
    if len(outputs) != 1:
        raise MapError(f"{instance} has {len(outputs)} outputs, expected one")
    return next(iter(outputs.values()))


# Scan stitching is not part of a functional path
def functional(sinks):
    return {(kind, name, pin) for kind, name, pin in sinks
            if pin not in ("SI", "SE") and not (pin or "").startswith(("scan_in", "scan_en", "test_mode"))}


def next_flops(graph, instance):
    sinks = functional(graph.fanout(flop_of(graph, instance)))
    return sorted({name for kind, name, pin in sinks if kind == "cell" and name != instance}), \
        sorted({name for kind, name, pin in sinks if kind == "port"})


# ============================================================================
# Macro to sequencer
# ============================================================================


def collar_trace(graph, macro):
    match = COLLAR.match(macro)
    if not match:
        raise MapError(f"{macro} is not inside a collar")
    collar = match.group(1)
    reads = set()
    for pin, net in graph.outputs.get(macro, {}).items():
        reads |= {name for kind, name, _ in functional(graph.fanout(net)) if kind == "cell"}
    candidates = set()
    for name in reads:
        flops, _ = next_flops(graph, name)
        candidates |= {flop for flop in flops if flop.startswith(f"{collar}/bist_fail")}
    if len(candidates) != 1:
        raise MapError(f"{macro}: {len(candidates)} collar fail flops behind the read register")
    collar_fail = candidates.pop()

    flops, ports = next_flops(graph, collar_fail)
    if len(flops) != 1 or ports:
        raise MapError(f"{collar_fail} reaches {flops + ports}, expected one sequencer flop")
    return collar, collar_fail, flops[0]


def follow_to_result(graph, start, hops=3):
    current = start
    for _ in range(hops):
        match = RESULT_FLOP.match(current)
        if match:
            return current, int(match.group(1))
        flops, ports = next_flops(graph, current)
        if len(flops) != 1:
            raise MapError(f"{current} reaches {len(flops)} flops and {len(ports)} ports, expected one flop")
        current = flops[0]
    match = RESULT_FLOP.match(current)
    if not match:
        raise MapError(f"{start} does not reach a {CONTROLLER} result flop in {hops} registers")
    return current, int(match.group(1))


# ============================================================================
# Result bit to register file
# ============================================================================


def register_bit(graph, result_flop, hops=4):
    frontier = {result_flop}
    seen = set(frontier)
    for _ in range(hops):
        reached = set()
        for name in frontier:
            flops, _ = next_flops(graph, name)
            reached |= {flop for flop in flops if flop.startswith("u_regs/") and flop not in seen}
        indices = {int(REGISTER_FLOP.match(flop).group(1)) for flop in reached if REGISTER_FLOP.match(flop)}
        if indices:
            if len(indices) != 1:
                raise MapError(f"{result_flop} reaches register file bits {sorted(indices)}")
            return indices.pop()
        seen |= reached
        frontier = reached
    raise MapError(f"{result_flop} reaches no u_regs/bist_result flop in {hops} registers")


def read_decode(path):
    """Register word and bit of every bist_result bit, from the register
    file's read multiplexer."""
    text = Path(path).read_text()
    words = {name: int(value, 16) for name, value in
             re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*WORD_(\w+)\s*=\s*\d+'h([0-9a-fA-F]+)", text)}
    decode = {}
    for name, value in re.findall(r"WORD_(\w+)\s*:\s*read_value\s*=\s*([^;]+);", text):
        match = re.search(r"bist_result\[(\d+):(\d+)\]", value)
        if not match:
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for index in range(low, high + 1):
            decode[index] = (name, words[name] * 4, index - low)
    if not decode:
        raise MapError(f"{path}: no read of bist_result")
    return decode


# ============================================================================
# Sessions
# ============================================================================


def start_session(graph, start_flop):
    """Session value of the controller for which the start flop can load 1."""
    data = graph.inputs[start_flop].get("D")
    if data is None:
        raise MapError(f"{start_flop} has no D pin")
    sources, _ = graph.fanin(data)
    session_nets = {}
    free = []
    for kind, name, pin in sorted(sources, key=str):
        net = graph.outputs[name][pin] if kind == "cell" else name
        match = SESSION_FLOP.match(name) if kind == "cell" else None
        if match:
            session_nets[int(match.group(1))] = net
        else:
            free.append(net)
    if not session_nets:
        raise MapError(f"{start_flop}: no {CONTROLLER} session flop in its cone")
    if len(free) > MAX_FREE_INPUTS:
        raise MapError(f"{start_flop}: {len(free)} free inputs in its cone")

    # Flops of this library store only QN, so the register value is the
    # complement of the net.
    sessions = []
    width = max(session_nets) + 1
    for session in range(2 ** width):
        values = {net: 1 - ((session >> bit) & 1) for bit, net in session_nets.items()}
        for assignment in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, assignment))
            if graph.evaluate(data, values):
                sessions.append(session)
                break
    if len(sessions) != 1:
        raise MapError(f"{start_flop} loads 1 in sessions {sessions}, expected exactly one")
    return sessions[0]


# The flop drives its QN pin, so the register value reaches the net through
# an odd number of inverters.
def buffer_source(graph, net):
    sources, cells = graph.fanin(net)
    masters = [graph.master(cell) for cell in cells]
    inverters = sum(1 for master in masters if master.startswith(("INV", "CKINV")))
    if len(sources) != 1 or any(not master.startswith(("BUF", "HB", "INV", "CKINV")) for master in masters):
        raise MapError(f"net {net} is not driven through buffers from one flop")
    kind, name, _ = next(iter(sources))
    if kind != "cell":
        raise MapError(f"net {net} is driven from port {name}")
    if inverters % 2 == 0:
        raise MapError(f"net {net} carries the complement of {name}")
    return name


# ============================================================================
# Specification
# ============================================================================


def rst_table(lines, title):
    """Rows of the simple table under '.. table:: title', as lists of cells."""
    for start, line in enumerate(lines):
        if line.strip() == f".. table:: {title}":
            break
    else:
        raise MapError(f"no table '{title}'")
    rulers = [index for index in range(start, min(start + 200, len(lines)))
              if re.match(r"^\s*=+(\s+=+)+\s*$", lines[index])]
    if len(rulers) < 3:
        raise MapError(f"table '{title}' has no closing ruler")
    ruler = lines[rulers[0]]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", ruler)]
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        if not line.strip():
            continue
        cells = []
        for position, (left, right) in enumerate(spans):
            end = spans[position + 1][0] if position + 1 < len(spans) else len(line)
            cells.append(line[left:end].strip())
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            raise MapError(f"table '{title}': continuation line before any row: {line.strip()}")
    return rows


def bit_list(text):
    text = text.replace(",", " ")
    match = re.fullmatch(r"(\d+) to (\d+)", text.strip())
    if match:
        return list(range(int(match.group(1)), int(match.group(2)) + 1))
    if re.fullmatch(r"[\d ]+", text):
        return [int(value) for value in text.split()]
    raise MapError(f"bits '{text}' not understood")


def parse_items(text, items_of):
    """Instance and macro items of one row of the macro map. A row that
    reads 'as above' repeats every item of the instance in the row above."""
    text = text.replace("`", "").strip()
    match = re.fullmatch(r"(u_\w+), as above", text)
    if match:
        if items_of is None:
            raise MapError(f"'{text}' has no instance above it")
        return match.group(1), list(items_of)
    match = re.fullmatch(r"top (detection list) ([\d, ]+)", text)
    if match:
        return None, [(match.group(1), index) for index in bit_list(match.group(2))]
    match = re.fullmatch(r"(u_\w+) slices (\d+ to \d+|[\d, ]+)", text)
    if match:
        return match.group(1), [("slice", index) for index in bit_list(match.group(2))]
    match = re.fullmatch(r"(u_\w+) (row memory|labels)", text)
    if match:
        return match.group(1), [(match.group(2), None)]
    raise MapError(f"macro map instance '{text}' not understood")


def specification(path):
    lines = Path(path).read_text().splitlines()
    expected = {}
    instance_items = {}
    last_instance = None
    macros_above = {}
    for bits_text, instance_text, macro_text, session_text in rst_table(lines, "BIST macro map"):
        bits = bit_list(bits_text)
        above = instance_items.get(last_instance) if last_instance else None
        instance, items = parse_items(instance_text, above)
        if len(items) != len(bits):
            raise MapError(f"bits '{bits_text}' and '{instance_text}' differ in count")
        if macro_text == "as above":
            macros = [macros_above.get(item) for item in items]
            if None in macros:
                raise MapError(f"row '{bits_text}' takes its macro from a row that gives none")
        elif re.fullmatch(r"\d+x\d+", macro_text):
            macros = [macro_text] * len(items)
        else:
            raise MapError(f"macro '{macro_text}' not understood")
        if not session_text.isdigit():
            raise MapError(f"session '{session_text}' not understood")
        for bit, item, macro in zip(bits, items, macros):
            if bit in expected:
                raise MapError(f"bit {bit} appears twice in the macro map")
            expected[bit] = (instance, item, macro, int(session_text))
            macros_above[item] = macro
        instance_items.setdefault(instance, []).extend(items)
        last_instance = instance
    return expected


def specification_registers(path):
    lines = Path(path).read_text().splitlines()
    addresses = {}
    for address, register, *_ in rst_table(lines, "Register map"):
        addresses[register.strip("`")] = int(address, 16)
    fields = {}
    for register, bits, field, meaning in rst_table(lines, "Register fields"):
        match = re.fullmatch(r"fail bits of macros (\d+) to (\d+)", meaning)
        if not match:
            continue
        high, low = (int(value) for value in bits.split(":"))
        first, last = int(match.group(1)), int(match.group(2))
        if last - first != high - low:
            raise MapError(f"{register} bits {bits} do not hold macros {first} to {last}")
        name = register.strip("`")
        for macro in range(first, last + 1):
            fields[macro] = (name, addresses[name], low + macro - first, field.strip("`"))
    if not fields:
        raise MapError("no register field holds macro fail bits")
    return fields


# ============================================================================
# Main
# ============================================================================


def build_map(args):
    library = Library(platform_libraries(args.platform))
    partitions = {}
    for entry in args.partition:
        level, path = entry.split("=", 1)
        modules = read_verilog(path)
        if level not in modules:
            raise MapError(f"{path} has no module {level}")
        partitions[level] = modules[level]
    top_modules = read_verilog(args.top)
    if "dbc_top" not in top_modules:
        raise MapError(f"{args.top} has no module dbc_top")
    top = Graph(top_modules["dbc_top"], library, partitions)
    decode = read_decode(args.registers)

    # Macros of each partition, up to the partition's fail port
    inner = {}
    for level, module in partitions.items():
        graph = Graph(module, library)
        inner[level] = []
        for name, (master, _) in sorted(module.instances.items()):
            if not MACRO.match(master):
                continue
            collar, collar_fail, sequencer_fail = collar_trace(graph, name)
            flops, ports = next_flops(graph, sequencer_fail)
            if len(ports) != 1 or flops:
                raise MapError(f"{level}: {sequencer_fail} reaches {flops + ports}, expected one port")
            inner[level].append((name, master, collar, ports[0]))
        print(f"  {level}: {len(inner[level])} macros")

    rows = []

    # Partition macros through their instances
    for instance, (master, connections) in sorted(top.module.instances.items()):
        if master not in partitions:
            continue
        start_net = connections["bist_start"][0]
        start_flop = buffer_source(top, start_net)
        session = start_session(top, start_flop)
        width = len(connections["bist_fail"])
        for macro, macro_master, collar, port in inner[master]:
            index = int(re.search(r"\[(\d+)\]$", port).group(1)) if "[" in port else 0
            net = connections["bist_fail"][width - 1 - index]
            sinks = functional(top.fanout(net))
            flops = sorted(name for kind, name, _ in sinks if kind == "cell")
            if len(flops) != 1:
                raise MapError(f"{instance}/{port} reaches {len(flops)} flops, expected one")
            result_flop, bit = follow_to_result(top, flops[0])
            rows.append({"bit": bit, "instance": f"{instance}/{macro}", "master": macro_master,
                         "partition": master, "partition_instance": instance,
                         "collar": f"{instance}/{collar}", "local_collar": collar,
                         "session": session, "start": start_flop, "result": result_flop})

    # Top macros
    for name, (master, _) in sorted(top.module.instances.items()):
        if not MACRO.match(master):
            continue
        collar, collar_fail, sequencer_fail = collar_trace(top, name)
        result_flop, bit = follow_to_result(top, sequencer_fail)
        sources, _ = top.fanin(top.inputs[sequencer_fail]["D"])
        starts = sorted(source for kind, source, _ in sources
                        if kind == "cell" and re.match(rf"{CONTROLLER}/\w*bist_start", source))
        if len(starts) != 1:
            raise MapError(f"{sequencer_fail} has {len(starts)} controller start flops in its cone")
        rows.append({"bit": bit, "instance": name, "master": master, "partition": "dbc_top",
                     "partition_instance": "", "collar": collar, "local_collar": collar,
                     "session": start_session(top, starts[0]), "start": starts[0], "result": result_flop})

    # Register file
    for row in rows:
        index = register_bit(top, row["result"])
        if index not in decode:
            raise MapError(f"bist_result[{index}] is not read by any register")
        row["register"], row["address"], row["register_bit"] = decode[index]
        if index != row["bit"]:
            raise MapError(f"{row['result']} reaches u_regs/bist_result[{index}]")
    return sorted(rows, key=lambda row: row["bit"])


def compare(rows, expected, fields):
    faults = []
    by_bit = {row["bit"]: row for row in rows}
    if sorted(by_bit) != sorted(expected):
        faults.append(f"netlist bits {sorted(by_bit)} against specification bits {sorted(expected)}")
    if len(by_bit) != len(rows):
        faults.append("two macros report on one bit")
    for bit, (instance, (item, index), macro, session) in sorted(expected.items()):
        row = by_bit.get(bit)
        if row is None:
            continue
        collar = ITEM_COLLARS[item].format(index=index)
        checks = [
            ("partition instance", instance or "", row["partition_instance"]),
            ("collar", collar, row["local_collar"]),
            ("macro", f"fakeram_{macro}", row["master"]),
            ("session", session, row["session"]),
        ]
        register = fields.get(bit)
        if register is None:
            faults.append(f"bit {bit}: no register field in the specification")
        else:
            checks += [("register", register[0], row["register"]), ("address", register[1], row["address"]),
                       ("register bit", register[2], row["register_bit"])]
            row["field"] = register[3]
        for what, wanted, found in checks:
            if wanted != found:
                faults.append(f"bit {bit}: {what} {found} in the netlist, {wanted} in the specification")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=NETLIST")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--registers", required=True, help="register file RTL with the read decode")
    parser.add_argument("--interface", required=True, help="interface specification (reStructuredText)")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        for path in [args.top, args.registers, args.interface] + [entry.split("=", 1)[-1] for entry in args.partition]:
            if not Path(path).is_file():
                raise MapError(f"missing input {path}")
        expected = specification(args.interface)
        fields = specification_registers(args.interface)
        rows = build_map(args)
        faults = compare(rows, expected, fields)
    except (MapError, NetlistError, KeyError, ValueError) as error:
        print(f"HANDOFF CHECK FAIL: BIST macro map: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("HANDOFF CHECK FAIL: BIST macro map: the script stopped on an error")
        sys.exit(1)

    # Map
    columns = ["bit", "instance", "master", "partition", "partition_instance", "collar", "session",
               "register", "address", "field", "register_bit"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            values = dict(row, address=f"0x{row['address']:03X}", field=row.get("field", ""))
            writer.writerow([values[column] for column in columns])

    print(f"  {'bit':>3s}  {'session':>7s}  {'register':12s}  {'reg bit':>7s}  {'master':16s}  instance")
    for row in rows:
        print(f"  {row['bit']:3d}  {row['session']:7d}  {row['register']:12s}  {row['register_bit']:7d}  "
              f"{row['master']:16s}  {row['instance']}")
    for fault in faults[:40]:
        print(f"  FAULT {fault}")
    print(f"  map written to {args.output}")
    if faults:
        print(f"HANDOFF CHECK FAIL: BIST macro map: {len(faults)} disagreements with the interface specification")
        sys.exit(1)
    sessions = {}
    for row in rows:
        sessions[row["session"]] = sessions.get(row["session"], 0) + 1
    spread = ", ".join(f"session {session} {count}" for session, count in sorted(sessions.items()))
    print(f"HANDOFF CHECK PASS: BIST macro map: {len(rows)} macros agree with the interface specification ({spread})")


main()
