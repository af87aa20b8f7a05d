.. ============================================================================
.. bench_reset_core.rst : apply lost across a core reset
.. ============================================================================

===============================
Apply lost across a core reset
===============================

The testbench run ``+test=reset_core +seed=3`` failed on the first complete
RTL::

   BENCH FAIL frame 17 beat 2: label 1 seen, set 1 expects 2

The core reset had fallen 0.5 ns before the end of a ``CONTROL.APPLY``
write. ``STATUS`` showed the apply complete, but the next frame ran on the
reset values of the configuration. With the reset 0.1 to 0.5 ns before the
write end the apply was lost, and with 0.7 to 2.25 ns it was kept.

The core's acknowledge flop and shadow registers take the synchronous core
reset, which arrives two edges after the port reset falls. A request that
reached the core within those two edges was copied and acknowledged, and the
fabric saw the acknowledge and completed the apply. The shadow was then
cleared by the reset, so the copy was lost, while the interface specification
says that a pending apply completes once the core is released.

The acknowledge seen by the fabric is now gated by the core reset
synchronizer's port enable, which falls at once with the port reset. The
request therefore stays up through the reset, and the core copies it again
after release.

.. table:: Before and after

   =========================  ===================  ===================
   Run                        Before               After
   =========================  ===================  ===================
   reset_core +seed=3         FAIL at frame 17     PASS
   All ten bench runs (top)   8 of 10 pass         10 of 10 pass
   =========================  ===================  ===================

The same run of the earlier testbench also failed ``+test=apply +seed=2``
(a 5-detection frame that did not start in the first cycle after the apply
window). It passed in the next run, which had both the acknowledge fix and a
revision of the testbench, and which of the two cured it was not
established.
