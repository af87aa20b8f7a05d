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

*The assembled top routed (run T11M): the partition row above the south
strip, with each partition's scan pins on the south edge under it.*

## Release 1.3

Release 1.3 is the build of commit f41a779 (`make signoff` from a clean
clone of it, with the machine's build folder, section "Targets and
results"). **The design is not signed off in this release**: the tile and the propagation partition reach SIGNOFF PASS, the top is SIGNOFF OPEN on one slew pin, and flat timing misses hold at FF by 0.5 ps; both misses are listed in `signoff/pending`.

Verdicts of the release run:

- tile, S33 on run P15H (built again from the committed files): SIGNOFF
  PASS, 27 checks (setup +5.7 ps, hold +3.2 ps, static drop 0.524% on VDD
  and 0.543% on VSS).
- propagation partition, S34 on run P13H (built again): SIGNOFF PASS, 27
  checks (setup +7.9 ps, hold +10.6 ps).
- top, S35 on run T11M: SIGNOFF OPEN, 27 checks pass (setup +42.5 ps and hold +6.1 ps at FF, +25.3 ps at SS, in every mode; clocks, levels, crossings, routing, DRC, LVS, static drop 1.087% on VDD and 1.119% on VSS), electrical open on one pin over the slew limit (`wire10137/A`, 0.3256 ns against 0.32 ns at SS), the pending row.
- own checks: scan chains and shift on every level, reset simulation, the hand-off's SDC check, SLVT share (13.8% for the engine), utilization and the case-budget check pass; flat timing from the hand-off's netlists, SPEF and standalone SDCs fails on hold at FF by 0.5 ps (`scan_in[1]` into `u_tile_west_far`, func and bist; setup +15.3 ps, hold +9.6 ps at SS; `runs/flat_timing_t11m.txt`).
- `make signoff`: 8,467 s, status 1 (`runs/makesignoff_t11m.txt`).

Changes against release 1.2, each with a check that fails on release
1.2 and passes on this release:

- A frame's or BIST run's result reported in the last core cycles before
  a core reset now reaches the registers. The status transfer's flags and
  request are cleared only when both resets are asserted together (the
  synchronized fabric reset enters the core domain through a new two-flop
  synchronizer), so a core reset alone no longer cuts a request. Bench
  checks in `+test=reset_core` (a core reset 0.28 to 1.68 ns after the
  last label), `+test=bist` (a core reset just after `bist_done` rises)
  and `+test=reset_both` (no event after both resets).
- A write of `CONTROL.APPLY` during a pending apply is held for at most 16
  wait states; while the core is held in reset the write then completes
  and its apply is queued behind the pending one (release 1.2 held the bus
  for the whole core reset, 162 wait states in the bench). Bench check in
  `+test=apply`, and every run fails on a transfer of more than 16 wait
  states.
- `bist_mode` is timed as a core-clock input with its 500 ps budget in
  every mode (release 1.2 held it by case analysis, so the budget timed
  nothing). Check: `make case-budget`, which fails on release 1.2's
  constraints. The bench's checks of the `bist_mode` edges pass on both
  releases, since the RTL did not change there.

The interface specification and the specification state the new
behaviour and its bounds. The partitions are unchanged; they were built
again from the committed files, each stage with the figures of P15H and
P13H. The top (run T11) was laid out again from synthesis; the flow's ECO
was rejected by its judge for setup, and the top's own pin ECO (T11M:
402 delay cells at partition input pins, 7 halfway buffers on slew nets)
was kept (`runs/layout.rst`, section 43). `make gatesim-bist` passed on
the final netlists of P15H, P13H and T11M (641 s;
`runs/gatesim_bist_t11m.txt`). `make handoff` was not run for this
release. Release 1.2 (commit c7bba34, records d057187) had every level
signed off on the earlier RTL; release 1.1 (commit 8c33816) and release
1.0 (commit 7173d97) were not signed off.

## Targets and results

