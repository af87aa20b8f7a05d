.. ============================================================================
.. interface.rst : ports, registers and behaviour at the top level
.. ============================================================================

======================================
Donnerpass-DBC interface specification
======================================

Donnerpass-DBC clusters one radar frame of up to 1,024 detections with
DBSCAN. Detections arrive on a 64-bit AXI4-Stream, one 16-bit cluster label per
detection leaves on a 32-bit AXI4-Stream, and the configuration and status
registers sit behind an AHB-Lite slave on the fabric clock. This document
gives everything that is seen at the ports of ``dbc_top``.

1 Clocks and resets
===================

Two clocks are used. They are asynchronous to each other.

.. table:: Clocks

   ==============  ========  =======================================
   Port            Period    Logic
   ==============  ========  =======================================
   ``core_clk``    1.0 ns    everything except the register file
   ``fabric_clk``  2.5 ns    AHB-Lite slave, register file, ``irq``
   ==============  ========  =======================================

Each clock has an active-low reset port. A reset is asserted asynchronously
and released synchronously inside the engine.

.. table:: Resets

   ==================  ============  =================  ===============================
   Port                Domain        Minimum low time   Released to the ports after
   ==================  ============  =================  ===============================
   ``core_rst_n``      core          8 ``core_clk``     at most 8 ``core_clk`` edges
                                     rising edges
   ``fabric_rst_n``    fabric        8 ``fabric_clk``   at most 6 ``fabric_clk`` edges
                                     rising edges
   ==================  ============  =================  ===============================

The minimum low time covers the two synchronizer stages, the two synchronous
reset stages behind them and the registered reset tree to the partitions.
Both clocks must run during reset.

1.1 Port states during reset
----------------------------

The handshake outputs fall as soon as their domain's reset port falls, before
any clock edge, and stay low until the logic behind them is released.

.. table:: Outputs while a reset is asserted

   ==========================  =========  ==========================================
   Output                      Domain     State during that domain's reset
   ==========================  =========  ==========================================
   ``s_axis_tready``           core       0
   ``m_axis_tvalid``           core       0
   ``m_axis_tdata``,           core       undefined while ``m_axis_tvalid`` is 0
   ``m_axis_tlast``
   ``bist_done``               core       0
   ``bist_fail``               core       0
   ``hreadyout``               fabric     0
   ``hrdata``, ``hresp``       fabric     0
   ``irq``                     fabric     0
   ``scan_out``                both       0 unless ``scan_en`` is 1
   ==========================  =========  ==========================================

``hreadyout`` is low while the register file is in reset. The interconnect
returns it to the master as ``hready``, so that a master which starts a
transfer in the first cycles after ``fabric_rst_n`` rises is held in its
address phase until the register file is released. No access is lost.

1.2 A reset of one domain alone
-------------------------------

Core reset alone (``core_rst_n`` low, ``fabric_rst_n`` high):

- A frame in progress is abandoned. Labels not yet accepted on ``m_axis`` are
  lost. After release the engine is idle and takes a new frame.
- The core's copy of the configuration returns to the reset values of
  ``EPSILON``, ``WEIGHTS`` and ``MIN_NEIGHBORS``. Software must apply its
  configuration again after a core reset. An apply whose acknowledge is
  already on its way when ``core_rst_n`` falls may complete before the reset,
  and the core then holds the reset values.
- A BIST run in progress is abandoned, and ``bist_done`` and ``bist_fail``
  are 0.
- The register file keeps its contents. An apply that is pending stays
  pending and completes once the core is released: the core takes its set at
  the 6th ``core_clk`` edge after ``core_rst_n`` rises. An apply queued
  behind it (section 3.1) follows it.
- A frame whose last label was accepted, or a BIST run whose ``bist_done``
  rose, before the core logic is cleared has ended and is not abandoned. Its
  ``FRAME_DONE``, ``OVERFLOW`` and counters, or its ``BIST_DONE``,
  ``BIST_STATUS`` and fail bits, reach the registers within 12 fabric cycles
  of that event, as in section 3, however long the core reset lasts.
- ``STATUS.BUSY`` reads 0 once the core is in reset.

