# Donnerpass-DBC

Donnerpass-DBC is the DBSCAN clustering engine of an automotive imaging radar
SoC. It takes a frame of up to 1,024 radar detections on a 64-bit AXI4-Stream,
clusters them by weighted squared distance against a threshold, and returns
one 16-bit cluster label per detection on a 32-bit AXI4-Stream. Configuration
and status sit behind an AHB-Lite slave on a 400 MHz fabric clock. The engine
is implemented in ASAP7 for a 1.0 GHz core clock at SS, in three levels: the
top (`dbc_top`), four distance tiles (`dbc_tile`) and the propagation
partition (`dbc_propagation`), with 41 SRAM macros behind memory BIST collars
and full scan.

<img src="runs/dbc_tile_route.png" alt="dbc_tile routed" width="600">

*The tile routed (run P11) at 1.3:1 within its 33,500 um2 die area goal:
eight slice SRAMs in four back-to-back pairs along the north edge, the row
memory (half height) at the west end with its pins toward the west edge,
and the chain, lanes and broadcast logic below the row.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The top routed (run T5): the partition row above the south strip, with
each partition's scan pins on the south edge under it.*

The design is **not signed off**. Every level has a routed database, a GDS
and a full `signoff run` (records in `runs/signoff/`, misses in
`signoff/pending`). This pass took the tile to its specified outline, moved
repair ahead of detailed routing on every level, and put the frontier and
status pins on M6 in a band that now stands directly above the chain pins:

- tile, S9 on run P11 (209.1 x 159.8 um, 33,421 um2): SIGNOFF FAIL only
  on its stale clock row (since removed), 22 checks pass, setup at every
  mode and corner among them (S5 on P9: -564.5 ps), and the die area goal;
  hold
  -65.7 ps on one scan input, 96 slew pins, 6 router markers at one slice's
  pin edge (2 LVS shorts) and static IR 2.33% on VDD are open.
- propagation partition, S10 on run P11 (89.0 x 177.1 um, 15,762 um2):
  SIGNOFF OPEN, 26 checks pass (LVS, DRC, IR, die area goal, bench,
  gate-level simulation, equivalence and mutants among them), and what
  fails stands in the pending list: setup
  -25.4 ps on 8 endpoints in the label store, -12.3 ps on 8 frontier output
  ports against the new 25% budget, hold -77.8 ps on the scan inputs and 25
  slew pins are open. The seed-index path of S4 (-115.3 ps) now meets
  timing, and mutants reach 26 of 30.
- top, S11 on run T5 (on the P11 views, without its ECO, whose run was
  stopped for time): SIGNOFF FAIL on LVS, 24 checks pass (setup, port
  skew, DRC, IR, routing, bench and gate-level simulation among them); hold -33.1 ps at FF on scan inputs
  into the partitions, 177 slew pins, four scan outputs without port
  buffers, clock slew 68.6 ps on one pin, and 12 LVS shorts between the
  top's frontier nets and partition nets in the band's end strips, which
  the partitions' LEF left open (now blocked, not yet rebuilt).
- flat timing on the outputs of S9, S10 and S11: setup -102.2 ps at SS
  (from -562.2 ps), hold -36.0 ps at FF (from -109.3 ps); the frontier
  path to the east far tile meets setup by +50.8 ps (from -514.4 ps).

The scan inputs' hold, the missing scan-input port buffers and most port
slews of both partitions come from a do-not-touch mark on the input port
nets in this pass's tree hook, since dropped. The routed-database ECO read
setup about 220 ps worse than its input on the tile twice, and its judge
kept the routed databases, so no partition carries an ECO. The RTL is
frozen (Donnerpass-DBC specification, section 13.1).

## Targets and results

