.. ============================================================================
.. scan.rst : scan chains, scan shift and reset simulation runs
.. ============================================================================

============================================
Scan chains, scan shift and reset simulation
============================================

1 Checks
========

Three project scripts cover scan and reset. ``scripts/scan_chains.py`` traces
every chain of a level's database from its ``scan_in`` port through buffers,
inverters and ``scan_en`` gates to the next SI pin, and writes the scan chain
description (``build/simwork/LEVEL.scan_chains.json``, generated). At the top
it continues each partition chain from the partition's own description.
``scripts/scan_shift.py`` writes a Verilog netlist from the same database,
shifts a 64-bit PRBS marker followed by the 0011 flush pattern through every
chain in Icarus with the kit's cell models, and measures each chain's length
and polarity at ``scan_out``. ``scripts/reset_sim.py`` runs the top's RTL, or
its netlists, from an all-unknown start through both resets at their minimum
length and 400 idle core cycles, and fails on any unknown control output.
Icarus 13 rejects two constructs of the tile's lane, so the reset simulation
reads the lane through Yosys and the rest of the RTL as written.

The make targets are in ``scripts/checks_sim.mk``, as listed below.

.. table:: Targets

   ===============================  ==============================================
   Target                           Runs
   ===============================  ==============================================
   scan-chains-LEVEL                chain trace and description of the level
   scan-shift-LEVEL                 shift through every chain of the level
   reset-sim, reset-sim-netlist     four-state reset run on RTL, on netlists
   scan-chains-bad-LEVEL            trace of a copy with one SI moved, and of a
                                    copy with two SI pins of two chains swapped
   scan-chains-bad-stage-dbc_top    trace of a copy with a synchronizer's first
                                    stage moved to the end of a chain
   scan-shift-bad-LEVEL             shift of the copy with one SI moved, and of
                                    the good netlist against a description with
                                    one chain a flop longer
   reset-sim-bad                    RTL copy without the reset of the label
                                    output's valid register
   reset-sim-netlist-bad            top netlist copy with the label output's
                                    core reset tied high
   ===============================  ==============================================

``DBC_SCAN_STAGE`` selects the database (``6_final`` by default) and
``DBC_RESET_STAGE`` the netlist (``1_2_yosys`` by default).

2 Results
=========

Of the three levels only the propagation partition reached its routed
database (``6_final``) while these runs were made, so the tile was checked at
its latest stage. The chains found are listed below. Every chain is in ``core_clk``, none is inverted, and no scan
flop is off a chain.

.. table:: Partition chains

   ===============  =========  ======  ================  ===============  =====
   Level            Stage      Flops   Chain lengths     Buffers a chain  Shift
   ===============  =========  ======  ================  ===============  =====
   dbc_tile         3_place    6,668   7 x 834, 1 x 830  not counted      pass
   dbc_tile         4_cts      6,668   7 x 834, 1 x 830  137 to 366       pass
   dbc_propagation  3_place    6,862   7 x 858, 1 x 856  not counted      pass
   dbc_propagation  4_cts      6,862   7 x 858, 1 x 856  not counted      pass
   dbc_propagation  5_1_grt    6,862   7 x 858, 1 x 856  116 to 371       pass
   dbc_propagation  6_final    6,862   7 x 858, 1 x 856  116 to 371       pass
   ===============  =========  ======  ================  ===============  =====

The buffers are those on a chain's own connections, almost all of them added
by hold repair. A tile shift takes about a minute in Icarus, and the top's
about thirteen.

The reset simulation gave the figures below. Both resets fall together at
2.3 ns and each is held for 8 edges of its clock. Outputs are sampled once in
each core cycle and once in each fabric cycle.

.. table:: Reset simulation

   ===============================================  ===========  =======  ======
   Design                                           Samples      Unknown  Result
   ===============================================  ===========  =======  ======
   RTL of designs/dbc_top.json and sim/ models      420 + 169    0        pass
   Synthesized netlists (1_2_yosys) of all levels   420 + 169    0        pass
   ===============================================  ===========  =======  ======

The checked outputs are ``s_axis_tready``, ``m_axis_tvalid``, ``bist_done``,
``bist_fail`` and ``scan_out`` on the core clock, and ``hreadyout``, ``hresp``
and ``irq`` on the fabric clock. ``m_axis_tdata``, ``m_axis_tlast`` and
``hrdata`` are only reported, because the interface specification leaves
them undefined outside a valid beat or a read data phase. At the end of the
run ``m_axis_tdata`` was unknown and the other two were known.

3 Bad inputs
============

Each check was seen to fail on a bad input, with the lines below.

