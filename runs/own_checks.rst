.. ============================================================================
.. own_checks.rst : flat timing, SLVT share and utilization runs
.. ============================================================================

==========================================
Flat timing, SLVT share and utilization
==========================================

Three of the project's own checks cover what the sign-off command does not
judge across levels. Each prints one verdict line and exits non-zero on a miss
or on an input it cannot read. They are run by make, as listed below.

.. table:: Targets

   ===================  ==========================================================
   Target               Runs
   ===================  ==========================================================
   ``flat-timing``      ``scripts/flat_timing.py``, one OpenSTA session of
                        ``scripts/flat_timing.tcl`` for each mode and corner
   ``slvt-share``       ``scripts/slvt_share.py`` on the final database of each
                        level
   ``utilization``      ``scripts/utilization.py`` on the placed database of each
                        level
   ``*-bad``            the same check on a bad copy made in ``build/checks/bad``,
                        which must end in the check's own failure verdict
   ===================  ==========================================================

``flat-timing`` reads ``build/signoff/LEVEL`` (``layout/final.v`` and
``parasitics/CORNER.spef``) by default. ``FLAT_LAYOUT=orfs FLAT_FROM=build``
reads the flow's ``results/6_final.v`` and ``6_final.spef`` instead.

1 What the checks measure
=========================

Flat timing links ``dbc_top`` with the netlists of both partitions, reads the
top's SPEF and then each partition's SPEF at its instance, and loads the top's
constraints of one mode. Setup is reported at SS and hold at SS and FF, as the
Donnerpass-DBC specification, section 12, asks, together with the worst path
through the pins of each partition instance. A driver whose net has a load and
no parasitics, or whose load pins are missing from its parasitics, is a miss
of the instance that holds it. A name in the constraints that matches nothing,
a cell without a Liberty view (taps, fill and decap aside), a missing file and
a report that cannot be read stop the check.

The SLVT share counts cells, as the specification's target (at most 32% of
cells) is written, and leaves out taps, fill and decap, which have no function.
The share of cell area is printed beside it. The engine's share counts each
partition once for every instance in the top.

Utilization is taken as the specification's section 10.2 defines it (placed
cells, taps and macros over the core area). The share of the core area left
free by macros is printed beside it. A partition is held to its utilization
within 3 points and to its aspect within 2%, which covers the rounding of the
outline to whole sites and rows. The top is held to the partition order, the
mirrored west tiles, one bottom edge for the row, channels of at most 12 um and
the detection list below the row.

2 Utilization
=============

The partitions were measured on the flow's ``3_place.odb`` after the tile was
widened for its slice channels. The top was first measured on a scratch
placement made for these checks on the abstracts of the earlier tile
placement (206.93 x 162.00 um), and then on the flow's routed top
(``6_final.odb``), which the flow had placed on the widened tile. The scratch
placement left out scan stitching, which stopped with::

   [ERROR FLW-0994] core_clk needs chains of 1252 flops, over 1200.

The results are listed below.

.. table:: Utilization of each level

   ===============  ============  ================  =========  ===========  ======  =======
   Level            Database      Core (um)         Core um2   Utilization  Aspect  Verdict
   ===============  ============  ================  =========  ===========  ======  =======
   dbc_tile         3_place       228.96 x 144.72   33,135.1   0.519        1.582   MISS
   dbc_propagation  3_place       86.40 x 172.80    14,929.9   0.453        0.500   pass
   dbc_propagation  6_final       86.40 x 172.80    14,929.9   0.499        0.500   (MISS)
   dbc_top          scratch       980.64 x 226.80   222,409.2  0.698        n/a     pass
   dbc_top          6_final       1086.05 x 226.80  246,315.7  0.653        n/a     pass
   ===============  ============  ================  =========  ===========  ======  =======

The tile misses the specification's 1.3:1 outline::

   MISS  dbc_tile aspect                          1.582 (target 1.30 +/- 2%)
   UTILIZATION FAIL: 1 misses: dbc_tile aspect (1.582 (target 1.30 +/- 2%))

