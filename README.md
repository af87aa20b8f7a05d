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

*The tile routed (run P12) at 1.3:1 within its 33,500 um2 die area goal:
eight slice SRAMs in four back-to-back pairs along the north edge, the row
memory (half height) at the west end with its pins toward the west edge,
and the chain, lanes and broadcast logic below the row.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The top routed (run T6): the partition row above the south strip, with
each partition's scan pins on the south edge under it.*

The design is **not signed off**, and no release has been made. This pass
laid out both partitions again (P12) and the top on their views (T6), all
from one `make signoff` on a fresh clone of commit e2af937 that reused the
build cache's stages whose inputs had not changed; the partitions were then
signed off again with `--record` (S12, S13). Records are in `runs/layout.rst`
(sections 17 to 21), `runs/runs.rst`, `runs/handoff.rst`, `runs/signoff/` and
`signoff/pending`.

- tile, S12 on run P12: SIGNOFF OPEN, 23 checks pass. Static IR went from
  2.33% to 1.16% on VDD (VSS passes) once the grid reached the last rail
  under the slice row, and every scan input has its port buffer. Open:
  setup -6.7 ps on 5 row-chain input paths, hold -8.0 ps at FF on 18
  frontier-valid paths, 92 slew pins on long input port nets, 7 router
  markers at the pin edges of the mirrored slices 2 and 6 (1 LVS short),
  and 1.16% of drop in the top row.
- propagation partition, S13 on run P12E: SIGNOFF OPEN, 26 checks pass
  (LVS, DRC, IR, hold, port buffers, bench, gate-level simulation,
  equivalence and mutants among them). Open: setup -3.2 ps on 2 register
  paths and -3.1 ps on 2 frontier outputs, 10 slew pins.
- top, T6 on the P12 views, sign-off S14 (inside `make signoff`): 23
  checks pass, setup at every mode and corner, DRC, LVS (the 12 shorts of S11 are gone with the
  blocked band end strips), IR (1.12% VDD, 1.11% VSS against 2%), routing,
  port buffers and port skew among them. Its verdict is FAIL only on a
  pending row that no longer failed (LVS, since removed) and on `record`,
  since that run did not record its moved figures. Open: hold -37.9 ps at
  FF on 128 scan-input paths into the partitions, 39 slew pins (from 177)
  and clock slew 84.2 ps on 14 pins. The flow's hold repair spent itself on
  scan-enable pins that its own constraints timed from the clock's source
  (`runs/layout.rst`, section 19); the constraints are corrected for the
  next build.
- own checks on P12 and T6: utilization passes (propagation aspect 0.492
  now inside 0.50 +/- 2%), SLVT share passes (engine 14.1% of 236,084
  cells), scan shift passes on every chain of all three levels and the
  reset simulation on RTL and netlists; flat timing fails by -87.3 ps setup at
  SS and -42.1 ps / -39.3 ps hold at SS / FF (`runs/flat_timing_p12.txt`).

The routed-database ECO was rejected by its judge on the tile (setup
-10.0 to -235.2 ps) and on the top (+36.3 to -401.4 ps, with 129 slew and
60 capacitance violations) after routing cleanly, and kept on the
propagation partition (-38.6 to -3.8 ps); its loss on the first two is not
yet explained (the judge now keeps a rejected database and its worst
paths). The hand-off views of GDS, abstracts, BIST map, scan chains,
netlists, SPEF and SDC were built from these outputs and their checks pass
(`runs/handoff.rst`). The RTL is frozen (Donnerpass-DBC specification, section
13.1).

## Targets and results

