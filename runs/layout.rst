.. ============================================================================
.. layout.rst : clock trees, routing and ECO of the first full pass
.. ============================================================================

===========================================
First full pass: clock trees, routing, ECO
===========================================

1 Hold repair after the first tile tree (run P5)
================================================

The first tree of the tile (the floorplan of run P2 with chains stitched)
left hold misses on 12,676 endpoints. Repair stopped at the buffer limit::

   [INFO RSZ-0046] Found 12676 endpoints with hold violations.
       final |  3 |  8064 |  0 | +3.4% | -41.988 | -9032.365 | weights[27]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8064 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs, whose paths are a wire from the previous
flop, and chain inputs from the ports. The delay cells HB1xp67 to HB4xp67,
which the don't-use list had barred with every other xp cell, were freed
for the repair after the tree, and the buffer share was raised to 30%.
The same tree then took 2,805 hold buffers and left -20.4 ps against the
10 ps margin (TNS -25 ps).

2 Global-route overflow (runs P5 to P7)
=======================================

Global routing of the placed databases overflowed three times before
detailed routing was started. Each time the congestion report was read,
the run was stopped and the floorplan changed.

.. table:: Global-route overflow and its cause

   ====  ================  ========  ==========================================  ========================================
   Run   Level             Overflow  Where                                       Change
   ====  ================  ========  ==========================================  ========================================
   P5    dbc_tile          134       slice channels, x 10 to 80 um, y 70 to      row memory moved out of the chain
                                     120 um (channels 8.6 um wide)               corridor had narrowed the channels;
                                                                                 aspect 1.3 to 1.55
   P5    dbc_propagation   56        beside the label memory at the south        label memory to the north edge
                                     edge, chain nets
   P6    dbc_tile          100       west edge, y 60 to 120 um, beside the       row starts 8.64 um from the west edge,
                                     slice row (frontier pins)                   aspect 1.6
   P6    dbc_propagation   0         none                                        routed (run P6)
   P7    dbc_tile          5, then 2 two gcells in slice channels with no        the tile's global route allows this
                                     horizontal capacity, after 30 and 100       congestion, which the detailed router
                                     iterations                                  takes
   ====  ================  ========  ==========================================  ========================================

3 Clock-gate balance (run P7)
=============================

In the tile's tree of the P6 floorplan, the hold repair after the tree
stopped with 257 frontier inputs at up to -45.8 ps. The path showed the
cause: the reference register of the port budget, a lane register behind
a clock gate, was clocked at 276 ps (FF), and the frontier input register
on the free tree at 364 ps. The tree builder hangs clock gates on its macro
tree and delays the free register tree with a chain of seven buffers to
meet the SRAMs, so gated registers come out early.

``flow/common/clock_balance.tcl`` now delays each gate's branch with BUFx4
stages at the gate output until its mean arrival at SS meets the free
registers' mean. On the P6 tree the gate groups went from -49.6 to
+16.4 ps of the free mean to -18.1 to +16.4 ps. The propagation partition
of run P6 was built before this step was added. Its gate groups lay
within 67 ps at SS (894 to 961 ps), and it was not rebuilt.

4 Propagation partition (run P6) and its ECO
============================================

Detailed routing of the propagation partition ended with no violation.
The first full sign-off run gave these misses:

::

   FAIL  slack        setup/func/SS: -0.048763 ns, seed_index[2]$_DFFE_PP_/QN to
                      u_merge/frontier_valid[3]$_SDFF_PP0_/D; 3 of 13803 endpoints miss
   FAIL  electrical   slew/func/SS: 27 pins over; worst u_merge/member[17]$_SDFF_PP0_/SE
                      0.35 ns (at most 0.32)
   FAIL  structure    unread_input: test_mode
   FAIL  rtl          24 of 6671 registers' next states differ from the RTL:
                      u_east_rows.group_sum_q[0] ...

The unread ``test_mode`` input is allowed with its reason. Yosys maps each
group-sum array of the outstanding-row counters to one 96-bit register
under the name of entry 0, so those registers are listed as moved and
compared by the random runs. The slack and slew misses went to the ECO
stage (``flow/common/eco.tcl``), which read the routed database with its
extracted parasitics::

   [INFO FLW-0985] Routed: setup WNS -48.8 ps at slow, hold WNS 2.4 ps at fast.
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 18 buffers in 15 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0986] 131 nets rerouted by the ECO.

5 Clock arrival at the partition pins (run T2)
==============================================

``make clock-report`` reads the routed top (before its ECO) one corner at a
time. A partition's registers are clocked at its pin's arrival plus the
insertion delay that its view gives. Arrivals count from the clock edge
before the one in the table's origin, so only the differences matter.

.. table:: Core clock at the partition pins against the top's 2,504 core registers

   ==================  ================  ==============  ================  ================
   Instance            Pin, SS (ps)      Insertion, SS   Against top, SS   Against top, FF
   ==================  ================  ==============  ================  ================
   top registers       mean 1,138.3      n/a             min -52.5,        min -46.9,
                                                         max +169.4        max +138.1
   u_tile_west_far     942.7             441.3           +245.7            +212.0
   u_tile_west_near    866.2             441.3           +169.2            +137.9
   u_propagation       1,056.8           310.8           +229.3            +204.3
   u_tile_east_near    867.0             441.3           +170.1            +141.3
   u_tile_east_far     917.5             441.3           +220.6            +189.9
   ==================  ================  ==============  ================  ================

