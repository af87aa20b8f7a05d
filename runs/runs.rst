.. ============================================================================
.. runs.rst : table of implementation and verification runs
.. ============================================================================

==================
Donnerpass-DBC runs
==================

Every run that reached a stage is listed below, newest last. Timing is at SS
(0.63 V, 100 C) in the func mode with ideal clocks before the tree, 5%
derates on cells and nets, 10% on the SRAMs and 30 ps of setup uncertainty;
hold is at FF. Overflow is the global placer's final overflow, and no level
has been routed yet, so there is no DRC count.

.. table:: Runs

   =====  ================  =====  ==========  ========  =========  =========  ========  ==========  ======  ==========================
   Run    Level             LANES  Stage       WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC         Util.   Core area (um2)
   =====  ================  =====  ==========  ========  =========  =========  ========  ==========  ======  ==========================
   P1     dbc_tile          4      3_5 failed  -21.0     -21.0      not run    no log    not routed  0.53    18,783 design area
   P2     dbc_tile          2      3_place     +30.4     0          -0.0       0.10      not routed  0.533   31,947 (202.6 x 157.7)
   P3     dbc_propagation   2      3_place     -104.6    -112,536   +0.1       0.10      not routed  0.459   14,855 (86.0 x 172.8)
   P4     dbc_propagation   2      3_place     +31.3     0          +0.0       0.10      not routed  0.458   14,930 (86.4 x 172.8)
   T1     dbc_top           2      3_place     +70.1     0          +2.2       n/a       not routed  0.698   222,409 (980.6 x 226.8)
   =====  ================  =====  ==========  ========  =========  =========  ========  ==========  ======  ==========================

P1 is the resizer's figure before detailed placement, which stopped with
DPL-0036 on cells of ``u_slices`` that found no legal site. Its build folder
was reused by P2, so only the figures quoted here remain. The overflow of P2
and P3 is the global placer's density overflow at its last iteration (0.0998,
0.0992 and 0.0987). P2, P3 and P4 pass the
shift mode (WNS +2,730 ps, +2,827 ps and +2,844 ps) and give the func
figures in the bist mode. P4 is P3 with the partition reset registered at the
port. T1 is the top placed with the placed partitions' abstracts (the tile
of P2 and the propagation partition of P4, written from its database after the
reset register), so its paths into the partitions rest on those views; it passes shift with
+546.4 ps. Its 27,214 cells hold 13,227 taps and 2,810 flops, and the
utilization counts the five partitions as macros. The records of the runs that decided something are
``sizing.rst``, ``placement_trial.rst`` and ``bench_reset_core.rst`` in this
folder.

The testbench runs are listed below. Each is a ``signoff run --only
lock,design,bench`` at LANES 2.

.. table:: Bench runs

   ====================  =================================================  =======  =========================================
   Level                 Result                                             Time     Figures
   ====================  =================================================  =======  =========================================
   dbc_top               PASS, 14 of 14 items                               44 s     matrix_cycles 131,090, lanes 2,
                                                                                     frame_cycles 137,760, bist_cycles 10,283
   dbc_tile              PASS, as the top (tested where it stands)          50 s     as the top
   dbc_propagation       PASS, as the top (tested where it stands)          52 s     as the top
   ====================  =================================================  =======  =========================================

The ten runs take 44 to 50 s together on this machine, above the 40 s that
the testbench is held to, and the tool notes this. They are listed as a miss
in the specification's verification section.

Mutants were drawn by ``signoff run --only mutants`` on each level.

.. table:: Mutant runs

   ================  ====================================  ========================================
   Level             Result                                Survivors
   ================  ====================================  ========================================
   dbc_top           PASS, 2 of 2 items (433 s)            8 noted, not yet answered by tests
   dbc_tile          24 of 30 caught, 80% against 85%      listed in signoff/pending
   dbc_propagation   14 of 30 caught, 47% against 85%      listed in signoff/pending
   ================  ====================================  ========================================

A global-route probe of the placed tile (P2, before the tree) overflowed by
115, mostly on M4 (71), on the chain nets near x 94 to 105 um and y 42 to 66
um, where the row-memory macro blocks M1 to M4 in the chain's corridor. The
propagation partition's probe overflowed by 53. Neither level goes to
detailed routing until the row memory is moved out of that corridor.
