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

*The tile routed (run P15H) at 1.3:1 within its 33,500 um2 die area goal:
eight slice SRAMs in four back-to-back pairs along the north edge, the row
memory (half height) at the west end with its pins toward the west edge,
and the chain, lanes and broadcast logic below the row.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The assembled top routed (run T10): the partition row above the south
strip, with each partition's scan pins on the south edge under it.*

## Release 1.1

Release 1.1 is the build of commit 934dfb2 (`make signoff` from a clean
clone of it, with the machine's build folder, section "Targets and
results"), recorded by commit 8c33816, which carries the tag `v1.1`;
later commits add the hand-off, the top's second sign-off run and the
gate-level BIST run. **The design is not signed off**: both partitions reach SIGNOFF
PASS, the top does not (S29: SIGNOFF OPEN; it is open on hold at FF on the scan inputs into the partitions and on 4 slew pins), and flat timing fails on hold (setup passes). The
open items are listed below and in `signoff/pending`. The hand-off folder
(`make handoff`: merged GDS, partition LEF and Liberty, BIST macro map,
scan chain description, level netlists and SPEF, standalone SDC per level
and mode, flat timing from exactly those files) was built on a fresh clone
of 8c33816 from the same build folder (756 s; every hand-off check passes,
flat timing fails on hold; `runs/handoff.rst`). Release 1.0 (tag `v1.0`,
commit 7173d97) had no level signed off.

Verdicts of the release run:

- tile, S26 on run P15H: SIGNOFF PASS, 27 checks (setup +5.7 ps, hold
  +3.2 ps, static drop 0.524% on VDD and 0.543% on VSS, no slew pin,
  routing, DRC, LVS and mutants among them).
- propagation partition, S27 on run P13H: SIGNOFF PASS, 27 checks (setup
  +7.9 ps with every frontier output passing, hold +10.6 ps).
- top, S28 on run T10: SIGNOFF FAIL, 25 checks pass (setup in
  every mode, clocks, DRC, LVS, routing and IR among them); open: hold
  -30.7 ps at FF on 170 of 11,746 endpoints (scan inputs into the
  partitions' scan pins), 4 slew pins (0.3514 ns, the loads of the
  `bist_mode` input port); failed: levels, because the top's run started
  beside the partitions' runs and found their folders emptied (the make
  target now starts it after them). The top's sign-off run again alone on
  the same databases after both partitions had passed (S29, recorded)
  ended SIGNOFF OPEN, 26 checks pass, levels among them; open: slack and
  electrical, as S28.
- own checks: scan chains and shift on every level, reset simulation,
  the hand-off's SDC check, SLVT share and utilization pass; flat timing
  fails on hold: -25.4 ps at FF, -20.9 ps at SS, all on scan inputs into
  the tiles and a partition reset (setup passes, +15.3 ps at SS).

## Targets and results

Figures come from one `make signoff` on a clean clone of commit 934dfb2
with the machine's build folder (started 2026-12-26 10:27 UTC, 5,101 s,
status 1), whose `signoff run --record` runs are S26 (tile, run
P15H), S27 (propagation, run P13H) and S28 (top, run T10), and from the
runs named in the table. Verdict lines: `runs/makesignoff_t10.txt`; full
reports: `runs/signoff/`. Earlier sign-offs are kept there under their
names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation +7.9 ps (every frontier output passes); top +29.2 ps in every mode | S26, S27, S28 |
| Hold | no violation | tile +3.2 ps; propagation +10.6 ps; top -30.7 ps at FF on 170 of 11,746 endpoints, -21.3 ps at TT on 9, -18.5 ps at SS on 5 (scan inputs into the partitions, worst scan_in[29] into the east far tile) | S26, S27, S28 |
| Flat timing | setup and hold met across levels | FAIL on hold: -25.4 ps at FF (scan_in[24] into the east far tile), -20.9 ps at SS (scan_in[12] into the west near tile); setup passes (+15.3 ps at SS) | `runs/flat_timing_t10.txt` (`make signoff`) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S26 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S26 |
| BIST run | within 16,000 core cycles | 10,283 cycles, 41 macros, at most 11 active, on RTL and on the final netlists of this release (P15H, P13H, T10) | bench `+test=bist`; `make gatesim-bist` (`runs/gatesim_bist_t10.txt`, 602 s) |
| Coverage | 90% of lines and branches | passes at every level | S26, S27, S28 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S26, S27, S28 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist | `make signoff` |
| Static IR drop | 1% in a partition, 2% at the top | tile VDD 0.524%, VSS 0.543%; propagation VDD 0.249%, VSS 0.290%; top VDD 0.560%, VSS 0.755% | S26, S27, S28 |
| DRC and LVS | no error beyond a stock block's | pass at every level (DRC, LVS and routing) | S26, S27, S28 |
| Clock slew | 60 ps at TT | pass at every level | S26, S27, S28 |
| Slew | 0.32 ns at SS | tile and propagation pass; top 4 pins (0.3514 ns, the loads of the `bist_mode` input port) | S26, S27, S28 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.5%, top 13.9%, engine 13.8% | `make signoff` |
| Outlines | tiles 1.3:1 at 54% within 33,500 um2, propagation 1:2 at 46% within 15,900 um2 | tile 0.536 utilization, propagation 0.470, top 0.691; channels 10.34 to 10.37 um | `make signoff` |
| Placed cells | about 118,000 | 236,084 cells with a function in all instances (P12, T6); the specification gives the reason (section 5.1) | `runs/slvt_share_p12.txt` |