The tree builder clocked the partition pins 80 to 270 ps ahead of the top's
registers, short of the 310 to 441 ps that the views ask for, so every
partition's registers come 138 to 246 ps after the top's. Between
partitions the spread is 76 ps at SS (the far tiles later than the near
ones), which the chain and frontier paths between neighbours see as skew.
The partitions' port budgets assume 20 ps. The designed trunk in the south
strip, balanced to the views' insertion delay, is still to be built; until
then the top's hold and setup across partition edges rest on repair.

6 Top ECO (run T2E)
===================

The routed top read +15.7 ps of setup and -63.7 ps of hold (TNS -3,407 ps)
with the functional constraints. With the flow's own constraints, which
leave scan_en free, its worst setup was -1,353 ps on scan_en to scan_out
paths across the die, and the first ECO attempt strung rebuffer chains on
them, so that attempt was stopped and the ECO now times the functional
constraints::

   [INFO FLW-0985] Routed: setup WNS 15.7 ps at slow, hold WNS -63.7 ps at fast.
   [INFO RSZ-0046] Found 322 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 313 hold buffers.
   [INFO FLW-0986] 1050 nets rerouted by the ECO.
   [INFO DRT-0199]   Number of violations = 0.

Read again from the new extraction, the top has -49.3 ps of setup (TNS
-87.5 ps) and -48.5 ps of hold (TNS -211.8 ps). As in the propagation
partition, the ECO's repair on global-route estimates of the rerouted nets
cost setup that the extraction then showed. A second round with the
extracted parasitics of the rerouted nets was not run.

7 Tile routed without its repair (run P8)
=========================================

The tile was laid out again from its floorplan (a flow-script change had
removed its routed stages), globally routed by the project's own step with
the two blocked gcells allowed, and detail-routed to 4 markers on M4 at
SRAM pins. The flow's repair after global routing is skipped for the tile,
and its ECO did not run in this pass, so the long nets from the lanes to
the slice collars were never buffered. The partial sign-off S3 reads::

   FAIL  slack   setup/func/SS: -0.58004 ns, g_lane[1].u_lane/write_valid to
                 u_slices/g_slice[4]...u_macro/wd_in[73]; 813 of 14525 endpoints miss
   FAIL  electrical  slew/func/SS: 1047 pins over; worst ..._0786_/A2 1.745 ns
   FAIL  routing rules/Short/M4: 2, rules/Metal_Spacing/M4: 2
   PASS  drc, lvs, grid, placement, macros, corners, constrained, sdc

These misses are the work of the ECO stage (repair_design on the long nets,
then setup and hold) and are listed in ``signoff/pending``.

8 ECO on extracted parasitics (runs P9 and P10)
===============================================

The ECO of the first pass repaired on global-route estimates of the nets it
had touched, and the next extraction showed them optimistic: the
propagation partition went from -48.8 ps to -132.1 ps. The ECO now reads
the routed database's extracted parasitics and starts from the routing
stage, so that it gives the same result when run again. Three faults were
found on the way, each from the tool's own lines.

- Extraction in the ECO's own session left the detailed router with the
  wires of every net to route again. The tile's first pass read
  ``Completing 30% with 686897 violations``, and the propagation
  partition's ended its first pass with 2,337,960 violations, reported
  ``checkConnectivity break`` on 2,161 nets that the ECO had not touched,
  and crashed. The extraction now runs in a session of its own
  (``flow/common/eco_extract.tcl``); the propagation partition's router
  then read 200 violations at 30% of its first pass, 719 after it and 0
  at the end.
- The repair swapped two cells of the seed search to another threshold
  voltage, and the net signature took the new master for a change, so the
  high-fanout nets around them were routed again. The repair's own figure
  was +9.5 ps, and the flow's final report read -115.1 ps. A swap between
  flavours of one layout now keeps the wires, and such cells stay fixed in
  legalisation.
- A repair on the tile's global routes, ahead of detailed routing, reroutes
  each changed net incrementally. Its ``repair_design`` had done 8,000 of
  43,492 nets after 12 minutes on one core and was stopped; the tile's own
  global-route step routes only, as before.

An edit of ``flow/common/global_route.tcl`` changed the layout stamp of
the propagation partition as well, so its routed stages were removed and
it was laid out again from its floorplan (run P10). The tile was laid out
again after the first of these edits (run P9).

9 Detailed routing of the tile (run P9)
=======================================

The tile's router went from 16,145 violations after its first pass to 7
after its tenth, all at SRAM pin edges on M4 in the slice channels::

   violation type: Short
       srcs: net:write_slice\[3\] inst:u_slices/g_slice\[3\].u_collar/g_wide.u_sram/u_macro
       bbox = (89.4720, 69.4080) - (89.7950, 69.4320) on Layer M4

From the tenth pass on each took about 7 minutes on 14 threads without
clearing them, and 54 passes were left to the default limit, so the run was
stopped. The tile's router now stops after its eighth pass, and the ECO's
router has the same limit.

10 Core-clock trunk at the top
==============================

The tree builder took the partitions' insertion delay into account only in
part (section 5). ``flow/common/partition_balance.tcl`` now runs after the
tree on a level that holds partitions. It puts stages in front of each early
partition pin and at the root net of the top's register tree, and the same
stages in front of the top's SRAMs, so that they keep their place ahead of
the registers that drive them. The stage delay is measured in each pass.
Run on the first pass's tree (run T2, slow corner, placement estimates), it
gave the arrivals below.

