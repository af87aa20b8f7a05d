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

*The top routed (run T8): the partition row above the south strip, with
each partition's scan pins on the south edge under it.*

The design is **not signed off**, and no release has been made. In this
pass both partitions and the top were laid out again, `make signoff` ran on
a fresh clone of commit a0ac98d with the machine's build folder (2,681 s,
status 1; `runs/makesignoff_t8.txt`), and the top, whose report step had
crashed there, was signed off by `signoff run` directly (S22). Records are
in `runs/layout.rst` (sections 26 to 29), `runs/runs.rst`,
`runs/signoff/` and `signoff/pending`.

- tile, S20 on run P15E (`make signoff`): SIGNOFF OPEN, 25 checks pass;
  setup +5.7 ps and hold +5.8 ps, routing 0 markers and LVS clean (an M5
  keep-out along each SRAM's pin edge, section 28). Open: 1 slew pin
  (0.3335 ns at the input buffer of `chain_in_data[254]`, 135 um of port
  wire from the east edge) and static drop 1.032% on VDD in the top row.
- propagation partition, S21 on run P13E (`make signoff`): SIGNOFF OPEN,
  26 checks pass. Open: output setup -7.4 ps on 5 of 1,066 frontier
  outputs, behind 38.8 um of port wire between the output buffer and the
  pin.
- top, S22 on run T8: SIGNOFF FAIL, 25 checks pass (setup in every mode,
  clock slew, DRC, LVS, routing and IR among them); open: hold -33.7 ps at
  FF on 155 endpoints, 45 slew pins, and the partitions' open levels; its
  clocks verdict failed only on the clock-slew pending row, removed during
  the run since nothing fails under it. Its ECO mended hold
  (-24.4 to +4.0 ps in its judge's extraction) but its router stopped at
  198 markers, so the routed database stands (section 29).
- flat timing from the hand-off's netlists, SPEF and standalone SDCs
  (`make signoff`): FAIL, setup -52.2 ps at SS (`scan_in[5]` into the west
  far tile) and hold -45.7 ps at FF (scan inputs and broadcast data into
  the tiles); `runs/flat_timing_t8.txt`.

The routed-database ECO is judged on extracted parasitics and router
markers and kept only if no figure is worse: kept on the tile (P15E) and
the propagation partition (P13E), rejected on the top (T8E, 198 markers).
The hand-off views were last built in full on the outputs of P12 and T6
(`runs/handoff.rst`); `make signoff` rebuilt their SDC, netlists and SPEF
for flat timing. The RTL is frozen (Donnerpass-DBC specification, section
13.1).

## Targets and results

Figures come from the runs in `runs/runs.rst`, `runs/layout.rst`,
`runs/own_checks.rst`, `runs/scan.rst` and `runs/signoff/`. S20 (tile, run
P15E) and S21 (propagation, run P13E) are the `signoff run --record` runs of
`make signoff` on a fresh clone of commit a0ac98d; S22 (top, run T8) is a
`signoff run --record` on the same outputs after the report step's fix.
Earlier runs are kept in `runs/signoff/` under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation -7.4 ps on 5 frontier outputs, register paths pass; top passes in every mode | S20, S21, S22 |
| Hold | no violation | tile +5.8 ps; propagation +10.5 ps; top -33.7 ps at FF on 155 of 11,746 endpoints (scan inputs into the partitions' scan_in pins, worst scan_in[24] into the east far tile) | S20, S21, S22 |
| Flat timing | setup and hold met across levels | FAIL: setup -52.2 ps at SS (scan_in[5] into the west far tile's frame_count[9]), hold -45.7 ps at FF (scan inputs and broadcast data into the tiles) | `runs/flat_timing_t8.txt` (`make signoff`) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S20 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S20 |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail, on RTL; on final netlists last on S7's (`make gatesim-bist`, not rerun on P15E, P13E and T8) | bench `+test=bist` |
| Coverage | 90% of lines and branches | passes at every level | S20, S21, S22 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S20, S21 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist | `make signoff` (`runs/makesignoff_t8.txt`) |
| Static IR drop | 1% in a partition, 2% at the top | tile 1.032% VDD (miss), VSS passes; propagation and top pass | S20, S21, S22 |
| DRC and LVS | no error beyond a stock block's | tile and propagation pass both; top passes DRC, LVS and routing | S20, S21, S22 |
| Clock slew | 60 ps at TT | passes at every level (the top's split leaves) | S20, S21, S22 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.4%, top 14.4%, engine 13.9% | `make signoff` |
| Outlines | tiles 1.3:1 at 54% within 33,500 um2, propagation 1:2 at 46% within 15,900 um2 | tile 0.536 utilization, propagation 0.470, top 0.691; channels 10.34 to 10.37 um | `make signoff` |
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
| `make ci` | what `.ci/run` runs (on a clean clone of commit 0b307f4 with an empty HOME it exited 0 after 1,942 s; both floorplan bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in this pass:
- Tile routing and LVS: an M5 keep-out 0.6 um inside each SRAM's pin edge
  keeps the router's M5 wires out of the macros beside their pins; P15
  routed to 0 markers in 7 passes (P14: 8 after 12), and S20 passes
  routing and LVS.
- Tile slack and slews: the ECO with buffer-only hold repair, judged also
  on router markers, took P15 from -8.6 ps, +1.9 ps and 68 slew pins to
  +4.7 ps, +5.8 ps and 1 (S20: setup +5.7 ps, hold +5.8 ps).
- Top clock slew (split leaves) and the flow's repair of scan-input hold at
  global route (+15.0 ps in T8, with the top's scan ports timed at the
  shift period in the flow, `flow/dbc_top/flow.sdc`).
- The stage stamps: the ECO is redone when its scripts change, and a
  partition's GDS stream, redone at every make, no longer changes the
  top's stamp.

Open (each with its figure in `signoff/pending`):
- Tile: 1 slew pin on a 135 um input port wire, and 1.032% static drop.
- Propagation: output setup -7.4 ps on 5 frontier outputs.
- Top: hold at FF on scan inputs into the partitions after routing, slew
  pins, and the ECO's router markers (T8E).
- Flat timing; the BIST run on the new final netlists; the hand-off folder
  in full on the new outputs; release 1.0.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