The flow now builds the tile at an aspect of 1.6 and a utilization of 0.52,
so that the slice channels stay near 14 um (Donnerpass-DBC design review,
DR-15). The specification's outline table still gives 1.3:1 at 54%, so the
miss stands until the specification and the flow agree. The first placement of the tile
(202.61 x 157.68 um, aspect 1.285, utilization 0.533) passed.

``make utilization`` on the flow's three placed databases (top at 0.651)
ended with the same single miss. The specification's utilization is that of
the placement, so the make target reads ``3_place.odb``. On the routed
propagation partition the clock tree and the repairs raise it to 0.499, which
would count as a miss, so that row is given for comparison only.

The partition row of the routed top is listed below. Its channels are 10.344
to 10.368 um, within the 12 um limit, and every row item passed.

.. table:: Partition row of the routed top (um)

   ================  ======  =====  ===============  ======
   Instance          x       y      Outline          Orient
   ================  ======  =====  ===============  ======
   u_tile_west_far   12.55   51.84  233.28 x 149.04  MY
   u_tile_west_near  256.20  51.84  233.28 x 149.04  MY
   u_propagation     499.82  51.84  90.72 x 177.12   R0
   u_tile_east_near  600.91  51.84  233.28 x 149.04  R0
   u_tile_east_far   844.56  51.84  233.28 x 149.04  R0
   ================  ======  =====  ===============  ======

3 SLVT share
============

The tile had no final database, so the share was measured on the placed
databases of section 2 and on the final databases of the other two levels. It
is listed below.

.. table:: SLVT share

   ======================  ========  =======  ======  ======  ======  =====  =====
   Level                   Database  Cells    LVT     RVT     SLVT    Cells  Area
   ======================  ========  =======  ======  ======  ======  =====  =====
   dbc_tile                3_place   34,009   11,480  16,672  5,857   17.2%  14.3%
   dbc_propagation         3_place   44,789   13,847  24,704  6,238   13.9%  12.4%
   dbc_top                 scratch   14,418   7,051   4,592   2,775   19.2%  14.6%
   Engine, all instances   placed    195,243  66,818  95,984  32,441  16.6%  13.9%
   dbc_propagation         6_final   50,976   15,106  29,537  6,333   12.4%  11.2%
   dbc_top                 6_final   18,766   7,423   8,161   3,182   17.0%  14.9%
   ======================  ========  =======  ======  ======  ======  =====  =====

Every row is within the limit::

   SLVT SHARE PASS: dbc_tile 17.2%, dbc_propagation 13.9%, dbc_top 19.2%, engine 16.6% of cells (limit 32%)
   SLVT SHARE PASS: dbc_propagation 12.4%, dbc_top 17.0% of cells (limit 32%)

``make slvt-share`` itself stopped with ``SLVT SHARE ERROR: no database
build/dbc_tile/results/6_final.odb``, because the tile was being rebuilt.

4 Flat timing before sign-off
=============================

No level had a sign-off output yet, so the script was tried on three sets of
inputs of growing completeness. Netlists were written from each database, and
where no extraction existed the parasitics were estimated from the placement
(``estimate_parasitics -placement``) and used at both corners. The sets are
listed below.

.. table:: Input sets

   ===  =========================================  ==================================================
   Set  Partitions                                 Top
   ===  =========================================  ==================================================
   P    first placements, estimated wires          scratch placement of section 2, estimated wires
   C    after the clock tree, estimated wires      the flow's top after its clock tree, estimated
                                                   wires
   R    tile after its clock tree, estimated       the flow's routed top (``6_final``) with its
        wires, and the routed propagation          extraction, read with ``FLAT_LAYOUT=orfs``
        partition with its extraction
   ===  =========================================  ==================================================

In every set all three modes were run at both corners, every level was
annotated completely, and no name in the constraints of any mode matched
nothing::

   func  SS  parasitics: 3426 unannotated drivers without a load left out
   func  SS  parasitics top                unannotated 0, partial 0
   func  SS  parasitics u_tile_west_far    unannotated 0, partial 0
   ...
   func  SS  parasitics u_propagation      unannotated 0, partial 0