Fabric reset alone (``fabric_rst_n`` low, ``core_rst_n`` high):

- Every register returns to its reset value and ``irq`` falls.
- The configuration already applied in the core is kept, and frames go on.
- A frame or BIST result that the core reports while the fabric domain is in
  reset is delivered to the registers, with its interrupt status bit, at the
  5th ``fabric_clk`` edge after ``fabric_rst_n`` rises if no earlier result is
  waiting, and otherwise in the next transfer, by the 13th edge.
- A result whose transfer to the registers is in progress when the fabric
  reset is asserted is either delivered after release or cleared with the
  other registers.
- An apply that is pending or queued when the fabric reset is asserted either
  completes or is abandoned. The core then holds the set it held before or
  the set being applied, each whole, and never a cleared or mixed set. The
  outcome is settled before the release, and ``STATUS.APPLY_PENDING`` reads 0
  after it.

Both resets together (both ports low at once for at least 8 ``fabric_clk``
rising edges, as at power-on): a result not yet in the registers is cleared
with them, so the engine starts with no pending event.

2 Ports
=======

The ports are listed below by interface. Input and output delays are counted
from the mean clock arrival at the port registers, and their budgets follow
the port list.

.. table:: Top-level ports

   =====================  ===  =====  ========  ============================================
   Port                   Dir  Width  Clock     Function
   =====================  ===  =====  ========  ============================================
   ``core_clk``           in   1                core clock, 1.0 GHz
   ``core_rst_n``         in   1                core reset, active low, asynchronous
   ``fabric_clk``         in   1                fabric clock, 400 MHz
   ``fabric_rst_n``       in   1                fabric reset, active low, asynchronous
   ``s_axis_tdata``       in   64     core      detection record
   ``s_axis_tvalid``      in   1      core      detection valid
   ``s_axis_tlast``       in   1      core      last detection of the frame
   ``s_axis_tready``      out  1      core      detection accepted
   ``m_axis_tdata``       out  32     core      label record
   ``m_axis_tvalid``      out  1      core      label valid
   ``m_axis_tlast``       out  1      core      last label of the frame
   ``m_axis_tready``      in   1      core      label accepted
   ``hsel``               in   1      fabric    AHB-Lite slave select
   ``haddr``              in   12     fabric    byte address
   ``htrans``             in   2      fabric    transfer type
   ``hwrite``             in   1      fabric    write
   ``hsize``              in   3      fabric    transfer size
   ``hwdata``             in   32     fabric    write data
   ``hready``             in   1      fabric    previous transfer complete
   ``hreadyout``          out  1      fabric    transfer complete
   ``hrdata``             out  32     fabric    read data
   ``hresp``              out  1      fabric    response, always OKAY (0)
   ``irq``                out  1      fabric    interrupt, active high, level
   ``bist_mode``          in   1      core      memory BIST mode
   ``bist_start``         in   1      core      BIST start on a rising edge
   ``bist_done``          out  1      core      BIST run finished
   ``bist_fail``          out  1      core      some macro failed
   ``test_mode``          in   1      static    scan test mode
   ``scan_en``            in   1      static    scan shift enable
   ``scan_in``            in   44     shift     scan chain inputs
   ``scan_out``           out  44     shift     scan chain outputs
   =====================  ===  =====  ========  ============================================

The external delay budgets are given below. Each budget applies to the input
delay and to the output delay of its ports, in the ``func`` and ``bist``
modes unless stated.

.. table:: Port delay budgets

   ================================================  =======  =================
   Ports                                             Clock    External delay
   ================================================  =======  =================
   ``s_axis_*``                                      core     400 ps
   ``m_axis_*``                                      core     500 ps
   ``hsel`` to ``hresp`` (AHB-Lite)                  fabric   1,375 ps
   ``irq``                                           fabric   500 ps
   ``bist_mode``, ``bist_start``, ``bist_done``,     core     500 ps
   ``bist_fail``
   every other port                                  its own  50% of the period
   every port, ``shift`` mode                        shift    40% of 10 ns
   ================================================  =======  =================

