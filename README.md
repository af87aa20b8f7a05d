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

<img src="runs/dbc_tile_place_small.png" alt="dbc_tile placed" width="360">

*The distance tile placed (run P2): eight slice SRAMs in mirrored pairs on the
north edge, the row memory on the south edge, the M6 reservation band shaded.*

The design is **not signed off**. All three levels are placed (the top with
the partitions' abstracts); clock trees, scan stitching, routing, GDS and the
full sign-off have not been run.

<img src="runs/dbc_top_place.png" alt="dbc_top placed" width="600">

*The top placed (run T1): west tiles, propagation partition and east tiles in
one row over the south strip with the four detection-list SRAMs.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz | tile WNS +30.4 ps, propagation +31.3 ps, top +70.1 ps (placed, ideal clocks) | P2, P4, T1 in `runs/runs.rst` |
| Fabric clock | 400 MHz | top WNS +70.1 ps over both clocks (placed, ideal clocks) | T1 |
| Matrix throughput | matrix cycles x lanes at most 266,240 | 131,090 x 2 = 262,180 | bench `+test=workload` |
| Full frame at the ports | recorded | 137,760 core cycles | bench `+test=workload` |
| BIST run | within 16,000 core cycles | 10,283 cycles, no fail | bench `+test=bist` |
| Placed cells | about 118,000 | tile 38,764, propagation 48,010, top 27,214 (13,227 taps); total 230,280 with four tiles | `runs/sizing.rst` |
| SLVT share | at most 32% | tile 15.1%, propagation 13.0%, top 10.2% | P2, P4, T1 |
| Utilization | tile 54%, propagation 46% | 53.3%, 45.8% | P2, P4 |
| Scan chains | at most 1,200 flops | flops swapped to scan flops, chains not yet stitched | |
| Static IR drop | 3% per rail | not run | |
| Hold at FF | no violation | tile -0.0 ps, propagation +0.0 ps, top +2.2 ps (before the tree) | P2, P4, T1 |

Placed core areas: tile 202.6 x 157.7 um (31,947 um2), propagation
86.4 x 172.8 um (14,930 um2), top core 980.6 x 226.8 um (222,409 um2).

## Required tools

The sign-off of this project is the installed `signoff` command; only its
SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator
and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,mutants` on every level |
| `make early` | constraints of every level by `signoff run --early` |
| `make check-floorplan-gpl` | tile global placement, floorplan and scan check, and the check's own failure on two bad inputs |
| `make place-dbc_tile`, `make report-dbc_tile` | tile through placement, with its report and picture under `build/` |
| `make place-dbc_propagation`, `make report-dbc_propagation` | the same for the propagation partition |
| `make cases` | regenerate `tests/cases/` from `scripts/gen_cases.py` |
| `make ci` | what `.ci/run` runs |

## What is closed and open

Closed:
- RTL of all three levels at full size, `LANES` = 2 (set from the first
  synthesis and placement, `runs/sizing.rst`).
- The top-level testbench, ten runs, passes on the RTL of every level.
- Constraints by mode (func, shift, bist) pass `signoff run --early` at every
  level.
- The tile and the propagation partition place at their targets with
  positive setup slack in every mode (runs P2 and P4).

Open:
- The bench runs take 44 to 50 s together, above their 40 s budget.
- Mutants: the top passes, the tile catches 24 of 30 and the propagation
  partition 14 of 30 (bar 85%), listed in `signoff/pending`; no survivor has
  been answered by a better test yet.
- The placed total is about 1.8 times the planned 118,000 cells.
- Scan stitching, clock trees, routing, GDS, sign-off, flat timing and
  coverage are not done. A global-route probe of the placed tile overflows
  by 115 on the chain nets beside the row memory, which must move before
  routing.
- The flow's own SDC gives paths from scan_en and test_mode 10 cycles for
  setup and 9 for hold, so that the implementation does not size the shift
  tree for 1 GHz. The sign-off modes hold both ports by case analysis and
  carry no such exception; the flow exception has no proof yet.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the
partition budgets in `doc/integration.rst`.
