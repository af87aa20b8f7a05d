.. ============================================================================
.. frontier_path.rst : frontier bits to the far tiles in flat timing
.. ============================================================================

=================================
Frontier paths to the far tiles
=================================

Each tile receives its 256 frontier bits from the propagation partition in
one core period, from ``u_propagation/u_merge/frontier_bits`` to the tile's
``u_frontier/incoming_bits`` registers. The nets to the far tiles cross the
near tile at the top. Flat timing on the sign-off outputs of S7 (top S7 on
run T4, tile S5 on run P9, propagation S4 on run P10E) misses setup on these
paths by 514.4 ps on the east side and 380.0 ps on the west side, while the
sign-off of every level passes them. All figures below come from flat timing
on that snapshot unless a row names the top's own view-based timing. Times
are in ps, at SS in the ``func`` mode unless stated.

1 Cause
=======

The two worst nets do not use the M6 band over the near tile. They leave the
propagation partition on M4, climb in the channel and run around the north
edge of the near tile on M2, 364 and 386 um of wire for a pin distance of
254 um. Each net carries about 11 kohm and 80 to 86 fF at the top, against the
2.6 kohm and 38 fF planned in the Donnerpass-DBC integration notes,
section 2.2. The wire alone takes 574.0 ps (east) and 519.7 ps (west), and
the slew at the far tile's pin reaches 1,731 and 1,568 ps.

The first cell behind the far tile's pin is a hold buffer
(``HB4xp67_ASAP7_75t_R``), placed by the tile's hold repair in front of its
input buffer. With that slew it takes 627.9 and 581.9 ps. The same cell
takes 114.6 ps behind a near tile's pin with a 23.5 ps slew, so the slew
costs a further 513 and 467 ps inside the far tiles.

The clock is not the cause. The launching register is clocked 94.2 ps
(east) and 43.7 ps (west) later than the capturing one after reconvergence
pessimism removal, almost all of it the 5% derate on the separate branches
of about 880 ps each. The nominal mean arrivals of the two register groups
differ by 2.2 ps on the east side.

The top's own sign-off cannot see the loss, for two reasons. The tile's
view gives its frontier inputs a scalar setup arc (-299.5 ps rise and
-278.4 ps fall at SS on ``frontier_bits[141]``) that does not depend on the
input slew. Timing the top with the views, as its sign-off does, gives the
same net delay (543.3 ps east, 509.0 ps west) and pin slews of 1,638 and
1,536 ps, yet a slack of +54.7 and +132.5 ps. The views also carry no
``max_transition`` on any pin, so the top's slew check (114 pins over in S7,
worst 1.09 ns) does not list these 1.6 ns pins.

2 Inputs and commands
=====================

The inputs were read from copies, as listed below.

.. table:: Inputs

   ==========================  ===============================================================
   Input                       Source
   ==========================  ===============================================================
   Netlists and SPEF           ``build/flat_snap/s7/LEVEL/layout/final.v`` and
                               ``parasitics/SS.spef``, ``FF.spef`` of every level
   Constraints                 ``constraints/dbc_top.func.sdc`` and ``dbc_top.shift.sdc`` at
                               commit fb22dd8
   Partition views             ``build/dbc_tile/results/dbc_tile_{slow,fast}.lib`` and
                               ``build/dbc_propagation/results/dbc_propagation_{slow,fast}.lib``
                               as found in the build folder, older than run T4
   Top routed database         ``build/dbc_top/results/6_final.odb`` (run T4)
   ==========================  ===============================================================

