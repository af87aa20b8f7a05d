.. ============================================================================
.. specification.rst : Donnerpass-DBC design specification
.. ============================================================================

============================
Donnerpass-DBC specification
============================

1 Design
========

Donnerpass-DBC is the DBSCAN clustering engine of an automotive imaging radar
SoC. The angle-estimation block delivers one frame of up to 1,024 detections,
each a record of range, azimuth, elevation and Doppler. The engine groups the
detections into clusters of neighboring points and sends one 16-bit cluster
label per detection to the tracker interconnect. The SoC contains one engine,
and the size given here is its full size.

The engine is implemented in the ASAP7 PDK for a 1.0 GHz core clock at the slow
corner. It holds about 118,000 placed cells and 41 SRAM macros in three levels
of hierarchy: the top (``dbc_top``), four distance tiles (``dbc_tile``) and the
propagation partition (``dbc_propagation``). Each macro sits behind a memory
BIST collar, and every flop except the asynchronous stages of the reset
synchronizers is on a scan chain. The ports, registers and the behaviour seen
at them are given in the Donnerpass-DBC interface specification. This document
gives the design behind them.

The targets of the engine are listed below.

.. table:: Targets

   ===============================  ===========================================
   Item                             Target
   ===============================  ===========================================
   Core clock                       1.0 GHz at SS (0.63 V, 100 C), also in BIST
   Fabric clock                     400 MHz, asynchronous to the core clock
   Frame                            up to 1,024 detections
   Matrix time, full frame          262,144 / LANES core cycles (131,072 at
                                    LANES = 2)
   Far row to propagation register  at most 8 cycles without contention
   Placed cells                     about 118,000 planned, 232,149 measured
                                    (section 5.1)
   SRAM macros                      41, each behind a BIST collar
   BIST run                         within 16,000 core cycles, at most 12
                                    macros active
   Scan chains                      inside one partition instance, at most
                                    1,200 flops
   SLVT cells                       at most 32% of cells
   Static IR drop                   at most 3% per rail
   ===============================  ===========================================

1.1 Lanes
---------

``LANES`` is the number of lanes in each tile, and it sets the matrix time.
Only 2, 4 and 8 divide the 256 rows of a tile, so only these values are
allowed, and elaboration fails for any other. Cells are
counted at the first synthesis, the growth to placement is measured at the
first placement, and ``LANES`` is then set once so that the placed total comes
nearest 118,000. The first synthesis and placement set ``LANES`` to 2 (the
run record of the sizing gives the counts), so a full frame takes 128 passes.
The value is readable in ``ID.LANES``.

The sizes that depend on ``LANES`` are listed below for a full frame. The
matrix time includes the fill of at most 32 cycles given in the interface
specification, section 3, and the last column is compared with the throughput
goal of 266,240 cycles for matrix time multiplied by lanes.

.. table:: Sizes that depend on LANES

   =====  ======  =============  =========  ===========
   LANES  Passes  Matrix cycles  With fill  Times LANES
   =====  ======  =============  =========  ===========
   2      128     131,072        131,104    262,208
   4      64      65,536         65,568     262,272
   8      32      32,768         32,800     262,400
   =====  ======  =============  =========  ===========

2 Frame phases
==============

A frame passes through four phases in order: load, matrix, expansion and
output. The engine takes no new frame until the last label of the previous
frame has been accepted on ``m_axis``. The phases are listed below for a frame
of N detections.

.. table:: Frame phases

   =========  ==================  ====================  =======================
   Phase      From                To                    Core cycles
   =========  ==================  ====================  =======================
   Load       first beat          beat with             N while s_axis_tvalid
              accepted            s_axis_tlast          stays 1

   Matrix     cycle after the     last column of the    P x N plus a fill of at
              last accepted beat  last pass leaves the  most 32 (MATRIX_CYCLES)
                                  top

   Expansion  end of the matrix   first label           depends on the frame
              phase               presented             (EXPANSION_CYCLES)

   Output     first label         last label accepted   N while m_axis_tready
              presented                                 stays 1
   =========  ==================  ====================  =======================

2.1 Load
--------

The top accepts one detection per cycle while ``s_axis_tvalid`` is 1. Detection
i is written to detection list i/256 at word i mod 256, and in the same cycle
it is broadcast to the tiles as a LOAD word. Tile i/256 writes it to its row
memory at word i mod 256. When the first beat is accepted, the core copies its
configuration shadow into the frame registers, so a frame runs on one complete
configuration (section 6.5).

2.2 Matrix
----------

The matrix phase fills the adjacency matrix, one bit for every pair of
detections, and marks the core points. After the last beat the top broadcasts
START with the frame configuration and N. Each tile registers the
configuration, clears its 256 core flags, neighbor counts and
``status_matrix_done``, and preloads the rows of its first pass into the lanes.
The first COLUMN word reaches the tiles 12 cycles after START.

The top then reads its detection list and broadcasts the N detections of the
frame to all four tiles, one column per cycle, once per pass. Tile 0 holds the
most rows, so a frame takes P = ceil(min(N, 256) / ``LANES``) passes, which
follow back to back. In pass p, lane l holds local row r = p x ``LANES`` + l of
tile k, and the row is valid when 256k + r < N.

A lane computes the adjacency of its row with each column (section 4). The bit
for column c is placed at bit c mod 128 of a 128-bit word, and the word is
written to slice SRAM c/128 at address r when it is complete, that is when c
mod 128 is 127 or c is N-1. The bits above column N-1 are written as 0. The
lane also counts the adjacent columns of its row in 11 bits, itself included.
At the end of the pass the tile sets core flag r when the row is valid and the
count is at least ``MIN_NEIGHBORS``. Invalid rows write nothing and set no core
flag. During a pass each lane loads the row of its next pass into a holding
register from the row memory, so no cycles are lost between passes.

After the last column of the last pass the top sends FINISH. Each tile waits
until its lanes and slice writes have drained, sends its 256 core flags as one
core word on its row chain and sets ``status_matrix_done``.

2.3 Expansion
-------------

The propagation partition assembles the core vector from the core words of the
two chains. Each chain word and the core word are masked to bits 0 to N-1,
because the slices above N can still hold rows of an earlier frame. Expansion
starts when four core contributions (the valid bits of core words over both
chains) have arrived and all four ``tile_matrix_done`` inputs are 1.

Clusters are grown one at a time. The seed of the next cluster is the lowest
index i < N that is core and not yet visited. When no such point remains, the
output phase starts. Otherwise cluster k starts with the seed marked visited
and member, and with the seed as its only frontier point. The frontier is sent
to the tiles as four 256-bit slices, and each tile reads the adjacency row of
each frontier point in its range, one row per cycle, lowest index first. A
frontier slice may reach a tile while rows of earlier slices are pending. Its
rows then join them, and the lowest pending index is read first. The rows
return over the two row chains, and each arriving row is merged in one
cycle:

