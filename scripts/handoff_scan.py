# ============================================================================
# handoff_scan.py : scan chain description of every level
# ============================================================================

import argparse
import csv
import json
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_netlist import NetlistError, read_verilog  # noqa: E402

PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class ScanError(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_description(path, level):
    path = Path(path)
    if not path.is_file():
        raise ScanError(f"missing input {path}")
    try:
        description = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ScanError(f"{path}: not a chain description ({error})")
    if description.get("level") != level:
        raise ScanError(f"{path} describes {description.get('level')}, expected {level}")
    if description.get("verdict") != "pass":
        raise ScanError(f"{path}: the chain trace did not pass ({len(description.get('faults', []))} faults)")
    return description


def shift_periods(path):
    path = Path(path)
    if not path.is_file():
        raise ScanError(f"missing input {path}")
    periods = {f"{name}_clk": float(value) for name, value in
               re.findall(r"^\s*set\s+(\w+)_period\s+([\d.]+)", path.read_text(), flags=re.M)}
    if not periods:
        raise ScanError(f"{path}: no clock period")
    return periods


def chain_of(description, bit):
    chain = next((chain for chain in description["chains"] if chain["bit"] == bit), None)
    if chain is None:
        raise ScanError(f"the description of {description['level']} has no chain {bit}")
    return chain


def first_flop(chain, partitions):
    segment = chain["segments"][0]
    if segment["instance"] is None:
        return plain(segment["cells"][0])
    inner = chain_of(partitions[segment["instance"]], segment["partition_chain"])
    return f"{segment['instance']}/{first_flop(inner, {})}"


# ============================================================================
# Checks of one level
# ============================================================================


def check_level(level, description, netlist, periods, instances, faults):
    module = read_verilog(netlist).get(level)
    if module is None:
        raise ScanError(f"{netlist}: no module {level}")
    ports = dict(module.port_bits())
    scan_ins = sorted(int(PORT_BIT.match(name).group(2)) for name in ports if name.startswith("scan_in["))
    scan_outs = sorted(int(PORT_BIT.match(name).group(2)) for name in ports if name.startswith("scan_out["))
    chains = description["chains"]
    bits = [chain["bit"] for chain in chains]
    if bits != scan_ins or bits != scan_outs:
        faults.append(f"{level}: chains {bits[:3]}..{bits[-3:]} ({len(bits)}) against {len(scan_ins)} "
                      f"scan_in and {len(scan_outs)} scan_out ports")

    own_flops = 0
    rows = []
    for chain in chains:
        bit = chain["bit"]
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            if ports.get(chain[key]) != direction:
                faults.append(f"{level} chain {bit}: {chain[key]} is not an {direction} port")
        if chain["domain"] not in periods or ports.get(chain["domain"]) != "input":
            faults.append(f"{level} chain {bit}: domain {chain['domain']} is not a clock port with a shift period")
        counted = 0
        for segment in chain["segments"]:
            if segment["instance"] is None:
                counted += len(segment["cells"])
                own_flops += len(segment["cells"])
                continue
            inner = instances.get(segment["instance"])
            if inner is None:
                faults.append(f"{level} chain {bit}: passes {segment['instance']}, which has no description")
                continue
            inner_chain = next((entry for entry in inner["chains"] if entry["bit"] == segment["partition_chain"]), None)
            if inner_chain is None:
                faults.append(f"{level} chain {bit}: {segment['instance']} has no chain {segment['partition_chain']}")
                continue
            if inner_chain["length"] != segment["length"]:
                faults.append(f"{level} chain {bit}: {segment['instance']} chain {segment['partition_chain']} "
                              f"has {inner_chain['length']} flops, the segment {segment['length']}")
            counted += segment["length"]
        if counted != chain["length"] or not 0 < chain["length"] <= description["max_length"]:
            faults.append(f"{level} chain {bit}: length {chain['length']}, segments hold {counted}, "
                          f"limit {description['max_length']}")
        partition = ", ".join(sorted({segment["instance"] for segment in chain["segments"] if segment["instance"]}))
        rows.append({
            "level": level, "chain": bit, "domain": chain["domain"], "partition_instance": partition,
            "scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": chain["length"],
            "inverted": "yes" if chain["inverted"] else "no",
            "first_flop": first_flop(chain, instances) if counted == chain["length"] else "",
            "last_flop": plain(chain["last"]),
            "shift_clock": f"{chain['domain']} {periods.get(chain['domain'], 0) / 1000:.1f} ns",
        })
    if own_flops != description["scan_flops"]:
        faults.append(f"{level}: chains hold {own_flops} of the level's {description['scan_flops']} scan flops")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=DESCRIPTION,NETLIST,SHIFT_SDC",
                        help="a level's chain description, final netlist and shift constraints")
    parser.add_argument("--instance", action="append", default=[], metavar="INSTANCE=LEVEL",
                        help="partition instance of the top and its level")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    faults = []
    rows = []
    try:
        descriptions = {}
        inputs = {}
        for entry in args.level:
            level, files = entry.split("=", 1)
            description, netlist, constraints = files.split(",")
            descriptions[level] = read_description(description, level)
            inputs[level] = (netlist, shift_periods(constraints))
        instances = {}
        for entry in args.instance:
            instance, level = entry.split("=", 1)
            if level not in descriptions:
                raise ScanError(f"instance {instance} of {level}, which has no description")
            instances[instance] = descriptions[level]
        for level, description in descriptions.items():
            netlist, periods = inputs[level]
            if not Path(netlist).is_file():
                raise ScanError(f"missing input {netlist}")
            rows += check_level(level, description, netlist, periods, instances, faults)
    except (ScanError, NetlistError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"HANDOFF CHECK FAIL: scan chains: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("HANDOFF CHECK FAIL: scan chains: the script stopped on an error")
        sys.exit(1)

    # Description
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    print(f"  {'level':16s}  {'chain':>5s}  {'domain':10s}  {'length':>6s}  {'shift':>7s}  first flop")
    for row in rows:
        print(f"  {row['level']:16s}  {row['chain']:5d}  {row['domain']:10s}  {row['length']:6d}  "
              f"{row['shift_clock'].split(' ', 1)[1]:>7s}  {row['first_flop']}")
    for fault in faults[:40]:
        print(f"  FAULT {fault}")
    print(f"  description written to {args.output}")
    if faults:
        print(f"HANDOFF CHECK FAIL: scan chains: {len(faults)} faults")
        sys.exit(1)
    summary = []
    for level in descriptions:
        lengths = [row["length"] for row in rows if row["level"] == level]
        summary.append(f"{level} {len(lengths)} chains of {min(lengths)} to {max(lengths)}")
    print(f"HANDOFF CHECK PASS: scan chains: {'; '.join(summary)}")


main()
