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

*The assembled top routed (run T10M): the partition row above the south
strip, with each partition's scan pins on the south edge under it.*

## Release 1.2

Release 1.2 is the build of commit c7bba34 (`make signoff` from a clean
clone of it, with the machine's build folder, section "Targets and
results"), recorded by the commit that carries the tag `v1.2`.
**Every level is signed off**: the tile, the propagation partition and the
top each reach SIGNOFF PASS in that run, and the project's own checks
pass (scan chains and shift, reset simulation, flat timing from the
hand-off's files, SLVT share, utilization and outlines). The pending list
(`signoff/pending`) is empty.

Verdicts of the release run:

- tile, S30 on run P15H: SIGNOFF PASS, 27 checks (setup +5.7 ps, hold
  +3.2 ps, static drop 0.524% on VDD and 0.543% on VSS, no slew pin,
  routing, DRC, LVS and mutants among them).
- propagation partition, S31 on run P13H: SIGNOFF PASS, 27 checks (setup
  +7.9 ps with every frontier output passing, hold +10.6 ps).
- top, S32 on run T10M: SIGNOFF PASS, 28 checks (setup +29.0 ps and hold
  +6.5 ps in every mode and corner, no slew pin, clocks, levels, routing,
  DRC, LVS, static drop 1.088% on VDD and 1.079% on VSS).
- own checks: scan chains and shift on every level, reset simulation,
  the hand-off's SDC check, SLVT share (13.8% for the engine) and
  utilization pass; flat timing from the hand-off's netlists, SPEF and
  standalone SDCs passes (setup +15.3 ps at SS, hold +10.1 ps at SS and
  +2.5 ps at FF, the least on a tile reset; `runs/flat_timing_t10m.txt`).
- `make signoff`: 5,360 s, status 0 (`runs/makesignoff_t10m.txt`).

The top's run T10M is T10 (release 1.1) with the top's own ECO steps
after the flow's ECO: a delay cell beside each partition input pin whose
hold slack was under 20 ps (547 pins), and a buffer halfway along the
three nets with a pin over the slew limit (`runs/layout.rst`, section 41).
The partitions are the databases of release 1.1. The hand-off folder
(`make handoff`: merged GDS, partition LEF and Liberty, BIST macro map,
scan chain description, level netlists and SPEF, standalone SDC per level
and mode, flat timing from exactly those files) was built on the release
run's clone after it (658 s, exit 0; every hand-off check passes;
`runs/handoff.rst`). `make gatesim-bist` passed
on the final netlists of P15H, P13H and T10M (551 s;
`runs/gatesim_bist_t10m.txt`). Release 1.1 (tag `v1.1`, commit 8c33816) had
both partitions signed off and the top open on hold and slew; release 1.0
(tag `v1.0`, commit 7173d97) had no level signed off.

## Targets and results

Figures come from one `make signoff` on a clean clone of commit c7bba34
with the machine's build folder (started 2026-12-26 16:29 UTC, 5,360 s, status 0),
whose `signoff run --record` runs are S30 (tile, run P15H), S31
(propagation, run P13H) and S32 (top, run T10M), and from the runs named
in the table. Verdict lines: `runs/makesignoff_t10m.txt`; full reports:
`runs/signoff/`. Earlier sign-offs are kept there under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation +7.9 ps (every frontier output passes); top +29.0 ps in every mode | S30, S31, S32 |
| Hold | no violation | tile +3.2 ps; propagation +10.6 ps; top +6.5 ps (S29 on T10: -30.7 ps at FF at the partitions' input pins) | S30, S31, S32 |
| Flat timing | setup and hold met across levels | PASS: setup +15.3 ps at SS; hold +10.1 ps at SS, +2.5 ps at FF (a tile reset) | `runs/flat_timing_t10m.txt` (`make signoff`) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S30 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S30 |
| BIST run | within 16,000 core cycles | 10,283 cycles, 41 macros, at most 11 active, on RTL and on the final netlists of this release (P15H, P13H, T10M) | bench `+test=bist`; `make gatesim-bist` (`runs/gatesim_bist_t10m.txt`, 551 s) |
| Coverage | 90% of lines and branches | passes at every level | S30, S31, S32 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S30, S31, S32 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist | `make signoff` |
| Static IR drop | 1% in a partition, 2% at the top | tile VDD 0.524%, VSS 0.543%; propagation VDD 0.249%, VSS 0.290%; top VDD 1.088%, VSS 1.079% | S30, S31, S32 |
| DRC and LVS | no error beyond a stock block's | pass at every level (DRC, LVS and routing) | S30, S31, S32 |
| Clock slew | 60 ps at TT | pass at every level | S30, S31, S32 |
| Slew | 0.32 ns at SS | passes at every level | S30, S31, S32 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.5%, top 13.5%, engine 13.8% | `make signoff` |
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
| `make checks-sim`, `make flat-timing`, `make slvt-share`, `make utilization`, `make case-budget` | the project's own checks (scan chains and shift, reset simulation, flat timing, targets, no port with an interface budget held by case analysis in the top's modes), each with a `-bad` target |
| `make handoff` | the delivery folder: merged GDS and its hierarchy check, partition LEF and Liberty with their pin check, BIST macro map checked against the interface specification, scan chain description, level netlists and SPEF, a standalone SDC per level and mode written by the timer, and flat timing from exactly those files; `make handoff-bad` shows each check failing on a bad input |
| `make gatesim-bist` | the testbench's BIST run on the final netlists of all levels bound together (Verilator, no cell delays) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks (flat timing from the hand-off's netlists, SPEF and standalone SDCs), with its wall time |
| `make ci` | what `.ci/run` runs (on a clean clone of commit a543b46 with an empty HOME it exited 0 after 1,336 s; the floorplan check passed and both of its bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates; a level's own ECO steps are
keyed apart, so that a change in them redoes only their target.

## What is closed and open

Closed in the pass of this release (`runs/layout.rst`, section 41):
- The top's hold at the partitions' input pins (-30.7 ps at FF on 170
  endpoints in S29). STA sessions on S29's layout put the partitions'
  registers about 100 ps after the top registers' mean at both corners
  once routed (83 to 118 ps), with 81 ps or more of setup slack at SS on
  every failing pin. The top's own ECO steps give each partition input
  pin under 20 ps of hold a delay cell beside the pin, chosen from the
  Liberty tables at the pin's load within a setup guard, timed again and
  taken up in size where still short; only the changed nets are routed
  again, and a judge of its own keeps the result only if no figure is
  worse (T10M: hold +6.5 ps at FF in the flow's extraction).
- The top's 4 slew pins (the `bist_mode` port net and two wires between
  repeaters): a buffer halfway along each net.
- Flat timing from the hand-off's files: hold -25.4 ps at FF and -20.9 ps
  at SS in release 1.1, now +2.5 ps and +10.1 ps, from the same delay
  cells.

Open: nothing in `signoff/pending`. Weaknesses that stay: the thinnest
margins are flat hold on a tile reset (+2.5 ps at FF) and the top's hold
(+6.5 ps); the pin ECO's cell tables come from the Liberty at 20 ps of
input slew, and a BUFx4 that they rated at 26.6 ps gained 7.6 ps at a
broadcast pin before each pin was timed again (`runs/layout.rst`,
section 41; a comment in `flow/dbc_top/eco_2_pins.tcl` calls this a miss
of up to 14 ps, where the difference there is 19 ps); the cause of the partitions' clock lag
(about 100 ps after the top registers' mean once routed, 3 to 40 ps in
the tree step's estimates) is met by delay at the pins, not mended in the
tree; the propagation ECO of P13H ran on 7 threads against the level's
setting of 8, so its bit-for-bit repeat from committed files is not
shown.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