The reset inputs and the paths between the two clocks are bounded by a
maximum delay of 1.0 ns instead of a budget.

2.1 Detection stream
--------------------

A frame is a sequence of beats on ``s_axis`` that ends with ``s_axis_tlast``.
Beat i of a frame is detection i. Each axis is a signed 16-bit field.

.. table:: Detection record (``s_axis_tdata``)

   =======  =========
   Bits     Field
   =======  =========
   15:0     range
   31:16    azimuth
   47:32    elevation
   63:48    Doppler
   =======  =========

``s_axis_tready`` is 1 while the engine is idle or loading a frame, and a
loading engine accepts one beat in every cycle. It falls after the beat with
``s_axis_tlast`` and rises again 2 core cycles after the last label of the
frame has been accepted on ``m_axis``. The engine takes no new frame before
that.

A frame keeps at most 1,024 detections. When the 1,024th beat arrives without
``s_axis_tlast``, the engine keeps the first 1,024 detections, accepts and
discards every further beat up to and including the one with
``s_axis_tlast``, and sets ``IRQ_STATUS.OVERFLOW``. The labels then cover the
1,024 kept detections.

2.2 Label stream
----------------

The engine sends one beat for each detection of the frame, in detection
order, with ``m_axis_tlast`` on detection N-1. ``m_axis_tdata`` and
``m_axis_tlast`` are stable while ``m_axis_tvalid`` is 1 and
``m_axis_tready`` is 0. ``m_axis_tready`` may stay low for any number of
cycles, and no label is lost.

.. table:: Label record (``m_axis_tdata``)

   =======  ===============================
   Bits     Field
   =======  ===============================
   15:0     cluster label, 0 for noise
   25:16    detection index
   31:26    0
   =======  ===============================

2.3 AHB-Lite slave
------------------

The slave decodes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
1 in its address phase. Every register is 32 bits wide. ``haddr[1:0]`` and
``hsize`` are ignored, and every transfer reads or writes the whole word.
Reads of unmapped addresses return 0, writes to them and to read-only fields
are ignored, and ``hresp`` is always OKAY. Every transfer completes with no
wait state, except a write to ``CONTROL`` while an apply is pending or queued.
Such a write takes one wait state, because the decision is registered, and a
write that sets ``APPLY`` is then held with ``hreadyout`` low until the
pending apply has completed, for at most 16 wait states in all. With the core
running, the held write completes within 8 wait states. If the apply has not
completed after 16, as while the core is held in reset, the write completes
and its apply is queued (section 3.1). No transfer takes more than 16 wait
states.

2.4 BIST
--------

``bist_mode`` is a ``core_clk`` input with the 500 ps budget of section 2.
It must reach its new value at least 1 core cycle before ``bist_start`` rises
and before a beat is offered on ``s_axis``, and it may change only while the
engine is idle, that is with no frame and no BIST run in progress.
``s_axis_tready`` is 0 from the first core edge that samples ``bist_mode`` at
1, and rises again at the first that samples it at 0. While ``bist_mode`` is
1 the engine takes no frame, and a rising edge on ``bist_start`` starts a
March C- run over all 41 macros. ``bist_start`` is ignored while
``bist_mode`` is 0. It must not rise again before ``bist_done`` has risen or
a core reset has been released (after a run that a core reset abandoned,
``bist_done`` stays 0). ``bist_done`` falls within 4 core cycles of the
rising edge of ``bist_start`` and rises when the run has ended, within 16,000
core cycles of that edge. It then stays 1 until the next run or a core reset.
``bist_fail`` is valid while ``bist_done`` is 1, and is 1 when any macro
failed. The per-macro results are read in ``BIST_RESULT0`` and
``BIST_RESULT1``. A session that has not ended 3,500 cycles after its start
marks all its macros failed, so that a run always ends within 16,000 cycles.
After a core reset, a rising edge counts only if ``bist_start`` is sampled
low at the 6th ``core_clk`` edge after ``core_rst_n`` rises or later. A
``bist_start`` that rose earlier, or a level that is high at that edge
wherever it rose, is not taken.

2.5 Scan
--------