.. table:: Bad inputs

   ================================  =============================  ====================================================
   Check                             Bad input                      Failure seen
   ================================  =============================  ====================================================
   scan chains, tile 3_place         SI of a chain 0 flop moved     ``FAULT chain 0: ends after ...``,
                                     to a chain 1 QN                ``FAULT chain 1: forks to 2 places after ...``,
                                                                    ``FAULT 833 scan flops on no chain``

   scan chains, tile 3_place         SI pins of chains 0 and 7      ``FAULT chain 7: 1456 flops, over 1200``,
                                     swapped                        ``FAULT chain 0: ends on scan_out[7]``

   scan chains, propagation          the same two changes           ``ends after``, ``forks``, ``1500 flops, over 1200``
   6_final

   scan shift, tile and propagation  the copy with one SI moved     ``SCAN SHIFT FAIL: 1 of 8 chains``,
                                                                    67 wrong bits on chain 0

   scan shift, tile and propagation  chain 0 described one flop     ``SCAN SHIFT FAIL: 1 of 8 chains``,
                                     longer (835, 859)              shift of 834 and 858 measured

   reset simulation, RTL             no reset on output_valid       ``unknown m_axis_tvalid``, 411 unknown samples

   reset simulation, netlists        core_rst_n of u_label_output   ``unknown m_axis_tvalid``, 411 unknown samples
                                     tied high
   ================================  =============================  ====================================================

A missing database or netlist, or OpenROAD off the path, stops the scripts
with a FAIL line and exit status 1, as was seen for each of the three.

4 Top level
===========

The top had no placed database during these runs. Its trace and shift were
tried on a scratch copy of its synthesized database, with the flops swapped
and stitched by the flow's own scan scripts under the two core chains then
configured, and with a chain limit raised in that copy alone so that the
stitch would finish. The trace showed 1,252 flops on each core chain and 302
on the fabric chain, and failed them against 1,200. The top now has three
core chains. The same copy showed the checks that only the top can reach:
two SI pins swapped between a core and the fabric chain gave ``FAULT chain
40: clock domains ['core_clk', 'fabric_clk']``, and a synchronizer's first
stage moved to the end of the fabric chain gave ``FAULT chain 42: ends on a
synchronizer's first stage u_regs/u_status_request_sync/stage_first$_DFF_P_``.

The first shift of that copy failed chain 2 of every tile (8 to 250 wrong
bits), although the same tile passed alone. The tile netlist had a clock tree
built in a scratch session on its ``3_place`` database, and the propagation
partition was at ``5_1_grt``. Every wrong bit equalled the next bit of the
input, so a flop had taken its predecessor's new value at the same edge. All
cells had zero delay, and the order of same-time events had let a flop behind
a deeper branch of the clock tree see the new value. The flop models are now
wrapped with a 50 ps output delay, so that every output changes after every
clock edge of its cycle.

.. table:: Top shift on the scratch copy

   ======================  ==================  ==================
   Chains                  Zero-delay flops    50 ps flop output
   ======================  ==================  ==================
   0 to 39 (partitions)    36 pass, 4 fail     40 pass
   40 to 42 (top)          3 pass              3 pass
   Run time                12.2 min            13.4 min
   ======================  ==================  ==================

Run on the routed top
---------------------

``make scan-shift-dbc_top`` on the routed top (its ``6_final`` database, laid
out on the tile's run P9 and the propagation partition's run P10E), with the
partitions' own ``6_final`` databases, traced 44 chains: 32 through the four
tiles (830 to 834 flops), 8 through the propagation partition, three core
chains of the top (834 and 835 flops) and the fabric chain (302). Each
chain passes one AND gate with scan_en (the scan-output gating), and chains
40 and 41 end inverted. The four synchronizer flops with an
asynchronous clear are on no chain, and no chain ends on a synchronizer's
first stage. The shift simulation (Icarus, 986 cycles at 10 ns, 50 ps flop
output delay) ended ``SCAN SHIFT PASS`` with 0 errors on every chain, in
about 10 minutes. The lines are in runs/scan_shift_top.txt.

5 Partitions of P12
===================

``make scan-shift-dbc_tile scan-shift-dbc_propagation`` ran on the final
databases of P12, with the scan inputs now buffered at their pins. Every
chain traced to its port (tile 8 chains of 830 to 834 flops, 6,668 scan
flops; propagation 8 chains of 856 to 858 flops, 6,862 scan flops), and the
shift passed on every chain of both levels (``SCAN SHIFT PASS``, 962 cycles
at 10 ns for the tile). Inside ``make signoff`` (``layout.rst``, section
20) the same checks then passed on all three levels, the top T6 with all 44
chains in 986 cycles at 10 ns through the partitions' netlists, and the
four-state reset simulation passed on the RTL and on the final netlists
(``RESET SIM PASS`` twice).

6 Not run
=========

The bad-input runs of the top's shift (a moved and a swapped SI pin, a chain
made one flop too long) were run on the scratch copy above, not on the routed
top. The reset simulation covers one sequence, both resets from an unknown
start, and not a reset of one domain alone.