- ``row`` is the OR of the valid row words that arrive in the cycle on both
  chains, masked to N.
- ``new`` is ``row`` and not ``visited``.
- ``new`` is added to ``visited`` and to ``member``.
- The next frontier is ``new`` and ``core``.

When the cluster is complete (section 6.3), its label k is written to all
members, the member vector is cleared, and the next seed is searched.

2.4 Output
----------

The propagation partition reads the labels in index order. A point that was
never visited is sent as noise (label 0), so the label SRAM is not cleared
between frames. The top sends one beat per detection on ``m_axis``, with the
detection index, and ``m_axis_tlast`` on detection N-1. Labels are sent at one
per cycle while the label credits allow (section 6.4).

3 Results
=========

The labels depend only on the frame and the registers, so the reference model
must match the RTL bit for bit. They follow these rules:

- A point is its own neighbor.
- A point is core when its neighbor count, itself included, is at least
  ``MIN_NEIGHBORS``. With ``MIN_NEIGHBORS`` at 0 or 1 every point is core.
- Clusters are numbered from 1 in the order of their lowest-index core point.
- A point that is not core but is adjacent to a core point is a border point.
  It takes the number of the first cluster that reaches it, which is the
  lowest-numbered cluster with a core point adjacent to it, because each
  cluster is complete before the next one starts.
- Every other point is noise and gets label 0.

``FRAME_CLUSTERS`` reports the number of clusters. A frame of 1,024 isolated
points with ``MIN_NEIGHBORS`` at 1 gives 1,024 clusters, which the 16-bit label
holds.

3.1 Worked example
------------------

The frame below has ten detections in tile 0. Azimuth, elevation and Doppler
are 0, ``WEIGHTS`` and ``MIN_NEIGHBORS`` keep their reset values (unit weights
and 4), and ``EPSILON`` is 100. Two detections are then adjacent when their
ranges differ by at most 10. The reference model gives the labels in the last
column.

.. table:: Worked example

   =========  =====  =============  =====  ====  =====
   Detection  Range  Neighbors      Count  Core  Label
   =========  =====  =============  =====  ====  =====
   0          35     0, 5, 7, 9     4      yes   1
   1          300    1              1      no    0
   2          0      2, 4, 6, 8     4      yes   2
   3          19     3, 5, 8        3      no    1
   4          3      2, 4, 6, 8     4      yes   2
   5          29     0, 3, 5, 7, 9  5      yes   1
   6          6      2, 4, 6, 8     4      yes   2
   7          32     0, 5, 7, 9     4      yes   1
   8          9      2, 3, 4, 6, 8  5      yes   2
   9          38     0, 5, 7, 9     4      yes   1
   =========  =====  =============  =====  ====  =====

Detection 0 is the lowest-index core point, so it seeds cluster 1. Its row
brings in detections 5, 7 and 9, which are core and form the next frontier.
Their rows add detection 3, which is not core and ends the growth. Cluster 2 is
seeded at detection 2 and takes detections 4, 6 and 8. Detection 3 is also
adjacent to core point 8 of cluster 2, but it was reached first by cluster 1
and keeps label 1. Detection 1 has no neighbor and is noise.

4 Distance arithmetic
=====================

Two detections are adjacent when their weighted squared distance is at most
``EPSILON``. For each axis the difference is formed at 17 bits and its
magnitude is saturated to 8 bits. The distance is the sum over the four axes of
the 8-bit weight times the squared saturated difference. The widths are listed
below.

.. table:: Distance arithmetic

   ============================  ==========  =================
   Quantity                      Width       Range
   ============================  ==========  =================
   Axis field                    16, signed  -32,768 to 32,767
   Difference                    17, signed  -65,535 to 65,535
   Saturated magnitude           8           0 to 255
   Square                        16          0 to 65,025
   Weight                        8           0 to 255
   Weighted term                 24          0 to 16,581,375
   Distance (sum of four terms)  26          0 to 66,325,500
   EPSILON                       26          0 to 67,108,863
   ============================  ==========  =================

The largest distance is 4 x 255 x 255\ :sup:`2` = 66,325,500, which is below 2\
:sup:`26` = 67,108,864, so the 26-bit sum never overflows. An ``EPSILON`` of
66,325,500 or more makes every pair adjacent.

Note that a difference of 255 or more counts as 255. A pair that lies far apart
on axis a can therefore still be adjacent when ``EPSILON`` is at least the
weight of that axis times 65,025. While ``EPSILON`` is below 65,025 times the
smallest nonzero weight, saturation does not change a result. An axis with
weight 0 does not take part. With the reset values (unit weights, ``EPSILON``
1,024) two detections are adjacent within a Euclidean distance of 32 counts.

5 Levels and partitions
=======================

5.1 Levels
----------

The design has three levels. The module, instance and file names are fixed,
because the sign-off limits of each level use them. The levels are listed below
with the cell counts planned before the first synthesis and those measured on
the routed databases (cells with a logic function, without taps and fillers,
counted by the SLVT share script on the tile of run P9, the propagation
partition of run P10E and the top of run T4).

.. table:: Levels

   ===========  ===============  ================  =======  ========  =============
   Level        Module           Instance          Planned  Measured  Macros
   ===========  ===============  ================  =======  ========  =============
   Top          dbc_top          (itself)          10,000   17,391    4 x 256x64

   Tile 0       dbc_tile         u_tile_west_far   22,000   40,946    8 x 256x128,
                                                                      1 x 256x64

   Tile 1       dbc_tile         u_tile_west_near  22,000   40,946    8 x 256x128,
                                                                      1 x 256x64

   Tile 2       dbc_tile         u_tile_east_near  22,000   40,946    8 x 256x128,
                                                                      1 x 256x64

   Tile 3       dbc_tile         u_tile_east_far   22,000   40,946    8 x 256x128,
                                                                      1 x 256x64

   Propagation  dbc_propagation  u_propagation     20,000   50,974    1 x 256x64

   Total                                           118,000  232,149   41
   ===========  ===============  ================  =======  ========  =============

The measured engine is about twice the planned size at the smallest allowed
``LANES``. The planned counts did not allow for the registers that the row
chain and the propagation need at full frame size: each tile holds three
1,027-bit chain registers and 1,024 read registers, and the propagation
partition holds the 1,024-bit visited, member, core and frontier vectors, two
1,024-bit chain input registers and the merge logic across all 1,024 points.
These registers grow with the frame size of 1,024 detections and not with
``LANES``, so the function cannot be made smaller without dropping frame size,
and nothing is added to make up the planned count.