Figures come from the runs in `runs/runs.rst`, `runs/layout.rst`,
`runs/own_checks.rst` and `runs/signoff/`. S9 (tile, run P11) and S10
(propagation, run P11) are full `signoff run ... --record` runs of this
pass, and S11 (top, run T5) the top's. Earlier runs (S4 to S8) are kept in `runs/signoff/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile passes; propagation -25.4 ps on 8 endpoints (label store) and -12.3 ps on 8 frontier outputs; top passes | S9, S10, S11 |
| Hold | no violation | tile -65.7 ps at SS on one scan input; propagation -77.8 ps at SS on 8 scan inputs; top -33.1 ps at FF on scan inputs into the partitions | S9, S10, S11 |
| Flat timing | setup and hold met across levels | setup -102.2 ps at SS, hold -41.6 ps at SS and -36.0 ps at FF (func); shift setup +103.7 ps | `runs/flat_timing_s11.txt` |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S9 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload` |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail, on RTL and on the S7 final netlists of all levels (`make gatesim-bist`) | bench `+test=bist` |
| Coverage | 90% of lines and branches | tile 99.5/99.2% by its own bench alone | S9 |
| Mutants | 26 of 30 and 14 of 20 | tile 27/30, propagation 26/30 (83.3% by its own bench alone), top 26/30 | `runs/mutants.rst`, S9, S10 |
| Scan chains | at most 1,200 flops, shift through every chain | tile 8 x 830 to 834, propagation 8 x 856 to 858, top 3 x 834 to 835 and 302; shift passed on every level's S7-era final database | `runs/scan.rst` |
| Static IR drop | 1% in a partition, 2% at the top | tile 2.33% VDD, 1.03% VSS (miss); propagation passes | S9, S10 |
| DRC and LVS | no error beyond a stock block's | propagation passes both; tile passes DRC, LVS fails on 2 shorts | S9, S10 |
| SLVT share | at most 32% of cells | tile 14.6%, propagation 12.3%, top 15.8%, engine 14.2% of 234,045 cells | `runs/slvt_share_p11.txt` (P11, T5) |
| Outlines | tiles 1.3:1 at 54% within 33,500 um2, propagation 1:2 at 46% within 15,900 um2 | tile 1.317 at 53.6%, 33,421 um2 (pass); propagation core 0.490 at 47.4%, 15,762 um2 (aspect miss by the width's rounding) | `scripts/utilization.py` on P11, S9, S10 |
| Placed cells | about 118,000 | 234,045 cells with a function in all instances (P11, T5); the specification gives the reason (section 5.1) | `runs/slvt_share_p11.txt` |

Die areas: tile 209.088 x 159.84 um (33,421 um2), propagation 88.992 x
177.12 um (15,762 um2).

## Required tools

The sign-off of this project is the installed `signoff` command; only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator
and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on every level |
| `make early` | constraints of every level by `signoff run --early` |
| `make check-floorplan-gpl` | tile global placement, floorplan and scan check, and the check's own failure on two bad inputs |
| `make final-LEVEL`, `make eco-LEVEL` | a level through routing, fill and GDS, then the scripted ECO on the routed database |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views, each corner in a session of its own |
| `make clock-report` | clock arrival at the top's partition pins plus their insertion delay |
| `make checks-sim`, `make flat-timing`, `make slvt-share`, `make utilization` | the project's own checks (scan chains and shift, reset simulation, flat timing, targets), each with a `-bad` target |
| `make handoff` | the delivery folder: merged GDS and its hierarchy check, partition LEF and Liberty with their pin check, BIST macro map checked against the interface specification, scan chain description, level netlists and SPEF, a standalone SDC per level and mode written by the timer, and flat timing from exactly those files; `make handoff-bad` shows each check failing on a bad input |
| `make gatesim-bist` | the testbench's BIST run on the final netlists of all levels bound together (Verilator, no cell delays) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks, with its wall time |
| `make ci` | what `.ci/run` runs (exit 0 in about 33 minutes on a clean clone with an empty HOME, beside a top sign-off run, in this pass) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in this pass:
- Tile at the specified 1.3:1 outline within its die area goal. Three
  places for the row memory below the slice row (runs A to C) blocked the
  chain corridor; with the row memory back in the row and the M6 band
  lowered directly above compressed chain pins, global routing needs no
  overflow allowance (run E, `runs/layout.rst`, sections 13 and 14).
- Repair of slew, capacitance, setup and hold after the tree and on
  global-route parasitics on every level. The tile's setup went from
  -564.5 ps (S5) to passing (S9).
- The propagation partition's seed-index path (-115.3 ps in S4) meets
  timing; its mutants reach 26 of 30.
- A scan-enable tree built after stitching in both partitions.
- Frontier and status pins on M6 in the band on both partitions, port
  budgets of 25/50/25% from the segments measured in flat timing
  (`runs/frontier_path.rst`), and a 320 ps slew limit on every data input
  of the partitions' timing views.
- An ECO judge that keeps the routed database when the ECO's extracted
  timing is worse.
- Hand-off scripts (`make handoff`, `make gatesim-bist`), each with a bad
  input seen failing.

Open (each with its figure in `signoff/pending`):
- Scan-input hold, scan-input port buffers and input port slews in both
  partitions, from the do-not-touch mark of this pass's tree hook (dropped
  since, not yet rebuilt).
- Tile: six router markers at one slice's read-data pin edge (two LVS
  shorts) and static IR of 2.33% on VDD, the grid not yet revisited for the
  1.3:1 outline.
- Propagation: setup -25.4 ps in the label store and -12.3 ps on frontier
  outputs, 25 slew pins in the merge.
- The ECO on the routed database read setup about 220 ps worse than its
  input on the tile, with and without rerouting the neighbouring nets, and
  the cause is not yet found.
- Top: the ECO of T5, a layout on the corrected partition LEF (band end
  strips), hold on scan inputs, slew pins and one clock slew pin.
- Flat timing: setup -102.2 ps and hold -36.0 ps at FF.
- `make signoff` and `make handoff` were not run end to end from a clean
  checkout, and no release has been made.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