.. table:: Registers' clock arrival, slow corner, before and after the balance step

   ==================  ===========  ===========  ======
   Group               Before (ps)  After (ps)   Stages
   ==================  ===========  ===========  ======
   top registers       1,257.1      1,473.5      7
   u_tile_west_far     1,439.1      1,480.2      1
   u_tile_west_near    1,344.0      1,468.0      3
   u_propagation       1,405.9      1,483.5      4
   u_tile_east_near    1,379.7      1,468.5      2
   u_tile_east_far     1,474.1      1,474.1      0
   spread              217.0        15.6
   ==================  ===========  ===========  ======

11 ECO of the tile (run P9E, not landed)
========================================

The tile's ECO ran on a copy of its routed database (P9), with the
extraction in a session of its own as for the propagation partition. The
repair fixed the tile's slew: ``repair_design`` resized 97 cells and added
133 buffers on 346 nets, after which the resizer read setup at -347.3 ps
(against -564.5 ps on the routed database), and ``repair_timing`` brought it
to +1.2 ps in its own estimate with 699 cells resized (424 of them between
threshold-voltage flavours). Hold went from -105.9 ps to -6.3 ps with 718
buffers. The ECO then routed 2,272 changed nets and 7,334 nets of
neighbouring cells again. The router stopped on a pin without access point
(DRT-1231) in its third pass, the retry routed from its first pass again,
and after its eighth pass 1,430 violations were left (205 shorts, 331
metal spacing, 456 end-of-line keep-out, 153 cut spacing), against 35 on
P9. The run's last lines then stopped on an edit of ``eco.tcl`` made while
it ran, after the database had been written; the database was not used.
A second try that rerouted only the changed nets (a scratch copy of the
script without the neighbour step) read 15,914 violations after the
router's first pass and 6,040 after its second, then stopped on a pin
without access point in the slice lanes as well; it was ended during the
retry, since it was doing no better than the first try.

The tile therefore keeps P9 (35 router markers, setup -564.5 ps at SS) in
this pass. Its slice channels, where the lane write data enter the slice
SRAMs, have too little routing room for an ECO of this size; the repair
shows that slew and setup close once the wires have room.

12 Top sign-off S6 and the second top layout (runs T3, T4)
==========================================================

Run T3 is the top routed on the tile's P9 views (written before its ECO)
and the propagation partition's P10E views, to GDS with 0 router
violations. Its full sign-off S6 (``runs/signoff/dbc_top.txt``) failed on
structure and crossings, which were entries missing from the sign-off
configuration (constant label bits and ``hresp``, ignored AHB address and
size bits, the apply acknowledge gated by the core port enable), on IR
drop (2.30% on VDD, 2.25% on VSS, against 2%, worst inside the west far
tile) and on levels (the partitions' own runs fail). Setup missed by
199.6 ps at SS on 12 endpoints, all ``scan_in`` ports to the far tiles'
scan inputs: the partitions' scan inputs keep their setup checks in the
functional mode, where the ports have half the period, and every scan pin
stood at the east end of the pin span, so ``scan_in[5]`` crossed the die
to the west far tile through six repeaters (456 ps).

Two causes were mended in the top's floorplan, and the top was laid out
again from its floorplan (run T4, 4 threads, about 110 minutes to GDS):

* ``flow/dbc_top/pins.tcl`` places the sixteen scan pins of each
  partition's eight chains on the south edge under that partition (the
  middle two fifths of its width); the top's own four chains stay with the
  test ports.
* ``flow/dbc_top/pdn.tcl`` puts each net's M7 straps 5.4 um apart in place
  of 10.8 um, one over every pair of the partitions' M6 straps, so each M6
  strap is fed twice as often.

T4's trunk balance step put the partitions' and the top's register
arrivals within 15.9 ps of each other at SS (placement estimates), global
routing ended with 0 overflow (5.7% of the routing resource used), and the
router went from 6,218 violations after its first pass to 0 after its
fifth. The ECO's reading of T4 with the functional constraints was setup
-33.7 ps at SS (against -200.1 ps on T3) and hold -35.7 ps at FF.

The full sign-off S7 on T4 (``runs/signoff/dbc_top.txt``; S6 is kept as
``dbc_top_S6.txt``) passed 24 checks, among them structure, crossings,
DRC, LVS and IR (1.01% on VSS and 0.77% on VDD against 2%, from 2.30% and
2.25%). It failed only on the IR row of S6, which was still in the pending
list when it started; the row was then removed. Open: setup -33.7 ps at SS
on 37 endpoints (worst ``m_axis_tready`` to the label output's read
pointer), hold -35.7 ps at FF on 97 (worst ``scan_in[1]`` into the west far
tile), 114 slew pins at SS (worst 1.09 ns), ``scan_out[40]`` to ``[43]``
without port buffers, clock slew 79.7 ps at TT on two broadcast registers,
core-clock port skew 52.6 ps against 50 ps on 5 of 209 port registers, and
levels, which follows the partitions.

The ECO on a copy of T4 (run T4E; 21 buffers and 4 resizes for slew, 125
hold buffers, the four scan_out ports buffered, 308 changed and 634
neighbouring nets routed again, 0 router violations after the fourth pass)
was judged by the layout and timing checks alone (partial run S8,
``runs/signoff/dbc_top_T4E_partial.txt``), read from a clone of the
repository whose build folder held T4E: setup -1.1 ps at SS on 2
endpoints, hold -36.8 ps at FF on 10, port buffers pass, IR passes; slew
grew to 128 pins at SS (worst 0.609 ns) and port skew stayed at 51.9 ps.
T4E has no full sign-off run, DRC and LVS included, and the build folder
holds T4, which S7 judged.