Tile k owns detections and rows 256k to 256k+255, and column c of the matrix is
detection c. The two west tiles form chain 0 and the two east tiles chain 1.
The chain inputs of the far tiles are tied low in the top, and each near tile
takes the row output of the far tile on its side. The planned cell counts are
placed cells, which include scan flops, hold buffers and the clock tree.

The top instantiates each partition with its default parameters. Every signal
that crosses a partition edge leaves a flop and enters a flop, so no path is
combinational across a level. No ready signal crosses a level, and back
pressure between levels uses credits. Each partition has ``core_clk`` and a
synchronous, active-low ``core_rst_n`` from the top's reset tree.

5.2 Interfaces between levels
-----------------------------

The interfaces between the levels are listed below. The near edge of a tile
faces the propagation partition and the far edge is opposite it.

.. table:: Interfaces between levels

   ===================  ===========  ==============  ===============  =========
   Interface            From         To              Width            Tile edge
   ===================  ===========  ==============  ===============  =========
   Broadcast            top          every tile      64 data, 10      south
                                                     index, op and
                                                     flags

   Frame configuration  top          every tile,     EPSILON,         south
                                     propagation     WEIGHTS,
                                                     MIN_NEIGHBORS,
                                                     N

   Chain in             far tile     near tile       1,024 data,      far
                                                     type, 2 valid

   Row out              near tile    propagation     1,024 data,      near
                                                     type, 2 valid

   Frontier slice       propagation  each tile       256 data, valid  near

   Tile status          each tile    propagation     idle, matrix     near
                                                     done

   Labels               propagation  top             16 label, 10     south
                                                     index, last,
                                                     valid

   Label credit         top          propagation     1                south

   BIST and scan        top          every           start, done,     south
                                     partition       fail, chains
   ===================  ===========  ==============  ===============  =========

5.3 Distance tile
-----------------

The ports of ``dbc_tile`` are listed below. ``LANES`` is its only parameter.

.. table:: Ports of dbc_tile

   ==================  ===  =====  ============================================
   Port                Dir  Width  Function
   ==================  ===  =====  ============================================
   core_clk            in   1      core clock
   core_rst_n          in   1      synchronous reset, active low, from the
                                   reset tree
   tile_index          in   2      static: 0 west far, 1 west near, 2 east
                                   near, 3 east far
   bcast_valid         in   1      broadcast word valid
   bcast_op            in   2      broadcast operation
   bcast_first         in   1      COLUMN: first column of a pass
   bcast_last          in   1      COLUMN: last column of a pass
   bcast_index         in   10     LOAD: detection index, COLUMN: column index
   bcast_data          in   64     LOAD and COLUMN: detection record
   cfg_epsilon         in   26     adjacency threshold
   cfg_weights         in   32     Doppler, elevation, azimuth, range, 8 bits
                                   each
   cfg_min_neighbors   in   11     neighbors of a core point
   cfg_count           in   11     N, 1 to 1,024
   chain_in_data       in   1,024  chain from the far side, 0 for a far tile
   chain_in_type       in   1      0 row word, 1 core word
   chain_in_valid      in   2      contributing tiles
   row_out_data        out  1,024  chain toward the propagation partition
   row_out_type        out  1      0 row word, 1 core word
   row_out_valid       out  2      bit 1 from the chain input, bit 0 own row
   frontier_bits       in   256    frontier slice, bit r is local row r
   frontier_valid      in   1      frontier slice valid
   status_idle         out  1      no pending row, no read in stages 0 to 3,
                                   no chain-input word in the chain
                                   registers, lanes idle
   status_matrix_done  out  1      matrix done, rises one cycle before the
                                   core word is at row_out, cleared by START
   bist_start          in   1      one-cycle pulse from the BIST controller
   bist_done           out  1      level, falls after bist_start, 1 from the
                                   end of a session until the next
                                   bist_start
   bist_fail           out  9      bit s is slice s, bit 8 the row memory
   test_mode           in   1      scan test mode
   scan_en             in   1      scan shift enable
   scan_in             in   8      chain inputs
   scan_out            out  8      chain outputs, 0 in the RTL
   ==================  ===  =====  ============================================

The broadcast operation is coded as follows.

.. table:: Broadcast operations

   ========  ======  ==========================================================
   bcast_op  Word    Use
   ========  ======  ==========================================================
   0         LOAD    detection to the row memory of its tile
   1         START   register the configuration, clear the core flags, preload
                     the lanes
   2         COLUMN  one column of a matrix pass
   3         FINISH  after the last column, drain and send the core word
   ========  ======  ==========================================================

A LOAD word is written to the row memory only by the tile whose ``tile_index``
equals ``bcast_index[9:8]``. The ``cfg_*`` inputs are stable from START until
the next START, and the tile registers them at START.

5.4 Propagation partition
-------------------------

The ports of ``dbc_propagation`` are listed below.

.. table:: Ports of dbc_propagation

   ================  ===  =====  ==============================================
   Port              Dir  Width  Function
   ================  ===  =====  ==============================================
   core_clk          in   1      core clock
   core_rst_n        in   1      synchronous reset, active low, from the reset
                                 tree
   frame_start       in   1      one-cycle pulse with the START broadcast
   cfg_count         in   11     N, stable until the next frame_start
   chain0_data       in   1,024  west chain, row_out of u_tile_west_near
   chain0_type       in   1      0 row word, 1 core word
   chain0_valid      in   2      contributing tiles
   chain1_data       in   1,024  east chain, row_out of u_tile_east_near
   chain1_type       in   1      0 row word, 1 core word
   chain1_valid      in   2      contributing tiles
   frontier_bits     out  1,024  bits 256k to 256k+255 go to tile k
   frontier_valid    out  4      bit k to tile k
   tile_idle         in   4      status_idle of tile k
   tile_matrix_done  in   4      status_matrix_done of tile k
   label_valid       out  1      label valid
   label_value       out  16     cluster label, 0 for noise
   label_index       out  10     detection index
   label_last        out  1      detection N-1
   label_credit      in   1      one pulse per beat accepted on m_axis
   bist_start        in   1      one-cycle pulse from the BIST controller
   bist_done         out  1      BIST session ended
   bist_fail         out  1      label SRAM failed
   test_mode         in   1      scan test mode
   scan_en           in   1      scan shift enable
   scan_in           in   8      chain inputs
   scan_out          out  8      chain outputs, 0 in the RTL
   ================  ===  =====  ==============================================

5.5 Register file
-----------------

The register file ``dbc_regs`` is a module of the top. It holds the AHB-Lite
slave, the registers and both crossings between the clocks. Its ports are
listed below.

