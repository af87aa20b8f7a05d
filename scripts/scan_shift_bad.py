# ============================================================================
# scan_shift_bad.py : bad inputs for the scan chain and shift checks
# ============================================================================

import argparse
import json
import sys


def own_chains(description):
    chains = []
    for chain in description["chains"]:
        cells = [name for segment in chain["segments"] if segment["instance"] is None for name in segment["cells"]]
        if len(cells) >= 3:
            chains.append((chain["bit"], cells))
    if len(chains) < 2:
        sys.exit("scan_shift_bad: fewer than two chains with flops of the level's own")
    return chains


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


# ============================================================================
# Changes
# ============================================================================


def move_scan_input(block, chains):
    (moved_bit, moved_cells), (donor_bit, donor_cells) = chains[:2]
    moved = block.findInst(moved_cells[len(moved_cells) // 2])
    donor = block.findInst(donor_cells[len(donor_cells) // 2])
    old_net = moved.findITerm("SI").getNet()
    new_net = donor.findITerm("QN").getNet()
    reconnect(moved.findITerm("SI"), new_net)
    print(f"SI of {moved.getName()} (chain {moved_bit}) moved from {old_net.getName()} "
          f"to {new_net.getName()}, QN of {donor.getName()} (chain {donor_bit})")


def swap_scan_inputs(block, chains):
    # The head of the first chain joins the tail of the last and the reverse,
    # so both stay whole but change length, and at the top also domain.
    (first_bit, first_cells), (second_bit, second_cells) = chains[0], chains[-1]
    first = block.findInst(first_cells[len(first_cells) // 8]).findITerm("SI")
    second = block.findInst(second_cells[len(second_cells) * 7 // 8]).findITerm("SI")
    first_net = first.getNet()
    second_net = second.getNet()
    reconnect(first, second_net)
    reconnect(second, first_net)
    print(f"SI of {first.getInst().getName()} (chain {first_bit}) and of "
          f"{second.getInst().getName()} (chain {second_bit}) swapped")


def end_on_first_stage(block, chains):
    found = None
    for bit, cells in chains:
        for index, name in enumerate(cells[:-1]):
            if "stage_first" in name:
                found = (bit, cells, index)
    if found is None:
        sys.exit("scan_shift_bad: no synchronizer first stage inside a chain")
    bit, cells, index = found

    # The stage leaves its place and goes after the last flop, ahead of the
    # chain's port driver.
    stage = block.findInst(cells[index])
    after = block.findInst(cells[index + 1])
    last = block.findInst(cells[-1])
    port_driver = block.findInst(f"scan_out_gate_{bit}") or block.findInst(f"scan_out_buffer_{bit}")
    if port_driver is None:
        sys.exit(f"scan_shift_bad: no port driver of chain {bit}")
    before_net = stage.findITerm("SI").getNet()
    reconnect(after.findITerm("SI"), before_net)
    reconnect(stage.findITerm("SI"), last.findITerm("QN").getNet())
    reconnect(port_driver.findITerm("A"), stage.findITerm("QN").getNet())
    print(f"{stage.getName()} moved to the end of chain {bit}")


def lengthen(description):
    chain = description["chains"][0]
    chain["length"] += 1
    print(f"chain {chain['bit']} described as {chain['length']} flops")


# ============================================================================
# Main
# ============================================================================

CHANGES = {"move-si": move_scan_input, "swap-si": swap_scan_inputs, "end-on-first-stage": end_on_first_stage}

parser = argparse.ArgumentParser()
parser.add_argument("change", choices=sorted(CHANGES) + ["lengthen"])
parser.add_argument("--db")
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

description = json.loads(open(args.chains).read())
if args.change == "lengthen":
    lengthen(description)
    open(args.output, "w").write(json.dumps(description, indent=1) + "\n")
else:
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    CHANGES[args.change](database.getChip().getBlock(), own_chains(description))
    odb.write_db(database, args.output)
