.. ============================================================================
.. placement_trial.rst : first placements of the tile and propagation
.. ============================================================================

================================
Placement trials of the partitions
================================

1 Tile at LANES 4 (run P1)
==========================

The first tile placement used the first tile RTL at ``LANES`` = 4. Timing
repair after global placement ended close to the period, and detailed
placement then failed after 29 minutes::

   resizer report_wns
   wns max -20.96
   Design area 18783 um^2 53% utilization.
   [INFO DPL-0035]  u_slices/place9823
   Error: detail_place.tcl, 38 DPL-0036

The cells that found no legal site were the placer's buffers in
``u_slices``, the collar and read-register logic in the channels between the
slice macro pairs. The tile was then re-run at ``LANES`` = 2 with the final
tile RTL (run P2), so the failure at ``LANES`` = 4 was not analysed further.

2 Tile at LANES 2 (run P2)
==========================

The same outline rule (54% of the placed area, 1.3:1) gave a core of
202.6 x 157.7 um, and placement ended at 53.3% utilization. The floorplan
check passed every item: eight slice macros on the north edge in mirrored
pairs (MY R0 MY R0 MY R0 MY R0), the row memory upright on the south edge,
every port on its edge, the M6 band over 61.56 um of the 162.0 um height
with 22 supply straps through it, and 6,668 flops, all scan flops.

.. table:: Tile at LANES 2, placed

   ========================  =======================
   Item                      Value
   ========================  =======================
   Cells                     38,764
   Flops (all scan)          6,668
   Clock gates               11
   Buffers                   4,365
   Taps                      4,934
   SLVT share                15.1%
   Setup at SS, func         WNS +30.4 ps, TNS 0
   Setup at SS, shift        WNS +2,730.4 ps
   Hold at FF, func          WNS -0.0 ps
   ========================  =======================

3 Propagation partition (run P3)
================================

The partition placed at 45.9% in a core of 86.0 x 172.8 um. Setup missed by
104.6 ps, and the worst paths all started at the ``core_rst_n`` port::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_merge/member[103]$_SDFF_PP0_
         600.0  600.0 v input external delay
        1050.3   data arrival time
         945.7   data required time

The port budget leaves 400 ps inside the partition, and the reset went from
the port through a buffer tree straight into the synchronous reset of 6,861
flops. The worst register-to-register path met with +56.8 ps. The reset now
enters one flop at the port, as in the tile, and fans out from there. The
re-run (P4) met setup with +31.3 ps, and its worst path is now internal
(``state[2]`` to ``u_merge/frontier_valid[2]``).

.. table:: Propagation partition, placed (before the reset register)

   ========================  =========================
   Item                      Value
   ========================  =========================
   Cells                     48,014
   Flops (all scan)          6,861
   Buffers                   6,196
   Taps                      2,483
   SLVT share                13.2%
   Setup at SS, func         WNS -104.6 ps, TNS -112,536 ps
   Setup at SS, shift        WNS +2,826.8 ps
   Hold at FF, func          WNS +0.1 ps
   ========================  =========================

.. table:: Propagation partition, placed (after the reset register, P4)

   ========================  =========================
   Item                      Value
   ========================  =========================
   Cells                     48,010
   Flops (all scan)          6,862
   Buffers                   5,919
   Taps                      2,483
   SLVT share                13.0%
   Setup at SS, func         WNS +31.3 ps, TNS 0
   Setup at SS, shift        WNS +2,844.3 ps
   Hold at FF, func          WNS +0.0 ps
   ========================  =========================

4 Not checked
=============

No clock tree, routing or extraction was run, so every figure uses ideal
clocks and placement-estimated wires. Hold at FF is the flow's estimate
before hold repair after the tree. The SRAM timing rests on typical-only
Liberty, so the figures on macro paths are estimates.
