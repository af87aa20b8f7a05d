.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

============================
Donnerpass-DBC design review
============================

1 Review
========

The plan of the engine was reviewed before design work, with only the
requirements and the plan as input. Concrete cases were worked through it step
by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults that could be shown with a failing case were
kept. The plan was corrected for each, and the Donnerpass-DBC specification
and the Donnerpass-DBC interface specification hold the corrected design.

The severities are used as follows.

.. table:: Severities

   ========  ==================================================================
   Severity  Meaning
   ========  ==================================================================
   high      wrong labels, a lost transfer or a missed sign-off limit in normal
             use

   medium    wrong results in a corner case of use, or a size or figure off its
             target

   low       an error in a document that no design depends on yet
   ========  ==================================================================

Each fault names the testbench run or the check that covers it. The Result
column gives the outcome of the last run of the top-level testbench on the
RTL at LANES 2 (all ten runs passed, 44 s), or says that the check has not
been run.

2 Faults found before design work
=================================

The faults found in the first review are listed below.

.. table:: Faults found before design work

   =====  ========  ========================================  ======================================  ===========================  =========
   Id     Severity  Failing case                              Fix                                     Covered by                   Result
   =====  ========  ========================================  ======================================  ===========================  =========
   DR-01  high      A cluster is closed while rows are still  An outstanding-row count per chain,     +test=frontier               pass
                    in the chains. Tile 1 receives a          raised by the frontier bits sent and
                    frontier slice of 255 bits and reads one  lowered by the valid bits of arriving
                    row per cycle, so its last row is read    row words. A cluster is complete only
                    about 245 cycles after the slice          when both counts are zero and the
                    arrives. A point reached only through     input and merge stages are empty
                    that row is split into a new cluster.     (Donnerpass-DBC specification, section
                                                              6.3).

   DR-02  high      Labels are lost under back pressure.      One label credit from the top for       +test=short_frames           pass
                    With m_axis_tready low for 100 cycles     every accepted beat, 8 credits and an
                    about 94 labels are dropped, because no   8-entry label FIFO in the top
                    signal returns from the top to the        (Donnerpass-DBC specification, section
                    propagation partition.                    6.4).

   DR-03  high      Ports accept transfers after a reset is   The handshake outputs are gated by the  +test=reset_core +seed=3,    pass
                    asserted. The synchronized reset and the  asynchronous synchronizer stages and    +test=reset_fabric +seed=4,
                    port flops change one and two edges       fall at once. The ports open only       +test=reset_both +seed=5
                    after core_rst_n falls, so two beats are  after the partition reset tree has
                    accepted by logic that is already in      released (Donnerpass-DBC
                    reset. A beat in the first cycle after    specification, section 9.2).
                    release can reach a tile that is still
                    in reset.

   DR-04  high      Short frames read stale adjacency and     Adjacency bit c at bit c mod 128, the   +test=short_frames           pass
                    core flags. After a full frame, a         last word padded with zeros, chain and
                    300-detection frame reads slices 3 to 7   core words masked to bits below N, and
                    and tiles 2 and 3 from the earlier        core flags cleared at every START
                    frame, which pull unrelated points into   (Donnerpass-DBC specification, section
                    clusters and seed clusters that do not    2).
                    exist.

   DR-05  high      The reserved third of M6 leaves a 49 um   The M6 straps continue through the      IR check of the tile         not run
                    band without supply straps over the       band at their normal pitch, and only a  sign-off at SS, floorplan
                    slice SRAMs. The drop across it is 25 to  third of the signal tracks is kept      and scan targets script
                    100 mV against the tile's 1% share of     free (Donnerpass-DBC specification,
                    6.3 mV.                                   section 10.5).

   DR-06  medium    A register write races the configuration  CONTROL.APPLY with one handshake into   +test=apply +seed=2,         pass
                    snapshot. The capture time depends on     a core shadow, the shadow copied at     +test=short_frames
                    the phase between the clocks, two         the first beat, a window of 6 core
                    registers written 2.5 ns apart can be     cycles in which either whole set may
                    captured half old and half new, and a     be used, and the configuration carried
                    5-detection frame can finish loading      to the tiles with START
                    before the configuration reaches the      (Donnerpass-DBC specification, section
                    tiles.                                    6.5).

   DR-07  medium    A frame of 1,030 beats with s_axis_tlast  The first 1,024 detections are kept,    +test=overflow               pass
                    on the last one becomes two frames, and   the beats up to and including
                    every later frame is paired with the      s_axis_tlast are discarded, and
                    wrong labels.                             IRQ_STATUS.OVERFLOW is set.

   DR-08  medium    The cell and utilization targets are      LANES is set from the first synthesis   first synthesis and          LANES 2
                    placed figures, but LANES and the         count with the growth measured at the   placement of every level,
                    outlines were set from synthesis. Shift   first placement, and the outlines are   utilization script
                    hold buffers (about 6,000 cells), SRAM    recomputed from placed area
                    input hold buffers and the clock tree     (Donnerpass-DBC specification,
                    add 6 to 25% of cells and 8 to 24% of     sections 1.1 and 10.2).
                    area.

   DR-09  medium    LANES of 3, 5, 6 or 7 does not divide     LANES is 2, 4 or 8, and each lane       +test=workload               pass
                    the 256 rows of a tile, so the matrix     loads its next row during a pass.
                    misses 262,144 / LANES by 0.8 to 1.6%.
                    Draining the lanes between passes costs
                    another 512 cycles at LANES = 4.

   DR-10  low       The row-read stage table placed the far   The stage table follows the depth of    +test=frontier with the      pass
                    tile's row at its near edge one edge      the tile module, no stage may be        late row in tile 0 and in
                    early. All tiles are one module, so the   added, and the completion count uses    tile 3, stage table checked
                    far tile's row also passes its own chain  the same depths (Donnerpass-DBC         against the RTL
                    and row-out registers, and it merges at   specification, section 6.2).
                    edge 8, not 6.
   =====  ========  ========================================  ======================================  ===========================  =========

