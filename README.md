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

*The tile routed (run P15E) at 1.3:1 within its 33,500 um2 die area goal:
eight slice SRAMs in four back-to-back pairs along the north edge, the row
memory (half height) at the west end with its pins toward the west edge,
and the chain, lanes and broadcast logic below the row.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The assembled top routed (run T9): the partition row above the south
strip, with each partition's scan pins on the south edge under it.*

## Release 1.0

Release 1.0 is the build of commit 7173d97 (`make signoff` from a clean
clone of it, with the machine's build folder, section "Targets and
results"), recorded by the commit that carries this README and tagged
`v1.0`. **The design is not signed off**: no level reached SIGNOFF PASS in
that run, and the open items are listed below and in `signoff/pending`.
The hand-off folder (`make handoff`: merged GDS, partition LEF and
Liberty, BIST macro map, scan chain description, level netlists and SPEF,
standalone SDC per level and mode, flat timing from exactly those files)
was built by `make handoff` on a fresh clone of commit af85912, which
differs from 7173d97 only in the hand-off's layout check (622 s, every
hand-off check passes, flat timing fails), from the same build folder and
the best routed databases: tile P15E, propagation partition P13F and top
T9 (`runs/handoff.rst`).

Verdicts of the release run:

- tile, S23 on run P15E: SIGNOFF OPEN, 25 checks pass (setup +5.7 ps,
  hold +5.8 ps, routing, DRC and LVS among them); open: static drop 1.032%
  on VDD at two core-clock buffers in the top row, and 1 slew pin
  (0.3335 ns, a 135 um input port wire).
- propagation partition, S24 on run P13F: SIGNOFF OPEN, 26 checks pass;
  open: output setup -7.3 ps on 5 of 1,066 frontier outputs.
- top, S25 on run T9: SIGNOFF FAIL, 24 checks pass (setup in every mode, DRC, LVS, routing and IR among them); failed: clocks, for which that commit had no pending row; open: hold -30.5 ps at FF on 80
  endpoints, 45 slew pins, clock slew 63.0 ps at TT on 5 clock pins, and
  the partitions' open verdicts (levels).
- own checks: scan chains and shift on every level, reset simulation, SLVT share and utilization pass (`make signoff`); flat timing fails: setup -10.4 ps at SS, hold -30.9 ps at FF (`make handoff` on a clean clone of af85912, since the hand-off check in 7173d97 compared databases that the sign-off rewrites and stopped flat timing there).

## Targets and results

Figures come from one `make signoff` on a clean clone of commit 7173d97
with the machine's build folder (started 2026-12-26 04:17 UTC, 4,175 s,
status 1), whose `signoff run --record` runs are S23 (tile, run P15E), S24
(propagation, run P13F) and S25 (top, run T9), and from the runs named in
the table. Verdict lines: `runs/makesignoff_t9.txt`; full reports:
`runs/signoff/`. Earlier sign-offs are kept there under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation -7.3 ps on 5 of 1,066 frontier outputs, register paths pass; top passes in every mode | S23, S24, S25 |
| Hold | no violation | tile +5.8 ps; propagation +10.6 ps; top -30.5 ps at FF on 80 of 11,746 endpoints (scan inputs into the partitions, worst scan_in[24] into the east far tile) | S23, S24, S25 |
| Flat timing | setup and hold met across levels | FAIL: setup -10.4 ps at SS in func and bist (scan_in[7] into the west far tile's u_chain/far_data[438]), hold -30.9 ps at FF (scan_in[24] into the east far tile, as the top's own S25 reads it at -30.5 ps; broadcast configuration into the west far tile -23.2 ps) | `runs/flat_timing_t9.txt` (`make handoff` on a clean clone of af85912) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S23 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S23 |
| BIST run | within 16,000 core cycles | 10,283 cycles, 41 macros, at most 11 active, on RTL and on the final netlists of this release | bench `+test=bist`; `make gatesim-bist` (`runs/gatesim_bist_t9.txt`) |
| Coverage | 90% of lines and branches | passes at every level | S23, S24, S25 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S23, S24, S25 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist; tile 8 chains of 830 to 834 flops, propagation 8 of 856 to 858, top 44 of 302 to 858 | `make signoff` |
| Static IR drop | 1% in a partition, 2% at the top | tile VDD 1.032% (miss), VSS 0.543%; propagation 0.290%; top 0.619% | S23, S24, S25 |
| DRC and LVS | no error beyond a stock block's | pass at every level (DRC, LVS and routing) | S23, S24, S25 |
| Clock slew | 60 ps at TT | tile and propagation pass; top 63.0 ps on 5 of 2,810 clock pins (miss) | S23, S24, S25 |
| Slew | 0.32 ns at SS | tile 1 pin (0.3335 ns); propagation passes; top 45 pins (worst 0.493 ns) | S23, S24, S25 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.5%, top 14.4%, engine 13.9% | `make signoff` |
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
| `make final-LEVEL`, `make eco-LEVEL` | a level through routing, fill and GDS, then the scripted ECO on the routed database |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views, each corner in a session of its own |
| `make clock-report` | clock arrival at the top's partition pins plus their insertion delay |
| `make checks-sim`, `make flat-timing`, `make slvt-share`, `make utilization` | the project's own checks (scan chains and shift, reset simulation, flat timing, targets), each with a `-bad` target |
| `make handoff` | the delivery folder: merged GDS and its hierarchy check, partition LEF and Liberty with their pin check, BIST macro map checked against the interface specification, scan chain description, level netlists and SPEF, a standalone SDC per level and mode written by the timer, and flat timing from exactly those files; `make handoff-bad` shows each check failing on a bad input |
| `make gatesim-bist` | the testbench's BIST run on the final netlists of all levels bound together (Verilator, no cell delays) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks (flat timing from the hand-off's netlists, SPEF and standalone SDCs), with its wall time |
| `make ci` | what `.ci/run` runs (on a clean clone of commit 1e3472b with an empty HOME it exited 0 after 1,361 s; both floorplan bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in the pass of this release:
- The top's ECO router markers: an ECO that drops every wire after its
  edits and routes the top again ended with no marker (T9E; T8E stood at
  198), and its hold repair on extracted parasitics held through the new
  routes (-38.5 to -1.4 ps). It was still rejected, for slew pins (117
  against 45), so the routed T9 stands (`runs/layout.rst`, section 34).
- The cause of the top's hold loss after routing: the port budgets count
  from the port registers' clock, whose long branch the global-route
  estimates made 44 ps slower than the extracted wires (section 32).
- The hand-off check that each level's sign-off layout is its final
  database: the flat timing of the previous `make signoff` had read an
  older top without a word (section 31).
- The gate-level BIST run on the final netlists of this release (T9, P15E,
  P13F): PASS, 10,283 cycles, 41 macros, at most 11 active
  (`runs/gatesim_bist_t9.txt`).

Open (each with its figure in `signoff/pending`):
- Tile: 1 slew pin on a 135 um input port wire, and 1.032% static drop at
  two core-clock buffers abutting at the dead end of the top rail beside a
  slice macro.
- Propagation: output setup on frontier outputs behind a port buffer that
  the repairs left at BUFx4; a trial with a BUFx12f there passes every
  output (section 33, P13x) and is the next step.
- Top: hold at FF after routing (scan inputs and broadcast data into the
  partitions) and slew pins on strip-to-channel nets that the global
  router puts on M2 and M3; the ECO mends hold but is kept out by those
  slews until the long nets are routed on the upper layers (section 34).
- Flat timing, from the hand-off's files.
- The top's levels check, which follows the partitions' verdicts.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
