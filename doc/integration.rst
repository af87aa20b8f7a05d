.. ============================================================================
.. integration.rst : partition budgets, clock, routing and supply
.. ============================================================================

=================================
Donnerpass-DBC integration notes
=================================

1 Design
========

Donnerpass-DBC is the DBSCAN clustering engine of an automotive imaging radar
SoC. It takes frames of up to 1,024 detections on a 64-bit AXI4-Stream, sends
one 16-bit cluster label per detection on a 32-bit AXI4-Stream and is
configured over AHB-Lite. It is implemented in ASAP7 for 1.0 GHz at SS and
holds 41 SRAM macros, each behind a memory BIST collar.

The top (``dbc_top``) holds the ports, the register file, the BIST controller
and the detection list in four 256x64 SRAMs, in a strip 49.68 um high along
the south edge of a die of 992.30 x 231.12 um (run T6). Above the strip
stand five hardened partitions in one row, listed below from west to east.
The west pair is mirrored, so every tile has its near edge toward
``u_propagation``. The top is signed off with the partitions as hard macros
timed by their own views, and flat timing across all levels checks the sum.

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

The channels between the partitions and at both ends of the row are
10.368 um wide, and only the top's repeaters are placed in them. Every signal
that crosses a partition edge leaves a flop and enters a flop, with no ready
signal across a level, so each boundary path is one register-to-register
path on ``core_clk``.

2 Clocks and boundary timing
============================

The two clocks below are asynchronous to each other.

.. table:: Clocks

   ==============  ======  =====  ====  ==================================================
   Port            Period  Setup  Hold  Clocks
   ==============  ======  =====  ====  ==================================================
   ``core_clk``    1.0 ns  30 ps  8 ps  detection and label streams, BIST ports, scan
                                        chains 0 to 42, every partition
   ``fabric_clk``  2.5 ns  75 ps  8 ps  AHB-Lite slave, register file, ``irq``, scan
                                        chain 43
   ==============  ======  =====  ====  ==================================================

The fabric clock has a small tree around the register file and reaches no
partition. Every crossing lies in the register file. The configuration apply
(fabric to core) and the status and counter transfer (core to fabric) are
four-phase handshakes through two-stage synchronizers, with the data held
until the other side has sampled them, and the busy level passes a two-stage
synchronizer. Paths between the clocks are bounded by a maximum delay of
1.0 ns without clock latency and have no hold check.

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

The abutting interfaces cross one channel, so their 200 ps goes almost
entirely to the clock difference between the two partitions.

The far tiles' frontier and status nets are the longest at the top. Their
pins lie on M6 in the reserved band at both ends (section 6), so each net
runs straight over the near tile, about 230 um, with no repeater. Their
drivers are sized for a 50 fF load, and every data input of the partitions'
views carries a 320 ps slew limit, so that the top's repair sees the wire.
The four tiles are one module, so the near tiles get the far tiles' budget.
In flat timing on the outputs of S9, S10 and S11 the frontier path
to the east far tile (``frontier_bits[1003]``) met setup by +50.8 ps, and
on the outputs of S12, S13 and S14 no frontier path is among the misses
(run record "Flat timing, SLVT share and utilization", section 5).

2.3 Hold
--------

Partition inputs take a minimum external delay of 0 and outputs one of
-20 ps, so each partition holds its outputs for 20 ps after its own mean
clock edge, beyond the 8 ps hold uncertainty of each run. A boundary path
therefore holds in flat timing while the capturing partition's mean arrival
is at most 20 ps later than the launching partition's. The uncertainty,
charged in both runs and once in flat timing, covers the derate on the
separate trunk branches at FF.

2.4 Scan shift
--------------

In shift mode every partition port keeps 40% of the 10 ns period inside the
partition, and the top's scan ports have an external delay of 40%. A chain
bit from a top ``scan_in`` port to the first flop of a partition chain
therefore leaves 2 ns for the top-level net, and the same holds on the way
out to ``scan_out``.

2.5 Partition port budgets
--------------------------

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
``core_rst_n`` is synchronous and is timed as an ordinary input.

