Run 17: the top without the broad post-route repair, with the routed ECO stage
============================================================================

Commit 3a20d4b, ``make -j3 signoff`` in a copy of run 16's build. ``make`` ran every
stage whose inputs had changed since run 16: the partition's post-route stages and
finish (same ``final.odb`` by checksum, same views), and the top from its clock tree
on. Three changes came in since run 16:

- the AXI4-Lite balance cells stand ahead of the AXI4-Lite clock mux, on its
  functional input,
- the top's post-route stage runs no broad repair, only its antenna rounds,
- a routed ECO stage mends the top's last hold, slew and load misses on the extracted
  route, one mode at a time, and reroutes only the changed nets.

Flow
----

::

    cts: AXI4-Lite tree 3.260 ns ahead of the core tree
    cts: AXI4-Lite tree gets 5 delay cells, 0.294 ns ahead of the core tree
    stage: global route after repair slow setup worst -0.105 tns -0.105, hold worst 0.227 tns 0.000
    route: setup 0.105 ns, hold 0.024 ns on the routed wires, repair skipped
    eco: shift taken, 14 nets changed
    eco: bist taken, 4 nets changed
    eco: shift    fast  setup    5.474    5.474   hold   -0.068   -0.004
    eco: capture  fast  setup    6.994    6.994   hold   -0.006    0.009

Global routing had no overflow, with TopMetal1 at 2.73% of its resources. The
detailed route met setup (+0.105 ns) and hold (+0.024 ns) in the flow's view, and
the post-route stage ran only its antenna rounds (118 diodes, then one). The ECO stage put seven delay cells on the partitions'
scan inputs in shift and two on partition outputs into ``u_align`` in bist, the
latter against 0.15 ns of added hold uncertainty on the 196 registers that capture a
partition output (see run 16). The shift repair fell 4 ps short in the flow's own
extraction at ``u_link2/scan_in[1]``, and sign-off's slack check passed it.

Sign-off
--------

The partition: ``SIGNOFF PASS fhg_link: 30 passed``, and again with ``--release``.
The top::

    SIGNOFF FAIL fhg_top (not signed off): 26 passed; failed: ir, drc, slack; open: clocks, record; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=123.12 period_ns=7.2338 setup_slack_ns=0.3122 hold_slack_ns=0.005342 ...

``slack`` and ``ir`` failed only on their pending rows, under which nothing failed any
more, and the rows are gone. ``drc`` failed on the supply bars::

    fail rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (662.50, 25.00) in fhg_top, (1063.68, 80.00) in fhg_top, (1115.00, 4219.94) in fhg_top and 7 more

Run 16 had found the same ten. TopMetal2 wider than 30 um needs slits, and the bars
are 50 um of solid metal. Commit 4cbb324 draws each bar as two 22.5 um strips with a
5 um slit. Its power grid stage leaves no TopMetal2 supply shape wider than 30 um in
both directions (ten on run 17's grid), but it has not been routed or signed off.

=================================  ==================================  ==================================
check                              run 16                              run 17
=================================  ==================================  ==================================
setup, func and bist (slow)        -1.246 ns (post-route repair)       +0.312 ns
hold, every mode (worst)           -0.199 ns, shift (fast)             +0.005 ns, shift (fast)
hold, func and bist (fast)         pass                                +0.052 ns
electrical                         14 pins over the slew limit         pass
IR drop at the measured power      0.59% VDD, 0.71% VSS                0.59% VDD, 0.71% VSS
clocks                             port skew in shift 1.477 ns         port skew in shift 1.402 ns
DRC                                10 Slt.c.TM2                        10 Slt.c.TM2
LVS, routing, grid, power          pass                                pass
=================================  ==================================  ==================================

The port skew check wants the registers on port paths within 3% of the period
(1.2 ns of the 40 ns shift clock) of their mean::

    fail port_skew/shift/slow_1p08V_125C/scan_clk_top: 1.402 ns (at most 1.2), s_axil_rdata[9]$_SDFFCE_PN0P_/CLK at 2.215, mean 3.617; 88 of 250 port registers over

In run 16 the AXI4-Lite registers were late in shift, behind the balance cells after
their mux. Now the cells serve the functional clock only, and in shift the
AXI4-Lite registers are early by what the core tree's trunk adds before its own mux
in function. Both clock muxes of the top group take the same shift clock, so the
top group needs a balance of its own between the two trees in shift (delay cells on
the AXI4-Lite mux's shift input). That is not built yet.

Own checks
----------

Reset, scan (20 chains), hold buffers (2.63% and 3.52%), shift IR (top 0.181% on
``VDD`` and 0.286% on ``VSS`` at 1.25 times the 30.1 mW shift power), utilization
(54.72%) and stagger pass. Stagger measured 6.351 ns (slow) and 7.234 ns (fast) on
the routed clocks. The shares of the specification's split are not all met: the top
tree's early side is 1.755 ns (share 1.0) and the top's mean follows ``u_link0``'s
by 0.617 ns (share 0.2) at the slow corner, both from the AXI4-Lite registers that
are early in shift.

Flat timing, with both final netlists and sign-off's parasitics::

    flat_timing: FAIL func slow setup -0.158 ns, hold 0.132 ns
    flat_timing: FAIL func fast setup 2.497 ns, hold -0.002 ns
    flat_timing: FAIL shift fast setup 5.285 ns, hold -0.002 ns
    flat_timing: PASS capture_top fast setup 6.994 ns, hold 0.009 ns
    flat_timing: FAIL capture_link0 fast setup 22.400 ns, hold -0.002 ns

=========================================  =================  ==================  ==================
path (flat)                                run 14             run 16              run 17
=========================================  =================  ==================  ==================
core reset into ``u_link0`` (setup, slow)  -0.527 ns          not reported        -0.158 ns
``s_axis_dl_tdata`` inputs (hold, slow)    -0.136 ns          not reported        not reported
``ul_wr_frame`` into ``u_align`` (hold)    -0.117 ns (fast)   -0.019 ns (fast)    not reported
inside each partition (hold, fast)         -0.009 ns          -0.002 ns           -0.002 ns
=========================================  =================  ==================  ==================

"Not reported" means that the path was not among the five worst of its clock. In
run 16 the five worst setup paths were the post-route repair's (-1.493 ns). In run
17 every hold path meets at the slow corner (+0.132 ns worst), and at the fast
corner the worst hold paths of ``core_clk`` are the partition-internal ones above.

On the reset path the skew between the levels fell from 1.41 ns (run 14) to
0.95 ns: ``u_reset_sync_core.synced`` is clocked at 4.330 ns and
``u_link0/reset_sampled`` at 3.381 ns (slow). The balance at the tree stage aimed the
partitions 0.24 to 0.32 ns after the top's mean on the placement estimate, and the
routed clock arrives earlier than that estimate at the partitions. The rest is the
path itself: from the synchronizer it crosses 3 mm of the top through seven
``sg13g2_buf_1`` and ``sg13g2_buf_2`` placement buffers (3.7 ns) and then the
partition's own hold delay cell (0.78 ns). The partition-internal hold path was
closed with +0.019 ns in the partition's flow and +0.041 ns in its sign-off, and the
clock that the top delivers to ``clk`` takes 43 ps more of it. Neither is mended in
this run.
