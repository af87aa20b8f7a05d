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
   P5     dbc_tile          2      5_1 stop    n/a       n/a        -20.4 *    134       not routed  0.54    32,263 (204.6 x 157.7)
   P5     dbc_propagation   2      5_1 stop    n/a       n/a        -16.5 *    56        not routed  0.46    14,930 (86.4 x 172.8)
   P6     dbc_tile          2      5_1 stop    n/a       n/a        -25.8 *    100       not routed  0.52    33,059 (225.1 x 146.9)
   P6     dbc_propagation   2      6_final     -48.8     -88.8      +2.4       0         0           0.46    14,930 (86.4 x 172.8)
   P6E    dbc_propagation   2      ECO         -132.1    -1,069.7   +4.9       0         0           0.46    14,930 (86.4 x 172.8)
   P7     dbc_tile          2      5_2 stop    n/a       n/a        -52.2 *    2         not routed  0.52    33,135 (229.0 x 144.7)
   T2     dbc_top           2      6_final     +15.7     0          -63.7      0         0           n/a     246,316 (1,086.0 x 226.8)
   P8     dbc_tile          2      6_final     -580.0    -163,230   -105.9     2 *       4           0.52    33,135 (229.0 x 144.7)
   T2E    dbc_top           2      ECO         -49.3     -87.5      -48.5      0         0           n/a     246,316 (1,086.0 x 226.8)
   P9     dbc_tile          2      6_final     -564.5    -141,450   -105.9     2 *       35          0.52    33,135 (229.0 x 144.7)
   P10    dbc_propagation   2      6_final     -48.8     -93.1      +2.4       0         0           0.46    14,930 (86.4 x 172.8)
   P10E   dbc_propagation   2      ECO         -115.3    -758.2     see S4     0         0           0.46    14,930 (86.4 x 172.8)
   T3     dbc_top           2      6_final     -199.6    -727.6     -21.6      0         0           n/a     246,316 (1,086.0 x 226.8)
   P9E    dbc_tile          2      ECO stop    +1.2 *    n/a        -6.3 *     2 *       1,430       0.52    33,135 (229.0 x 144.7)
   T4     dbc_top           2      6_final     -33.7     -663.2     -35.7      0         0           0.65    246,316 (1,086.0 x 226.8)
   T4E    dbc_top           2      ECO         -1.1      -2.2       -36.8      0         0           0.65    246,316 (1,086.0 x 226.8)
   A      dbc_tile          2      5_1 stop    n/a       n/a        n/a        2,004 +   not routed  0.54    31,845 (204.8 x 155.5)
   B      dbc_tile          2      5_1 stop    n/a       n/a        n/a        2,035 +   not routed  0.54    31,845 (204.8 x 155.5)
   C      dbc_tile          2      5_1 stop    n/a       n/a        n/a        1,917 +   not routed  0.54    31,845 (204.8 x 155.5)
   D      dbc_tile          2      5_1 stop    n/a       n/a        n/a        92 +      not routed  0.54    31,845 (204.8 x 155.5)
   E      dbc_tile          2      5_1_grt     +0.3      0          -49.4 *    0         not routed  0.536   31,845 (204.8 x 155.5)
   F      dbc_tile          2      5_1_grt     +0.4      0          -72.6 *    0         not routed  0.54    31,845 (204.8 x 155.5)
   P11    dbc_tile          2      6_final     -7.6      -7.6       -37.4      0         6           0.536   31,845 (204.8 x 155.5)
   P11    dbc_propagation   2      6_final     -25.5     -120.9     -45.7      0         0           0.474   14,631 (84.7 x 172.8)
   T5     dbc_top           2      6_final     +37.7     0          -32.8      0         0           n/a     224,223 (987.6 x 226.8)
   P12    dbc_tile          2      6_final     -12.6     -54.5      -7.9       0         7           0.561   31,845 (204.8 x 155.5)
   P12    dbc_propagation   2      6_final     -38.6     -131.6     +6.8       0         0           0.515   14,706 (85.1 x 172.8)
   P12E   dbc_propagation   2      ECO         -3.8      n/a        +7.1       0         0           0.515   14,706 (85.1 x 172.8)
   T6     dbc_top           2      6_final     +36.3     0          -38.2      0         0           0.69    224,075 (988.0 x 226.8)
   P13    dbc_propagation   2      5_1 stop    n/a       n/a        n/a        232       not routed  n/a     14,706 (85.1 x 172.8)
   P13    dbc_tile          2      5_1 stop    n/a       n/a        -13.3 *    0 +       not routed  n/a     31,845 (204.8 x 155.5)
   P13b   dbc_tile          2      5_1 stop    n/a       n/a        -13.4 *    0 +       not routed  n/a     31,845 (204.8 x 155.5)
   P13    dbc_propagation   2      6_final     -32.7     n/a        +10.8      0         0           0.53    14,706 (85.1 x 172.8)
   P13E   dbc_propagation   2      ECO         -10.1     n/a        +10.5      0         0           0.53    14,706 (85.1 x 172.8)
   P13c   dbc_tile          2      6_final     -170.6    n/a        -25.0      50        8           n/a     31,845 (204.8 x 155.5)
   P14    dbc_tile          2      6_final     -9.2      -68.8      -4.2       0         8           0.56    31,845 (204.8 x 155.5)
   P14E   dbc_tile          2      ECO stop    +4.4      n/a        -4.5       0         522         0.56    31,845 (204.8 x 155.5)
   P13E   dbc_propagation   2      ECO         -10.1     n/a        +10.5      0         0           0.53    14,706 (85.1 x 172.8)
   P15    dbc_tile          2      6_final     -8.6      n/a        +1.9       0         0           0.56    31,845 (204.8 x 155.5)
   P15E   dbc_tile          2      ECO         +4.7      n/a        +5.8       0         0           0.56    31,845 (204.8 x 155.5)
   T8     dbc_top           2      6_final     +14.5     n/a        -24.4      0         0           n/a     224,075 (988.0 x 226.8)
   T8E    dbc_top           2      ECO stop    +11.4     n/a        +4.0       0         198         n/a     224,075 (988.0 x 226.8)
   P15F   dbc_tile          2      ECO         -11.3     n/a        +5.9       0         0           0.56    31,845 (204.8 x 155.5)
   P15E   dbc_tile          2      ECO         +4.7      n/a        +5.8       0         0           0.56    31,845 (204.8 x 155.5)
   P13F   dbc_propagation   2      ECO         -6.5      n/a        +10.6      0         0           0.53    14,706 (85.1 x 172.8)
   P13x   dbc_propagation   2      ECO trial   -0.4      n/a        +10.6      0         0           0.53    14,706 (85.1 x 172.8)
   T9     dbc_top           2      6_final     +24.0     n/a        -38.5      0         0           n/a     224,075 (988.0 x 226.8)
   T9E    dbc_top           2      ECO         +14.1     n/a        -1.4       0         0           n/a     224,075 (988.0 x 226.8)
   P15G   dbc_tile          2      ECO         -11.4     n/a        +3.3       0         479         0.56    31,845 (204.8 x 155.5)
   P13G   dbc_propagation   2      ECO         -0.3      n/a        +10.7      0         0           0.53    14,706 (85.1 x 172.8)
   P15H   dbc_tile          2      ECO         +4.6      n/a        +3.2       0         0           0.56    31,845 (204.8 x 155.5)
   P13H   dbc_propagation   2      ECO         +7.9      n/a        +10.6      0         0           0.53    14,706 (85.1 x 172.8)
   T10    dbc_top           2      6_final     +21.7     n/a        -26.4      0         0           n/a     224,075 (988.0 x 226.8)
   T10E   dbc_top           2      ECO         -37.1     n/a        +2.9       0         0           n/a     224,075 (988.0 x 226.8)
   T10F   dbc_top           2      pin ECO     crash     n/a        n/a        n/a       crash       n/a     224,075 (988.0 x 226.8)
   T10G   dbc_top           2      pin ECO     +24.2     n/a        -7.8       0         0           n/a     224,075 (988.0 x 226.8)
   T10H   dbc_top           2      pin ECO     +21.7     n/a        -1.6       0         0           n/a     224,075 (988.0 x 226.8)
   T10I   dbc_top           2      pin ECO     +21.6     n/a        -1.8       0         0           n/a     224,075 (988.0 x 226.8)
   T10J   dbc_top           2      pin ECO     +21.6     n/a        +1.3       0         0           n/a     224,075 (988.0 x 226.8)
   T10K   dbc_top           2      pin ECO     +0.4      n/a        +5.9       0         0           n/a     224,075 (988.0 x 226.8)
   T10L   dbc_top           2      pin ECO     stopped   n/a        n/a        n/a       stopped     n/a     224,075 (988.0 x 226.8)
   T10M   dbc_top           2      pin ECO     +21.6     n/a        +6.5       0         0           n/a     224,075 (988.0 x 226.8)
   P15H   dbc_tile          2      ECO         +4.6      n/a        +3.2       0         0           0.56    31,845 (204.8 x 155.5)
   P13H   dbc_propagation   2      ECO         +7.9      n/a        +10.6      0         0           0.53    14,706 (85.1 x 172.8)
   T11    dbc_top           2      6_final     +48.3     n/a        -22.9      0         0           n/a     224,075 (988.0 x 226.8)
   T11E   dbc_top           2      ECO         -4.9      n/a        -2.9       0         0           n/a     224,075 (988.0 x 226.8)
   T11M   dbc_top           2      pin ECO     +41.9     n/a        +6.1       0         0           n/a     224,075 (988.0 x 226.8)
   T11N   dbc_top           2      clock+pin   +20.5     n/a        +6.0       0         0           n/a     224,075 (988.0 x 226.8)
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