``test_mode`` and ``scan_en`` are 0 in functional and BIST use. In shift mode
both are 1 and every chain shifts from its ``scan_in`` bit to its
``scan_out`` bit on ``core_clk`` (chains of the core domain) or
``fabric_clk`` (chains of the fabric domain). ``scan_out`` is 0 while
``scan_en`` is 0. The scan chain description lists each chain.

3 Registers
===========

The registers are listed below by address. Fields not listed read as 0,
and ``CONTROL`` reads as 0.

.. table:: Register map

   ========  =====================  ======  =====================================
   Address   Register               Access  Reset
   ========  =====================  ======  =====================================
   0x000     ``ID``                 RO      0xDBC0_01xx (xx = ``LANES``)
   0x004     ``CONTROL``            WO      0
   0x008     ``STATUS``             RO      0
   0x00C     ``IRQ_STATUS``         RW1C    0
   0x010     ``IRQ_ENABLE``         RW      0
   0x020     ``EPSILON``            RW      0x0000_0400
   0x024     ``WEIGHTS``            RW      0x0101_0101
   0x028     ``MIN_NEIGHBORS``      RW      0x0000_0004
   0x030     ``FRAME_DETECTIONS``   RO      0
   0x034     ``FRAME_CLUSTERS``     RO      0
   0x038     ``MATRIX_CYCLES``      RO      0
   0x03C     ``EXPANSION_CYCLES``   RO      0
   0x040     ``BIST_STATUS``        RO      0
   0x044     ``BIST_RESULT0``       RO      0
   0x048     ``BIST_RESULT1``       RO      0
   ========  =====================  ======  =====================================

The fields are given below.

.. table:: Register fields

   =====================  ======  ===================  ==============================================
   Register               Bits    Field                Meaning
   =====================  ======  ===================  ==============================================
   ``ID``                 31:16   ``IDENT``            0xDBC0
   ``ID``                 15:8    ``VERSION``          0x01
   ``ID``                 7:0     ``LANES``            lanes in each tile
   ``CONTROL``            0       ``APPLY``            write 1 to apply the configuration
   ``STATUS``             0       ``APPLY_PENDING``    an apply has not completed
   ``STATUS``             1       ``BUSY``             a frame is in progress
   ``IRQ_STATUS``         0       ``FRAME_DONE``       a frame's last label was accepted
   ``IRQ_STATUS``         1       ``OVERFLOW``         a frame had more than 1,024 beats
   ``IRQ_STATUS``         2       ``BIST_DONE``        a BIST run ended
   ``IRQ_ENABLE``         2:0     as ``IRQ_STATUS``    ``irq`` is the OR of enabled status bits
   ``EPSILON``            25:0    ``EPSILON``          adjacency threshold
   ``WEIGHTS``            7:0     ``RANGE``            range weight
   ``WEIGHTS``            15:8    ``AZIMUTH``          azimuth weight
   ``WEIGHTS``            23:16   ``ELEVATION``        elevation weight
   ``WEIGHTS``            31:24   ``DOPPLER``          Doppler weight
   ``MIN_NEIGHBORS``      10:0    ``MIN_NEIGHBORS``    neighbors, self included, of a core point
   ``FRAME_DETECTIONS``   10:0    ``COUNT``            detections kept in the last frame
   ``FRAME_CLUSTERS``     15:0    ``COUNT``            clusters found in the last frame
   ``MATRIX_CYCLES``      31:0    ``COUNT``            matrix phase of the last frame, core cycles
   ``EXPANSION_CYCLES``   31:0    ``COUNT``            expansion phase of the last frame, core cycles
   ``BIST_STATUS``        0       ``DONE``             the last run ended
   ``BIST_STATUS``        1       ``FAIL``             some macro failed in the last run
   ``BIST_RESULT0``       31:0    ``FAIL``             fail bits of macros 0 to 31
   ``BIST_RESULT1``       8:0     ``FAIL``             fail bits of macros 32 to 40
   =====================  ======  ===================  ==============================================

