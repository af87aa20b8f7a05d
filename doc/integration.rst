.. ============================================================================
.. integration.rst : partition budgets, clock, routing and supply
.. ============================================================================

=================================
Donnerpass-DBC integration notes
=================================

The engine is assembled from five hardened partitions in one row above the
top strip: four instances of ``dbc_tile`` and one of ``dbc_propagation``.
Every signal that crosses a partition edge leaves a flop and enters a flop,
with no combinational path and no ready signal across a level, so each
boundary path is one register-to-register path on ``core_clk``. The top is
signed off with the partitions as hardened macros timed by their own views.
The budgets below make the two levels and the top-level net fit one period,
and the flat timing across all levels confirms the sum.

1 Partitions
============

The partitions are placed from west to east as listed below. The west pair
is mirrored, so every tile has its near edge toward ``u_propagation``.

.. table:: Partitions in the row

   ======================  ===================  ============  ================
   Instance                Module               Outline (um)  Role
   ======================  ===================  ============  ================
   ``u_tile_west_far``     ``dbc_tile``         209 x 160     tile 0, chain 0
   ``u_tile_west_near``    ``dbc_tile``         209 x 160     tile 1, chain 0
   ``u_propagation``       ``dbc_propagation``  89 x 177      both chains
   ``u_tile_east_near``    ``dbc_tile``         209 x 160     tile 2, chain 1
   ``u_tile_east_far``     ``dbc_tile``         209 x 160     tile 3, chain 1
   ======================  ===================  ============  ================

The outlines are the die sizes within the die area goals of the locked
limits (33,500 um2 for a tile at 1.3:1, 15,900 um2 for the propagation
partition at 1:2). Channels between partitions are at most 12 um wide.

2 Boundary timing
=================

2.1 Budget rule
---------------

A path from a register in partition A to a register in partition B is timed
twice, once in each partition's own run. Both port delays count from the mean
clock arrival at the partition's port registers. A's run gives the output an
external delay O, so A keeps T - O from its clock edge to the pin. B's run
gives the input an external delay I, so B keeps T - I from the pin to its
register, setup included. The flat path fits in one period T when

.. math::

   (T - O) + W + (T - I) \le T \quad\Longleftrightarrow\quad W \le O + I - T

where W is the top's share. It must cover the top-level net, the difference
between the mean clock arrivals of A and B, and the derate on the part of the
clock trunk that A and B do not share. Each partition run also charges the
30 ps setup uncertainty, which flat timing charges only once.

Between the top's own registers and a partition, the top keeps the partition
port's external delay for its register's clock-to-output and the net.

2.2 Budgets by interface
------------------------

The shares of every boundary path at T = 1,000 ps are given below. In shift
mode the same percentages apply to the 10 ns period.

.. table:: Boundary paths at 1.0 GHz (ps)

   ===================================  ===========================  ===========================  ======  ===  ========
   Interface                            Driver                       Receiver                     Driver  Top  Receiver
   ===================================  ===========================  ===========================  ======  ===  ========
   Row chain, far tile to near tile     tile ``row_out_*``           tile ``chain_in_*``          400     200  400
   Row chain, near tile to propagation  tile ``row_out_*``           ``chain0_*``, ``chain1_*``   400     200  400
   Frontier slice                       ``frontier_*``               tile ``frontier_*``          250     500  250
   Tile status                          tile ``status_*``            ``tile_*``                   250     500  250
   Broadcast and configuration          top                          tile ``bcast_*``, ``cfg_*``  600          400
   Frame start and label credit         top                          propagation inputs           600          400
   Partition reset and BIST start       top                          partition inputs             600          400
   Labels, BIST done and fail           partition outputs            top                          400     600
   ===================================  ===========================  ===========================  ======  ===  ========

The abutting interfaces cross one channel of at most 12 um, so their 200 ps
goes almost entirely to the clock difference between the two partitions.