2.6 Clock latency at the partition pins
---------------------------------------

A core-clock trunk in the top strip drives the ``core_clk`` pin in the
middle of each partition's south edge and the top's own sinks. It is
balanced so that the port registers of every level see one common mean
arrival A, set by the branch that needs the longest trunk. The target at a
partition's pin is A minus the partition's insertion delay L, the mean
arrival of its port registers from its clock pin. Each view carries L as the
clock tree path of its ``core_clk`` pin, so the top's tree builder clocks the
pin that much earlier.

.. table:: Clock latency targets

   ===============================================  ==============  ==============
   Sinks                                            Target          Tolerance
   ===============================================  ==============  ==============
   ``core_clk`` pin of each ``u_tile_*``            A - L(tile)     +/-10 ps
   ``core_clk`` pin of ``u_propagation``            A - L(prop.)    +/-10 ps
   Port registers of the top                        A               +/-10 ps
   ===============================================  ==============  ==============

The tolerance holds at SS and FF and keeps two partitions within the 20 ps
of section 2.3. The top's SRAMs may be clocked ahead of their drivers and
are not part of A. The views are written without any driving cell, so that
every arc starts at its pin: with the constraints' driving cell on the data
inputs, a tile's hold constraint at FF came out 17.7 ps smaller, since the
driver's delay was counted into the arc. The view writer ignores derates,
while the top derates only a view's delay arcs, so each setup and hold arc
of a view carries 5% of the insertion delay L in addition (13.0 ps at FF,
21.3 ps at SS on the tile of S12). The views are written for an ideal
edge at the clock pin, so the top drives each partition's ``core_clk`` pin
from a buffer beside it: the trunk's last stage, or a buffer that the top's
ECO places where a clock repeater stands more than 10 um away. Driven over
47 um of wire (73 ps of slew at FF), the west far tile's first clock buffer
came about 8 ps later than its view allows (``runs/layout.rst``, section
44). The views carry no share of the early derate on a partition's own data
paths and assume an ideal slew at every data pin, so the top keeps its hold
target at the partition pins (20 ps in the flow's extraction) above that
difference, and flat timing checks it. Sign-off checks only the skew among
each level's own port registers (passes at the top in S11), so the targets
between levels are checked by flat timing alone. On the outputs of S7 the
partitions' registers were clocked 95 to 140 ps after the top's own at SS
(run record "Frontier paths to the far tiles", section 7), a difference not
yet traced.

3 Resets
========

Each clock has an active-low reset port, asserted asynchronously and
released through a synchronizer in the top (two asynchronous stages, then two
synchronous ones). The core reset then passes a registered tree with one flop
for each partition and one for the top's logic. Each partition registers
its reset once more, so its flops leave reset one core edge after the top's.
The partitions' ``core_rst_n`` inputs are synchronous and
driven by that tree. The reset ports are listed below, with lengths in rising
edges of the domain's own clock.

.. table:: Reset ports

   ==================  ======  ==========================  ==================  =====================
   Port                Domain  Synchronizer                Minimum low         Ports released after
   ==================  ======  ==========================  ==================  =====================
   ``core_rst_n``      core    ``u_core_reset_sync``,      8 edges             at most 8 edges
                               then the reset tree
   ``fabric_rst_n``    fabric  ``u_fabric_reset_sync``     8 edges (20 ns)     at most 6 edges
   ==================  ======  ==========================  ==================  =====================

Both clocks must run while a reset is asserted. Either reset may be asserted
alone or both together. The lengths are derived in the specification,
section 9.3, and what each reset does alone and the state of every output
during reset are given in the interface specification, section 1. The reset
ports are timed with a maximum delay of 1.0 ns from the pin and no hold
check. While ``test_mode`` is 1 the asynchronous stages are held out of
reset, so neither reset port acts in the shift mode.

4 Modes
=======

Three modes are signed off. The test ports are held as listed below and are
changed only while the engine is idle. ``test_mode`` and ``scan_en`` are held
by case analysis in each mode's constraints; ``bist_mode`` is timed as a
``core_clk`` input with its 500 ps budget in every mode.

.. table:: Modes

   =====  ==========  ============  =============  ===========  =============
   Mode   core_clk    fabric_clk    ``test_mode``  ``scan_en``  ``bist_mode``
   =====  ==========  ============  =============  ===========  =============
   func   1.0 ns      2.5 ns        0              0            0
   shift  10 ns       10 ns         1              1            0
   bist   1.0 ns      2.5 ns        0              0            1
   =====  ==========  ============  =============  ===========  =============

In ``func`` the resets are released with all three ports at 0, and the
configuration is written over AHB-Lite and applied with ``CONTROL.APPLY``
(interface specification, section 3.1). In ``bist`` the collars are driven by
the BIST sequencers and ``s_axis_tready`` stays 0. The partitions have no
``bist_mode`` port, because their sequencers run from a ``bist_start`` pulse
of the top's controller. In the ``shift`` mode ``scan_en`` selects the chain
path of every scan flop and the test enable of every clock gate, and
``scan_out`` is 0 while ``scan_en`` is 0. Sections 8.1 and 8.2 give the procedures.

5 Pin map
=========

5.1 Top
-------

Every pin of ``dbc_top`` is on M5 on the south edge. Each partition's scan
bits stand under that partition, between 30% and 70% of its width. The other
pins take the middle three fifths of the edge in the order of the table
below, from west to east, so the detections enter west of the detection list
and the labels leave east of it.

.. table:: Pins of dbc_top by interface

   =====================  ================================================  =====  ===========  ======================
   Interface              Ports                                             Width  Clock        South edge, M5
   =====================  ================================================  =====  ===========  ======================
   AHB-Lite slave         ``hsel``, ``haddr``, ``htrans``, ``hwrite``,      86     fabric_clk   middle span, westmost
                          ``hsize``, ``hwdata``, ``hready``,
                          ``hreadyout``, ``hrdata``, ``hresp``
   Interrupt              ``irq``                                           1      fabric_clk   middle span
   Fabric clock, reset    ``fabric_clk``, ``fabric_rst_n``                  2                   middle span
   Detection stream       ``s_axis_*``                                      67     core_clk     middle span
   Core clock, reset      ``core_clk``, ``core_rst_n``                      2                   middle span
   Label stream           ``m_axis_*``                                      35     core_clk     middle span
   BIST                   ``bist_mode``, ``bist_start``, ``bist_done``,     4      core_clk     middle span
                          ``bist_fail``
   Test controls          ``test_mode``, ``scan_en``                        2      static       middle span
   Top scan chains        ``scan_in[43:40]``, ``scan_out[43:40]``           8      section 8.1  middle span, eastmost
   Partition scan chains  ``scan_in[39:0]``, ``scan_out[39:0]``             80     core_clk     under each partition
   =====================  ================================================  =====  ===========  ======================

5.2 Partitions
--------------

The pins of each partition edge are listed below. The partitions stand
bottom-aligned, so the spans, measured from their south edges, line up across
the row, and chain bit i meets its partner straight across each channel.

.. table:: Partition pins by edge

   ===========  ==========  ===================================================  =====  =========  ==============
   Partition    Edge        Ports                                                Pins   Layer      Span (um)
   ===========  ==========  ===================================================  =====  =========  ==============
   tile         far, near   ``chain_in_*`` (far), ``row_out_*`` (near), each     1,027  M4 and M6  2.16 to 40.32
   tile         near        ``frontier_*``, ``status_*``                         259    M6         40.32 to 101.88
   tile         south       all others, ``core_clk`` in the middle               192    M5         whole edge
   propagation  west, east  ``chain0_*`` (west), ``chain1_*`` (east), each       1,027  M4 and M6  2.16 to 40.32
   propagation  west, east  frontier and status of tiles 0 and 1 (west), 2       518    M6         40.32 to 101.88
                            and 3 (east), each
   propagation  south       all others, ``core_clk`` in the middle               64     M5         whole edge
   ===========  ==========  ===================================================  =====  =========  ==============

A near tile's frontier and status pins face their partners at the same
heights, and the far tile's pins on the propagation partition sit half a
step above them.

6 Routing layers and the M6 band
================================

The partitions route signals on M2 to M6 and the top on M2 to M7, with M1
for rails and cell pins. A partition's abstract blocks every layer that it
uses over its whole outline, except the reserved M6 band. M7 is not used
inside the partitions and stays open to the top.

The band keeps at least a third of the M6 signal tracks over every partition
free of partition signals. It spans 40.32 to 101.88 um above the partitions'
south edges (61.56 um, 962 tracks) at one height across the row, directly
above the chain pins. The top may route in it only the nets of the far
tiles, 259 for each (256 frontier bits, ``frontier_valid``, ``status_idle``
and ``status_matrix_done``), between the partition's M6 supply straps, which
continue through the band at their 5.4 um pitch to feed the slice SRAMs
beneath. The band stops 1 um short of each side edge. In these end strips
each partition routes its own M6 pins, so its abstract keeps them blocked to
the top.

7 Power
=======

The engine has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
Every partition has its own grid from the M1 rails to M6 straps, and its M6
straps are its supply pins. The top's M7 straps cross the partitions, join
their M6 straps by vias at a 0.08 um cut pitch and form the top's supply
pins. The straps are listed below (dimensions in um).

.. table:: Power grid

   =====  =====================================  =====  =======  =====  =================
   Layer  Use                                    Width  Spacing  Pitch  Levels
   =====  =====================================  =====  =======  =====  =================
   M1,M2  rails along the cell rows              0.018           0.54   all
   M5     cell grid straps                       0.12   0.072    5.4    all
   M5     straps over the SRAMs' M4 supply pins  0.12   0.072    2.7    all, at SRAMs
   M6     straps, supply pins of a partition     0.288  0.096    5.4    all
   M7     straps, supply pins of the top         0.544  0.48     5.4    top
   =====  =====================================  =====  =======  =====  =================

The static drop to a partition cell is the sum of the top's drop and the
partition's own, so the 3% limit per rail (18.9 mV at 0.63 V) is shared
between the levels. Each level's sign-off checks its share with ideal
supplies at its own supply pins, with the results below.

.. table:: Static IR drop at SS (0.63 V)

   ===================  =====  =======  =================================  ====
   Level                Share  Limit    Result                             Run
   ===================  =====  =======  =================================  ====
   ``dbc_tile``         1%     6.3 mV   VDD 0.524 % (3.30 mV),             S36
                                        VSS 0.543 % (3.42 mV)
   ``dbc_propagation``  1%     6.3 mV   VDD 0.249 % (1.57 mV),             S37
                                        VSS 0.290 % (1.83 mV)
   ``dbc_top``          2%     12.6 mV  VDD 1.087 % (6.85 mV),             S38
                                        VSS 1.271 % (8.01 mV)
   ===================  =====  =======  =================================  ====

The tile's drop had peaked at 1.0317% (S23) at two core-clock buffers (a
leaf buffer and the tree builder's delay buffer, about 25 uW each at SS)
that abutted at the west end of the top rows' shared VDD rail, which is
fed only from the M5 strap 2.5 um east of them; the ECO moves both under
that strap (``flow/common/eco.tcl``), and the lowest node is now elsewhere
(``clkload0``). The analysis adds 3.5 mW to every 256x128 SRAM and 2.0 mW
to every 256x64 SRAM at full access. The power at SS was 65.903 mW for a
tile (S36), 11.583 mW for the propagation partition (S37), and 303.11 mW
for the engine at the top (S38), which counts each partition with the
power of its own sign-off run. These figures are estimates, because the
SRAM views are typical only.

8 Test
======

8.1 Scan
--------

Every flop is on a scan chain except the two asynchronous stages of each
reset synchronizer (four flops in the top). Chains stay inside one partition
instance and one clock domain and hold at most 1,200 flops. The flow stitches
eight chains in each partition, and the top takes each to one ``scan_in`` and
one ``scan_out`` bit. The chains are listed below with the lengths traced on
the partitions of run P12 and the top of run T6 (hand-off scan chain
description).

.. table:: Scan chains

   ==========  ====================  ==========  ======  =============
   Bits        Instance              Clock       Chains  Flops a chain
   ==========  ====================  ==========  ======  =============
   7:0         ``u_tile_west_far``   core_clk    8       830 to 834
   15:8        ``u_tile_west_near``  core_clk    8       830 to 834
   23:16       ``u_tile_east_near``  core_clk    8       830 to 834
   31:24       ``u_tile_east_far``   core_clk    8       830 to 834
   39:32       ``u_propagation``     core_clk    8       856 to 858
   42:40       ``dbc_top``           core_clk    3       834 to 835
   43          ``dbc_top``           fabric_clk  1       302
   ==========  ====================  ==========  ======  =============

Each chain shifts on its own domain's clock at 10 ns in the ``shift`` mode
of section 4. Chains 40 and 41 end inverted. A shift of 986 cycles through
all 44 chains of that top passed with no error (run record "Scan chains, scan
shift and reset simulation", section 4). The hand-off's scan chain
description gives each chain's ports, clock, length, polarity and first and
last flop.

8.2 Memory BIST
---------------

The BIST runs March C- over all 41 macros in the four sessions below, one at
a time, so that no more than 11 macros are active, within the limit of 12.
The fail bits follow the BIST macro map of the interface specification,
section 3.2.

.. table:: BIST sessions

   =======  ==================================================  ======
   Session  Macros                                              Active
   =======  ==================================================  ======
   0        ``u_tile_west_far`` (9), detection lists 0 and 1    11
   1        ``u_tile_west_near`` (9), detection lists 2 and 3   11
   2        ``u_tile_east_near`` (9), propagation labels        10
   3        ``u_tile_east_far`` (9)                             9
   =======  ==================================================  ======

A run proceeds as follows:

1. Both clocks run at their functional periods, ``test_mode`` and
   ``scan_en`` are 0 and both resets have been released.
2. With the engine idle, ``bist_mode`` is set to 1, synchronous to
   ``core_clk`` (500 ps budget).
3. At least 1 core cycle later, ``bist_start`` rises, synchronous to
   ``core_clk`` (500 ps budget). A level
   held high through a core reset is not taken as a rising edge.
4. ``bist_done`` falls, and rises within 16,000 core cycles with
   ``bist_fail`` valid. A session not ended 3,500 cycles after its start
   marks all its macros failed.
5. Within 12 fabric cycles of the rise of ``bist_done``, ``BIST_STATUS``
   (0x040), the fail bits in ``BIST_RESULT0`` (0x044) and ``BIST_RESULT1``
   (0x048) and ``IRQ_STATUS.BIST_DONE`` are loaded, and they are read over
   AHB-Lite (interface specification, section 3).
6. ``bist_mode`` returns to 0. ``bist_start`` may rise again only after
   ``bist_done`` has risen or a core reset has been released, since
   ``bist_done`` stays 0 after a run that a core reset abandoned.

The testbench's BIST run ended after 10,283 core cycles with no fail (figure
of sign-offs S36, S37 and S38), and the same run passed on the final
netlists of release 1.4 (runs P15H, P13H and T11N, ``make gatesim-bist``):
41 of 41 macros, at most 11 active at once, the status read back over
AHB-Lite from three reset states.

9 Known misses
==============

No miss is open. In the sign-offs of release 1.4 (``make signoff`` on
commit 658ffc6) the tile (S36, run P15H), the propagation partition (S37,
run P13H) and the top (S38, run T11N) reach SIGNOFF PASS, the top with
setup +21.1 ps, hold +6.0 ps at FF and no pin over the slew limit. Flat
timing from the hand-off's netlists, SPEF and standalone SDCs passes:
setup +4.4 ps at SS, hold +3.3 ps at FF inside a tile and +4.5 ps at FF
across a partition boundary (``runs/flat_timing_t11n.txt``).
``signoff/pending`` is empty.
