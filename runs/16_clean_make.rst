Run 16: both levels from an empty build, with the new grid
==========================================================

Commit b5326e9, ``make -j3 signoff`` from an empty build folder. The partition came
out identical to run 12 (``final.odb`` compared by checksum), with the outline now
written as constants. Its sign-off passed every check but ``record``, which had no
row for the new outline goal ``die_aspect``; ``signoff --only placement,goals
--record`` wrote it (1.46964).

Clock tree
----------

With the clock muxes held functional while the means are taken, each partition's
registers read 0.29 to 0.37 ns ahead of the top's mean at the tree's placement
estimate, and each partition got one delay cell ahead of its clock mux::

    cts: u_link0 registers 0.293 ns ahead of the top's mean
    cts: u_link0 gets 1 delay cells, -0.312 ns from the top's mean
    cts: u_playout.read_access\[3\]$_SDFF_PN0_/CLK 435 um from clkbuf_6_16_0_clk_regs, now behind far_clock_sink_1
    stage: cts before repair slow setup worst -0.447 tns -6.474, hold worst -0.238 tns -13.224

Hold before repair was -0.238 ns in 13.2 ns of total, against -2.428 ns in 110.8 ns
in run 14. The six registers and clock gates that hung on tree nets more than 150 um
from their buffer each got a buffer, and sign-off's clock slew check passed. The
AXI4-Lite balance, now measured right, put five delay cells after the AXI4-Lite
clock mux. In shift those delayed the AXI4-Lite registers as well, and sign-off's
port skew check failed in shift (``reg_wdata[18]`` 1.477 ns after the mean, against
1.2 ns). Commit c3b1ed5 moves those cells ahead of the mux.

Grid and routing
----------------

Global routing had no overflow. TopMetal1 carried 2.80% of its resources against
2.39% in run 14, and the wire length grew by 0.7%. Setup after the global-route
repair was -0.052 ns (run 14: +0.018 ns). Detailed routing ended with no violation.

Sign-off's IR analysis of the new grid at 123 mW::

    VDD  Worstcase IR drop: 7.14e-03 V   Percentage drop  : 0.59 %
    VSS  Worstcase IR drop: 8.49e-03 V   Percentage drop  : 0.71 %

The model had predicted 0.626% and 0.747%. The worst ``VSS`` node is in the lane
east of ``u_link2`` (1258.8, 1897.6 um), as the model said, and the worst ``VDD``
node in the CPRI strip beside it. The own shift IR check reads 0.179% (``VDD``) and
0.285% (``VSS``) at 1.25 times the shift power of 30.1 mW, against 0.677% in run 14.

.. figure:: ../doc/images/fhg_top_ir_vss_run16.png

   ``VSS`` drop of run 16 (compare the specification's picture of run 14).

Post-route repair
-----------------

The routed top read -0.024 ns of setup in the flow's view, so the post-route repair
ran. It buffered 68 weak drivers and rerouted 836 nets, and one of its repeaters
(``wire19647``, ``sg13g2_buf_1``) ended driving 0.44 pF with 2.79 ns of slew::

    1    0.442    2.793    1.847    8.016 ^ wire19647/X (sg13g2_buf_1)
    stage: final func slow setup worst -1.493 tns -13.389, hold worst 0.197 tns 0.000

Sign-off read -1.246 ns in func and bist (13 endpoints behind the combiner), and 14
pins over the slew limit. Commit c4d1787 runs that repair in the partition only, and
the top's last misses go to the routed ECO stage.

Sign-off of the top
-------------------

=================================  ====================================  ================================
check                              run 14                                run 16
=================================  ====================================  ================================
IR drop at the measured power      2.890% VDD, 2.652% VSS                0.59% VDD, 0.71% VSS
clock slew                         200 ps at ``u_playout.read_access[3]``  pass
port skew in shift                 pass                                  1.477 ns at ``scan_clk_top``
setup, func and bist (slow)        +0.362 ns                             -1.246 ns (post-route repair)
hold, shift (fast)                 -0.079 ns, 6 endpoints                -0.199 ns, 11 endpoints
electrical                         pass                                  14 pins over the slew limit
LVS, routing, grid, power          pass                                  pass
=================================  ====================================  ================================

The own checks on run 16: reset, scan, stagger (6.360 ns slow, 7.242 ns fast), hold
buffers (2.63% and 4.20%), shift IR and utilization (54.79% at the top) pass. Flat
timing fails on the repair's setup path (-1.493 ns), on hold into
``u_align.frame[21]`` (-0.019 ns, fast) and, inside each partition, on hold from
``g_skew[3].sram_word[1]`` to ``ul_rd_data[1]`` (-0.002 ns, fast; -0.009 ns in run
14). Of run 14's top-level hold misses, the input hold at ``s_axis_dl_tdata``
(-0.136 ns, slow) no longer shows (the slow corner's worst is -0.001 ns, into
``u_align.frame[21]``), and ``ul_wr_frame`` into ``u_align`` went from -0.117 ns to
-0.019 ns (fast).
