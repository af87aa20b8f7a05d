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
was built from the same clone, from the best routed databases: tile P15E,
propagation partition P13F and top T9 (`runs/handoff.rst`).

RELEASE_STATUS

## Targets and results

RESULTS_TABLE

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
| `make ci` | what `.ci/run` runs (on a clean clone of commit 0b307f4 with an empty HOME it exited 0 after 1,942 s; both floorplan bad inputs failed as required) |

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