Every flat session ran ``sta -no_init -no_splash -exit`` on lines 1 to 152
of ``scripts/flat_timing.tcl`` (libraries, netlists, the top's SPEF, each
partition's SPEF with ``read_spef -path``, the constraints and the SPEF
again), with the ``DBC_FLAT_*`` variables set as ``scripts/flat_timing.py``
sets them for one mode and corner and ``DBC_FLAT_LAYOUT=signoff``. The
reports were then made as follows::

   set fields {slew cap fanout input_pins net}
   report_checks -from {u_propagation/u_merge/frontier_bits[909]$_SDFF_PP0_} \
     -to {u_tile_east_far/u_frontier/incoming_bits[141]$_DFF_P_} -path_delay max \
     -format full_clock_expanded -fields $fields -digits 1
   report_checks -from {u_propagation/u_merge/frontier_bits[97]$_SDFF_PP0_} \
     -to {u_tile_west_far/u_frontier/incoming_bits[97]$_DFF_P_} -path_delay max \
     -format full_clock_expanded -fields $fields -digits 1
   report_checks -through [get_pins u_tile_east_far/frontier_bits*] -path_delay max \
     -group_path_count 300 -endpoint_path_count 1 -format end -digits 1
   report_net -digits 2 {frontier_bits[909]}
   report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
     -format full_clock_expanded -fields $fields -digits 1
   report_checks -through [get_pins u_tile_west_near/*] -path_delay min \
     -format full_clock_expanded -fields $fields -digits 1

The same commands were run for the west side, for the band nets of section
5 (``-to`` their ``incoming_bits`` register) and for every partition
instance at FF.

Mean clock arrivals were taken with ``::clock_arrival::latencies`` from
``/opt/signoff/sdc.tcl`` (the midpoint of early and late arrival at every
register clock pin) and averaged by instance. The view-based top session
read the same standard cell and SRAM Liberty, the two partition views of
the corner, the top's ``final.v`` and SPEF and ``dbc_top.func.sdc``. It
gives setup -33.1 ps at SS and hold -36.1 ps at FF, against -33.7 and
-35.7 ps in S7. The wire of each top net was read from the routed database
with ``odb.dbWireDecoder`` in ``openroad -python``, and the split of its
parasitics between the levels from the ``*D_NET`` of each SPEF. A session
loads in about 3 minutes on one thread.

3 Worst east path
=================

The worst east path, ``frontier_bits[909]`` into
``u_tile_east_far/u_frontier/incoming_bits[141]``, is broken down below.
Times are cumulative from the clock edge, launch late and capture early.

.. table:: East path, segments

   ====================================  =================================================  ======  ======
   Segment                               Element                                            Delay   Time
   ====================================  =================================================  ======  ======
   Launch clock at the top               ``core_clk`` port through the top's tree and       606.0   606.0
                                         ``u_propagation_core_clk_trunk_2_18025`` to
                                         ``u_propagation/clkbuf_0_core_clk/A``
   Launch clock in the partition         clock gate ``u_merge/u_vector_gate`` and seven     332.2   938.2
                                         buffer levels
   Clock to output                       ``frontier_bits[909]$_SDFF_PP0_`` (SDFHx1, QN)     69.4    1007.6
   Logic to the output pin               ``_27962_`` (INVx2) and ``place5424``              57.1    1064.7
                                         (BUFx6f), which drives the pin
   Top net                               ``frontier_bits[909]``, slew 22.9 to 1,730.7       574.0   1638.7
   Far tile, first cell                  ``hold9689`` (HB4xp67)                             628.0   2266.8
   Far tile, input buffer                ``input1244`` (BUFx2) to D                         43.2    2310.0
   Capture clock                         top to ``u_tile_east_far/delaybuf_33_core_clk/A``          826.7
                                         397.2, in the tile 429.5
   Uncertainty, pessimism, setup         -30.0, +17.3, -18.4                                        1795.6
   Slack                                                                                            -514.4
   ====================================  =================================================  ======  ======

The tool's lines for the crossing read::

     1   88.3   22.9   32.3 1064.7 v u_propagation/place5424/Y (BUFx6f_ASAP7_75t_L)
                                     frontier_bits[909] (net)
              1730.7  574.0 1638.7 v u_tile_east_far/hold9689/A (HB4xp67_ASAP7_75t_R)
     1    1.0  120.1  627.9 2266.7 v u_tile_east_far/hold9689/Y (HB4xp67_ASAP7_75t_R)

4 Worst west path
=================

The worst west path, ``frontier_bits[97]`` into
``u_tile_west_far/u_frontier/incoming_bits[97]``, is broken down below.

.. table:: West path, segments

   ====================================  =================================================  ======  ======
   Segment                               Element                                            Delay   Time
   ====================================  =================================================  ======  ======
   Launch clock at the top               as on the east path                                606.0   606.0
   Launch clock in the partition         clock gate and seven buffer levels                 333.7   939.7
   Clock to output                       ``frontier_bits[97]$_SDFF_PP0_`` (SDFHx1, QN)      75.9    1015.6
   Logic to the output pin               ``_27150_`` (INVx2) and ``place5346`` (BUFx10)     67.8    1083.4
   Top net                               ``frontier_bits[97]``, slew 18.6 to 1,567.7        519.7   1603.1
   Far tile, first cell                  ``hold9518`` (HB4xp67)                             582.1   2185.2
   Far tile, input buffer                ``input1450`` (BUFx2) to D                         42.3    2227.5
   Capture clock                         top through                                                857.6
                                         ``u_tile_west_far_core_clk_trunk_1_07990`` to
                                         ``delaybuf_33_core_clk/A`` 442.4, in the tile
                                         415.2
   Uncertainty, pessimism, setup         -30.0, +38.4, -18.5                                        1847.5
   Slack                                                                                            -380.0
   ====================================  =================================================  ======  ======

5 Top nets
==========

Both nets have one driver and one load and no repeater. Their parasitics
and routes are listed below (wire capacitance from ``report_net``, its split
and the resistance from the three SPEFs, lengths from the routed database).

.. table:: Top nets of the worst paths

   ======================  =====================================  =====================================
   Item                    ``frontier_bits[909]`` (east)          ``frontier_bits[97]`` (west)
   ======================  =====================================  =====================================
   Driver                  ``u_propagation/place5424``            ``u_propagation/place5346``
                           (BUFx6f_ASAP7_75t_L)                   (BUFx10_ASAP7_75t_L)
   Load                    ``u_tile_east_far/hold9689/A``         ``u_tile_west_far/hold9518/A``
   Wire capacitance (fF)   87.67                                  81.20
   Top part (fF)           85.61, of it 69.31 coupling            79.99, of it 65.02 coupling
   Partition parts (fF)    1.71 and 0.43                          1.10 and 0.56
   Partition parts (ohm)   476 and 141                            178 and 206
   Top resistance (ohm)    11,330                                 10,566
   Pins (um)               (590.42, 148.24) to (844.68, 148.09)   (499.94, 137.77) to (245.71, 137.68)
   Length by layer (um)    M2 241.9, M3 101.2, M4 6.7, M5 0.4,    M2 242.1, M3 65.9, M4 2.7, M5 1.1,
                           M6 6.2, M7 7.5 (363.9)                 M6 9.2, M7 65.0 (386.0)
   Crossing                M2 at y = 202.6, north of the near     M2 at y = 203.1, north of the near
                           tile (top edge 200.88)                 tile
   Wire delay              574.0                                  519.7
   ======================  =====================================  =====================================

Note that the near tile's outline is 233.3 um wide in T4, so the pins are
254 um apart and not the 215 um assumed in the integration notes. The
partitions' frontier pins stand on M4 in the band rows, and the views
block M5 over the whole outline, so a net can reach the M6 band only
through vias inside the 10.4 um channels.

All 512 far-tile frontier nets were sorted by where they cross the near
tile, with the result below (setup slack of each net's endpoint).

.. table:: Far-tile frontier nets by route

   ==========================================  ====  ====  ==========  ==========  ==========  ==========
   Route                                       East  West  East fail   West fail   East worst  West worst
   ==========================================  ====  ====  ==========  ==========  ==========  ==========
   Over the near tile, mostly M6 (band)        81    82    1           0           -20.7       +162.1
   Over the near tile, mostly M2 or M4         5     6     5           5           -437.3      -108.9
   Around the north edge, mostly M2            51    56    45          44          -514.4      -380.0
   Around the north edge, mostly M4            65    58    31          13          -243.6      -93.5
   Around the north edge, mostly M6            43    42    4           0           -58.1       +30.0
   Around the south edge                       11    12    0           2           +28.8       -68.9
   All                                         256   256   86          64          -514.4      -380.0
   ==========================================  ====  ====  ==========  ==========  ==========  ==========

A typical band net shows what the planned route costs. ``frontier_bits[807]``
(M6 237.2 um, M5 74.3 um, 41.81 fF, 4,910 ohm) takes 103.5 ps, reaches the
far pin with a 311.9 ps slew, and its hold buffer then takes 214.2 ps
(slack +360.7). The one failing band net, ``frontier_bits[975]``, has
76.98 fF of coupling on its 246.5 um of M6 and takes 325.0 ps, with a
980.3 ps slew and 400.5 ps in its hold buffer.

6 Where the time goes
=====================

The budget rule of the integration notes, section 2.1, splits a boundary
path into the driver's share, the top's share (net and clock difference)
and the receiver's share. The measured segments are set against the
current budgets and the planned net below. The uncertainty (a) is held
inside each partition's share, because each partition's run charges it.

.. table:: Measured segments against the budgets

   ==============================================  ======  =======  =======
   Share                                           Budget  East     West
   ==============================================  ======  =======  =======
   Propagation, register clock to output pin       300     126.5    143.7
   Top net                                         100     574.0    519.7
   Clock difference after pessimism removal        300     94.2     43.7
   Far tile, pin to register with setup            300     689.7    642.9
   Uncertainty, charged once in flat timing        (a)     30.0     30.0
   Total                                           1,000   1,514.4  1,380.0
   ==============================================  ======  =======  =======

Against a 100 ps crossing, the net loses 474.0 ps (east) and 419.7 ps (west)
and the slew costs the far tile's hold buffer 513.3 and 467.3 ps, against
its 114.6 ps with a sharp input. The propagation partition and the clock
stay well inside their shares.

7 Clock arrivals and the views
==============================

The mean register arrivals of each instance in flat timing are compared
below with what the top sees, which is its own arrival at the partition's
clock pin (view-based session) plus the insertion that
``flow/common/abstract.tcl`` writes into the view as ``max_clock_tree_path`` and ``min_clock_tree_path``
(tile 433.7 ps at SS and 268.2 ps at FF, propagation 310.8 and 189.3 ps).

.. table:: Mean register clock arrival (ps)

   ======================  ========  ========  ========  ========
   Instance                Flat SS   View SS   Flat FF   View FF
   ======================  ========  ========  ========  ========
   Top registers           778.8     778.0     470.6     470.1
   Top ``bcast_data``      762.9     762.9     456.4     456.4
   ``u_tile_west_far``     913.4     905.9     576.2     575.4
   ``u_tile_west_near``    918.5     911.7     564.9     564.6
   ``u_propagation``       874.2     870.3     548.2     550.1
   ``u_tile_east_near``    887.5     880.7     546.7     546.3
   ``u_tile_east_far``     874.4     854.5     561.1     551.0
   ======================  ========  ========  ========  ========

The insertion in the views agrees with flat timing within 3.9 to 19.9 ps at
SS and 0.3 to 10.1 ps at FF. The view-based figure for the top registers
also counts nine macro clock pins among its 2,515. The frontier registers of the propagation
partition average 878.1 ps at SS, the incoming registers of the far tiles
875.9 ps (east) and 914.3 ps (west). Note that the partitions' registers are
clocked 95 to 140 ps after the top's own at SS in flat timing (75 to 132 ps
in the view-based session), against the 20 ps of section 2.3 of the
integration notes and the 15.9 ps recorded for the trunk balance on T4
(First full pass, section 10). That difference was not traced.

8 Hold at FF
============

The flat hold figures of S7 at FF, -109.3 ps in ``func`` and -90.1 ps in
``shift``, are not boundary paths. Both lie inside the tiles, as below::

   u_tile_east_far/g_lane[1].u_lane/stage4_index[9]$_DFF_P_ -> u_tile_east_far/u_bist/read_delayed$_SDFF_PN0_   -109.3
   u_tile_east_far/u_bist/bist_write_enable$_SDFF_PN0_      -> u_tile_east_far/u_bist/read_delayed$_SDFF_PN0_    -90.1

They belong with the tile's own hold miss in S5. The worst boundary hold is
``u_broadcast/bcast_data[75]`` into ``u_tile_west_near/word_data[11]``, at
-55.8 ps at FF in both modes and -57.5 ps at SS. This path is compared
below between flat timing and the top's view-based timing. The equivalent
hold arc in flat timing is the capture register's clock after the pin plus
its hold time, less the data delay after the pin.

.. table:: Broadcast hold into the west near tile (ps)

   ===================================  ========  ========  ========  ========
   Item                                 Flat SS   View SS   Flat FF   View FF
   ===================================  ========  ========  ========  ========
   Launch clock at ``bcast_data[75]``   713.7     713.7     422.5     422.5
   Data at the tile's first cell        864.7     852.8     510.0     492.7
   Clock at the tile's pin              503.3     505.9     312.2     313.5
   Clock from the pin to the register   465.4     n/a       274.3     n/a
   Hold arc, or its flat equivalent     421.8     305.0     251.4     184.8
   Slack                                -57.5     +44.8     -55.8     -7.9
   ===================================  ========  ========  ========  ========

The top therefore sees the tiles' clock pins and their mean insertion as
flat timing does, and it sees the late tile clock. The tile view's hold arc
on ``bcast_data[11]``, however, corresponds to about 117 ps (SS) and 67 ps
(FF) less clock after the pin than ``word_data[11]`` sees in flat timing,
which is why the top passes at SS and nearly passes at FF. The reason for
the shorter arc was not traced.

9 Fixes by segment
==================

The fix that each segment needs is listed below. None of them was tried.

.. table:: Fixes

   ==============================  ==========================================================
   Segment                         Fix
   ==============================  ==========================================================
   Propagation, clock to pin       None needed. The register already drives the pin through
                                   one inverter and one strong buffer (BUFx6f, BUFx10).
   Top net                         Frontier and status pins on M6 in the band rows, as the
                                   Donnerpass-DBC specification places them in sections
                                   10.3 and 10.4, and a layer range or route guide that
                                   keeps the far tiles' 518 nets in the band tracks over the
                                   near tile, at a spacing that limits coupling.
   Channel repeaters               A repeater in the channel in front of the far tile's pin
                                   restores the slew that reaches the tile. The top can
                                   place cells only in the channels.
   Far tile input                  An input buffer, or the port register, as the first cell at
                                   the pin, with any hold buffers behind it, and a
                                   ``max_transition`` on every input pin of the view, so that
                                   the top's slew check covers the partition pins.
   Clock                           None on these paths. The spread between the top's and the
                                   partitions' registers matters for the broadcast hold.
   Tile view                       Setup and hold arcs that depend on the input slew, or a
                                   slew limit at the pins that keeps the scalar arcs valid.
   ==============================  ==========================================================

10 Proposed port budgets
========================

The budgets below are derived from the measured segments. The propagation
partition uses 126.5 to 143.7 ps from its register clock to the pin, or
174 ps with the 30 ps uncertainty that its own run charges. A far tile with
a sharp input slew uses 163.8 ps from pin to register with setup, measured
on the near tile (``u_tile_east_near/u_frontier/incoming_bits[1]``), or
about 194 ps with the uncertainty. The top's share must hold a band net of
about 104 ps, the clock difference of up to 94.2 ps, and the extra hold
buffer delay of a 312 ps slew (about 100 ps), about 300 ps in all. These
figures for the fixed paths are estimates from the band nets and the near
tile, not a run.

.. table:: Proposed budgets for the frontier and status paths (share of 1,000 ps)

   ======================================  =====================  ========  ========
   Ports                                   Side                   Current   Proposed
   ======================================  =====================  ========  ========
   ``frontier_*`` of ``dbc_propagation``   inside the driver      30%       25%
   Top net and clock difference            top                    40%       50%
   ``frontier_*`` of ``dbc_tile``          inside the receiver    30%       25%
   ======================================  =====================  ========  ========

The external delays become 75% on both sides, so W = O + I - T = 500 ps.
The tile's ``status_*`` outputs and the propagation partition's
``tile_*`` inputs run the same distance and would take the same split. A
slew limit at the far tile's pins must come with these budgets, because the
top's 50% covers the hold buffer's extra delay only up to a slew of about
300 ps.

11 Not checked
==============

Only ``func`` at SS and FF and ``shift`` at FF were run. The ``bist`` mode,
which gives the same figures on these paths in the S7 lines, and ``shift``
at SS were not repeated. A session meant to list the flat arrival at every
partition clock pin stopped on a script error (``Error 2204`` in
``get_property``) and was not repeated, so the flat pin arrivals above are
read from path reports. The partition views were taken from the build
folder and are assumed to be those that S7 read. The view-based top session
reproduces S7's setup and hold figures to within 0.6 ps, not exactly. Why
most far-tile nets left the band was not traced beyond the pin layer. No
fix was tried, so the figures for the fixed paths are estimates.