The drivers left out are output pins without a net, mostly the unused QN of
flops in the netlists taken before routing. The slack of set P has no meaning,
because no clock tree had been built and each clock net drove thousands of
sinks directly (setup WNS -70,208.7 ps). The figures of sets C and R are listed
below in ps. The worst boundary figure is the worst path through the pins of
any partition instance in that mode.

.. table:: Flat timing of sets C and R (WNS in ps)

   ===  =====  ========  =======  =======  ==============  =============
   Set  Mode   Setup SS  Hold SS  Hold FF  Boundary setup  Boundary hold
   ===  =====  ========  =======  =======  ==============  =============
   C    func   -403.7    -76.8    -78.4    -403.7          -58.7
   C    shift  +135.5    -67.8    -70.8
   C    bist   -403.7    -76.8    -78.4
   R    func   -528.1    -136.7   -116.9   -528.1          -76.9
   R    shift  +149.6    -122.9   -107.9
   R    bist   -528.1    -136.7   -116.9
   ===  =====  ========  =======  =======  ==============  =============

In set C the ten worst setup paths (-403.7 to -236.4 ps) all end at the scan
input of a tile flop, from a ``scan_in`` port whose functional budget leaves
500 ps of the period. In set R the ten worst (-528.1 to -361.9 ps) are
frontier bits of the far tiles, launched in the propagation partition and
carried across the near tile by the top. The worst is shortened below::

   Startpoint: u_propagation/u_merge/frontier_bits[93]$_SDFF_PP0_
   Endpoint: u_tile_west_far/u_frontier/incoming_bits[93]$_DFF_P_
      Cap   Slew  Delay   Time   Description
     92.7   18.8   39.7 1032.7 v u_propagation/place5390/Y (BUFx10_ASAP7_75t_L)
          1807.6  599.2 1631.8 v u_tile_west_far/hold9521/A (HB4xp67_ASAP7_75t_R)
      1.1  125.7  654.9 2286.8 v u_tile_west_far/hold9521/Y (HB4xp67_ASAP7_75t_R)
                       -528.1   slack (VIOLATED)

The net ``frontier_bits[93]`` has 92.0 fF of wire and no repeater between the
partitions, so it reaches the far tile's hold buffer with a slew of 1.8 ns,
which then takes 655 ps itself.

The boundary hold misses of both sets are on the broadcast nets from the top
into the tiles (``u_broadcast/bcast_data`` to ``word_data``), on the reset
tree into the far tile, and on the chain from a near tile into the propagation
partition. These sets mix stages, so their figures point at paths to watch
and are not sign-off results. Set R took 16.5 minutes for its six sessions on
one core, set C 14 minutes.

A top SPEF read after a partition's replaces the joined networks of the
boundary nets by the top's part alone, which a small two-level case showed as
partly annotated drivers. The script therefore reads the top's SPEF first. A
port load set after the parasitics was also timed wrongly until they were
read again (747 ps against 852 ps on that case), so all SPEFs are read again
after the constraints.

5 Flat timing on the sign-off outputs
=====================================

``make flat-timing`` ran on copies of the sign-off command's outputs
(``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``) of the tile's
run S5 (layout P9, before its ECO), the propagation partition's S4 (P10E)
and the top's S6 (T3), taken once all three existed, with
``FLAT_FROM`` pointing at the copies. Every instance was annotated
completely (0 unannotated and 0 partly annotated drivers in all 36 level
readings; 3,252 drivers without a load were left out). The six sessions
took about 40 minutes on one core. The check ended ``FLAT TIMING FAIL``;
its lines are in ``runs/flat_timing_s6.txt``.

.. table:: Flat timing on the sign-off outputs (WNS in ps)

   =====  ========  =======  =======  =====================  =====================
   Mode   Setup SS  Hold SS  Hold FF  Worst boundary setup   Worst boundary hold
   =====  ========  =======  =======  =====================  =====================
   func   -562.3    -79.7    -109.5   -553.4 (east far)      -53.4 SS, -44.4 FF
                                                             (west near)
   shift  +90.2     -55.2    -90.1    +5,176.8               -53.4 SS, -44.4 FF
   bist   -562.3    -79.7    -109.5   -553.4 (east far)      -53.4 SS, -44.4 FF
   =====  ========  =======  =======  =====================  =====================