Figures come from the runs in `runs/runs.rst`, `runs/layout.rst`,
`runs/own_checks.rst`, `runs/scan.rst` and `runs/signoff/`. S12 (tile, run
P12) and S13 (propagation, run P12E) are `signoff run --record` runs of this
pass, S14 the top's. Earlier runs are kept in `runs/signoff/` under
their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile -6.7 ps on 5 endpoints (row chain inputs); propagation -3.2 ps on 2 endpoints and -3.1 ps on 2 frontier outputs; top passes | S12, S13, S14 |
| Hold | no violation | tile -8.0 ps at FF on 18 endpoints; propagation passes; top -37.9 ps at FF on 128 scan-input paths into the partitions | S12, S13, S14 |
| Flat timing | setup and hold met across levels | setup -87.3 ps at SS (top input s_axis_tdata[20]; scan inputs into the propagation partition -82.0 ps), hold -42.1 ps at SS and -39.3 ps at FF (broadcast into the tiles); shift setup +11.1 ps | `runs/flat_timing_p12.txt` |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S12 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S12 |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail, on RTL and on the S7 final netlists of all levels (`make gatesim-bist`) | bench `+test=bist` |
| Coverage | 90% of lines and branches | passes at every level | S12, S13 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S12, S13 |
| Scan chains | at most 1,200 flops, shift through every chain | tile 8 x 830 to 834, propagation 8 x 856 to 858, top 3 x 834 to 835 and 302; shift passes on every chain of P12 and T6 | `runs/scan.rst` |
| Static IR drop | 1% in a partition, 2% at the top | tile 1.16% VDD (miss), VSS passes; propagation passes; top 1.12% VDD, 1.11% VSS (pass) | S12, S13, S14 |
| DRC and LVS | no error beyond a stock block's | propagation passes both; tile passes DRC, 7 router markers and 1 LVS short; top passes both | S12, S13, S14 |
| SLVT share | at most 32% of cells | tile 14.4%, propagation 12.6%, top 15.7%, engine 14.1% of 236,084 cells | `runs/slvt_share_p12.txt` |
| Outlines | tiles 1.3:1 at 54% within 33,500 um2, propagation 1:2 at 46% within 15,900 um2 | tile 1.317 at 53.6%, 33,421 um2; propagation 0.492 at 47.0%, 15,839 um2; channels 10.34 to 10.37 um | `runs/utilization_p12.txt` |
| Placed cells | about 118,000 | 236,084 cells with a function in all instances (P12, T6); the specification gives the reason (section 5.1) | `runs/slvt_share_p12.txt` |

Die areas: tile 209.088 x 159.84 um (33,421 um2), propagation 89.424 x
177.12 um (15,839 um2), top 992.30 x 231.12 um (229,341 um2).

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
| `make ci` | what `.ci/run` runs (exit 0 in 25 min 12 s on a clean clone of this pass with an empty HOME) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in this pass:
- Scan inputs of every level get a port buffer when the chains are
  stitched, and the tree hook no longer keeps repair off input port nets.
  The partitions' scan-input hold (S9 -65.7 ps, S10 -77.8 ps) and their
  missing port buffers are gone (S12, S13).
- The tile's grid reaches the last rail under the slice row (static drop
  2.33% to 1.16%, VSS now passes).
- The propagation outline meets its aspect (0.492) within the die area
  goal; utilization passes on every level.
- The top routes on views whose band end strips are blocked; its LVS, DRC,
  IR and setup pass (S14).
- `make signoff` builds the partitions side by side with their sign-offs
  running beside the top's layout, runs every check whatever another's
  verdict, and records each sign-off's figures.

Open (each with its figure in `signoff/pending`):
- Tile: setup -6.7 ps and hold -8.0 ps on port paths, 92 slew pins on long
  input port nets whose buffers the placer put beside their loads, 7 router
  markers at the pin edges of the mirrored slices 2 and 6 (1 LVS short), and
  1.16% static drop in the top row.
- Propagation: setup -3.2 ps on 2 endpoints and -3.1 ps on 2 frontier
  outputs, 10 slew pins.
- Top: scan-input hold -37.9 ps at FF, 39 slew pins, clock slew on 14 pins.
- The routed-database ECO extracts far worse than it estimates on the tile
  and the top, and its judge rejects it; the cause is not found.
- Flat timing (below the levels' own budgets on the scan-input and broadcast
  paths).
- `make signoff` of this pass ran from a fresh clone with the build cache,
  so the partitions' layout came from the stages built just before it. It
  took 12,647 s and ended with status 1 (no level at SIGNOFF PASS, flat
  timing failing; `runs/layout.rst`, section 20). `make handoff` ran on these outputs except its flat timing
  step, and no release has been made.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