.. table:: Ports of dbc_regs

   =====================  ===  =====  =========================================
   Port                   Dir  Width  Function
   =====================  ===  =====  =========================================
   fabric_clk             in   1      fabric clock
   fabric_rst_n           in   1      synchronous fabric reset
   fabric_port_enable     in   1      port enable of the fabric reset
                                      synchronizer
   hsel                   in   1      AHB-Lite slave select
   haddr                  in   12     byte address
   htrans                 in   2      transfer type
   hwrite                 in   1      write
   hsize                  in   3      transfer size
   hwdata                 in   32     write data
   hready                 in   1      previous transfer complete
   hreadyout              out  1      transfer complete, low in reset
   hrdata                 out  32     read data
   hresp                  out  1      response, always OKAY
   irq                    out  1      interrupt, low in reset
   core_clk               in   1      core clock
   core_rst_n             in   1      synchronous core reset
   lanes                  in   8      LANES, for ID
   cfg_epsilon            out  26     core shadow, changes only at an apply
                                      copy
   cfg_weights            out  32     core shadow
   cfg_min_neighbors      out  11     core shadow
   stat_busy              in   1      a frame is in progress
   stat_frame_done        in   1      pulse when the last label of a frame is
                                      accepted
   stat_overflow          in   1      pulse when a frame overflowed
   stat_detections        in   11     valid with stat_frame_done
   stat_clusters          in   16     valid with stat_frame_done
   stat_matrix_cycles     in   32     valid with stat_frame_done
   stat_expansion_cycles  in   32     valid with stat_frame_done
   stat_bist_done         in   1      pulse when a BIST run ends
   stat_bist_fail         in   1      valid with stat_bist_done
   stat_bist_result       in   41     per-macro fail bits, valid with
                                      stat_bist_done
   =====================  ===  =====  =========================================

6 Pipeline
==========

6.1 Matrix pass
---------------

The timing of a matrix pass is given below in cycles, as seen at the tile
inputs, for a START in cycle s.

.. table:: Matrix pass timing at the tile inputs

   ==============================  =================================
   Event                           Cycle
   ==============================  =================================
   START with the configuration    s
   First COLUMN (c = 0 of pass 0)  s + 12
   Column c of pass p at lane 0    s + 12 + p x N + c
   Column c of pass p at lane l    s + 12 + p x N + c + l
   FINISH                          after the last COLUMN of pass P-1
   ==============================  =================================

The gap of 12 cycles after START covers the preload of the first pass. The tile
reads at most 8 rows from its row memory, one per cycle from the cycle after
START. Each row takes one edge to the macro output, one into the collar
register and one into its lane, so the eighth row is in its lane 10 cycles
after START.

A lane writes a slice word once per 128 columns. Because lane l works one cycle
behind lane l-1, the lanes of a pass write a slice in different cycles. Two
passes write the same slice at least N cycles apart, and a second pass exists
only when N is larger than ``LANES``. One port per slice SRAM is therefore
enough, and no slice write waits.

6.2 Row read
------------

A frontier point of tile k is read as one 1,024-bit row from the eight slice
SRAMs of the tile at once. The row passes the same stages in a far and a near
tile, because all four tiles are one module. The stages are listed below by
clock edge, counted from the edge at which the slice SRAMs sample the row
address. The RTL may merge stages where timing allows, and no stage may be
added.

.. table:: Row read stages

   ========================================================  =======  ========
   Stage                                                     Far row  Near row
   ========================================================  =======  ========
   slice SRAMs sample the row address                        0        0
   read data registered behind the collar, beside its macro  1        1
   chain register, OR with the chain-in register             2        2
   row-out register at the near edge                         3        3
   near tile chain-in register at its far edge               4        -
   near tile chain register, OR with its own row             5        -
   near tile row-out register at its near edge               6        -
   propagation input register                                7        4
   merge with visited and core, one cycle                    8        5
   ========================================================  =======  ========

A far tile's row is registered in the propagation partition at edge 7, which
meets the requirement of at most 8 cycles, and it is merged at edge 8. A near
tile's row is merged at edge 5. The row chain has no stall. A near tile ORs its
own row into the word arriving from the far tile, so one chain word can carry
two rows, and its two valid bits say which tiles contributed. A core word uses
the same path and type bit 1, and each tile places its 256 core flags at bits
256k to 256k+255, so the OR assembles the core vector. A near tile does not
launch its core word while its chain-in register holds a row word, because no
rows are read during the matrix phase.