The setup TNS in func is -580,722 ps: most of it lies inside the tiles,
whose own sign-off S5 shows -564.5 ps on 813 endpoints (lane write data into
the slice SRAMs). The worst path through a partition boundary runs from the
propagation partition's frontier register to the east far tile's frontier
input, shortened below::

   Startpoint: u_propagation/u_merge/frontier_bits[861]$_SDFF_PP0_
   Endpoint: u_tile_east_far/u_frontier/incoming_bits[93]$_DFF_P_
     Fanout   Cap   Slew   Delay    Time   Description
          1  92.2   23.7    32.8  1009.7 v u_propagation/place5477/Y (BUFx6f_ASAP7_75t_L)
          1   1.1  126.0  1254.1  2263.8 v u_tile_east_far/hold9521/Y (HB4xp67_ASAP7_75t_R)
                                  -553.4   slack (VIOLATED)

The net carries 92.2 fF with no repeater from the propagation partition's
last buffer to the far tile's hold buffer, which then takes 1,254 ps. The
top's own sign-off (S6), which reads the partitions' Liberty views, passes
these paths, so the views do not carry what the net's slew does to the far
tile's first cell; this was not traced further. The next boundary misses are ``scan_in[12]`` into the
west near tile (-205.9 ps, the functional budget of the scan ports, as in
S6) and ``scan_in[20]`` into the east near tile (-39.2 ps). The hold misses
at the boundaries are the broadcast nets from the top into the tiles
(``u_broadcast/bcast_data`` to ``word_data``, -53.4 ps at SS, -44.4 ps at
FF), and the reset tree into the west far tile at FF (-13.2 ps).

The check ran again once the top had been laid out again (run T4) and
signed off (S7), on copies of the same partition outputs and of S7's top
outputs; its lines are in ``runs/flat_timing_s7.txt``. Every instance was
again annotated completely.

.. table:: Flat timing on the sign-off outputs with the top of S7 (WNS in ps)

   =====  ========  =======  =======  =====================  =====================
   Mode   Setup SS  Hold SS  Hold FF  Worst boundary setup   Worst boundary hold
   =====  ========  =======  =======  =====================  =====================
   func   -562.2    -79.5    -109.3   -514.4 (east far)      -57.5 SS, -55.8 FF
                                                             (west near)
   shift  +47.2     -57.5    -90.1
   bist   -562.2    -79.5    -109.3   -514.4 (east far)      -57.5 SS, -55.8 FF
   =====  ========  =======  =======  =====================  =====================

With each partition's scan pins under it, the worst scan-input path into
the west near tile went from -205.9 ps to -41.9 ps (``scan_in[14]``), and
the one into the east near tile from -39.2 ps to -61.4 ps (``scan_in[20]``);
the frontier bits to the far tiles (-514.4 ps east, -380.0 ps west) and the
broadcast hold into the tiles remain.

Flat timing was run again on copies of the sign-off outputs of tile S9,
propagation S10 and top S11 (all three on this pass's runs P11 and T5,
``runs/flat_timing_s11.txt``). It still fails, by much less:

.. table:: Flat timing on the outputs of S9, S10 and S11

   =====  ======================  ======================  ======================
   Mode   Setup at SS (ps)        Hold at SS (ps)         Hold at FF (ps)
   =====  ======================  ======================  ======================
   func   -102.2 (-562.2 on S7)   -41.6 (-79.5 on S7)     -36.0 (-109.3 on S7)
   shift  +103.7 (+47.2 on S7)    -41.6                   -36.0 (-90.1 on S7)
   bist   -102.2                  -41.6                   -36.0
   =====  ======================  ======================  ======================

