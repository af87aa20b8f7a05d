.. ============================================================================
.. handoff.rst : hand-off views of releases 1.0 to 1.4 and of T6
.. ============================================================================

====================
Hand-off on run T6
====================

1 What was built
================

``make -k handoff-gds handoff-abstracts handoff-bist-map handoff-scan
handoff-netlist handoff-spef handoff-sdc`` ran on the final databases of
the tile P12, the propagation partition P12E and the top T6, and on the
sign-off outputs of S12, S13 and S14. The design is not signed off, so
these are the views of the best routed databases. Every check of those
targets passed, as listed below.

.. table:: Hand-off checks

   ==================  ==============================================================
   Target              Verdict line
   ==================  ==============================================================
   handoff-gds         5 partition instances merged, 41 SRAMs (empty abstract cell)
   handoff-abstracts   tile 2,505 pins, insertion 426.7/321.4/259.9 ps (SS/TT/FF);
                       propagation 3,154 pins, insertion 317.6/239.2/193.7 ps
   handoff-bist-map    41 macros agree with the interface specification (sessions
                       of 11, 11, 10 and 9 macros)
   handoff-scan        tile 8 chains of 830 to 834; propagation 8 chains of 856 to
                       858; top 44 chains of 302 to 858
   handoff-sdc         9 files (3 levels x func, shift, bist) with their clocks and
                       plain commands
   ==================  ==============================================================

The SRAMs stand in the merged GDS as empty abstract cells, since the
platform gives them no layout.

2 Not run
=========

``handoff-flat-timing`` (flat timing from exactly the delivered netlists,
SPEF and SDC) was not run on these outputs for time. Flat timing on the
sign-off outputs themselves is in ``own_checks.rst``, section 5.1. The
BIST run on final netlists (``make gatesim-bist``) was last run on the S7
netlists and was not repeated on P12 and T6.


============================
Hand-off of release 1.0 (T9)
============================

1 What was built
================

From a clean clone of commit 7173d97 with the machine's build folder, on
the final databases of the tile P15E, the propagation partition P13F and
the top T9: ``make -k handoff-gds handoff-abstracts handoff-bist-map
handoff-scan`` (34 s, exit 0) while that clone's ``make signoff`` ran, and
``handoff-netlist``, ``handoff-spef``, ``handoff-sdc`` and
``handoff-flat-timing`` inside that ``make signoff``, after each level's
sign-off had copied its layout. Together they are the targets of ``make
handoff``. The design is not signed off, so these are the views of the
best routed databases.

.. table:: Hand-off checks of release 1.0

   ==================  ==============================================================
   Target              Verdict line
   ==================  ==============================================================
   handoff-gds         5 partition instances merged, 41 SRAMs (empty abstract cell)
   handoff-abstracts   tile 2,505 pins, insertion 407.7/308.0/249.6 ps (SS/TT/FF);
                       propagation 3,154 pins, insertion 318.1/239.6/194.0 ps
   handoff-bist-map    41 macros agree with the interface specification (sessions
                       of 11, 11, 10 and 9 macros)
   handoff-scan        tile 8 chains of 830 to 834; propagation 8 chains of 856 to
                       858; top 44 chains of 302 to 858
   handoff-netlist     every level's sign-off netlist equals its final netlist
   handoff-sdc         9 files (3 levels x func, shift, bist) with their clocks and
                       plain commands
   ==================  ==============================================================

The SRAMs stand in the merged GDS as empty abstract cells, since the
platform gives them no layout.