The frame counters and ``FRAME_DONE`` are written when a frame's last label
has been accepted on ``m_axis``, and reach the registers within 12 fabric
cycles. The four frame registers are written together, at one fabric edge.
A read sequence that spans the next frame's result can mix two frames, so
software clears ``FRAME_DONE``, reads the four registers, and reads them
again if ``FRAME_DONE`` has been set meanwhile. ``OVERFLOW`` is set when the
1,024th beat arrives without ``s_axis_tlast``, no later than the
``FRAME_DONE`` of the same frame, so a frame that a core reset then abandons
leaves ``OVERFLOW`` set without ``FRAME_DONE``. ``BIST_DONE``,
``BIST_STATUS`` and the fail bits reach the registers within 12 fabric
cycles of the rise of ``bist_done``. ``BIST_STATUS`` and the fail bits keep
the last run's result until the next run's result arrives or a fabric reset,
and read so during a later run.

``STATUS.BUSY`` is 1 from the first accepted beat of a frame until its last
label has been accepted, and shows at ``STATUS`` 2 fabric cycles late. It can
read 0 about one fabric cycle before the frame's ``FRAME_DONE`` and counters
have reached the registers, so software waits for ``FRAME_DONE`` before it
reads them.

``MATRIX_CYCLES`` counts the core cycles from the cycle after the frame's
last accepted input beat up to and including the cycle in which the last
column of the last pass leaves the top. ``EXPANSION_CYCLES`` counts the
core cycles from then up to, but not including, the cycle in which the
first label of the frame is presented on ``m_axis``.

For a frame of N detections with ``LANES`` lanes in each tile, the matrix
makes P = ceil(min(N, 256) / ``LANES``) passes of N cycles, and
``MATRIX_CYCLES`` is P x N plus a fill of at most 32 cycles. A full frame at
``LANES`` = 4 therefore takes at most 65,568 cycles.

3.1 Configuration apply
-----------------------

Software writes ``EPSILON``, ``WEIGHTS`` and ``MIN_NEIGHBORS`` and then
writes 1 to ``CONTROL.APPLY``. The apply copies all three into holding
registers in the fabric domain, which do not change until the apply has
completed, and then into the core domain in one handshake.
``STATUS.APPLY_PENDING`` is 1 from the end of the write until the handshake
has completed, and while an apply is queued. With the core out of reset, it
falls within 10 fabric cycles of the end of the write of a single apply.
Writes to the three registers
while an apply is pending change the registers but not the set being applied.
A second write of 1 to ``CONTROL.APPLY`` while one is pending is held with
wait states until the first has completed, and then starts its own apply. If
the first has not completed within 16 wait states (section 2.3), as while the
core is held in reset, the second write completes and its apply is queued: it
starts as soon as the first has completed, with the three registers as they
are then, and a further write of 1 before it starts joins it. After a core
reset the core therefore ends with the set of the last apply written.

The core copies its configuration into the frame's own registers when it
accepts the frame's first beat. A frame uses one complete set.

.. table:: Which set a frame uses

   ============================================================  ==================
   First beat accepted                                           Set used
   ============================================================  ==================
   before the end of the ``CONTROL.APPLY`` write                 old set
   from then until 6 core cycles after it                        either, whole
   later than 6 core cycles after it                             new set
   ============================================================  ==================

3.2 BIST macro map
------------------

The per-macro fail bits are numbered as follows. Bit m lies in
``BIST_RESULT0`` for m below 32 and in ``BIST_RESULT1`` bit m-32 otherwise.

.. table:: BIST macro map

   =========  ==================================  ================  =========
   Bits       Instance                            Macro             Session
   =========  ==================================  ================  =========
   0 to 7     ``u_tile_west_far`` slices 0 to 7   256x128           0
   8          ``u_tile_west_far`` row memory      256x64            0
   9 to 17    ``u_tile_west_near``, as above      as above          1
   18 to 26   ``u_tile_east_near``, as above      as above          2
   27 to 35   ``u_tile_east_far``, as above       as above          3
   36, 37     top detection list 0, 1             256x64            0
   38, 39     top detection list 2, 3             256x64            1
   40         ``u_propagation`` labels            256x64            2
   =========  ==================================  ================  =========