The far tiles' frontier and status nets are the longest at the top. Their
pins lie on M6 in the reserved band on both partitions, so that each net
runs straight over the near tile in the band, about 230 um including two
channels, with no repeater, because the top places no cells inside a
partition. Flat timing on the outputs of sign-off S7, where these pins were
still on M4, measured the split of the worst path to the east far tile
(runs/frontier_path.rst): 126.5 ps from the propagation partition's clock
to its pin, 574.0 ps on a top net that went round the near tile on M2
(364 um, 85.6 fF), 689.7 ps from the far tile's pin to its register because
a delay cell stood at the pin behind a 1.6 ns slew, and 94.2 ps of clock
difference. A net in the band over the near tile took 103.5 ps in the same
run. The budgets above give each partition 250 ps and the top 500 ps, which
covers a band route, the clock difference and the uncertainty that flat
timing charges once. They hold only while the slew at a far tile's pin stays
within the 320 ps limit that the tiles' timing views now carry on every data
input. The frontier outputs of ``u_propagation`` toward tiles 0 and 3, and
the status outputs of every tile, are constrained with a 50 fF load to size
their drivers for these nets. Because the four tiles are one module, every
tile has the far tile's budget on these ports, and the near tiles' short
nets get the same share.

2.3 Hold
--------

Partition inputs take a minimum external delay of 0, so each partition
captures correctly when data changes at or after its mean clock edge.
Partition outputs take a minimum external delay of -20 ps, so each partition
holds its outputs for 20 ps after its own mean edge, beyond the 8 ps hold
uncertainty that each run charges. A boundary path therefore holds in flat
timing while the capturing partition's mean arrival is at most 20 ps later
than the launching partition's. The uncertainty, charged in both runs and
once in flat timing, covers the derate on the separate trunk branches at the FF
corner.

2.4 Scan shift
--------------

In shift mode every partition port keeps 40% of the 10 ns period inside the
partition, and the top's scan ports have an external delay of 40%. A chain
bit from a top ``scan_in`` port to the first flop of a partition chain
therefore leaves 2 ns for the top-level net, and the same holds on the way
out to ``scan_out``.

3 Partition port budgets
========================

The budgets below are in each partition's own sign-off configuration and
constraints. External delays are given as a share of the period in every
mode. The minimum delay is 0 on inputs and -20 ps on outputs.

.. table:: ``dbc_tile`` ports

   =======================================================  =========  ========  ======  =====
   Ports                                                    Direction  External  Inside  Load
   =======================================================  =========  ========  ======  =====
   ``core_rst_n``, ``tile_index``, ``bcast_*``, ``cfg_*``   in         60%       40%
   ``bist_start``                                           in         60%       40%
   ``bist_done``, ``bist_fail``                             out        60%       40%     10 fF
   ``chain_in_*``                                           in         60%       40%
   ``row_out_*``                                            out        60%       40%     10 fF
   ``frontier_bits``, ``frontier_valid``                    in         75%       25%
   ``status_idle``, ``status_matrix_done``                  out        75%       25%     50 fF
   ``test_mode``, ``scan_en``, ``scan_in``                  in         60%       40%
   ``scan_out``                                             out        60%       40%     10 fF
   =======================================================  =========  ========  ======  =====

.. table:: ``dbc_propagation`` ports

   ==================================================  =========  ========  ======  =====
   Ports                                               Direction  External  Inside  Load
   ==================================================  =========  ========  ======  =====
   ``core_rst_n``, ``frame_start``, ``cfg_count``      in         60%       40%
   ``label_credit``, ``bist_start``                    in         60%       40%
   ``label_*``, ``bist_done``, ``bist_fail``           out        60%       40%     10 fF
   ``chain0_*``, ``chain1_*``                          in         60%       40%
   ``tile_idle``, ``tile_matrix_done``                 in         75%       25%
   ``frontier_*`` toward tiles 0 and 3                 out        75%       25%     50 fF
   ``frontier_*`` toward tiles 1 and 2                 out        75%       25%     10 fF
   ``test_mode``, ``scan_en``, ``scan_in``             in         60%       40%
   ``scan_out``                                        out        60%       40%     10 fF
   ==================================================  =========  ========  ======  =====