The worst setup path is now the top's own input ``s_axis_tdata[20]`` into
``u_frame_control/load_data[20]``. The frontier bits to the far tiles no
longer show among the worst boundary paths: the worst hold through the
propagation partition is a frontier path at +36.8 ps, and no frontier
path is among the setup misses: the boundary report's frontier path
(``frontier_bits[1003]`` into the east far tile's ``incoming_bits[235]``)
meets setup by +50.8 ps, against -514.4 ps on S7. The boundary misses left are scan inputs
into the partitions' first chain flops (-76.1 ps into the propagation
partition at SS, in func mode as well, since the scan data input is timed
there), the partition reset into the east far tile (hold -41.6 ps) and the
broadcast data into the near tiles (hold -21.7 ps).

5.1 On the outputs of S12, S13 and S14
--------------------------------------

``make flat-timing`` ran again on copies of the sign-off outputs of the
tile's S12 (run P12), the propagation partition's S13 (P12E) and the top's
S14 (T6), taken as soon as S14 had written its parasitics. Every instance
was annotated completely (3,367 drivers without a load left out). The
check ended ``FLAT TIMING FAIL``; its lines are in
``runs/flat_timing_p12.txt``.

.. table:: Flat timing on S12, S13 and S14 against S9, S10 and S11 (WNS in ps)

   =====  ==================  ==================  ==================
   Mode   Setup SS            Hold SS             Hold FF
   =====  ==================  ==================  ==================
   func   -87.3 (-102.2)      -42.1 (-41.6)       -39.3 (-36.0)
   shift  +11.1 (+103.7)      -42.1 (-41.6)       -39.3 (-36.0)
   bist   -87.3 (-102.2)      -42.1 (-41.6)       -39.3 (-36.0)
   =====  ==================  ==================  ==================

The worst setup path is still the top's own input ``s_axis_tdata[20]``
into ``u_frame_control/load_data[20]``, which the top's sign-off meets
within its port budget. Through the partitions the worst setup paths are
scan inputs into their first chain flops (-82.0 ps into the propagation
partition, -46.8 ps into the east far tile), whose budgets the top and the
partition each meet alone. The hold misses are the top's broadcast and
reset registers into the tiles' input registers (-42.1 ps at SS, -39.3 ps
at FF into ``u_tile_west_near/word_data[47]``), which neither the top's
sign-off (through the tile's view) nor the tile's (through its input
budget) reports. Where the view and the flat netlist part on these paths
was not traced in this pass.

6 Bad inputs
============

Each check was run on bad inputs made in the build folder, and each failed
with its own verdict. The flat timing inputs were those of set P. The runs are
listed below.

.. table:: Bad inputs

   ============  ===============================================  ===============================================
   Check         Bad input                                        Verdict
   ============  ===============================================  ===============================================
   Flat timing   propagation SPEF cut after half of its nets      FAIL, u_propagation 21,347 unannotated and 646
                                                                  partly annotated drivers, and partly annotated
                                                                  boundary nets in the other instances

   Flat timing   propagation folder without its SPEF              ERROR, missing input .../parasitics/SS.spef

   Flat timing   top constraints with ``irq`` renamed             ERROR, 1 names match nothing, first: Warning
                                                                  366: dbc_top.common.tcl line 87, port
                                                                  'interrupt_request' not found

   SLVT share    placed tile copy with 28,150 cells swapped to    FAIL, dbc_tile 100.0% of cells
                 SLVT

   Utilization   copies of the scratch and the routed top with    FAIL, channel u_tile_east_near to
                 ``u_tile_east_far`` moved 8 um east              u_tile_east_far 18.368 um (at most 12)
   ============  ===============================================  ===============================================

The same checks also stopped on missing inputs: ``make utilization`` without a
placed top ended with ``UTILIZATION ERROR: no database
build/dbc_top/results/3_place.odb``, and a copy of the tile read while the flow
rewrote it stopped ``slvt-share-bad`` with an OpenDB read error.

7 Not checked
=============

The figures of section 4 rest on estimated wires in at least one level and
on databases of different stages; section 5 replaces them. The bad-input runs
of section 6 used the inputs of set P and were not repeated on the sign-off
outputs. The tile was being
rebuilt, so its SLVT share was measured only on its placed database. The SRAM
paths in every figure rest on the typical-only SRAM Liberty with its derate,
so they are estimates.