13 Tile outline at 1.3:1 (runs A to F)
======================================

The locked limits now hold the tile's die area to 33,500 um2. At 1.3:1 the
core is 204.768 x 155.52 um (die 209.088 x 159.84 um, 33,420 um2). The slice
row takes 84 um of that height at the north edge, the chain pins 2.16 to
58.32 um at the south end of both side edges, and the reserved M6 band 62.64
to 124.20 um, so the band covers the lower 50 um of the slice row.

13.1 Cause of the 1.7 ns slews
------------------------------

The worst slew pin of S5, ``u_slices/g_slice[4].u_collar/_0786_/A2``, is on
``u_slices/net7345``, one of the write-bus nets that the placement repair
split. Its driver, a BUFx3 at (83.4, 122.6) um, feeds two collar multiplexers
at x 151.3 and 199.7 um, at the height of the write-data pins inside the
slice row. Placement timed a straight wire. At that height the macros block
M1 to M4 and the band takes M6, so the router had to leave the row to cross
it, and the extracted net holds 84.7 fF against 4.4 fF on its sibling
``net7344`` that stays in one channel (P9's SPEF). The repairs after the
tree and after global routing, which see such detours in the global route,
were skipped (``SKIP_INCREMENTAL_REPAIR`` and the project's own global
route without repair), so the first timer to see the wire was the ECO's.
From these runs on, slew and capacitance are repaired after the tree and
again on global-route parasitics, with last-gasp setup repair restored.

13.2 Row memory out of the row (runs A, B, C)
---------------------------------------------

Taking the row memory out of the slice row leaves four pin channels of
13.4 um. Three places below the row were tried, all with the flow's own
global route and its repair, judged at the congestion reports of its
iterations:

.. table:: Row memory below the slice row

   ===  ==================================  ================  =================================
   Run  Row memory                          Band (um)         Congested gcells at iteration
                                                              5, 10, 15
   ===  ==================================  ================  =================================
   A    south edge, middle of the width     62.64 to 124.20   1,805, 2,111, 2,004
   B    against the row, middle             62.64 to 124.20   2,229, 2,126, 2,035
   C    against the row, middle             51.84 to 113.40   2,106, 2,467, 1,917
   ===  ==================================  ================  =================================

Over 97% of the congestion is horizontal and lies within x 100 to 120 um,
the memory's footprint, over the full height of the chain corridor. The
1,027 chain nets cross the whole tile width, and where the memory blocks M2
and M4 they have only M6 over it, which cannot hold them. None of the three
converged, and each was stopped in the extra iterations. The row memory
therefore stays in the slice row.

13.3 Row memory in the row (runs D, E, F)
-----------------------------------------

With the row memory back in the row, the abutting pairs and a row memory at
the west end with its pins toward the west edge leave five channels of
10.368 um (D, E). With its own channel between the second and third pairs
the four pair channels are 9.072 um (F). E and F also lower the band to
40.32 to 101.88 um, directly above chain pins compressed to 2.16 to
40.32 um, so that M6 over the upper two thirds of the slice row, where the
write-data and address pins are, belongs to the tile. All three build the
scan-enable tree, repair slew and capacitance after the tree, and use the
flow's own global route with repair.

.. table:: Row memory in the row

   ===  ===========  ================  ===============  ==========  =====================
   Run  Row memory   Band (um)         Congested        Setup WNS   Hold WNS after
                                       gcells           after       repair (ps)
                                                        repair (ps)
   ===  ===========  ================  ===============  ==========  =====================
   D    west end     62.64 to 124.20   477, 12, 131,    not reached not reached
                                       92 at 5 to 20
   E    west end     40.32 to 101.88   60 at 5, 0 at    +0.3        -49.4 on one scan
                                       extra pass 5                 input
   F    own channel  40.32 to 101.88   1 at 5, 0 at     +0.4        -72.6
                                       extra pass 6
   ===  ===========  ================  ===============  ==========  =====================

D's remaining congestion sat at x 80 to 120 um and y 60 to 100 um, under the
band in the slice row, and it was stopped at its 20th pass. E and F routed
globally with no overflow and no ``-allow_congestion`` (E: 33.5% of the
resource used, M6 52.6%, M4 41.8%, M5 11.9%), and both met setup after the
repair on global-route parasitics, against the -538.1 ps that P9 read at the
same stage without repair. E, with the wider channels and less hold left,
was taken forward as run P11. The global route of E took 49 s, its repair
of setup, slew and hold about 10 minutes.

14 Repair before detailed routing and the tile P11
=================================================

From P11 on, every level repairs slew and capacitance after the tree
(``repair_design`` ahead of the timing repair in the tree's hook), and the
flow's global route repairs design and timing again on global-route
parasitics, with last-gasp setup repair. The tile no longer uses the
project's own global route with ``-allow_congestion``. The routed-database
ECO is judged by ``flow/common/eco_judge.tcl``: the routed database and the
ECO's result are each extracted and timed with the functional constraints
in a session of their own, and the routed database is kept when setup or
hold WNS gets worse by more than 1 ps or the slew or capacitance count
grows. On P9's databases the judge read setup -564.5 ps, hold -105.9 ps,
1,046 slew and 36 capacitance violations, the figures of sign-off S5.

Scan enable is built as a tree after stitching (``scan_enable_tree.tcl``):
the placer's buffers on ``scan_en`` are taken out and the loads are split at
the median of their longer side into groups of at most 32 under a BUFx4,
with BUFx12 branches of at most 8 above them. On the propagation partition
that gave 256 leaves and 36 branches over 6,868 pins, and no enable over
the slew limit at the placement estimate.

The tile's run E went on as P11. Detailed routing ended after its twelfth
pass with six shorts on M4 at the read-data pins 50 and 58 to 63 of slice
2, at the east pin edge of that mirrored macro inside the band. The flow's
final report read setup -7.6 ps (one endpoint) against P9's -564.5 ps.
Extracted with the functional constraints, the routed tile read setup
-2.4 ps at SS, hold -37.4 ps at FF and 108 slew violations. Most of those
were input port nets, which the tree's hook of this run had marked
do-not-touch to keep delay cells off the far tiles' frontier pins. That
kept every repair off them, so the mark was dropped from the hook, the ECO
releases it, and the pins' sharpness comes from the 320 ps slew limit that
the partitions' timing views now carry on every data input. The ECO also
routes the nets of the router's last markers again.

15 Propagation partition P11 and tile sign-off S9
=================================================

The propagation partition was laid out again as P11 at its die area goal
(core 84.672 x 172.8 um, die 15,762 um2), with the frontier and status pins
on M6 in the lowered band, the scan-enable tree, and the same repairs as
the tile. Global routing ended with no overflow, and its repair left setup
at +0.3 ps and hold at -80.1 ps on chain-input scan paths (the flow's
constraints). Detailed routing took 97 minutes on three threads, the densest
pin edges of the design, and ended with no violation after seven passes. The
flow's final report read setup -25.5 ps (TNS -120.9 ps), against -48.8 ps
for P10 before its ECO. The core aspect of 0.490 misses the 0.50 +/- 2% of
the utilization check by the rounding of the width, which was cut to
84.672 um to keep the die within its goal; 85.104 um would have met both.

The tile's sign-off S9 on P11 (``runs/signoff/dbc_tile.txt``; S5 is kept as
``dbc_tile_S5.txt``) passed 22 checks, setup at every mode and corner among
them, and the die area goal (33,421 um2). Open: hold -65.7 ps at SS on
``scan_in[7]`` into a chain-input flop's scan input, 96 slew pins at SS,
``scan_in[3]`` to ``[7]`` without port buffers, the six markers of the
router (two LVS shorts), and static IR of 2.33% on VDD against 1%, at a
lane clock buffer just below the slice row. The port-net slews, the missing
port buffers and the scan-input hold all come from the do-not-touch mark of
this run's tree hook, which kept every repair off the input port nets, and
the clock row of S5 no longer fails. The tile's first ECO on P11 read setup
-217.2 ps on its extracted result after rerouting 1,231 neighbouring nets,
and the judge kept the routed database. A second ECO, without the neighbour
rerouting and with port buffers on the stitched scan inputs, was run on a
copy.

16 Top T5 on the P11 views and sign-off S11
===========================================

The top was laid out again on the tile's and the propagation partition's
P11 views (the propagation views written from its routed database, since
its ECO was not kept), with leaf clusters of at most 10 sinks within 15 um.
Its die shrank to 991.9 x 231.1 um with the smaller partitions. Detailed
routing on eight threads ended with no violation. The ECO step's reading of
the routed top with the functional constraints was setup +37.7 ps at SS,
hold -32.8 ps at FF and 177 slew pins. The ECO itself rerouted 2,273 nets,
its router stood at 12,315 violations after the first pass, and it was
stopped so that the sign-off could run.

S11 (``runs/signoff/dbc_top.txt``; S7 is kept as ``dbc_top_S7.txt``) found
setup and the core-clock port skew passing, and hold at FF -33.1 ps on 156
scan-input paths into the partitions' scan inputs, 177 slew pins (worst a
placement buffer at 0.960 ns), ``scan_out[40]`` to ``[43]`` without port
buffers and clock slew of 68.6 ps on one broadcast register. Its LVS found
12 shorts between the top's frontier nets and partition nets. The
partitions now route their own M6 frontier pins inside the band's 1 um end
strips, which their LEF still left open to the top, so the top's nets ran
over partition wires there. The abstract now blocks those strips, and the
top has not been laid out on the corrected views.

