Run 35: release 2.0 with spares, load-limited trees and the antenna stage
========================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of
commit 50874b5, the first with the spare clusters (run 31), the clock trees within
each driver's RMS load (run 32) and the antenna diode stage (run 33) together.

The partition
-------------

The partition was built and signed off. Every check passed but one::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   25 of 28 items passed, 19 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_skew[2].u_buffer.u_macro/B_DOUT[9] 64.43 fF (at most 64)
    PASS  frozen       4 of 4 items passed
    PASS  clocks       15 of 15 items passed

Setup slack was +0.201 ns and hold +0.025 ns. The clock slew miss of run 34 is gone
with the load-limited tree. The SRAM pin stage buffers only pins over their limit on
the flow's extraction, where ``B_DOUT[9]`` read under 64 fF. The stage now takes
every SRAM pin within 5% of its limit.

The top
-------

The top stopped in its clock tree stage::

    cts: u_link0 registers inf ns ahead of the top's mean
    Error: cts.tcl, 308 domain error: argument not in valid range

The partition's view writes its registers' earliest, latest and mean clock arrival
beside the Liberty, and the top balances its tree on them. The spare flops' clock pin
is tied low, so their arrival is -inf, and the view read ``1.5594 2.5270 -inf``. The
view now leaves the spare flops out, lists how many, and fails on an arrival that is
not finite, and the stagger check, which would have failed on the same flops as
having no shift clock, lists and leaves them out too. Run 36, started from the same
commit before the cause was found, was stopped.