The netlist, SPEF, SDC and flat timing targets first ran inside ``make
signoff`` on 7173d97, where the layout check of that commit compared each
level's final database with the sign-off's copy byte for byte and stopped
them: the sign-off writes its own database (the tile's differed by 954
bytes, the netlists are equal). The check now compares the netlists
(commit af85912; seen failing with T8's netlist against T9's sign-off),
and ``make handoff`` ran in full on a fresh clone of af85912 with the same
build folder: every check above passed, and flat timing from exactly the
delivered files failed (622 s, exit 2; ``runs/flat_timing_t9.txt``): setup
-10.4 ps at SS in func and bist (``scan_in[7]`` into the west far tile's
``u_chain/far_data[438]``), hold -30.9 ps at FF in func and bist
(``scan_in[24]`` into the east far tile's ``u_chain/row_out_data[123]``)
and -17.6 ps in shift. The top's own sign-off S25 reads the same hold path
at -30.5 ps.

The BIST run on these final netlists (``make gatesim-bist``, in the work
folder) passed: 3 starts, 10,283 BIST cycles, 41 of 41 macros with at most
11 at once, BIST status read back over AHB-Lite
(``runs/gatesim_bist_t9.txt``). The scan shift through every chain of the
final netlists ran inside ``make signoff`` (``checks-sim``).

===================================
Hand-off of release 1.1 (run T10)
===================================

``make handoff`` ran on a fresh clone of commit 8c33816 (the records of
release 1.1; its build is that of 934dfb2) with the machine's build
folder, on the final databases of the tile P15H, the propagation
partition P13H and the top T10 and on the sign-off outputs of S26, S27 and
S28. It ended after 756 s with exit 2: every hand-off check passed, and
flat timing from exactly the delivered files failed on hold, with the
figures of the release run's own flat timing (``runs/flat_timing_t10.txt``).

.. table:: Hand-off checks of release 1.1

   ==================  ==============================================================
   Target              Verdict line
   ==================  ==============================================================
   handoff-gds         5 partition instances merged, 41 SRAMs (empty abstract cell)
   handoff-abstracts   tile 2,505 pins, insertion 407.7/308.0/249.6 ps (SS/TT/FF);
                       propagation 3,154 pins, insertion 318.1/239.5/194.0 ps
   handoff-bist-map    41 macros agree with the interface specification (sessions
                       of 11, 11, 10 and 9 macros)
   handoff-scan        tile 8 chains of 830 to 834; propagation 8 chains of 856 to
                       858; top 44 chains of 302 to 858
   handoff-netlist     every level's sign-off netlist equals its final netlist
   handoff-sdc         9 files (3 levels x func, shift, bist) with their clocks and
                       plain commands
   handoff-flat-timing FAIL on hold: -25.4 ps at FF, -20.9 ps at SS (func, bist),
                       -15.7 ps at FF in shift; setup passes (+15.3 ps at SS)
   ==================  ==============================================================

===================================
Hand-off of release 1.2 (run T10M)
===================================

``make handoff`` ran on the fresh clone of commit c7bba34 that the release
run had used, with the machine's build folder, after that run, on the
final databases of the tile P15H, the propagation partition P13H and the
top T10M and on the sign-off outputs of S30, S31 and S32. It ended after
658 s with exit 0: every hand-off check passed, and flat timing from
exactly the delivered files passed with the figures of the release run's
own flat timing (``runs/flat_timing_t10m.txt``).

.. table:: Hand-off checks of release 1.2

   ==================  ==============================================================
   Target              Verdict line
   ==================  ==============================================================
   handoff-gds         5 partition instances merged, 41 SRAMs (empty abstract cell)
   handoff-abstracts   tile 2,505 pins, insertion 407.7/308.0/249.6 ps (SS/TT/FF);
                       propagation 3,154 pins, insertion 318.1/239.5/194.0 ps
   handoff-bist-map    41 macros agree with the interface specification (sessions
                       of 11, 11, 10 and 9 macros)
   handoff-scan        tile 8 chains of 830 to 834; propagation 8 chains of 856 to
                       858; top 44 chains of 302 to 858
   handoff-netlist     every level's sign-off netlist equals its final netlist (the
                       target's comparison, which stops the make on a difference)
   handoff-sdc         9 files (3 levels x func, shift, bist) with their clocks and
                       plain commands
   handoff-flat-timing PASS: setup +15.3 ps at SS; hold +10.1 ps at SS and +2.5 ps
                       at FF (func, bist; shift +24.8 and +2.5 ps)
   ==================  ==============================================================

===================================
Hand-off of release 1.4 (run T11N)
===================================

``make handoff`` ran on the fresh clone of commit 658ffc6 that the release
run had used, with the machine's build folder, after that run, on the
final databases of the tile P15H, the propagation partition P13H and the
top T11N and on the sign-off outputs of S36, S37 and S38. It ended after
612 s with exit 0: every hand-off check passed, and flat timing from
exactly the delivered files passed with the figures of the release run's
own flat timing (``runs/flat_timing_t11n.txt``). Verdict lines:
``runs/handoff_t11n.txt``.

.. table:: Hand-off checks of release 1.4

   ==================  ==============================================================
   Target              Verdict line
   ==================  ==============================================================
   handoff-gds         5 partition instances merged, 41 SRAMs (empty abstract cell)
   handoff-abstracts   tile 2,505 pins, insertion 407.7/308.0/249.6 ps (SS/TT/FF);
                       propagation 3,154 pins, insertion 318.1/239.5/194.0 ps
   handoff-bist-map    41 macros agree with the interface specification (sessions
                       of 11, 11, 10 and 9 macros)
   handoff-scan        tile 8 chains of 830 to 834; propagation 8 chains of 856 to
                       858; top 44 chains of 307 to 858
   handoff-netlist     every level's sign-off netlist equals its final netlist (the
                       target's comparison, which stops the make on a difference)
   handoff-sdc         9 files (3 levels x func, shift, bist) with their clocks and
                       plain commands
   handoff-flat-timing PASS: setup +4.4 ps at SS; hold +10.1 ps at SS and +3.3 ps
                       at FF (func, bist; shift +20.7 and +4.5 ps)
   ==================  ==============================================================

``make handoff-bad`` on the same clone then ended after 156 s with exit 0:
each check failed on its bad input (the SDC check on a file that sources
the sign-off helper and on one without ``fabric_clk``, the SDC writer on
a port name that matches nothing, the GDS check on a stream without four
SRAMs and on an unmerged stream, the abstracts, the BIST macro map and the
scan chain description on their altered copies), and the unmerged stream
merged again passed the GDS check (``runs/handoff_bad_t11n.txt``).