3 Later faults
==============

The faults below were found later, by reading the corrected plan, and nothing
was run when they were found. Each fix changed the architecture, and the
specifications hold it.

.. table:: Later faults

   =====  ========  ========================================  ======================================  ===========================  =========
   Id     Severity  Failing case                              Fix                                     Covered by                   Result
   =====  ========  ========================================  ======================================  ===========================  =========
   DR-11  medium    Software writes CONTROL.APPLY and then    Fabric-side holding registers without   +test=apply +seed=2          pass
                    EPSILON in the next AHB transfer. The     reset, loaded by the apply write and
                    core reads the registers while its        frozen until the acknowledge returns.
                    request crosses, and by then EPSILON may  A second apply while one is pending is
                    already hold the next value, so the core  held with wait states (Donnerpass-DBC
                    copies the new EPSILON with the old       specification, section 6.5).
                    WEIGHTS and MIN_NEIGHBORS.

   DR-12  high      A line of core points A-B-C. The row of   A pending flag is set when a frontier   +test=frontier               pass
                    A brings in B and lowers the count to     is produced and cleared when its count
                    zero in the same cycle. The count of B    has been added, and it is part of the
                    takes two cycles, so for one cycle the    completion test (Donnerpass-DBC
                    count is zero, the stages are empty and   specification, section 6.3).
                    the frontier has left, and the cluster
                    is closed before C is reached. C then
                    seeds a second cluster.

   DR-13  medium    The fabric reset falls just before the    The asynchronous synchronizer output    +test=reset_fabric +seed=4   pass
                    edge that completes an apply write. Its   only gates ports. Every synchronous
                    assertion reaches the flops with a        reset comes through two further flops,
                    synchronous reset without                 so the whole domain enters reset on
                    synchronization, so at that edge some     one edge, after the write has
                    flops see it and others do not. The       completed in full or not at all
                    configuration registers are cleared       (Donnerpass-DBC specification, section
                    while the request still rises, and the    9.2).
                    core copies a cleared set.

   DR-14  high      A master starts an AHB access in the      hreadyout is low while the register     +test=reset_fabric +seed=4   pass
                    first cycles after fabric_rst_n rises,    file is in reset, and the interconnect
                    while the register file is still held in  returns it to the master as hready,
                    reset by its synchronizer. The access     which holds the master in its address
                    completes on the bus, and the write is    phase until the release
                    lost or the read returns a reset value.   (Donnerpass-DBC interface
                                                              specification, section 1.1).

   DR-15  medium    The tile's row memory and the             Both SRAMs move to the north edge,      Global route of the tile     P6 0
                    propagation partition's label memory      the row memory into the slice row       and the propagation          P7 2 blocked
                    stand on the south edge, inside the       with a pin channel of its own. The      partition (runs P6, P7)      gcells
                    corridor of 1,027 chain nets between      tile is widened (aspect 1.6) so that
                    the west and east edges. They block M1    the slice channels stay near 14 um,
                    to M4 there, and global routing of the    and the row starts 8.64 um from the
                    placed tile overflowed by 115 beside      west edge, where the frontier pins
                    the row memory, and of the propagation    turn (Donnerpass-DBC specification,
                    partition by 56 beside the label memory.  sections 10.3 and 10.4).
   =====  ========  ========================================  ======================================  ===========================  =========