When the merge writes the frontier register directly, one expansion level takes
12 cycles through a far tile and 9 through a near tile without contention: 8
or 5 from the address edge to the merge, and four stages back to the next
address edge (the tile's frontier input register, its pending register, its
read address register and the slice SRAMs' address edge). A tile with many
frontier points adds one cycle for each further row.

6.3 Outstanding rows and completion
-----------------------------------

A tile reads one pending row per cycle, so a large frontier slice takes many
cycles to drain, and no fixed round trip can mark the end of a cluster. The
propagation partition therefore keeps an outstanding-row count for each chain.
The count of chain 0 covers bits 0 to 511 and that of chain 1 bits 512 to
1,023. The count rises by the number of frontier bits sent to the chain's two
tiles and falls by the number of valid bits of each row word that arrives on
the chain. Core words do not change it. A count reaches at most 512, so it is
10 bits wide.

The population count of a 512-bit frontier takes two cycles. A frontier that is
still in the population count is not yet in the count, so a pending flag is set
when a frontier is produced, the seed included, and cleared when its count has
been added. A cluster is complete when all the conditions listed below hold in
one cycle.

.. table:: Cluster completion

   ======================================================  ====================
   Condition                                               Covers
   ======================================================  ====================
   both outstanding-row counts are 0                       rows still to be
                                                           read or in the
                                                           chains

   input registers and merge stage hold no valid row word  rows already counted
                                                           down but not yet
                                                           merged

   frontier register is empty                              a frontier not yet
                                                           sent to the tiles

   pending flag is clear                                   a frontier still in
                                                           the population count

   all four tile_idle inputs are 1                         reads still inside a
                                                           tile
   ======================================================  ====================

Without the pending flag a line of core points A-B-C fails. The row of A brings
in B, and in the same cycle the count of A falls to zero. While the count of B
is still in the population count, the count is zero and the pipeline is empty,
and the cluster would be closed without C.

6.4 Labels and credits
----------------------

The label SRAM is a 256x64 macro in the propagation partition. Word w holds the
labels of detections 4w to 4w+3, label j at bits 16j to 16j+15. At the end of a
cluster each word that holds a member is read, the member positions are
replaced with the cluster number, and the word is written back. The output
phase reads the words in order and sends label i as the stored label when
detection i was visited and as 0 otherwise.

Labels travel to the top without a ready signal. The propagation partition
holds a credit count that starts at 8 after a core reset, falls by one for each
label sent and rises by one for each ``label_credit`` pulse. It sends a label
only while the count is nonzero. The top holds an 8-entry label FIFO and
returns one credit for each beat accepted on ``m_axis``. The count is reset
only by the core reset and not at ``frame_start``, because credits for the last
labels of a frame can still be in flight when the next frame starts. The labels
of one frame then fill the FIFO at most, and none is lost however long
``m_axis_tready`` stays low.

The round trip from a label leaving the propagation partition to its credit
reaching the count must not exceed 8 cycles, so that a label can be sent in
each cycle while ``m_axis_tready`` is 1. The planned path takes 6: the top's
label input register, the FIFO write, the beat on ``m_axis``, the credit
register, the partition's credit input register and the count update.

6.5 Apply and status handshakes
-------------------------------

The two clocks exchange data over two handshakes and one synchronized level. They are listed
below.

.. table:: Crossings between the clocks

   ===================  ======  ======  =======================================
   Crossing             From    To      Method
   ===================  ======  ======  =======================================
   Configuration apply  fabric  core    holding registers without reset,
                                        four-phase handshake

   Status and counters  core    fabric  core holding registers and event flags,
                                        four-phase handshake

   stat_busy            core    fabric  two-flop synchronizer
   ===================  ======  ======  =======================================

Both handshakes are four-phase level handshakes through two-flop synchronizers
(``dbc_sync``). A side raises a new request only while it sees the other side's
acknowledge low, and an acknowledge follows the request level. An interrupted
handshake therefore resumes by itself after either reset, and the resets need
not cover the return of a handshake from the other clock (section 9.3).

A write of 1 to ``CONTROL.APPLY`` loads ``EPSILON``, ``WEIGHTS`` and
``MIN_NEIGHBORS`` into fabric-side holding registers and raises the request at
the edge that completes the write. The holding registers have no reset and do
not change until the acknowledge has returned, so writes that follow the apply
cannot reach the set in flight. A second write of 1 to ``CONTROL.APPLY`` while
one is pending is held with at most 16 wait states, and is queued if the first
is still pending then, so a core held in reset never holds the bus. The core copies the holding registers
into its shadow in the cycle after its synchronized request rises, and raises
the acknowledge.

The window in which a frame may take either set follows from this path. The
first core edge after the write samples the request, the second resolves it, a
third may be lost to the phase between the clocks, and the next edge loads the
shadow. The shadow therefore holds the new set 4 core edges after the write at
most, and the interface specification allows 6.

Status travels the other way. A frame-done, overflow or BIST-done event sets a
core-side flag, and the flags and the counters are loaded into core-side
holding registers at the next request, so no event is lost. The flags and the
request are cleared only when both domains are in reset together, as at
power-on (the fabric's synchronized reset reaches the core domain through a
two-flop synchronizer), so a result reported just before a core reset is
still sent. A transfer reaches
the registers about 4 fabric cycles after the request, within the 12 fabric
cycles that the interface specification allows.

7 Memories and BIST
===================

7.1 Macros
----------

The engine holds 41 macros of two types from the ASAP7 platform, each behind a
wrapper and a BIST collar. They are listed below.

.. table:: Macros

   ===============  ============  ==========  =====  ==========================
   Macro            Size (um)     Area (um2)  Count  Use
   ===============  ============  ==========  =====  ==========================
   fakeram_256x128  16.72 x 84.0  1,404       32     adjacency slices, 8 in
                                                     each tile

   fakeram_256x64   16.72 x 42.0  702         4      detection list in the top

   fakeram_256x64   16.72 x 42.0  702         4      row memory, 1 in each tile

   fakeram_256x64   16.72 x 42.0  702         1      labels in the propagation
                                                     partition

   Total                          51,264      41
   ===============  ============  ==========  =====  ==========================

The platform Liberty of both macros is typical only (0.7 V, 25 C), so each
figure in this document that rests on macro timing or power is an estimate. The
typical model gives a read access of 218 ps and setup and hold of 50 ps on each
input.

The collar muxes the address, write data, write enable and chip enable between
the functional path and the BIST sequencer, registers the read data beside the
macro, and compares the read register with the expected value in BIST. An SRAM
read whose address is sampled at edge 0 is in the collar's read register after
edge 1, in both uses. The functional path through the collar keeps this latency
and closes at 1.0 GHz with no timing exception.

7.2 March test
--------------

The BIST runs March C- with solid backgrounds, one operation per cycle. The
elements are listed below.

.. table:: March C- elements

   =======  =====  ===========
   Element  Order  Operations
   =======  =====  ===========
   1        up     w0
   2        up     r0, w1
   3        up     r1, w0
   4        down   r0, w1
   5        down   r1, w0
   6        up     r0
   Total           10 per word
   =======  =====  ===========

A macro of 256 words takes 10 x 256 = 2,560 cycles, plus the read pipeline. All
macros of one partition are driven together by the partition's sequencer
(``dbc_bist_sequencer``) from a one-cycle ``bist_start`` pulse, so only a
start, a done and the fail bits cross each partition edge. The BIST controller
in the top runs four sessions, one at a time, listed below. The fail bits are
those of the BIST macro map in the interface specification, section 3.2.

.. table:: BIST sessions

   =======  ==========================================  ===============  ======
   Session  Macros                                      Fail bits        Active
   =======  ==========================================  ===============  ======
   0        u_tile_west_far (9), detection lists 0, 1   0 to 8, 36, 37   11
   1        u_tile_west_near (9), detection lists 2, 3  9 to 17, 38, 39  11
   2        u_tile_east_near (9), propagation labels    18 to 26, 40     10
   3        u_tile_east_far (9)                         27 to 35         9
   =======  ==========================================  ===============  ======

No session has more than 11 macros active, within the limit of 12. A session
takes 2,560 cycles of March operations, about 3 for the read and compare
pipeline and about 6 for the registered start and done between the top and the
partition. Four sessions then take about 4 x 2,570 = 10,280 core cycles, which
leaves about 5,700 cycles of the 16,000 allowed. This is a derivation, to be
replaced by the cycle count of the BIST run (section 13).

8 Scan
======

Every flop except the two asynchronous stages of each reset synchronizer is a
scan flop. The ASAP7 scan flops have no reset pin, so the other flops use a
synchronous reset in their data path. Chains stay inside one partition instance
and one clock domain and hold at most 1,200 flops. They are balanced at about
1,000 flops each, and the counts follow the first synthesis. Clock gates take
``scan_en`` on their test enable. In the ``shift`` mode ``test_mode`` holds the
asynchronous stages out of reset and both clocks run at 100 MHz.

The partition RTL has 8 chain ports with ``scan_out`` tied to 0, and the flow
stitches the chains. The top connects each partition chain to one ``scan_in``
and one ``scan_out`` bit, as listed below, and gates the partitions'
``scan_out`` with ``scan_en``.

.. table:: Scan chains

   ================  ======  ======  =========================  =============
   Instance          Domain  Chains  scan_in and scan_out bits  Flops at most
   ================  ======  ======  =========================  =============
   u_tile_west_far   core    8       7:0                        9,600
   u_tile_west_near  core    8       15:8                       9,600
   u_tile_east_near  core    8       23:16                      9,600
   u_tile_east_far   core    8       31:24                      9,600
   u_propagation     core    8       39:32                      9,600
   dbc_top           core    3       42:40                      3,600
   dbc_top           fabric  1       43                         1,200
   ================  ======  ======  =========================  =============

The first synthesis of the top gave 2,504 core-domain flops and 302
fabric-domain flops, so the top has three core chains, not the two first
planned, and 44 scan bits in all.

The propagation partition is the tightest. Its visited, member, core and
frontier vectors (4 x 1,024 bits), its two chain input registers (2 x 1,027)
and its frontier output register (1,028) come to about 7,200 flops before the
population counts, the seed search and the label path, against 9,600 flops in
8 chains. A tile holds three 1,027-bit chain registers, 1,024 read registers,
256 pending bits, 256 core flags and a 257-bit frontier input register, about
4,900 flops before its lanes, against 9,600 in its 8 chains. These are
derivations from the planned registers, to be replaced by the counts of the
first synthesis.

9 Clocks and resets
===================

9.1 Clocks and modes
--------------------

Two clocks are used, and they are asynchronous to each other. They are listed
below with the setup and hold uncertainty used in sign-off.

.. table:: Clocks

   ======  ==========  ======  =====  ====  =============================
   Clock   Port        Period  Setup  Hold  Logic
   ======  ==========  ======  =====  ====  =============================
   Core    core_clk    1.0 ns  30 ps  8 ps  all but the register file
   Fabric  fabric_clk  2.5 ns  75 ps  8 ps  AHB-Lite slave, register file
   ======  ==========  ======  =====  ====  =============================

The core clock enters at the south edge. A designed trunk in the top strip
feeds the clock pin of each partition and the sinks of the top, balanced to the
internal insertion delay of the partitions so that paths between partitions see
little skew. The SRAMs may be clocked ahead of the registers that drive them,
because their 50 ps hold would otherwise need several hold buffers on each
input. The fabric clock has a small tree around the register file.

Three timing modes are signed off. Each has a constraint file and holds
``test_mode`` and ``scan_en`` by case analysis, as listed below. ``bist_mode``
is the level each mode runs at, and is timed as a core-clock input with its
500 ps budget in every mode, since it reaches registers on the core clock.

.. table:: Timing modes

   =====  ========  ==========  =========  =======  =========
   Mode   core_clk  fabric_clk  test_mode  scan_en  bist_mode
   =====  ========  ==========  =========  =======  =========
   func   1.0 ns    2.5 ns      0          0        0
   shift  10 ns     10 ns       1          1        0
   bist   1.0 ns    2.5 ns      0          0        1
   =====  ========  ==========  =========  =======  =========

9.2 Reset scheme
----------------

Each clock has an active-low reset port, ``core_rst_n`` and ``fabric_rst_n``. A
reset is asserted asynchronously and released synchronously through a reset
synchronizer (``dbc_reset_sync``) in the top. Its stages are listed below, with
the edge of the domain's clock at which each stage changes, counted from the
assertion or the release of the reset port. A flop that is cleared at edge 4
samples the low reset at that edge, and a flop that runs from edge 6 takes its
first functional value there.

.. table:: Reset stages (edges after the port changes)

   ===================  ===============  ==================  ========  ========
   Stage                Flops            Output              Asserted  Released
   ===================  ===============  ==================  ========  ========
   Asynchronous         2, not on a      port_enable         at once   2
                        chain

   Synchronous          2                sync_rst_n          2         4

   Tree (core)          1 for each       core_rst_n of each  3         5
                        level            level

   Partition input      1 in each        rst_n               4         6
                        partition

   Top core flops       all others in                        4         6
                        the top

   Partition flops      all others in                        5         7
                        the partitions

   Port release (core)  1                ports_open          4         6

   Fabric flops         all others                           3         5
   ===================  ===============  ==================  ========  ========

The two asynchronous stages clear at once when the reset port falls. Their
output (``port_enable``) falls at any point in the cycle, so it only gates the
handshake outputs (``s_axis_tready``, ``m_axis_tvalid``, ``hreadyout``,
``hrdata``, ``irq``, ``bist_done``, ``bist_fail``), which fall before any
clock edge. Every synchronous reset in the domain comes from the two synchronous stages behind
them, so that assertion also reaches each flop on a clock edge, and no flop
with a synchronous reset sees the reset port directly. The core reset then
passes a registered tree with one stage for each partition and one for the
top's logic. Each partition registers its reset once more, so its flops enter
and leave reset one edge after the top's. ``ports_open`` rises at edge 6 and
``s_axis_tready`` at edge 7, so no transfer reaches a partition before it
runs. The fabric domain has no tree, and
``hreadyout`` rises once its synchronous stages have released. Both stay within
the edge counts of the interface specification, section 1.

9.3 Minimum reset lengths
-------------------------

The minimum length of each reset and what it covers are listed below. The
effect of each reset alone and the state of every port during reset are given
in the interface specification, section 1.

.. table:: Minimum reset lengths

   ============  ==================  ==========================================
   Reset         Minimum low         Covers
   ============  ==================  ==========================================
   core_rst_n    8 core_clk edges    5 edges until every core flop is cleared,
                                     2 edges to load the synchronizers without
                                     reset with the current fabric levels, and
                                     1 edge of margin

   fabric_rst_n  8 fabric_clk edges  3 edges until the register file is
                                     cleared, and the return of the apply
                                     handshake from the core, so the fabric
                                     leaves reset with the acknowledge low
   ============  ==================  ==========================================

A core reset of 8 edges is shorter than the return of a handshake from the
fabric domain, which takes up to 3 fabric cycles each way. The handshakes do
not depend on it (section 6.5). An apply that is pending is copied again once
the core is released, and a core reset alone does not touch the status
transfer, which goes on through it. The
fabric reset of 8 edges (20 ns) covers the return of the apply handshake from
the core: the request is cleared at fabric edge 3 (7.5 ns), the core sees it
and drops the acknowledge within 4 core edges (11.5 ns), and the fabric's
synchronizer shows the acknowledge low within 3 more fabric edges (19 ns).

10 Floorplan
============

10.1 Arrangement
----------------

The die is one row of partitions above a south strip. From west to east the row
holds ``u_tile_west_far``, ``u_tile_west_near``, ``u_propagation``,
``u_tile_east_near`` and ``u_tile_east_far``. The west tiles are placed
mirrored about the vertical axis, so the near edge of each tile faces the
propagation partition. The channels between partitions are at most 12 um wide.
The top strip holds the four detection SRAMs at its centre, the stream and AHB
pins on its south edge, and the broadcast pipeline running east and west to the
south pins of each tile.

10.2 Sizes
----------

Utilization is the area of placed standard cells, taps and macros over the core
area. The outlines below are derived from the macro areas and from the planned
cell counts at 0.15 um\ :sup:`2` per cell (Use is the utilization and Core the
core area). They will be recomputed from the first placement, where scan, hold
buffers and the clock tree add 8 to 24% of cell area.

.. table:: Derived outlines (areas in um2, outlines in um)

   ===========  ======  ===  ======  =====  ======  ==============
   Level        Aspect  Use  Macros  Cells  Core    Outline
   ===========  ======  ===  ======  =====  ======  ==============
   Tile         1.3:1   54%  11,938  3,300  28,219  191.5 x 147.3
   Propagation  1:2     46%  702     3,000  8,048   63.4 x 126.9
   Top strip                 2,809   1,500          877 x about 50
   ===========  ======  ===  ======  =====  ======  ==============

The row is then 4 x 191.5 + 63.4 + 4 x 12 = 877 um wide. Its height is set by
the tiles (147 um), and with a 12 um channel and the 50 um strip the core is
about 877 x 209 um. The strip height is set by the 42 um detection SRAMs and
their pin channel, not by its cell area. If the cell area grows by the full
24%, a tile becomes 196 x 151 um and the propagation partition 69 x 139 um, and
the row about 903 um.

10.3 Tiles
----------

The tile is 209.088 x 159.84 um (core 204.768 x 155.52 um), 1.3:1 within its
die area goal of 33,500 um2. The eight slice SRAMs and the row memory stand in
one row along the north edge. The slices form four pairs whose pins face a
shared channel, the pairs abut back to back, and the row memory stands at the
west end with its pins facing a channel of its own along the west edge. The
five channels share the 53.4 um that the macros leave, at 10.368 um each. The
chain runs from the far edge to the near edge beneath the row, with each slice
ORed in below its pair. The lanes, the neighbor counts and the broadcast inputs
lie along the south edge.

Below the row the tile is free of macros from edge to edge, because the 1,027
chain nets cross the whole width. Three places for the row memory below the
row (on the south edge, and against the row with the band at two heights)
blocked M1 to M4 across the chain corridor, and global routing did not
converge in any of them (runs/layout.rst, section 13).

The routing demand of a pair channel is given below. The read data leave the
channel downward, and the write data reach it from above over the macros,
where M5 is free and M6 is free above the band.

.. table:: Nets and tracks of one pair channel (10.368 um)

   ==========================================  =====  ====================================
   Item                                        Nets   Tracks
   ==========================================  =====  ====================================
   Read data, two macros, down to the chain    256    M3 288, M5 216 less 13 for straps
   Write data, two macros, from the write bus  256    M6 over the row above the band, 872
                                                      less 93 for straps, shared by the
                                                      four channels
   Address, chip and write enable, two macros  20     M3 and M5 in the channel
   Collar and BIST nets                        about  local, inside the channel
                                               20
   ==========================================  =====  ====================================

The lower 37 um of the channel, where the read-data pins are, therefore
carries about 276 nets on 491 vertical tracks (56%). The two write buses
(2 x 136 nets) need 272 of the 779 M6 tracks over the row above the band.

Each signal group of a tile is placed on one edge. All four tiles use one
abstract, and the west tiles are mirrored about the vertical axis, which keeps
the height of each pin. The pins are listed below with the tracks of their
span.

.. table:: Tile pins by edge

   =====  ==================================  =========  =======  =================  =====
   Edge   Signals                             Pins       Layer    Span (um), tracks  Share
   =====  ==================================  =========  =======  =================  =====
   far    chain in                            1,027      M4, M6   2.16 to 40.32,     74%
                                                                  1,391
   near   row out                             1,027      M4, M6   2.16 to 40.32,     74%
                                                                  1,391
   near   frontier slice, valid, status       259        M6 band  40.32 to 101.88,   27%
                                                                  962
   south  broadcast, configuration, BIST,     about 190  M5       whole edge, 4,266  4%
          scan, reset, tile_index
   =====  ==================================  =========  =======  =================  =====

10.4 Propagation partition
--------------------------

The propagation partition is 88.992 x 177.12 um (core 84.672 x 172.8 um), 1:2
within its die area goal of 15,900 um2. It keeps the visited, core, member and
frontier vectors in columns between its west and east chain pins, with the
label SRAM at the middle of its north edge, out of the corridor between the
chain pins. Each side edge carries one chain and the frontier and status nets
of two tiles, as listed below.

.. table:: Propagation pins on each side edge

   ==============================================  =====  =======  =================  =====
   Signals                                         Pins   Layer    Span (um), tracks  Share
   ==============================================  =====  =======  =================  =====
   chain in                                        1,027  M4, M6   2.16 to 40.32,     74%
                                                                   1,391
   frontier slices, valid and status of two tiles  518    M6 band  40.32 to 101.88,   54%
                                                                   962
   ==============================================  =====  =======  =================  =====

A near tile's frontier and status pins face their partners at the same
heights. The far tile's pins on the propagation partition sit half a step
above, and their nets run over the near tile in the band.

10.5 Routing layers
-------------------

The partitions route on M1 to M6 and the top on M1 to M7. A third of the M6
signal tracks over each partition is kept free of partition signals for the
top's nets to the far tiles, in a band that lies at the same height across the
row, from 40.32 to 101.88 um above the partitions' south edges (61.56 um, 962
tracks). It stands directly above the chain pins and covers only the lower
third of the tiles' slice row, where the read-data pins are, so that M6 over
the write-data and address pins stays with the tile. The far tile on each side
needs 259 nets in it. The band stops 1 um short of each side edge, so that a
partition reaches its own M6 pins there. The partitions' M6 supply straps
continue through the band at their normal pitch, because a band without straps
would break the tile's IR drop share under the slice SRAMs.

