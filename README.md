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

<img src="runs/dbc_propagation_route.png" alt="dbc_propagation routed" width="220">

*The propagation partition routed (run P6 with its ECO): the label SRAM at
the middle of the north edge, the vector columns between the west and east
chain pins.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The top routed (run T4): the partition row above the south strip, with
each partition's scan pins on the south edge under it.*

The design is **not signed off**. Every level has a routed database and a
GDS and a full `signoff run` (records in `runs/signoff/`, misses in
`signoff/pending`):

- propagation partition, S4 on run P10E: SIGNOFF FAIL on scan-enable slew
  (10 pins at 0.350 ns); setup -115.3 ps on 16 endpoints and mutants (25 of
  30) open; 24 checks pass.
- tile, S5 on run P9 (its ECO did not land): SIGNOFF FAIL on IR (1.11% and
  1.26% against 1%), two LVS shorts from router markers and structure (two
  unread inputs, listed with their reasons after S5 and passing in an
  --only run); setup -564.5 ps, 1,046 slew pins, 35 router markers and
  clock slew open; 20 checks pass.
- top, S6 on run T3, then S7 on run T4 (the top laid out again with each
  partition's scan pins under it and M7 straps twice as dense): SIGNOFF
  FAIL with 24 checks passing; IR now passes (1.01% against 2%, 2.30% in
  S6), and its one failure is the IR row of S6 left in the pending list
  while it ran. Setup -33.7 ps, hold -35.7 ps at FF, 114 slew pins, clock
  slew on two pins and port skew 52.6 ps are open, and levels follows the
  partitions. A partial run S8 on T4 after its ECO (T4E) gave setup -1.1 ps
  on 2 endpoints and hold -36.8 ps at FF on 10.

Flat timing across the three levels, on the sign-off outputs, fails:
setup -562.2 ps at SS, mostly inside the tiles, and -514.4 ps on the
frontier bits from the propagation partition to the far tiles. The RTL is
frozen (Donnerpass-DBC specification, section 13.1).

## Targets and results

Figures come from the runs in `runs/runs.rst`, `runs/layout.rst`,
`runs/own_checks.rst` and `runs/signoff/`. S4 (propagation), S5 (tile), S6
and S7 (top) are full `signoff run ... --record` runs; S8 is a run of the
layout and timing checks alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | propagation -115.3 ps on 16 endpoints; tile -564.5 ps on 813; top -33.7 ps on 37 (S7), -1.1 ps on 2 after its ECO (S8) | S4, S5, S7, S8 |
| Hold | no violation | propagation passes; tile -105.9 ps at FF; top -35.7 ps at FF on 97 (S7), -36.8 ps on 10 after its ECO (S8), worst from scan_in[1] into the west far tile | S4, S5, S7, S8 |
| Flat timing | setup and hold met across levels | setup -562.2 ps at SS, hold -109.3 ps at FF (func); shift setup +47.2 ps, hold -90.1 ps | `runs/own_checks.rst`, `runs/flat_timing_s7.txt` |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S7 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload` |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail | bench `+test=bist` |
| Coverage | 90% of lines and branches | tile 99.5/99.2%, propagation 99.4/99.3%, top 99.3/98.0% | `runs/mutants.rst` |
| Mutants | 26 of 30 and 14 of 20 | tile 27/30, propagation 25/30 (open), top passes | `runs/mutants.rst`, S4, S5, S7 |
| Scan chains | at most 1,200 flops, shift through every chain | tile 8 x 830 to 834, propagation 8 x 856 to 858, top 3 x 834 to 835 and 302; shift passes on every level's final database | `runs/scan.rst` |
| Static IR drop | 1% in a partition, 2% at the top | propagation passes; tile 1.11% VDD, 1.26% VSS (miss); top passes in S7 (2.30% in S6) | S4, S5, S6, S7 |
| DRC and LVS | no error beyond a stock block's | propagation and top pass both; tile passes DRC, LVS fails on 2 shorts | S4, S5, S7 |
| SLVT share | at most 32% of cells | tile 14.5%, propagation 12.4%, top 17.1%, engine 14.3% | `runs/own_checks_final.txt` |
| Outlines | tiles 1.3:1 at 54%, propagation 1:2 at 46% | tile 1.58:1 at 52% (miss), propagation 0.50 at 45.3% | `runs/own_checks_final.txt` |
| Placed cells | about 118,000 | 232,149 cells with a function in all instances (final databases) | `runs/own_checks_final.txt` |

Core and die areas: tile core 229.0 x 144.7 um (33,135 um2; abstract
233.3 x 149.0 um), propagation core 86.4 x 172.8 um (14,930 um2; abstract
90.7 x 177.1 um), top core 1,086.0 x 226.8 um (246,316 um2), die 1,090.4 x
231.1 um (252,006 um2).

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
| `make ci` | what `.ci/run` runs (exit 0 in 23 minutes on a clean clone with an empty HOME, in this pass) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed:
- Scan chains stitched by placement in each partition and clock domain; the
  project's chain trace and shift simulation pass on the final databases of
  all three levels, with the generated chain description.
- Four-state reset simulation, SLVT share, utilization and channel checks,
  and flat timing as project scripts, each seen failing on a bad input.
- Clock trees: gated branches balanced to the free registers in each
  partition; at the top a trunk balance step that put the partitions' and
  the top's register arrivals within 15.9 ps at SS on run T4.
- Routing and GDS of every level; `signoff run` in full on every level.
- Coverage in CI; RTL freeze declared (specification, section 13.1).

Open (each with its figure in `signoff/pending`):
- Tile: setup -564.5 ps and 1,046 slew pins in the slice lanes and
  collars, 35 router markers (2 LVS shorts), IR 1.26%, clock slew on two
  pins, and an outline of 1.58:1 at 52% against 1.3:1 at 54%. Its ECO
  repairs slew and setup in the resizer's estimate, but the slice channels
  leave no room to route the repair (1,430 violations, run P9E). The tile
  needs a floorplan with wider slice channels at the specified outline.
- Propagation partition: setup -115.3 ps on 16 endpoints after its ECO,
  scan-enable slew on 10 pins, mutants 25 of 30 against 85%.
- Top: setup and hold on scan_in ports into partition scan inputs, slew on
  the top's repeaters, clock slew on two broadcast registers and core-clock
  port skew 51.9 to 52.6 ps against 50 ps (S7, S8). Its ECO (T4E) was only
  signed off in part.
- Flat timing: the frontier bits from the propagation partition to the far
  tiles miss by 514 ps (S7 outputs), which the partitions' Liberty views do not show at
  the top.
- `make signoff` was not run end to end. From this pass's stage logs it
  would take about seven and a half hours on this machine: about 130
  minutes for the partitions side by side with their ECOs, 110 for the top
  with its ECO, 25 for the flow reports, 106 for the three sign-off runs
  (14, 27 and 65 minutes) and about 75 for the project's own checks. This
  is an estimate, not a measurement.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