The frontier ports toward tile k are ``frontier_bits[256k+255:256k]`` and
``frontier_valid[k]``.

Every input is driven by ``BUFx2_ASAP7_75t_R``. The partition reset
``core_rst_n`` is synchronous and is timed as an ordinary input. The sign-off
modes hold ``test_mode`` and ``scan_en`` by case analysis, at 0 in ``func``
and ``bist`` and at 1 in ``shift``. The flow leaves both free in its own
constraints, so that shift paths get hold repair.

4 Clock latency at the partition pins
=====================================

The core clock enters at the south edge, and a trunk in the top strip drives
each partition's ``core_clk`` pin and the top's own sinks. The trunk is
balanced so that the port registers of every partition and of the top see
one common mean arrival A. The target at a partition's pin is therefore A
minus that partition's insertion delay L, the mean arrival of its port
registers measured from its clock pin in its own sign-off run
(``clock_latency_ns``). A is set by the branch that needs the longest
trunk.

.. table:: Clock latency targets

   ===============================================  ==============  ==============
   Sinks                                            Target          Tolerance
   ===============================================  ==============  ==============
   ``core_clk`` pin of each ``u_tile_*``            A - L(tile)     +/-10 ps
   ``core_clk`` pin of ``u_propagation``            A - L(prop.)    +/-10 ps
   Port registers of the top                        A               +/-10 ps
   ===============================================  ==============  ==============

The tolerance holds at SS and FF, and keeps two partitions within the 20 ps
of section 2.3. The SRAMs inside the top may be clocked ahead of the
registers that drive them and are not part of A. The partition views are
written in one session a corner, from constraints without a driving cell on
the clock port, so that each view's arcs start at the pin as the targets
assume.

5 M6 reservation
================

Partitions route on M1 to M6 and the top on M1 to M7. A third of the M6
signal tracks over every partition is kept free of partition signals, in a
band aligned across the row, for the top's nets to the far tiles. M6 runs
east to west at a 64 nm pitch, so a 147 um tile has about 2,300 tracks and
the band holds about 760 of them, a 49 um strip. Each far tile needs 259
nets across its near neighbour: 256 frontier bits, ``frontier_valid``,
``status_idle`` and ``status_matrix_done``. The band lies within the height
of ``u_propagation`` (127 um), where both ends of these nets have their
pins.

The partitions' M6 supply straps continue through the band at their normal
pitch. A band without straps would leave the slice SRAMs beneath it fed
from 49 um away and break the partitions' drop share. The straps take part
of the band's tracks, and the rest still holds the 259 nets about two and a
half times over.

6 Supply pins and IR-drop share
===============================

Every partition has its own grid from M1 rails to M6 straps, with M5 over
the SRAMs' M4 supply pins, and its M6 straps are its supply pins (``VDD``
and ``VSS``). The top's M7 straps cross the partitions' M6 straps, join them
by vias and form the top's supply pins.

Static drop along the path from a top supply pin to a partition cell is the
sum of the top's drop and the partition's own, so the 3% limit per rail is
divided between the levels as follows.

.. table:: Static IR-drop share at SS (0.63 V)

   =====================  ======  =======
   Level                  Share   Drop
   =====================  ======  =======
   Top (M7 and above)     2%      12.6 mV
   Each partition         1%      6.3 mV
   =====================  ======  =======

Each level's run checks its own share. The analysis adds 3.5 mW to every
256x128 SRAM and 2.0 mW to every 256x64 SRAM, so each tile carries 30 mW of
SRAM power, the propagation partition 2 mW and the top's detection list
8 mW. These SRAM figures are estimates, because the SRAM views are typical
only.