11 Power grid and IR drop
=========================

Each partition has a separate grid from the M1 rails to M6 straps, with M5 over
the M4 supply pins of the macros. Its M6 straps are its supply pins. The top's
M7 straps join the partitions' M6 straps and form the top's supply pins. The
drops of the two levels add, so the 3% static limit at the slow corner (18.9 mV
at 0.63 V) is shared as listed below.

.. table:: IR drop shares

   ==============  =====  ==============
   Level           Share  Drop at 0.63 V
   ==============  =====  ==============
   Each partition  1%     6.3 mV
   Top             2%     12.6 mV
   Total           3%     18.9 mV
   ==============  =====  ==============

The IR analysis adds 3.5 mW to each 256x128 macro and 2.0 mW to each 256x64
macro, at full access, as listed below. These figures are estimates. The logic
power comes from the activity of the workload run.

.. table:: Macro power at full access (estimates)

   ===========  =======================  ========  =================
   Level        Macros                   Power     Current at 0.63 V
   ===========  =======================  ========  =================
   Each tile    8 x 256x128, 1 x 256x64  30.0 mW   47.6 mA
   Propagation  1 x 256x64               2.0 mW    3.2 mA
   Top          4 x 256x64               8.0 mW    12.7 mA
   Engine       41                       130.0 mW  206.3 mA
   ===========  =======================  ========  =================