17 Partitions P12: scan-port buffers, the rail under the slice row
=================================================================

Three causes found on S9, S10 and S11 were fixed in the flow, and both
partitions were laid out again from synthesis as P12 (the tile on seven
threads and the propagation partition on eight, side by side).

- Scan inputs. The flow buffers the ports before global placement, when
  ``scan_in`` is still unread, and the chains are stitched after it, so the
  first flop of each chain hung on the port net. Stitching now puts a BUFx4
  beside each ``scan_in`` pin (and beside the top's gated ``scan_out`` pins),
  and the tree hook no longer marks input port nets do-not-touch.
- The rail under the slice row. S9's worst drop (14.7 mV, 2.33%) lay on one
  row, y = 72.63 um, under the pair of slices 1 and 2, while every other row
  stayed below 3.6 mV. The macro grid's 1 um halo below the macros cut the
  cell grid's M5 straps at 72.11 um, so that rail had no via to M5 over the
  33 um of the pair. The tile's macro grid now has no halo below the macros,
  and in the new floorplan that rail has its M2 to M5 vias at every strap.
- Propagation outline. The core is 85.104 um wide (aspect 0.4925, die
  89.424 x 177.12 um, 15,839 um2).

.. table:: P12 against P11

   =====================================  ==============  ==============  ==============  ==============
   Figure                                 Tile P11        Tile P12        Prop. P11       Prop. P12
   =====================================  ==============  ==============  ==============  ==============
   Global route overflow                  0               0               0               0
   Detailed route, violations at end      6 (12 passes)   7 (12 passes)   0               0
   Detailed route time                    about 35 min    42.5 min (7)    97 min (3)      37.6 min (8)
   Flow's final setup WNS                 -7.6 ps         -12.6 ps        -25.5 ps        -38.6 ps
   Routed, extracted: setup / hold (FF)   -2.4 / -37.4    -10.0 / -7.9    -25.4 / -45.7   -38.6 / +6.8
   Routed, extracted: slew violations     108             92              25              70
   After ECO: setup / hold / slew         rejected        rejected        not run         -3.8 / +7.1 / 10
   =====================================  ==============  ==============  ==============  ==============

The propagation partition's ECO changed 48 nets and rerouted 425 nets of
neighbouring cells, routed with no violation, and its judge kept it. The
tile's ECO (389 changed nets, 1,288 neighbouring nets, four nets of router
markers) read setup -235.2 ps, hold -30.0 ps, 96 slew and 2 capacitance
violations, and the judge kept the routed database, as for P11 (-217.2 ps).
The rejected database is not kept, so the cause is still open.