Die areas: tile 209.088 x 159.84 um (33,421 um2), propagation 89.424 x
177.12 um (15,839 um2), top 992.30 x 231.12 um (229,341 um2).

## Required tools

The sign-off of this project is the installed `signoff` command (1.6d in
this release's run); only its SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator
and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on every level |
| `make early` | constraints of every level by `signoff run --early` |
| `make check-floorplan-gpl` | tile global placement, floorplan and scan check, and the check's own failure on two bad inputs |
| `make final-LEVEL`, `make eco-LEVEL` | a level through routing, fill and GDS, then the scripted ECO on the routed database, and at the top its own ECO steps after it (`flow/dbc_top/eco_*.tcl`: delay cells beside the partitions' input pins, buffers on the last long wires, their own judge) |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views, each corner in a session of its own |
| `make clock-report` | clock arrival at the top's partition pins plus their insertion delay |
| `make checks-sim`, `make flat-timing`, `make slvt-share`, `make utilization` | the project's own checks (scan chains and shift, reset simulation, flat timing, targets), each with a `-bad` target |
| `make handoff` | the delivery folder: merged GDS and its hierarchy check, partition LEF and Liberty with their pin check, BIST macro map checked against the interface specification, scan chain description, level netlists and SPEF, a standalone SDC per level and mode written by the timer, and flat timing from exactly those files; `make handoff-bad` shows each check failing on a bad input |
| `make gatesim-bist` | the testbench's BIST run on the final netlists of all levels bound together (Verilator, no cell delays) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks (flat timing from the hand-off's netlists, SPEF and standalone SDCs), with its wall time |
| `make ci` | what `.ci/run` runs (on a clean clone of commit 16585c9 with an empty HOME it exited 0 after 1,599 s; the floorplan check passed and both of its bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates; a level's own ECO steps are
keyed apart, so that a change in them redoes only their target.

## What is closed and open

Closed in the pass of this release (`runs/layout.rst`, sections 36 to 39):
- The tile: its static drop (1.032% in S23) at two core-clock buffers at
  the dead end of a rail, which the ECO moves beside the M5 strap that
  feeds it (0.524% in S26), and its last slew pin, a 135 um input port
  wire, which the ECO now buffers at the pin once the repairs are done.
  SIGNOFF PASS (S26).
- The propagation partition: the frontier outputs (a BUFx12f at far
  outputs) and a setup margin of 10 ps in its ECO. SIGNOFF PASS (S27).
- The top's 45 slew pins of T9 (wires bounded to 120 um after the tree:
  4 left, at the loads of one input port) and its clock slew miss (leaves
  split at 25 um and clock wires bounded to 80 um: clocks pass).

Open (each with its figure in `signoff/pending`):
- Top: hold at FF on the scan inputs into the partitions. The partitions'
  registers lag the top's port registers more at FF than at SS, and the
  ECO that mends hold (judge: +2.9 ps, no slew pin, no marker) spends the
  setup slack of the same scan paths in func mode (-37.1 ps) and is
  rejected; with the hold repair told to keep setup slack, it stops short
  of zero (trial T10x). The way on is a budget split at the partitions'
  scan inputs (each partition pads its own scan inputs for hold against a
  minimum input delay of 0, and the top pads them again) and partition
  views that hold for the slews that the top delivers (their check arcs
  are scalars written at ideal slews; 15 to 20 ps of a 26 ps gap against
  flat timing on one path, section 37).
- The top's 4 slew pins at the loads of the `bist_mode` input port, which
  the rejected ECO would have buffered.
- Flat timing, from the hand-off's files.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