In the expansion phase all eight slice SRAMs of a tile read in the same cycle,
and in BIST a whole tile is active, so the tile grid is checked with all its
macros at full access.

12 Timing budgets
=================

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at SS and FF, in
every mode. The derate is 5% on cells and nets and 10% on the SRAMs, whose
models are typical only. The clock uncertainties are those of section 9.1.

The port budgets of the top are given in section 2 of the interface
specification. They count from the mean clock arrival at the port registers,
and the reset inputs and the crossings between the clocks are bounded by a
maximum delay of 1.0 ns.

A register at a partition boundary is budgeted so that the launching partition,
the top-level net and the capturing partition share one core period. The split
for every boundary path, including the frontier and status nets that cross a
near tile on M6 without repeaters, is given in the Donnerpass-DBC integration
notes, section 2. Flat timing across all levels checks the sum.

A collar read path starts with 218 ps of read access, 240 ps with the 10%
derate, and ends at the read register beside the macro. A path into a macro
ends with 55 ps of derated setup. Both figures rest on the typical model and
are estimates. SLVT cells are held to 32% of cells by the flow.

13 Verification
===============

The specification and a Python reference model come before the RTL, and the
labels of each run are compared with the model. The self-checking testbench of
the top is written from the interface specification and this document by an
author other than the RTL's, and the partitions are tested where they stand in
the top. Its runs are listed below.