Figures come from one `make signoff` on a clean clone of commit f41a779
with the machine's build folder (started 2026-12-27 12:47 UTC, 8,467 s, status 1),
whose `signoff run --record` runs are S33 (tile, run P15H), S34
(propagation, run P13H) and S35 (top, run T11M), and from the runs named
in the table. Verdict lines: `runs/makesignoff_t11m.txt`; full reports:
`runs/signoff/`. Earlier sign-offs are kept there under their names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile +5.7 ps; propagation +7.9 ps (every frontier output passes); top +42.5 ps in every mode | S33, S34, S35 |
| Hold | no violation | tile +3.2 ps; propagation +10.6 ps; top +6.1 ps at FF, +25.3 ps at SS (T11 before its pin ECO: -22.9 ps at FF at the partitions' input pins) | S33, S34, S35 |
| Flat timing | setup and hold met across levels | FAIL on hold at FF: -0.5 ps (`scan_in[1]` into `u_tile_west_far`, pending); setup +15.3 ps at SS; hold +9.6 ps at SS | `runs/flat_timing_t11m.txt` (`make signoff`) |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload`, S33 |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload`, S33 |
| BIST run | within 16,000 core cycles | 10,283 cycles, 41 macros, at most 11 active, on RTL and on the final netlists of this release (P15H, P13H, T11M) | bench `+test=bist`; `make gatesim-bist` (`runs/gatesim_bist_t11m.txt`, 641 s) |
| Coverage | 90% of lines and branches | passes at every level | S33, S34, S35 |
| Mutants | 26 of 30 and 14 of 20 | passes at every level | S33, S34, S35 |
| Scan chains | at most 1,200 flops, shift through every chain | chains and shift pass on every level's final netlist | `make signoff` |
| Static IR drop | 1% in a partition, 2% at the top | tile VDD 0.524%, VSS 0.543%; propagation VDD 0.249%, VSS 0.290%; top VDD 1.087%, VSS 1.119% | S33, S34, S35 |
| DRC and LVS | no error beyond a stock block's | pass at every level (DRC, LVS and routing) | S33, S34, S35 |
| Clock slew | 60 ps at TT | pass at every level (top 35.1 ps) | S33, S34, S35 |
| Slew | 0.32 ns at SS | partitions pass; top: 1 pin over, `wire10137/A` 0.3256 ns (pending) | S33, S34, S35 |
| SLVT share | at most 32% of cells | tile 14.2%, propagation 12.5%, top 13.4%, engine 13.8% | `make signoff` |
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
| `make ci` | what `.ci/run` runs (on a clean clone of commit 1c54b77 with an empty HOME it exited 0 after 1,441 s; the case-budget and floorplan checks passed and their bad inputs failed as required) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates; a level's own ECO steps are
keyed apart, so that a change in them redoes only their target.

## What is closed and open

Closed in the pass of this release (`runs/layout.rst`, section 43):
- A result reported in the last core cycles before a core reset was lost
  (frames with the reset port falling 1 or 2 cycles after the last label,
  BIST runs at some clock phases); the status transfer now goes on
  through a core reset.
- A held `CONTROL.APPLY` during a core reset held the bus for the whole
  reset; every transfer now ends within 16 wait states.
- `bist_mode` was untimed in every mode; it is timed with its 500 ps
  budget in func, bist and shift, and meets it (S35, slack).

Open (`signoff/pending`): the top has one pin over the 0.32 ns slew limit
at SS, `wire10137/A` at 0.3256 ns in S35 (the input of a repeater about
172 um from its driver, a BUFx16f). It was under the limit in the pin
ECO's base, which had seven others; the ECO buffered those seven, and its
judge, which compares the number of slew pins and not their names, kept
the result with one. No run mended it in this release.

Open (`signoff/pending`): flat timing from the hand-off's files misses
hold at FF by 0.5 ps on `scan_in[1]` into
`u_tile_west_far/u_chain/row_out_data[3]` in the func and bist modes
(release 1.2: +2.5 ps on a tile reset), where the top's own sign-off
reads +6.1 ps at its worst endpoint. The gap between the two was not
traced, and no run mended the miss in this release.

Weaknesses that stay: the thinnest margins are the top's hold (+6.1 ps at FF
in S35) and flat hold at FF; the pin ECO's cell tables come from the Liberty at
20 ps of input slew and miss by up to 19 ps before each pin is timed
again; the partitions' clock lag behind the top registers' mean once
routed is met by delay at the partition pins, not mended in the tree;
the partitions were rebuilt with the figures of P15H and P13H, but their
earlier databases were gone, so no bit-for-bit comparison was made;
`make handoff` was not run for this release.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
