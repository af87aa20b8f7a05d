.. ============================================================================
.. mutants.rst : mutant survivors of the partitions and bench time
.. ============================================================================

==========================================
Mutant survivors and testbench run time
==========================================

1 Runs
======

Each level was judged with::

   signoff run signoff/LEVEL.toml --only lock,design,bench,mutants --out build/tbwork/NAME
   signoff run signoff/LEVEL.toml --only coverage --out build/tbwork/NAME

pinned to four cores (``taskset -c 11-14``, ``-j 4``). The tile and the
propagation partition are mutated where they stand in the top-level bench.
The first runs, on the testbench as it was, reported::

   OPEN  mutants      1 of 2 items passed, 337 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  mutants      1 of 2 items passed, 651 s
           fail all: 46.667 % (at least 85), 14 of 30 caught (1 others proved equivalent)

for ``dbc_tile`` and ``dbc_propagation``.

2 Cause
=======

Most survivors of the propagation partition sat in logic that is reached
one index at a time: the lowest-index trees of the seed search, the seed
decoder, the candidate and core bits and the OR of each tile's frontier
slice. The frames of the plan reach such logic only at the indices where
their clusters happen to start, and no frame of the plan has a frontier of
one point whose row brings new points at a chosen index. The tile's
survivors needed two lanes to finish slice words in the same cycle, which
happens only for N = 128m + 1, and distances within 65,536 of a large
``EPSILON``, which no frame of the plan had.

The bench time went into full frames, each of which spends 131,072 cycles
in the matrix phase at ``LANES`` = 2. The workload ran two of them, and the
sparse short frame (300 detections, 128 passes) ran twice.

3 Fix
=====

The testbench now builds frames itself and takes their labels from a bench
reference, which applies the rules of the specification's results and
distance sections. The reference is checked in every overflow run against
the labels that the project's model gave for the plan's 1,030-beat radar
frame.

- The overflow run uses a built frame of 1,030 beats: blobs of 96 points in
  tiles 1 to 3 whose targets are found late, a line through every index that
  is 1 modulo 4 outside the blobs, which grows one frontier point per level
  and hops between tiles and chains, and 537 single points, each a seed of
  its own under ``EPSILON`` 100 and ``MIN_NEIGHBORS`` 1. The frame makes 541
  clusters.
- The frontier run keeps the plan's 255-row blob in tile 0. The plan's full
  frame with such blobs in tiles 1 to 3 is no longer run, because the
  overflow frame holds blobs in those tiles.
- A new run (``+test=distance +seed=6``) sends eight frames of drawn groups
  under drawn sets, with ``EPSILON`` stepped from 2\ :sup:`4` to
  2\ :sup:`24` and one pair exactly on the threshold. Its sizes include 129
  and 257 detections.
- The workload sends one full radar frame and, right behind it, the first
  120 detections of the second. The figures still come from the full frame
  (``matrix_cycles`` 131,090, ``frame_cycles`` 137,760).
- The sparse short frames are built with 150 detections and a core pair at
  the last two indices, under ``MIN_NEIGHBORS`` 2 and 0.
- The label sink drives ``m_axis_tready`` only when it changes, which saves
  one simulator time step in most cycles.

4 Results
=========