.. table:: Testbench runs

   ==========================  =======================  =======================
   Run                         Drives                   Checks
   ==========================  =======================  =======================
   +test=workload              sustained full frames    every label,
                               of 1,024 detections      MATRIX_CYCLES and ID
                                                        against the cycles
                                                        counted at the ports,
                                                        throughput figures

   +test=short_frames          a full frame with        every label, no loss,
                               random and long (over    duplicate, stale row or
                               100 cycles)              stale core flag,
                               m_axis_tready stalls,    EXPANSION_CYCLES equal
                               then frames of 1 and     over stale and cleared
                               300 detections with      slice words
                               MIN_NEIGHBORS at 0 and
                               at 2, then a frame of
                               768 lone points sent
                               once after the dense
                               frame and once after a
                               BIST run

   +test=frontier              a 255-row frontier       labels against the
                               slice, a core point      model, no split cluster
                               reached only by the
                               last row, the late row
                               in tile 0 and in tile
                               3, and a line of core
                               points

   +test=overflow              a 1,030-beat input,      first 1,024 kept,
                               then a normal frame      OVERFLOW set, next
                                                        frame aligned

   +test=apply +seed=2         configuration writes     whole old or new set
                               and applies at offsets   inside the window, new
                               around a first beat,     set after it, wait
                               back-to-back APPLY and   states
                               EPSILON writes, a
                               second apply while one
                               is pending

   +test=reset_core +seed=3    core reset alone in      port states in reset,
                               mid-traffic from random  no transfer accepted in
                               states, at the minimum   reset, behaviour after
                               length, in each cycle    release
                               of a crossing, an
                               access in the first
                               cycle after release

   +test=reset_fabric +seed=4  fabric reset alone as    port states in reset,
                               above, asserted around   hreadyout low, no lost
                               the edge that completes  access, no cleared or
                               an apply write           mixed set

   +test=reset_both +seed=5    both resets together at  port states in reset,
                               their minimum lengths    behaviour after release
                               from random states

   +test=bist                  a BIST run with          bist_done within 16,000
                               bist_mode high           cycles, bist_fail and
                                                        the fail bits read over
                                                        AHB

   +test=random +seed=7        random frames, sets,     every label, BUSY
                               stalls and applies
                               during frames

   +test=distance +seed=6      eight frames of random   every label, against
                               groups, EPSILON from     the bench's own
                               2^4 to 2^24, one pair    reference
                               on the threshold

   +test=bist_fault            in the memory fault      bist_fail, BIST_STATUS
                               bench, BIST runs with a  and only the faulty
                               stuck-at cell in slice   macro's bit in
                               6 of u_tile_west_near    BIST_RESULT0 and
                               and in the labels, a     BIST_RESULT1, fail bits
                               run on good memories     cleared by the next
                               after them, a core       run, results kept in
                               reset after a faulty     the registers through
                               run                      a core reset
   ==========================  =======================  =======================

The memory fault run belongs to a second bench, which is the testbench with a
stuck-at cell bound into every SRAM model. Each level's sign-off configuration
lists it as an extra bench, because the design's own bench may not reach
inside the design. Its run counts for coverage and mutants, but not at a
release.

The runs simulate 1,100 us together. The sign-off command gave 19.0 to
23.7 s of simulation time for them on a loaded machine, within the 40 s that
the testbench is held to. The
memory fault run simulates 31 us in about 0.5 s.
The workload run prints ``FIGURE matrix_cycles``, ``FIGURE lanes`` and ``FIGURE
frame_cycles``, and its activity gives the power for IR analysis. The sign-off
command checks the testbench on the RTL and the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in every mode at the slow and fast
corners, the physical checks and static IR drop. The project's scripts cover
the rest, as listed below.

.. table:: Project scripts

   ==========================  ================================================
   Script                      Checks
   ==========================  ================================================
   Scan shift                  a pattern shifted through every chain of every
                               level

   Four-state reset            no control output unknown after reset (Icarus)

   Flat timing                 setup and hold across all levels with each
                               level's extracted parasitics

   Utilization                 placed utilization of each partition against its
                               target

   SLVT share                  SLVT cells at most 32% of cells

   Floorplan and scan targets  keep-outs, pin sides, macro orientation, routing
                               layers, M6 band, chain lengths and domains
   ==========================  ================================================

13.1 RTL freeze
---------------

The RTL of all three levels is frozen as it stands after the change that gave
the top a third core scan chain (section 8), which the scan stitch called for
with 2,504 core-domain flops at the top. Most misses of the first full pass lie in
floorplan, clock tree, repair and constraints. The one that may still call
for an RTL change is the propagation partition's setup miss from the seed
index to the frontier-valid registers. From freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message and entered in the Donnerpass-DBC design review, and is
followed by the testbench, coverage and mutant runs at every level.

This document holds no measured figure. The results of each run are kept in the
run records, and the Donnerpass-DBC design review names the run that covers
each fault found in the plan.
