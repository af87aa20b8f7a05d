.. ============================================================================
.. sizing.rst : cell counts and the choice of LANES
.. ============================================================================

=======================
Sizing and LANES choice
=======================

``LANES`` was set once from the cell counts of the first synthesis and the
growth seen at the first placement, as the plan's sizing rule requires. Every
count below is from the project flow (hierarchical Yosys synthesis with
``-noabc``, LVT, RVT and SLVT cells) unless it says otherwise.

1 First synthesis
=================

The first synthesis of each level gave the counts below.

.. table:: First synthesis

   ================  =====  =======  =============================================
   Level             LANES  Cells    Note
   ================  =====  =======  =============================================
   dbc_tile          4      46,405   four lanes of 6,408 to 6,792 cells each
   dbc_tile          2      33,676   same RTL, built with ``-G LANES=2``
   dbc_propagation          42,062   merge 22,549 cells
   dbc_top                  11,517   partitions as black boxes, 4 SRAMs included
   ================  =====  =======  =============================================

The tile was then rewritten with carry-save lanes and an even and odd slice
write bus. Its final RTL synthesizes to 31,765 cells at ``LANES`` = 2 in the
project flow. A flat Yosys and ABC count of the same RTL (not the project flow)
gave 22,388, 32,906 and 53,194 cells at ``LANES`` = 2, 4 and 8.

2 First placement
=================

The placed counts include scan flops, taps, the placer's buffers and the
resizer's repairs. There is no clock tree yet.

.. table:: First placement

   ================  =====  =============  ============  =========  =======
   Level             LANES  Synthesized    Placed        Taps       Growth
   ================  =====  =============  ============  =========  =======
   dbc_tile          2      31,765         38,764        4,934      +22%
   dbc_propagation          42,062         48,014        2,483      +14%
   ================  =====  =============  ============  =========  =======

The placement of the tile at ``LANES`` = 4 stopped in detailed placement
(run P1), so its placed count was not reached. Its design area after
resizing was 18,783 um2 at 53% utilization.

3 Choice
========

With the tile growth of 22%, the placed total estimate is about 216,000
cells at ``LANES`` = 2 (four tiles at 38,764, the propagation partition at
48,014 and the top at about 13,000, an estimate from its synthesis) and about
287,000 at ``LANES`` = 4 (46,405 synthesized tile cells grown by 22%).
``LANES`` = 8 is larger still. ``LANES`` = 2 comes nearest 118,000 and was
set. A full frame then takes 128 passes of 1,024 cycles, and the workload run
measured ``matrix_cycles`` 131,090, so matrix cycles times lanes is 262,180
against the limit of 266,240.

4 Open
======

Even at ``LANES`` = 2 the design is about 1.8 times the planned 118,000
placed cells, because the 1,024-bit chain, merge and vector registers are
larger than the plan assumed (the propagation partition holds 6,861 flops and
the tile 6,668). The placed top has not been counted yet. The tile's taps
(4,934) are counted as placed cells here.