The runs after the change reported, for ``dbc_tile``, ``dbc_propagation``
and ``dbc_top``::

   FAIL  mutants      2 of 3 items passed, 355 s
           fail pending/*: nothing fails under the pending row dbc_tile:mutants: remove the row
   OPEN  mutants      1 of 2 items passed, 474 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 1032 s

The tile's draw over all modules gave 86.667% (26 of 30) and its control
draw 90% (18 of 20), so its only failing item was the pending row, which
has been removed.

The figures before and after the change are listed below. Mutants are
counted over the draw of 30 (all) and the draw of 20 (control logic). The
bench time is the tool's ``rtl_simulation_s`` from the bench check of the
same run, the sum of the run times.

.. table:: Before and after

   ================  ==================  ==================  ===============  ===============  =============  =============
   Level             Mutants before      Mutants after       Coverage before  Coverage after   Bench before   Bench after
   ================  ==================  ==================  ===============  ===============  =============  =============
   dbc_tile          24 of 30, 18 of 20  26 of 30, 18 of 20  99.5%, 99.2%     99.5%, 99.2%     19.9 s         15.0 s
   dbc_propagation   14 of 30, 14 of 20  23 of 30, 14 of 20  99.4%, 99.3%     99.4%, 99.3%     24.1 s         13.5 s
   dbc_top           pass, 8 survivors   26 of 30, 16 of 20  not run          99.3%, 98.0%     20.2 s         14.8 s
   ================  ==================  ==================  ===============  ===============  =============  =============

Coverage is given as lines and branches. No level needed an exclusion.

The bench time of a single run moves by half or more with the load of the
machine: the old testbench's top-level bench check gave 17.7 to 23.5 s and
the new one 13.7 to 19.9 s in consecutive runs. The two testbenches were
therefore also built as the tool builds them and run side by side, one on
each of two cores, and then again with the cores swapped.

.. table:: Side by side, CPU time summed over the runs

   =====  ================  ================
   Round  Old (10 runs)     New (11 runs)
   =====  ================  ================
   1      22.6 s            14.0 s
   2      18.6 s            13.0 s
   =====  ================  ================

The runs now simulate 857 us of core time against 1,094 us before, and the
full frames, which also cost most per cycle, fell from five to three.

5 Survivors
===========

The survivors that remain are listed below. All but one change no value at
the ports under the specification's rules, because the memories never fail
in simulation, because the logic repeats what other logic already ensures,
or because only the length of the expansion phase changes, which the
specification leaves free.

.. table:: Survivors of the tile

   ======  ==============================================  ==================================================
   Number  Mutant                                          Reason it shows at no port
   ======  ==============================================  ==================================================
   0       ``read_allowed`` stuck at 1 in ``read_enable``  rows past the tile's last row are read into the
                                                           holding registers of lanes whose rows are not
                                                           valid, and no write or flag uses them
   4       ``bist_clear`` inverted                         clears the collars' fail flags, which stay 0
                                                           because no memory fails
   11      reset of lane 1 ``stage2_valid`` lost           the flop takes the reset ``stage1_valid`` one
                                                           cycle later, within the 8-edge reset
   16      lane 0 ``frame_start`` also on LOAD words       only clears the lane's pass count while a frame
                                                           loads, and START clears it again before the
                                                           matrix
   104     lane 0 ``tail_valid`` stuck at 1                writes words and core flags of rows at or above
                                                           N, which the propagation partition marks
                                                           visited at the frame start
   108     ``frontier_busy`` left out of ``status_idle``   the outstanding-row counts already cover every
                                                           row that a tile still has to read
   ======  ==============================================  ==================================================

.. table:: Survivors of the propagation partition

   ======  ==============================================  ==================================================
   Number  Mutant                                          Reason
   ======  ==============================================  ==================================================
   4       label collar ``read_pending`` stuck at 1        the read register also loads after writes and
                                                           idle cycles, and that data is never used
   6       sequencer ``fail`` never loaded                 no memory fails, so the fail bit stays 0
   11, 21  pre-visited mark of one point above N lost      only a point at or above N can then join a
                                                           cluster, through stale slice words, which adds
                                                           cycles to the expansion and changes no label
   15      ``fetch_nibble[3]`` set when not fetching       the register is read only in the cycle after a
                                                           fetch loads it
   20      leaf of group 18 in the seed search (index      visible only when detection 601 is the lowest
           601)                                            unvisited core point, and the overflow frame
                                                           puts 601 in a blob. A second full frame with
                                                           other seeds would add about 3 s.
   29      ``equal_high`` of group 24 compares with 16     as 11 and 21, for N from 768 to 799
   90      ``output_done`` inverted                        the output state then returns to idle at once,
                                                           which behaves as the output state
   92, 93  collar compare or fail flag broken              no memory fails
   98      element 5 of the March takes two cycles a word  the run takes 256 more cycles, still within
                                                           16,000, and writes the 0 already stored
   101     ``fetch_nibble`` loaded every cycle             as 15
   102     sequencer ``bist_clear`` never set              clears fail flags that stay 0
   ======  ==============================================  ==================================================

6 Not checked
=============

The propagation partition stays below its bar of 26 of 30. Six of its
seven survivors in the draw over all modules cannot be seen at the ports,
so this draw cannot reach the bar by testing alone. The top level was not
run for coverage before the change, and its mutant figure before the change
is taken from the earlier record. No gate-level run was made with the new
testbench.

7 Memory fault bench
====================

Five survivors lived only because no memory fails in simulation, and one
(propagation number 20) needed detection 601 to be the lowest unvisited
core point at a seed search. Two runs were added. ``+test=bist_fault`` runs
BIST four times in a second bench, the testbench with a stuck-at cell bound
into every SRAM model: a fault in the label memory, a fault in slice 6 of
``u_tile_west_near``, a run on good memories, and a faulty run followed by a
core reset. Each checks ``bist_fail``, ``BIST_STATUS`` and only the faulty
macro's bit in ``BIST_RESULT0`` and ``BIST_RESULT1``. The bench may not reach
inside the design, so each level's sign-off configuration lists the second
bench under ``[[extra_bench]]``, which counts for coverage and mutants but
not at a release. The frontier run now ends with 608 lone points, each of
which seeds its own cluster.

Each new check was seen to fail on a temporary bad edit (fault write
disabled, the wrong macro's bit expected, the fault left on in the good run,
no core reset, a wrong expected label), each reported by its own ``BENCH
FAIL`` line. The runs of ``signoff run --only lock,design,bench,coverage,mutants``
gave:

.. table:: Mutants and coverage with the memory fault bench

   ================  ===================  ===================  ======================  ===================
   Level             All (before, after)  Control              Own bench alone (all)   Lines, branches
   ================  ===================  ===================  ======================  ===================
   dbc_tile          26/30, 27/30         18/20, 18/20         86.7%                   100%, 100%
   dbc_propagation   23/30, 25/30         14/20, 17/20         80.0%                   100%, 100%
   dbc_top           26/30, 26/30         16/20, 17/20         86.7%                   99.5%, 98.3%
   ================  ===================  ===================  ======================  ===================

Newly caught are propagation 6, 20, 92, 93 and 102, and tile 4. The
propagation partition stays below its bar of 85% with 25 of 30: survivors
4, 11, 15, 21 and 29 change no port value for the reasons in section 5, and
no further test was tried against them. The runs simulate 949 us, and the
eleven runs took 17.0 to 20.0 s of CPU side by side on two loaded cores.
Top survivor 19 would be caught by faulting every macro in turn, which was
not added. No gate-level run was made with the new bench.

8 Stale slices above N
======================

Survivors 11, 21 and 29 drop the visited mark that the merge gives a point
at or above N when a frame starts. Such a point can then join a cluster
only through a bit above column N-1 in a row that the engine reads. A lane
writes the slice word that holds column N-1 with zeros above it, so only
slices that lie wholly above N-1 still hold bits of an earlier frame.
Survivor 11 (point 350, N from 320 to 350) and survivor 21 (point 448, N
of 448) lose the mark of a point in the slice of column N-1. No row that
can be read carries that point, so no test can see them. Survivor 29
(points N to 799, N from 768 to 799) shows only at N = 768, where slice 6
lies wholly above N-1. A point of 768 to 799 then joins the first cluster
whose row carries it. It is not core and reads no row, so no label
changes, but its word is added to the cluster's label write-back, and the
expansion phase grows by three cycles for each such word.

The specification masks every row word to N in the merge, so bits above N
take no part in the expansion, and a frame must take the same number of
expansion cycles whatever the slices held before it. The short-frame run
now ends with a frame of 768 lone points under ``SET_SOLO``, sent twice.
The first time its rows read slices 6 and 7 as the dense frame left them,
all ones, and the second time as a BIST run left them, all zeros. The run
fails when ``EXPANSION_CYCLES`` differs between the two. The frame takes
over the frontier run's 608 lone points, so the seed search still returns
every index below 768 in turn, and the short-frame run's watchdog was
raised with it.

The new checks were seen to fail on three temporary bad edits, each made
in a copy outside the repository:

- With survivor 29 put into a copy of ``dbc_frontier_merge.sv``, the run
  reported ``BENCH FAIL frame 200: EXPANSION_CYCLES 16181 over stale
  ones, 16157 over zeros``. The 24 cycles are the write-back of label
  words 192 to 199.
- With the bench expecting one cycle more the second time, it reported
  ``BENCH FAIL frame 200: EXPANSION_CYCLES 16157 over stale ones, 16157
  over zeros``.
- With the bench expecting 769 clusters of the built frame, it reported
  ``BENCH FAIL bench: lone-point frame is not built as intended``.

Survivors 4 and 15 cannot be seen either. With survivor 4 the label
collar's read register loads in every cycle. The macro output changes only
at an access, and after a write it shows the word as it stood before the
write, which the read of the same word has already loaded. The write-back,
the label output and the BIST compare use the register only once a read
has reached it, and there both designs hold the same data. Survivor 15
sets a bit of ``fetch_nibble`` in cycles without a fetch, but the register
is read only in the cycle after a fetch, and two fetches never follow each
other.

Each level was then judged on two cores with::

   signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2

The figures are listed below against those of section 7.

.. table:: Stale slices, before and after

   ================  ===================  ===================  ======================  ===================
   Level             All (before, after)  Control              Own bench alone (all)   Lines, branches
   ================  ===================  ===================  ======================  ===================
   dbc_propagation   25/30, 26/30         17/20, 17/20         80.0%, 83.3%            100%, 100%
   dbc_tile          27/30, 27/30         18/20, 18/20         86.7%, 86.7%            100%, 100%
   dbc_top           26/30, 26/30         17/20, 17/20         86.7%, 86.7%            99.5%, 98.3%
   ================  ===================  ===================  ======================  ===================

The propagation partition now meets its bar of 26 of 30. Its remaining
survivors in the draw over all modules are 4, 11, 15 and 21, for the
reasons above, and its mutants check fails only on the pending row of the
propagation mutants, under which nothing fails any more. The tile and the
top keep their figures.

The runs now simulate 1,100 us against 949 us. The short-frame run grew
from 170 us to 413 us and the frontier run fell from 127 us to 35 us. The
tool's ``rtl_simulation_s`` was 20.1 s in a bench run on the same two
cores before the change, and 19.0 to 19.5 s in the three runs above. A
bench run on its own after the change gave 23.7 s, so the figure moves by
a fifth with the load of the machine. The specification's table of
testbench runs still lists the lone points under the frontier run. No
gate-level run was made.
