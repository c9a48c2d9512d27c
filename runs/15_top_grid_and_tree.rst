Run 15: the new top grid, and a tree balance that misread the clock
===================================================================

Commit 246a999 redrew the top's power grid for the vertical path (see the
specification, section Power grid) and added three steps to the top's clock tree:
an ``sg13g2_buf_8`` at each partition's ``clk`` pin, delay cells ahead of each
partition's clock mux until the partitions' mean register arrival meets the top's,
and a buffer beside every register that hangs on a tree net more than 150 um from
its driver. The partition was run 12's (views compared by checksum). The run was
stopped after the tree.

Grid at placement
-----------------

``flow/ir_estimate.tcl`` loads the placed top with run 14's instance power (its
whole sign-off run) and each partition at 19.68 mW. On run 14's own placed grid it
reads higher than that run's sign-off did, so the figures are for comparing grids
and not for sign-off::

    run 14 grid, placed:  VDD worst drop 37.80 mV, 3.150%   VSS 47.00 mV, 3.917%
    run 14 grid, routed:  VDD worst drop 39.80 mV, 3.317%   VSS 38.90 mV, 3.242%
    run 14 sign-off:      VDD 2.890%                        VSS 2.652%
    run 15 grid, placed:  VDD worst drop  9.99 mV, 0.833%   VSS 27.00 mV, 2.250%

On the routed database with the same power the estimate reads 15% (VDD) and 22%
(VSS) above sign-off. Its worst VSS node on both grids stands in the lane east of
the partitions, beside a partition clock mux, where sign-off's map of run 14 shows
no such step. Sign-off's own map of the new grid decides.

Tree balance
------------

The balance loop read the partitions' registers 0.5 to 3.1 ns ahead of the top's
mean and put five or six delay cells ahead of every partition's clock mux::

    cts: u_link0 registers 3.104 ns ahead of the top's mean
    cts: u_link0 gets 5 delay cells, 0.142 ns from the top's mean
    cts: u_link3 registers 0.480 ns ahead of the top's mean
    cts: u_link3 gets 6 delay cells, -0.372 ns from the top's mean
    stage: cts before repair slow setup worst -1.278 tns -31.090, hold worst -2.714 tns -609.317

The flow leaves ``test_mode`` free, so the select pin of every clock mux carries
that port's data arrival onto the clock pins behind it, and ``arrival_max_rise``
took it: the top's registers read 6.54 ns at the slow corner, against 3.93 ns of
clock. Commit b5326e9 measures both means with the muxes held functional by case
analysis. With the same fix on run 14's tree, the partitions' registers are 0.16 ns
ahead of the top's mean at the tree's placement estimate.

Why the top and flat timing disagreed
-------------------------------------

The same path read in the top's own analysis of run 14 (the partition by its
timing view, the routed top's parasitics) and in the flat check differs at the
partition's clock mux::

    view:  0.999    9.238 ^ u_clk_mux_link0.u_mux/X (sg13g2_mux2_2)
    flat:  0.425    8.664 ^ u_clk_mux_link0.u_mux/X (sg13g2_mux2_2)

The partition's Liberty view puts the whole internal clock net on its ``clk`` pin
(0.328 pF, lumped), and the ``sg13g2_mux2_2`` behind it takes 1.0 ns into that
load at the slow corner. In the flat netlist the same mux drives the distributed
wire and one ``sg13g2_buf_16``, in 0.43 ns. The top's tree builder balanced its own
registers against the view's late partition pins (``delaybuf_27`` to ``delaybuf_30``,
0.9 ns), so in flat timing every partition register is clocked about 1.2 ns ahead
of the top's (slow corner). That is the reset path's -0.527 ns, the hold misses
from ``ul_wr_frame`` into ``u_align``, and the input hold at ``s_axis_dl_tdata``,
whose budget counts from a mean that the partitions' registers pull 0.5 ns early
in flat timing. The ``sg13g2_buf_8`` beside each ``clk`` pin is the driver that the
partition was closed with, so the view's lumped load no longer meets a weak mux.

Not run: routing and sign-off of this run.
