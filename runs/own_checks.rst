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

The placed partitions are the flow's ``3_place.odb`` after the tile was widened
for its slice channels.
The top is a scratch placement made for these checks on the abstracts of the
earlier tile placement (206.9 x 162.0 um), because the flow had not yet placed
the top. Its scan stitching step was left out, since it stopped with::

   [ERROR FLW-0994] core_clk needs chains of 1252 flops, over 1200.

The results are listed below.

.. table:: Utilization of the placed levels

   ================  ===============  =========  ===========  ======  ==========
   Level             Core (um)        Core um2   Utilization  Aspect  Verdict
   ================  ===============  =========  ===========  ======  ==========
   dbc_tile          228.96 x 144.72  33,135.1   0.519        1.582   MISS
   dbc_propagation   86.40 x 172.80   14,929.9   0.453        0.500   pass
   dbc_top           980.64 x 226.80  222,409.2  0.698        n/a     pass
   ================  ===============  =========  ===========  ======  ==========

The tile misses the specification's 1.3:1 outline::

   MISS  dbc_tile aspect                          1.582 (target 1.30 +/- 2%)
   UTILIZATION FAIL: 1 misses: dbc_tile aspect (1.582 (target 1.30 +/- 2%))

The flow now builds the tile at an aspect of 1.6 and a utilization of 0.52,
so that the slice channels stay near 14 um (design review, DR-15). The
specification's outline table still gives 1.3:1 at 54%, so the miss stands
until the specification and the flow agree. The first placement of the tile
(202.61 x 157.68 um, aspect 1.285, utilization 0.533) passed.

The partition row of the scratch top is listed below. The channels are
10.344 to 10.368 um, within the 12 um limit.

.. table:: Partition row of the scratch top (um)

   ================  ======  =====  ===============  ======
   Instance          x       y      Outline          Orient
   ================  ======  =====  ===============  ======
   u_tile_west_far   12.55   51.84  206.93 x 162.00  MY
   u_tile_west_near  229.85  51.84  206.93 x 162.00  MY
   u_propagation     447.12  51.84  90.72 x 177.12   R0
   u_tile_east_near  548.21  51.84  206.93 x 162.00  R0
   u_tile_east_far   765.50  51.84  206.93 x 162.00  R0
   ================  ======  =====  ===============  ======

3 SLVT share
============

No level had a final database, so the share was measured on the placed
databases of section 2. It is listed below.

.. table:: SLVT share of the placed levels

   ======================  =======  ======  ======  ======  =====  =====
   Level                   Cells    LVT     RVT     SLVT    Cells  Area
   ======================  =======  ======  ======  ======  =====  =====
   dbc_tile                34,009   11,480  16,672  5,857   17.2%  14.3%
   dbc_propagation         44,789   13,847  24,704  6,238   13.9%  12.4%
   dbc_top                 14,418   7,051   4,592   2,775   19.2%  14.6%
   Engine, all instances   195,243  66,818  95,984  32,441  16.6%  13.9%
   ======================  =======  ======  ======  ======  =====  =====

::

   SLVT SHARE PASS: dbc_tile 17.2%, dbc_propagation 13.9%, dbc_top 19.2%, engine 16.6% of cells (limit 32%)

4 Flat timing on placed netlists
================================

No level had been routed or extracted, so the script was run on netlists
written from the placed databases, with the parasitics estimated from the
placement (``estimate_parasitics -placement``) in place of each corner's
extraction. The tile and propagation netlists are from their first placements
(tile 202.61 x 157.68 um), and the top is the scratch placement of section 2.
All three modes were run at both corners, and no name in the constraints of
any mode matched nothing. Every level was annotated completely::

   func  SS  parasitics: 9 unannotated drivers without a load left out
   func  SS  parasitics top                unannotated 0, partial 0
   func  SS  parasitics u_tile_west_far    unannotated 0, partial 0
   ...
   func  SS  parasitics u_propagation      unannotated 0, partial 0

The slack figures of this run have no meaning. No clock tree had been built,
and the constraints time the clocks as propagated, so each clock net drove
thousands of sinks directly. The run ended as follows (shortened)::

   FLAT TIMING FAIL: setup in func at SS -70208.7 ps; ... hold in bist at FF -54336.1 ps |
   setup func SS -70208.7/-1278722431.0; ... boundary setup SS -67772.4 (u_tile_west_near, func) (ps, WNS/TNS)

The six sessions took 22.5 minutes on one core.

A top SPEF read after a partition's replaces the joined networks of the
boundary nets by the top's part alone, which a small two-level case showed as
partly annotated drivers. The script therefore reads the top's SPEF first. A
port load set after the parasitics was also timed wrongly until they were
read again (747 ps against 852 ps on that case), so all SPEFs are read again
after the constraints.

5 Bad inputs
============

Each check was run on bad inputs made in the build folder, and each failed
with its own verdict. The runs are listed below.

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

   Utilization   scratch top copy with ``u_tile_east_far`` moved  FAIL, channel u_tile_east_near to
                 8 um east                                        u_tile_east_far 18.368 um (at most 12)
   ============  ===============================================  ===============================================

The same checks also stopped on missing inputs: ``make utilization`` without a
placed top ended with ``UTILIZATION ERROR: no database
build/dbc_top/results/3_place.odb``, and a copy of the tile read while the flow
rewrote it stopped ``slvt-share-bad`` with an OpenDB read error.

6 Not checked
=============

Flat timing has not been run on extracted parasitics, nor on netlists with a
built clock tree, so it has given no slack figure that means anything. The
``orfs`` layout was tried only as far as its file names. The SLVT share has
not been measured on a final database. The top figures rest on a scratch
placement with the earlier tile outline and without scan stitching, not on
the flow's own top.