Most of the remaining slew pins are input port nets. The placer puts a
port's input buffer beside its loads, so ``chain_in_data[148]``, whose pin
is on the tile's east edge, runs 138 um to ``input248`` at x = 71 um and
reads 396 ps at its input (flow's final report). Neither repair_design nor
the ECO's port buffering (which buffers only ports that meet logic) touches
these nets. The router's last seven markers are M4 shorts at the east pin
edges of the mirrored slices 2 and 6 (read data 34, 47, 70 and 72 against
VSS and the macro), as in P11.

18 Partition sign-offs S12 and S13
==================================

The partitions of P12 were signed off twice from the same databases: once
inside ``make signoff`` on a fresh clone of the repository at commit
e2af937 (``runs/signoff/*_makesignoff.txt``), and once again with
``--record`` (S12 and S13, ``runs/signoff/dbc_tile.txt`` and
``dbc_propagation.txt``). The first run's checks gave the same figures, and
its ``record`` check failed because those figures had moved from the last
recorded run; ``make signoff`` now records.

.. table:: Sign-offs of P12 against S9 and S10

   ============================  ==================  ==================  ==================  ==================
   Figure                        Tile S9 (P11)       Tile S12 (P12)      Prop. S10 (P11)     Prop. S13 (P12E)
   ============================  ==================  ==================  ==================  ==================
   Verdict                       FAIL                OPEN                OPEN                OPEN
   Checks passed                 22                  23                  26                  26
   Setup at SS (func)            passes              -6.7 ps, 5 ends     -25.4 ps, 8 ends    -3.2 ps, 2 ends
   Output setup (frontier)       passes              passes              -12.3 ps, 8         -3.1 ps, 2
   Hold                          -65.7 ps (SS)       -8.0 ps (FF), 18    -77.8 ps (SS)       passes
   Slew pins at SS               96                  92                  25                  10
   Port buffers                  5 missing           pass                8 missing           pass
   LVS shorts                    2                   1                   0                   0
   Router markers                6                   7                   0                   0
   Static IR, VDD / VSS          2.33% / 1.03%       1.16% / passes      passes              passes
   ============================  ==================  ==================  ==================  ==================

Open on the tile: its setup and hold misses lie on port paths (the row
chain's ``chain_in_data`` into ``far_data`` and ``frontier_valid`` into the
frontier register), the slew pins are the long input port nets of
section 17, the router's markers sit at the east pin edges of the mirrored
slices 2 and 6, and the worst drop is now in the top row, at a core-clock
delay buffer between slices 4 and 5 (135.1 um, 157.4 um), where the last M6
strap lies 3 um below the row. On the propagation partition two register
paths miss by 3.2 ps and two frontier outputs by 3.1 ps.

A second ECO of the tile, run on a copy with the clock nets and their
drivers marked do-not-touch, was ended by the kernel's out-of-memory killer
during its detailed route (it ran beside the top's global route and both
partitions' sign-offs at 47 GB), so the cause of the tile ECO's setup loss
stays open.

19 Top T6 on the P12 views
==========================

The top was laid out again by ``make signoff`` on the P12 views (their band
end strips blocked), with a 30% slew margin in the flow's repairs, the scan
port buffers placed at stitching, and an ECO that reroutes only the nets it
changes. Global routing ended with no overflow. The flow's repair after it
took 30 minutes (1,840 s), most of it on hold at the top's scan-enable pins,
which the flow's constraints read at about -710 ps::

   [INFO RSZ-0046] Found 2670 endpoints with hold violations.
       final |       1 |     175 |            0 |    +0.0% | -710.051 | -597445.312 | u_broadcast/bcast_op[6]$_DFF_P_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

No sign-off mode times those pins, since every mode holds ``scan_en``
constant. The cause is the flow's own constraint file, which releases the
test ports and gave them an input delay counted from the clock's source,
while every port budget counts from the mean clock arrival at the port
registers, which at the top lies the length of its clock tree later (the
-710 ps above is that difference, less the pins' own hold). The repair spent itself there and
left the real scan-input hold paths into the partitions unrepaired. The
flow's constraints now use the same reference (checked on the routed T6
with STA: the ``scan_en`` paths meet hold); the change came after T6 and
redoes every stage on the next build.

Detailed routing took 22 minutes on eight threads and ended with no
violation. The ECO step read the routed top with the functional
constraints at setup +36.3 ps (SS), hold -38.2 ps (FF) and 39 slew pins,
against 177 in T5. The ECO inserted 64 buffers for slew and 250 hold
buffers, rerouted 630 nets with no violation (largest legalisation move
19.2 um), and its judge read setup -401.4 ps, hold -18.6 ps, 129 slew and
60 capacitance violations on the extracted result, so the routed database
was kept. That is the third level on which the ECO routes cleanly and then
extracts far worse than its own estimate (tile -235.2 ps in P11 and P12).
The judge does not keep the rejected database, so its paths were not read.

20 ``make signoff`` of this pass
================================

``make signoff`` ran on a fresh clone of commit e2af937 (file dates set to
one moment, so that make judged stages by their content stamps), with the
build folder of the machine's cache, from 06:12:43 UTC. The partitions'
stages up to their ECOs were current there, since P12 had just been built
from the same files, so the run redid their GDS streams, reports and views,
signed them off (tile 06:40, propagation 06:44), built the top T6 from
synthesis with its ECO beside those sign-offs, and signed it off (S14,
ended 09:05:32, 2 h 53 min after the start). It then went on to its own
checks. Scan chains and shift passed on all three levels, the reset
simulation on RTL and netlists, SLVT share and utilization passed, and flat
timing failed with the figures of ``own_checks.rst``, section 5.1 (the same
checks had also been run by hand on the same outputs). The run ended after
12,647 s (3 h 31 min) with status 1, since no level reached SIGNOFF PASS and
flat timing failed.

.. table:: Verdicts of the run

   ===================  =========================================================  ================================
   Level                Verdict in ``make signoff``                                 With ``--record``
   ===================  =========================================================  ================================
   ``dbc_tile``         FAIL: record (moved figures); 22 checks pass                S12 OPEN, 23 pass
   ``dbc_propagation``  FAIL: record (moved figures); 25 checks pass                S13 OPEN, 26 pass
   ``dbc_top``          FAIL: record, and LVS only on its stale pending row; 23     figures renewed by a partial
                        pass, setup, DRC, LVS, IR and routing among them (S14)      run (section 21)
   ===================  =========================================================  ================================

The run's sign-offs did not record, so each ``record`` check compared the
new figures with those of S9, S10 and S11 and failed; ``make signoff`` now
passes ``--record``.

21 Top figures recorded
=======================

To renew the top's recorded figures without a second full run, the checks
that give them were run on the same outputs with ``--record`` into a
folder of their own (``signoff run signoff/dbc_top.toml --only
design,bench,size,structure,placement,parasitics,corners,slack,power,routing,goals,record
--record``). That partial run passed 10 checks, left ``slack`` open on the
same scan-input hold, and wrote 15 figures to ``runs/signoff.csv`` (top
cell area 2,815.9 um2, power 302.22 mW, wire length 515,870 um, setup
+36.4 ps, hold -37.9 ps). The top's full verdict stays that of S14.

22 Causes found on the outputs of S12 to S14
=============================================

Before the next build the outputs of S12, S13 and S14 were read for the
causes of the remaining misses. Each finding below names the probe that
showed it; the fixes went into the flow before run P13.

**Partition views, hold at the top.** Flat timing read hold at FF of
-39.3 ps from ``u_broadcast/bcast_data[111]`` to the tile's
``word_data[47]``, where the top, reading the tile's fast view, read
-5.5 ps for the same path (STA on the top's sign-off layout with its
constraints). The tile pin's clock arrived at 285.4 ps and the view gave a
hold constraint of 209.1 ps; flat timing put the register's clock 276 ps
behind the pin and needed 236.6 ps from the pin. Writing the view again on
the S12 layout: without any ``set_driving_cell`` in its constraints the
constraint became 226.9 ps (the driving cell's 22.6 ps at the tile's input
had been counted into the arc), and the view came out the same with
derates changed or removed (``write_timing_model`` ignores derates, while
the top derates only the view's delay arcs). ``abstract.tcl`` now drops
every ``set_driving_cell`` from the view's constraints and adds the
derate's share of the insertion delay to each check arc (hold
(late - 1) x insertion, setup (1 - early) x insertion: 13.0 ps at FF on
the S12 layout), which gives 239.9 ps against the 236.6 ps of flat timing.

**Flat timing's port budgets.** Flat timing failed setup by 87.3 ps at the
top input ``s_axis_tdata[20]``, on a path that the top's own sign-off met.
``make flat-timing`` read the top's constraints in the flat session, where
the mean clock arrival of the port budgets is taken over every register of
the engine, the partitions' included, and so counted the top's port
budgets from a later reference. The standalone SDC that the timer writes
from the top's session (``make handoff-sdc``) refers each budget to the top
register that its sign-off uses. Flat timing from those files on the same
S12 to S14 outputs (func, SS): setup +5.4 ps, hold -70.0 ps, the hold on
the scan inputs into the tiles that T6's hold repair left (section 19).
``make signoff`` now runs ``handoff-flat-timing``.

**Delay cells as buffers.** The propagation partition's worst setup path
in S13 passed a hold delay cell on ``count_q[4]`` (128.8 ps) and an
``HB1xp67`` named ``load_slew13672`` (136.3 ps): the slew repair after the
tree had picked a delay cell as a buffer, since ``post_cts.tcl`` freed the
delay cells before every repair. They are now freed for the hold repair
alone, after the tree and in the ECO.

**Top clock leaves.** The tree builder was given leaf clusters of at most
15 um, yet on T6's ``4_cts`` 24 of 282 leaf nets spanned more than 40 um,
up to 153 um (``clknet_leaf_183_core_clk_regs``, whose buffer stood 90 um
from ``u_broadcast/side_epsilon[41]``, the pin at 84.2 ps of clock slew in
S14); none of those registers moved after the tree. ``leaf_split.tcl``
bisects such a leaf until each group spans at most 40 um and gives each
further group a copy of the leaf buffer on the same parent net (on T6's
tree: 24 leaves split, 38 buffers added).

**Tile port nets and IR.** Input port buffers stand where the placer put
them after the flow buffered the ports ahead of global placement
(``input248`` 138 um from its pin). ``port_buffers.tcl`` moves them to
their pins after global placement, on the tile only (P13: 2,502 moved,
the farthest 198.5 um; on the propagation partition the same step packed
3,152 buffers into the corner that holds its chain pins and global routing
overflowed by 232 there, so that partition keeps the placer's spread). The
tile's worst drop in S12 was in its top row, 3.1 um from the last M6 pair
of the 5.4 um pitch; ``pdn.tcl`` adds one M6 pair 0.5 um below a
partition's north core edge where that gap exceeds half a pitch (tile:
pair at 154.348 um in the core, propagation at 171.628 um).

23 Partitions P13
=================

Both partitions were laid out again from synthesis with the fixes of
section 22, the tile on seven threads and the propagation partition on
eight, side by side.

**Propagation partition.** The first attempt moved every port buffer to
its pin and global routing overflowed by 232, all within 20 um of the
south-west corner where the chain pins stand (``congestion.rpt``: 159
gcells, ``chain0_data`` nets among their sources); the step is now limited
to the tile. The second attempt (P13) routed globally with no overflow.
After the tree the hold repair inserted 4,575 buffers (+8.1% area), after
global routing 300 more, and setup stood at -16.3 ps on the frontier
outputs. Detailed routing took 48 minutes and ended with no violation.
The ECO read the routed database at setup -32.7 ps (SS) and hold +10.8 ps
(FF) with 30 slew pins, and its judge read -10.1 ps, +10.5 ps and none on
the extracted result, so it was kept (P13E). Sign-offs S15 and S16 on P13E
(the second after the ECO was run again, with the same figures): 26
checks pass, electrical among them (its pending row was stale), and slack
is open only on the output budget of five frontier outputs, worst
``frontier_bits[925]`` at -7.4 ps. Its path ends in 102.9 ps of port wire
behind a ``BUFx24`` that the repair placed 38.8 um from the pin, with the
port's 50 fF load at the far end.

**Tile.** The first attempt (P13) moved 2,502 port buffers to their pins.
After the tree the hold repair could not mend the frontier inputs
(``u_frontier/incoming_bits[139]`` stayed at -56.0 ps through 4,600
iterations, RSZ-0064), and the repair on global routes then inserted
2,031 hold buffers there (hold margin 15 ps). The flow's incremental
global route after that repair ran for more than 40 minutes on one core
(a stack sample showed ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``) and was stopped. The second attempt
(P13b) moved only the row-chain and scan-out buffers (2,061) and went back
to a hold margin of 10 ps. Its repair on global routes inserted 1,388 hold
buffers and left -13.4 ps on ``incoming_bits[255]``, and the incremental
route after it again ran past 40 minutes. A probe on the same database
routed the repaired tile from scratch in 49 s. The project's global-route
step now routes, repairs on that route, and routes every net again. In
P13c the second route left an overflow of 50 (49 on M4) and was kept with
``-allow_congestion``, and the estimate on it read setup -244.9 ps and
hold -43.9 ps, against +10.0 ps that the repair had read on the first
route.
Detailed routing of P13c took 45 minutes and stopped after its twelfth
pass with 8 markers, all M4 shorts at the pin edge of the mirrored slice
2 (read data 47, 52, 60 and 64, against VDD, VSS and the macro). The ECO
step read the routed tile at setup -170.6 ps (SS), hold -25.0 ps (FF), 434
slew pins and one capacitance pin, against -12.6 ps and -7.9 ps on P12;
the ECO was stopped there. The chain-pin buffers are the common cause of
P13b and P13c: the gcell that stayed overfilled in every route after the
repair (``congestion_post_repair.rpt``) sits at x 202.4 um, y 11.4 um,
beside the east chain pins, among ``chain_in_data`` nets. The tile was
therefore laid out again as P14 with its port buffers where the placer
puts them and with the flow's own global route, as in P12, and the
project's route-repair-route step stays unused.

A second ECO variant on the propagation partition also buffered output
ports whose buffer stood more than 20 um from the pin (365 ports). Its
extraction read -33.9 ps against -32.7 ps routed (``frontier_bits[392]``:
the new ``BUFx4`` behind an unsized ``BUFx2`` over the same wire), so the
judge kept the routed database, and the variant was withdrawn; the ECO of
P13E was run again.
