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

*The assembled top routed (run T11N): the partition row above the south
strip, with each partition's scan pins on the south edge under it.*

## Release 1.4

Release 1.4 is the build of commit 658ffc6 (`make signoff` from a clean
clone of it, with the machine's build folder, section "Targets and
results"). Every level reaches SIGNOFF PASS and every own check passes,
flat timing among them; `signoff/pending` is empty.

Verdicts of the release run:

- tile, S36 on run P15H: SIGNOFF PASS, 27 checks (setup +5.7 ps, hold
  +3.2 ps, static drop 0.524% on VDD and 0.543% on VSS).
- propagation partition, S37 on run P13H: SIGNOFF PASS, 27 checks (setup
  +7.9 ps, hold +10.6 ps).
- top, S38 on run T11N: SIGNOFF PASS, 28 checks (setup +21.1 ps; hold
  +6.0 ps at FF and +25.1 ps at SS in every mode; no pin over the slew
  limit; clocks, levels, crossings, routing, DRC, LVS; static drop 1.087%
  on VDD and 1.271% on VSS).
- own checks: scan chains and shift on every level, reset simulation, the
  hand-off's SDC check, SLVT share (13.8% for the engine), utilization
  and the case-budget check pass; flat timing from the hand-off's
  netlists, SPEF and standalone SDCs passes (setup +4.4 ps at SS, hold
  +3.3 ps at FF, +10.1 ps at SS; `runs/flat_timing_t11n.txt`).
- `make signoff`: 4,778 s, status 0 (`runs/makesignoff_t11n.txt`).
- `make handoff` on the same clone: exit 0 after 612 s, every hand-off
  check passes and flat timing from exactly the delivered files passes
  (`runs/handoff.rst`, `runs/handoff_t11n.txt`).
- `make gatesim-bist` on the final netlists of P15H, P13H and T11N: PASS
  (395 s, `runs/gatesim_bist_t11n.txt`).

Against release 1.3 (commit f41a779) only the top's own ECO steps and
their result changed; the RTL, the partitions and the top's layout up to
routing are those of release 1.3:

- a partition clock pin whose driver stands more than 10 um away gets a
  buffer beside it (`flow/dbc_top/eco_2_clock.tcl`), as the partitions'
  views assume an ideal edge at the pin (the west far tile's pin of T11);
- every net with a pin within 40 ps of the 0.32 ns slew limit gets a
  buffer halfway (`eco_3_pins.tcl`);
- the top's judges compare each pin over the slew or capacitance limit
  with the same pin in their base, and reject a result with a pin new
  over a limit or further over it (`eco_0_flow_judge.tcl`,
  `eco_4_judge.tcl`).

Checks that fail on release 1.3 and pass on this release: the top's
electrical check (S35: one pin over the slew limit; S38: none) and flat
timing from the hand-off's files (release 1.3: hold -0.5 ps at FF; this
release: +3.3 ps). The judges' pin comparison, run on release 1.3's
base and result, names the pin that its count had let through
(`runs/eco_judge_probe_t11m.txt`). The interface specification, section
1.2, bounds a result reported during a fabric reset behind an earlier
one (by the 13th fabric edge). Release 1.3 (commit f41a779, records
1c54b77) had the top open on one slew pin and flat hold missed; release
1.2 (commit c7bba34) had every level signed off on the earlier RTL.

## Targets and results

Figures come from one `make signoff` on a clean clone of commit 658ffc6
with the machine's build folder (started 2026-12-27 18:34 UTC, 4,778 s,
status 0), whose `signoff run --record` runs are S36 (tile, run P15H), S37
(propagation, run P13H) and S38 (top, run T11N), and from the runs named
in the table. Verdict lines: `runs/makesignoff_t11n.txt`; full reports:
`runs/signoff/`. Earlier sign-offs are kept there under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation +7.9 ps (every frontier output passes); top +21.1 ps in every mode | S36, S37, S38 |
| Hold | no violation | tile +3.2 ps; propagation +10.6 ps; top +6.0 ps at FF, +25.1 ps at SS (T11 before the top's own ECO steps: -22.9 ps at FF at the partitions' input pins) | S36, S37, S38 |
| Flat timing | setup and hold met across levels | PASS: setup +4.4 ps at SS (func, bist; `scan_in` into `u_tile_east_near`); hold +3.3 ps at FF (a path inside a tile, as in the tile's own S36), +4.5 ps at FF across a partition boundary, +10.1 ps at SS | `runs/flat_timing_t11n.txt` (`make signoff`) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S36 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S36 |
| BIST run | within 16,000 core cycles | 10,283 cycles, 41 macros, at most 11 active, on RTL and on the final netlists of this release (P15H, P13H, T11N) | bench `+test=bist`; `make gatesim-bist` (`runs/gatesim_bist_t11n.txt`, 395 s) |
| Coverage | 90% of lines and branches | passes at every level | S36, S37, S38 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S36, S37, S38 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist | `make signoff` |
| Static IR drop | 1% in a partition, 2% at the top | tile VDD 0.524%, VSS 0.543%; propagation VDD 0.249%, VSS 0.290%; top VDD 1.087%, VSS 1.271% | S36, S37, S38 |
| DRC and LVS | no error beyond a stock block's | pass at every level (DRC, LVS and routing) | S36, S37, S38 |
| Clock slew | 60 ps at TT | pass at every level (top 35.1 ps) | S36, S37, S38 |
| Slew | 0.32 ns at SS | pass at every level, every mode | S36, S37, S38 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.5%, top 13.3%, engine 13.8% | `make signoff` |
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
| `make final-LEVEL`, `make eco-LEVEL` | a level through routing, fill and GDS, then the scripted ECO on the routed database, and at the top its own ECO steps after it (`flow/dbc_top/eco_N_*.tcl`, procedures in `eco_procs.tcl`: the flow's ECO judged again pin by pin, a buffer beside each partition clock pin that a far repeater drives, buffers halfway on nets within 40 ps of the slew limit, delay cells beside the partitions' input pins, and a judge that compares every pin over a limit with its base) |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views, each corner in a session of its own |
| `make clock-report` | clock arrival at the top's partition pins plus their insertion delay |
| `make checks-sim`, `make flat-timing`, `make slvt-share`, `make utilization`, `make case-budget` | the project's own checks (scan chains and shift, reset simulation, flat timing, targets, no port with an interface budget held by case analysis in the top's modes), each with a `-bad` target |
| `make handoff` | the delivery folder: merged GDS and its hierarchy check, partition LEF and Liberty with their pin check, BIST macro map checked against the interface specification, scan chain description, level netlists and SPEF, a standalone SDC per level and mode written by the timer, and flat timing from exactly those files; `make handoff-bad` shows each check failing on a bad input |
| `make gatesim-bist` | the testbench's BIST run on the final netlists of all levels bound together (Verilator, no cell delays) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks (flat timing from the hand-off's netlists, SPEF and standalone SDCs), with its wall time |
| `make ci` | what `.ci/run` runs (on a clean clone of commit a99d8fd with an empty HOME it exited 0 after 1,444 s; the case-budget and floorplan checks passed and their bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates; a level's own ECO steps are
keyed apart, so that a change in them redoes only their target.

## What is closed and open

Nothing is open in `signoff/pending`. The top's slew pin and flat hold at
FF, both open in release 1.3, are closed by the top's own ECO steps of
this release (`runs/layout.rst`, section 44).

Weaknesses that stay:
- the thinnest margins are flat setup at SS (+4.4 ps on a scan input into
  `u_tile_east_near`, where the top's own S38 reads about 16 ps more; that
  gap was not traced), flat and tile hold at FF (+3.3 and +3.2 ps, a path
  inside the tile) and the top's hold at FF (+6.0 ps);
- the partitions' views are written for an ideal edge at every pin and
  carry no share of the early derate on a partition's own data paths; the
  top meets that with a buffer beside each clock pin and its hold target
  at the partition pins, and flat timing checks the result, but the views
  themselves are unchanged;
- the pin ECO's cell tables come from the Liberty at 20 ps of input slew
  and miss before each pin is timed again; in T11N 23 pins stayed under
  its 20 ps target in its own estimate (all at +8.2 ps or more once
  routed and extracted);
- the partitions' clock lag behind the top registers' mean once routed is
  met by delay at the partition pins, not mended in the tree;
- in T11N the level's steps 3 and 4 (`eco_3_pins.tcl`, `eco_4_judge.tcl`)
  and the final report ran by the same commands as `make` on the results
  of steps 0 to 2 of a first start that stopped in step 3; a whole
  `make eco-dbc_top` from step 0 was not repeated: two tries in a copy of
  the build folder under another path were stopped when the stamp laid
  the top out anew, since the partitions' GDS streamed there holds the
  same structures in another order (`scripts/stage_stamp.py` compares the
  stream's bytes);
- the partitions were rebuilt in release 1.3 with the figures of P15H and
  P13H, but their earlier databases were gone, so no bit-for-bit
  comparison was made.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
