# ============================================================================
# scan_chains.py : trace and describe the scan chains of a level
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import odb

MAX_LENGTH = 1200
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

# Chains of each level as the specification's scan table gives them: scan
# bit, the partition instance that the chain passes through, and its domain
PARTITION_CHAINS = {bit: (None, "core_clk") for bit in range(8)}
TOP_INSTANCES = ["u_tile_west_far", "u_tile_west_near", "u_tile_east_near", "u_tile_east_far", "u_propagation"]
TOP_CHAINS = {bit: (TOP_INSTANCES[bit // 8], "core_clk") for bit in range(40)}
TOP_CHAINS.update({40: (None, "core_clk"), 41: (None, "core_clk"), 42: (None, "core_clk"), 43: (None, "fabric_clk")})
EXPECTED = {"dbc_tile": PARTITION_CHAINS, "dbc_propagation": PARTITION_CHAINS, "dbc_top": TOP_CHAINS}


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        if len(self.items) <= 40:
            print(f"  FAULT {text}")


# ============================================================================
# Netlist walks
# ============================================================================


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_behind(net, through_clock_gates=False):
    """Input port that drives the net through buffers, inverters and, for
    clocks, clock gates."""
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = input_net(inst, "A")
        elif through_clock_gates and CLOCK_GATE.match(master):
            net = input_net(inst, "CLK")
        else:
            return None
    return None


def successors(net):
    """Scan inputs, partition scan pins and scan_out ports that the net
    reaches through buffers, inverters and scan_en gates, each with the
    inversion and the cells on the way."""
    found = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        net, inverted, cells = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inverted, cells))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(name):
                if pin == "SI":
                    found.append(("flop", inst, inverted, cells))
            elif master.isBlock():
                if pin.startswith("scan_in["):
                    found.append(("partition", iterm, inverted, cells))
            elif BUFFER.match(name):
                stack.append((output_net(inst), inverted, cells + [inst.getName()]))
            elif INVERTER.match(name):
                stack.append((output_net(inst), inverted ^ 1, cells + [inst.getName()]))
            elif GATE.match(name):
                other = input_net(inst, "B" if pin == "A" else "A")
                if other is not None and port_behind(other) == "scan_en":
                    stack.append((output_net(inst), inverted, cells + [inst.getName()]))
    return found


# ============================================================================
# Chains
# ============================================================================


def trace_chain(block, bit, expected, partitions, clock_of, faults, on_chain):
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    if scan_in is None:
        faults.add(f"chain {bit}: no port scan_in[{bit}]")
        return None
    instance_expected, domain_expected = expected
    chain = {"bit": bit, "scan_in": f"scan_in[{bit}]", "scan_out": None, "domain": domain_expected,
             "length": 0, "buffers": 0, "gates": 0, "inverters": 0, "inverted": False, "segments": []}
    segment = None
    net = scan_in.getNet()
    inverted = 0
    domains = set()
    last_flop = None

    while True:
        found = successors(net)
        if len(found) != 1:
            where = last_flop or chain["scan_in"]
            what = "ends after" if not found else f"forks to {len(found)} places after"
            faults.add(f"chain {bit}: {what} {where}")
            return None
        kind, target, step_inverted, cells = found[0]
        inverted ^= step_inverted
        for name in cells:
            master = block.findInst(name).getMaster().getName()
            group = "inverters" if INVERTER.match(master) else "gates" if GATE.match(master) else "buffers"
            chain[group] += 1

        if kind == "port":
            chain["scan_out"] = target
            break

        if kind == "flop":
            name = target.getName()
            if name in on_chain:
                faults.add(f"chain {bit}: reaches {name} again, already on chain {on_chain[name]}")
                return None
            on_chain[name] = bit
            if segment is None or segment["instance"] is not None:
                segment = {"instance": None, "cells": []}
                chain["segments"].append(segment)
            segment["cells"].append(name)
            domains.add(clock_of(target))
            inverted ^= 1
            chain["length"] += 1
            last_flop = name
            net = target.findITerm("QN").getNet()
            continue

        # A partition chain continues at the scan_out pin of the same index
        inst = target.getInst()
        pin = target.getMTerm().getName()
        index = int(PORT_BIT.match(pin).group(2))
        description = partitions.get(inst.getMaster().getName())
        if description is None:
            faults.add(f"chain {bit}: enters {inst.getName()}, which has no description")
            return None
        inner = next((entry for entry in description["chains"] if entry["bit"] == index), None)
        if inner is None:
            faults.add(f"chain {bit}: {inst.getName()} has no chain {index}")
            return None
        segment = {"instance": inst.getName(), "partition_chain": index, "length": inner["length"]}
        chain["segments"].append(segment)
        chain["length"] += inner["length"]
        inverted ^= int(inner["inverted"])
        domains.add(port_behind(input_net(inst, inner["domain"]), through_clock_gates=True))
        last_flop = f"{inst.getName()}/{inner['last']}"
        if instance_expected != inst.getName():
            faults.add(f"chain {bit}: passes {inst.getName()}, expected {instance_expected or 'no partition'}")
        net = input_net(inst, f"scan_out[{index}]")

    # Chain checks
    chain["inverted"] = bool(inverted)
    chain["last"] = last_flop
    if chain["scan_out"] != f"scan_out[{bit}]":
        faults.add(f"chain {bit}: ends on {chain['scan_out']}")
    if chain["length"] == 0:
        faults.add(f"chain {bit}: holds no flop")
    if len(domains) != 1 or None in domains:
        chain["domain"] = "mixed"
        faults.add(f"chain {bit}: clock domains {sorted(str(domain) for domain in domains)}")
    else:
        chain["domain"] = domains.pop()
        if chain["domain"] != domain_expected:
            faults.add(f"chain {bit}: on {chain['domain']}, expected {domain_expected}")
    if chain["length"] > MAX_LENGTH:
        faults.add(f"chain {bit}: {chain['length']} flops, over {MAX_LENGTH}")
    if last_flop and "stage_first" in last_flop:
        faults.add(f"chain {bit}: ends on a synchronizer's first stage {last_flop}")
    if instance_expected and not any(segment["instance"] == instance_expected for segment in chain["segments"]):
        faults.add(f"chain {bit}: does not pass {instance_expected}")
    return chain


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--partition", action="append", default=[], metavar="FILE",
                        help="description of a partition that the level instantiates")
    args = parser.parse_args()

    faults = Faults()
    if not args.db.is_file():
        print(f"SCAN CHAINS FAIL: no database {args.db}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.db))
    block = database.getChip().getBlock()
    level = block.getName()
    if level not in EXPECTED:
        print(f"SCAN CHAINS FAIL: unknown level {level}")
        sys.exit(1)
    print(f"Scan chains of {level} in {args.db}")

    partitions = {}
    for path in args.partition:
        description = json.loads(Path(path).read_text())
        if description.get("verdict") != "pass":
            faults.add(f"partition description {path} did not pass")
        partitions[description["level"]] = description

    # Clock port behind each scan flop
    roots = {}

    def clock_of(inst):
        net = input_net(inst, "CLK")
        if net is None:
            return None
        if net.getId() not in roots:
            roots[net.getId()] = port_behind(net, through_clock_gates=True)
        return roots[net.getId()]

    # Chains
    on_chain = {}
    chains = []
    for bit, expected in sorted(EXPECTED[level].items()):
        chain = trace_chain(block, bit, expected, partitions, clock_of, faults, on_chain)
        if chain is not None:
            chains.append(chain)

    # Scan flops left off the chains, and flops that are not scan flops
    scan_flops = 0
    loose = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if SCAN_FLOP.match(master.getName()):
            scan_flops += 1
            if inst.getName() not in on_chain:
                loose.append(inst.getName())
        elif master.isSequential() and not master.isBlock() and not CLOCK_GATE.match(master.getName()):
            plain.append(inst.getName())
    if loose:
        faults.add(f"{len(loose)} scan flops on no chain: {' '.join(loose[:3])}")

    # Table
    print(f"  {'chain':>5s}  {'domain':10s}  {'length':>6s}  {'buffers':>7s}  {'gates':>5s}  {'inverted':8s}  last flop")
    for chain in chains:
        print(f"  {chain['bit']:5d}  {chain['domain']:10s}  {chain['length']:6d}  {chain['buffers']:7d}  "
              f"{chain['gates']:5d}  {'yes' if chain['inverted'] else 'no':8s}  {chain['last']}")
    print(f"  {scan_flops} scan flops in the level, {len(on_chain)} on its own chains, "
          f"{len(plain)} other flops ({', '.join(plain[:4])})")

    verdict = "fail" if faults.items else "pass"
    description = {
        "generated": "Generated by scripts/scan_chains.py from the database below. Do not edit.",
        "level": level,
        "database": str(args.db.resolve()),
        "verdict": verdict,
        "faults": faults.items,
        "max_length": MAX_LENGTH,
        "scan_flops": scan_flops,
        "other_flops": plain,
        "chains": chains,
    }
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(description, indent=1) + "\n")
    print(f"  description written to {args.output}")

    if faults.items:
        print(f"SCAN CHAINS FAIL: {len(faults.items)} faults")
        sys.exit(1)
    print("SCAN CHAINS PASS")


main()