From P5 on, timing is with the built tree and the flow's own figures; a
hold figure marked * is the repair's last figure after the tree, against the
10 ps hold margin. Overflow from P5 on is global routing's. P6 and P6E of
the propagation partition are read from its extracted parasitics at SS and
FF, and P6E agrees with the sign-off run S1 to 0.1 ps. P7 was stopped in
detailed routing by the memory limit (two routers side by side) and was laid
out again from its floorplan after a flow change. T2 is the top routed on
the partitions' views (the tile's written after its tree, the propagation
partition's after its ECO), timed with the functional constraints, and T2E is T2 after its ECO. P8 is the tile laid out again from its floorplan, globally routed by the
project's own step without repair, and detail-routed to 4 markers; its ECO
has not run. P9 and P10 are the tile and the propagation partition laid out
again from their floorplans after flow-script changes removed their routed
stages; P9's router stops after eight passes. Their figures are the flow's
final report (SS, extracted) and, for hold, the ECO's reading of the routed
database at FF. P10E is P10 after the ECO on extracted parasitics.
T3 is the top routed on the tile's P9 and the propagation partition's P10E
views; its figures are the sign-off run S6 (setup at SS, hold at FF). P9E
is the tile's ECO on a copy of P9, whose router left 1,430 violations; its
setup and hold (marked *) are the resizer's own estimates before routing,
and the run did not land. T4 is the top laid out again with each
partition's scan pins under it and denser M7 straps; its setup and hold are
the sign-off run S7, and T4E's those of the partial run S8; their
utilization is the flow's final report (design area 160,617 um2, 65%).
The overflow of P8, P9 and P9E marked * is what global routing left with
its congestion allowance. Runs A to F are tile floorplans at 1.3:1 judged at global route; their
overflow marked + is the count of congested gcells at the last report of a
route that did not converge and was stopped, and their setup and hold are
the repair's own figures after global routing, with the flow's constraints
(scan_en free). P11 is run E taken to GDS; its
setup is the flow's final report, its hold the ECO's reading of the routed
database at FF with the functional constraints, and its DRC count the
router's markers after its twelfth pass. T5 is the top on the P11 views;
its setup and hold are the ECO step's reading of the routed database with
the functional constraints (setup at SS, hold at FF), and its ECO was
stopped for time. Sign-off runs S9 (tile), S10 (propagation) and S11 (top)
judged P11, P11 and T5.
P12 is the layout of both partitions again with the scan-port buffers,
without the do-not-touch mark on input port nets, and with the tile's grid
reaching the last rail under the slice row; its setup is the flow's final
report, its hold the ECO step's reading of the routed database at FF with
the functional constraints. P12E is the propagation partition's ECO as its
judge read it on extracted parasitics; the tile's ECO read setup -235.2 ps
and was rejected by the judge, so the tile's P12 is its routed database.
T6 is the top on the P12 views, built inside ``make signoff``; its figures
are the ECO step's reading of the routed database (setup at SS, hold at FF,
functional constraints), and its ECO was rejected by the judge.
P13 to P13c are the partitions laid out with the view, margin, grid and
port-buffer changes of ``layout.rst``, section 22: the propagation
partition's first attempt overflowed at global route (232, global router's
figure) and its second (second P13 row) routed; the tile's P13 and P13b
were stopped in the flow's incremental global route after the repair
(hold is the repair's last figure, 0 + the route before the repair), and
P13c routed after a fresh global route that left an overflow of 50. The
setup and hold of P13 and P13c are the ECO step's reading of the routed
database, those of P13E its judge's reading of the ECO's result.
P14 is the tile laid out again as in P12 with the other changes kept; its
setup and hold are the ECO step's reading of the routed database (TNS from
the flow's final report), and its ECO was rejected by the judge.
P14E is the ECO on P14 with buffer-only hold repair: the judge of the
time kept it on its timing, with 522 router markers, and the judge that
counts markers then rejected it (``layout.rst``, section 27). The second
P13E row is the propagation ECO run again with the same scripts, with the
same figures. P15 is P14 with the SRAM pin edges kept free of M5, and P15E
its ECO; their figures are the ECO step's and the judge's readings
(``layout.rst``, section 28).
T8 is the top on the P15E and P13E views with the flow constraints of
``layout.rst``, section 26; its figures are the ECO step's extraction of
the routed database, T8E the judge's reading of the ECO's result, rejected
for its markers (section 29).
P15F is the tile's ECO with port buffers at far ports that missed or
nearly missed, rejected by its judge (setup -11.3 ps against -8.6 ps
routed); the second P15E row is the kept ECO of the same pass, run again
with the same figures as the first. P13F is the propagation ECO with a
buffer at each far output under 10 ps of setup slack, kept; P13x a trial of
it with a BUFx12f at those outputs on a copy, not taken into the build
(``layout.rst``, section 33). T9 is the top on the P15E and P13F views; its
figures are the ECO step's extraction of the routed database, T9E the
judge's reading of the ECO that routed the whole top again, rejected for
its slew pins (117 against 45; section 34).
P15G is the tile's ECO with a BUFx12f at far input ports near the slew
limit ahead of the repairs and two clock buffers moved off a rail's dead
end, rejected by its judge (setup -11.4 ps, 479 router markers); P13G the
propagation ECO with a BUFx12f at far outputs, kept, whose trial sign-off
read setup -0.3 ps on one internal endpoint with every output passing
(section 36). P15H and P13H are the ECOs of the same pass kept (far inputs
after the repairs; setup margin 10 ps on the propagation partition). T10 is
the top on their views; its figures are the ECO step's extraction of the
routed database, T10E the judge's reading of its ECO, rejected for setup
(sections 37 to 39). T10F to T10L are the top's own ECO steps after the
flow's ECO (delay cells beside the partitions' input pins, buffers on the
last long wires), each from T10's routed database, with their judge's
figures (section 41): T10F stopped in its router, T10G was rejected for
34 slew pins, T10H to T10K were kept in turn and each replaced by the
next, T10L was stopped, T10M is the release's. The second P15H and P13H
rows are the partitions built again from the committed files for release
1.3, with the same figures; T11 is the top laid out again from synthesis on
their views after the register file's change, with the ECO step's
extraction of the routed database, T11E the flow's ECO, rejected for
setup by its judge, and T11M the top's own pin ECO, kept, the release's
(section 43). T11N is the top's own ECO steps again on T11's routed
database with the clock-pin buffer, the slew guard and the pin-by-pin
judge, kept, release 1.4's (section 44).
``layout.rst`` records P5 to P15 and T1 to T9, and ``signoff/`` the
sign-off runs.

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
