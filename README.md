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

*The tile routed (run P14) at 1.3:1 within its 33,500 um2 die area goal:
eight slice SRAMs in four back-to-back pairs along the north edge, the row
memory (half height) at the west end with its pins toward the west edge,
and the chain, lanes and broadcast logic below the row.*

<img src="runs/dbc_top_route.png" alt="dbc_top routed" width="800">

*The top routed (run T6): the partition row above the south strip, with
each partition's scan pins on the south edge under it.*

The design is **not signed off**, and no release has been made. This pass
read the outputs of the last sign-offs (S12 to S14) for the causes of their
misses, corrected the flow, and laid out both partitions again; the top has
not been laid out on the new views yet. Records are in `runs/layout.rst`
(sections 22 and 23), `runs/runs.rst`, `runs/signoff/` and
`signoff/pending`.

- Causes found and corrected in the flow (`runs/layout.rst`, section 22):
  the partition views counted the constraints' driving cell into their
  arcs and carried no derate, so the top read hold at the tiles' pins
  27.5 ps better than flat timing; flat timing referred the top's port
  budgets to the whole engine's mean clock arrival (setup -87.3 ps on a path
  that the top's sign-off met, +5.4 ps from the timer-written standalone
  SDCs); the repair after the tree used hold delay cells as slew buffers;
  the tree builder left 24 of the top's leaf nets spanning more than 40 um;
  a partition's top row stood 3.1 um from its last M6 pair.
- propagation partition, S16 on run P13E: SIGNOFF OPEN, 26 checks pass
  (electrical now among them: no slew pin left). Open: output setup
  -7.4 ps on 5 of 1,066 frontier outputs, behind a port wire of 38.8 um
  that the repair left between the output buffer and the pin.
- tile, S17 on run P14: SIGNOFF OPEN, 23 checks pass. Open: setup
  -8.5 ps on 8 endpoints, hold -4.8 ps at FF on 33 frontier inputs, 65 slew
  pins (from 92), 8 router markers at the pin edge of the mirrored slice 2
  (2 LVS shorts), static drop 1.035% in the top row (from 1.16%). Moving
  its port buffers to their pins had overfilled M4 beside the chain pins
  (runs P13 to P13c). Its ECO mended the slews but extracted at -101.5 ps,
  since its hold repair put a delay cell on a chain input wire; the ECO's
  hold repair now uses buffers only, and the tile's ECO has not been run
  with it.
- top: its last layout and sign-off are T6 and S14 (hold -37.9 ps at FF on
  scan inputs, 39 slew pins, clock slew 84.2 ps). The corrected scan-enable
  budget, the split clock leaves and the corrected views have not been
  exercised at the top yet.

The routed-database ECO is judged on extracted parasitics and kept only if
no figure is worse: kept on the propagation partition in P13E (-32.7 ps to
-10.1 ps, 30 slew pins to none). The hand-off views (GDS, abstracts, BIST
map, scan chains, netlists, SPEF and SDC) were last built and checked on
the outputs of P12 and T6 (`runs/handoff.rst`). The RTL is frozen
(Donnerpass-DBC specification, section 13.1).

## Targets and results

Figures come from the runs in `runs/runs.rst`, `runs/layout.rst`,
`runs/own_checks.rst`, `runs/scan.rst` and `runs/signoff/`. S17 (tile, run
P14), S14 (top, run T6) and S16 (propagation, run P13E) are the last
`signoff run --record` runs of each level. Earlier runs are kept in
`runs/signoff/` under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile -8.5 ps on 8 endpoints; propagation -7.4 ps on 5 frontier outputs, register paths pass; top passes | S17, S16, S14 |
| Hold | no violation | tile -4.8 ps at FF on 33 frontier inputs; propagation passes (+10.5 ps); top -37.9 ps at FF on 128 scan-input paths into the partitions | S17, S16, S14 |
| Flat timing | setup and hold met across levels | on S12 to S14 from the project's constraints: setup -87.3 ps at SS, hold -42.1 ps at SS and -39.3 ps at FF; from the standalone SDCs (func at SS only): setup +5.4 ps, hold -70.0 ps on scan inputs into the tiles | `runs/flat_timing_p12.txt`, `runs/layout.rst` section 22 |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S12 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S12 |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail, on RTL and on the S7 final netlists of all levels (`make gatesim-bist`) | bench `+test=bist` |
| Coverage | 90% of lines and branches | passes at every level | S17, S16 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S17, S16 |
| Scan chains | at most 1,200 flops, shift through every chain | tile 8 x 830 to 834, propagation 8 x 856 to 858, top 3 x 834 to 835 and 302; shift passes on every chain of P12 and T6 | `runs/scan.rst` |
| Static IR drop | 1% in a partition, 2% at the top | tile 1.035% VDD (miss), VSS passes; propagation passes; top 1.12% VDD, 1.11% VSS (pass) | S17, S16, S14 |
| DRC and LVS | no error beyond a stock block's | propagation passes both; tile passes DRC, 8 router markers and 2 LVS shorts; top passes both | S17, S16, S14 |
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
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks (flat timing from the hand-off's netlists, SPEF and standalone SDCs), with its wall time |
| `make ci` | what `.ci/run` runs (on a clean clone of commit 98896bb with an empty HOME it ran to its end with no failing target in 22 min 59 s; both floorplan bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in this pass:
- Partition views are written without driving cells and with the derate's
  share of the insertion delay on every check arc; `make signoff` times
  the flat engine from the timer-written standalone SDCs, whose budgets
  refer to the same registers as each level's sign-off.
- The hold delay cells serve only the hold repair, after the tree and in
  the ECO; the propagation partition's register paths and slews pass (S16).
- The top's clock leaves are split to 40 um after the tree, and a
  partition gets an M6 pair along its north edge (not yet signed off).

Open (each with its figure in `signoff/pending`):
- Tile: setup -8.5 ps, hold -4.8 ps, 65 slew pins, 8 router markers and 2
  LVS shorts at the pin edge of the mirrored slice 2, 1.035% drop (S17).
  The router's markers come from M5 wires that drop to M4 inside the
  mirrored macros' outline, beside their read-data pins (probe on S12).
- Propagation: output setup -7.4 ps on 5 frontier outputs.
- Top: not laid out on the corrected flow and views; S14's misses stand.
- Flat timing, hand-off on the new outputs, `make signoff` from a clean
  checkout and release 1.0.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
