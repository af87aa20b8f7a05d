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

The design is **not signed off**. In the second pass the ECO was rebuilt to
repair on extracted parasitics, the top's core-clock trunk was balanced to
the partitions' insertion delay, and the propagation partition (run P10)
and the tile (run P9) were laid out again from their floorplans. Full
sign-off runs: propagation partition S4 on P10 after its ECO (SIGNOFF FAIL
on scan-enable slew; setup -115.3 ps and mutants open; 24 checks pass) and
tile S5 on P9 before its ECO (SIGNOFF FAIL on structure, IR and two LVS
shorts from router markers; slack -564.5 ps, slew, routing and clock slew
open; 20 checks pass), both in `runs/signoff/`. The tile's ECO stopped on a
pin without access point and has not landed. The top was routed to GDS
with 0 router violations on the tile's P9 views (flow report: setup -1,038
ps with the flow's own constraints, which leave scan_en free); its sign-off
has not been run on this database. The RTL is frozen (Donnerpass-DBC
specification, section 13.1). The tables below still carry first-pass
figures where no second-pass run replaced them.

## Targets and results

Figures come from the runs in `runs/runs.rst` and `runs/layout.rst`. S1 is
`signoff run signoff/dbc_propagation.toml --record`; S2 (top) and S3 (tile)
are runs of the layout and timing checks alone (`runs/signoff/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | propagation -132.1 ps on 22 endpoints (sign-off); tile -580.0 ps on 813 endpoints before its ECO; top +15.7 ps routed, -49.3 ps on 2 endpoints after its ECO (partial sign-off on the partitions' views) | S1, S3, T2, S2 |
| Hold at FF | no violation | propagation +4.9 ps (sign-off); tile -105.9 ps before its ECO; top -63.7 ps routed, -48.5 ps on 17 endpoints after its ECO (partial sign-off) | S1, S3, T2, S2 |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload` |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload` |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail | bench `+test=bist` |
| Bench time | all runs within 40 s | 13 to 14 s of CPU side by side (`runs/mutants.rst`) | bench |
| Coverage | 90% of lines and branches | tile 99.5/99.2%, propagation 99.4/99.3%, top 99.3/98.0% | `runs/mutants.rst` |
| Mutants | 26 of 30 and 14 of 20 | tile 26/30, 18/20; propagation 23/30 (open); top 26/30, 16/20 | `runs/mutants.rst` |
| Scan chains | at most 1,200 flops | tile 8 x 830 to 834, propagation 8 x 856 to 858, top 3 x 834 to 835 (core) and 302 (fabric) | stitch logs, `runs/scan.rst` |
| Static IR drop | 1% in a partition | propagation passes (sign-off ir) | S1 |
| DRC and LVS | no error beyond a stock block's | propagation passes both; tile passes both with 4 router markers left; the top passes the router's check, with no GDS for DRC and LVS | S1, S3, S2 |
| SLVT share | at most 32% of cells | propagation 12.4%, top 17.0% (final databases, taps and fill left out) | `runs/own_checks.rst` |
| Outlines | tiles 1.3:1 at 54%, propagation 1:2 at 46% | tile 1.58:1 at 52% (miss, listed in `signoff/pending`), propagation 0.45 | `runs/own_checks.rst` |
| Flat timing | setup and hold met across levels | not run on the sign-off outputs; on the routed top and propagation with the tile after its tree: setup -528.1 ps, hold -116.9 ps | `runs/own_checks.rst` |
| Placed cells | about 118,000 | not recounted in this pass; 230,280 at the trial placement | `runs/sizing.rst` |

Core areas: tile 229.0 x 144.7 um (33,135 um2, run P7), propagation 86.4 x 172.8 um
(14,930 um2, die 16,068 um2), top core 1,086.0 x 226.8 um (die 1,090.4 x
231.1 um).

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
| `make signoff` | every level from a clean checkout to GDS, the ECOs, `signoff run` on each level and the own checks, with its wall time |
| `make ci` | what `.ci/run` runs (22 minutes on a clean clone in this pass) |

Flow stages are redone when the content of their inputs changes
(`scripts/stage_stamp.py`), not their dates.

## What is closed and open

Closed in this pass:
- Scan chains stitched by placement in each partition and clock domain, with
  their description, shift simulation and four-state reset simulation as
  project scripts.
- Clock trees with gated branches balanced to the free registers, and
  partition views that carry their insertion delay for the top's tree.
- Routing and GDS of the propagation partition, and its full sign-off.
- Coverage in CI; mutants of the tile and the top pass.

Open:
- The propagation partition misses setup by 132.1 ps on 22 endpoints after
  its ECO, and its mutants stay at 23 of 30 (`signoff/pending`).
- The tile's outline (1.58:1 at 52%) misses the specification's 1.3:1 at
  54%. It was widened to relieve the slice channels once the row memory
  joined the slice row; a floorplan at the specified outline that routes is
  still to be found.
- The tile's ECO has not run (setup -580 ps, 1,047 slew misses, 4 router
  markers). The tile and the top have no full sign-off run, and the top has
  no GDS yet.
- The top's tree does not balance the partitions' insertion delay: their
  registers are clocked 138 to 246 ps after the top's (`runs/layout.rst`).
- Flat timing and the top's scan shift have not run on routed databases.
- The `make signoff` wall time has not been measured.
- RTL freeze is not declared: the flat timing and the tile's and top's
  sign-off may still call for RTL changes.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
