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
detailed route met setup (+0.105 ns) and hold (+0.024 ns) in the flow's view, so no
net was rerouted for repair. The ECO stage put seven delay cells on the partitions'
scan inputs in shift and two on partition outputs into ``u_align`` in bist, the
latter against 0.15 ns of added hold uncertainty on the 196 registers that capture a
partition output (see run 16). The shift repair fell 4 ps short in the flow's own
extraction at ``u_link2/scan_in[1]``, and sign-off's slack check passed it.

Sign-off
--------

The partition: ``SIGNOFF PASS fhg_link: 30 passed``. The top:

=================================  ==================================  ==================================
check                              run 16                              run 17
=================================  ==================================  ==================================
setup, func and bist (slow)        -1.246 ns (post-route repair)       pass
hold, shift (fast)                 -0.199 ns, 11 endpoints             pass
electrical                         14 pins over the slew limit         pass
IR drop at the measured power      0.59% VDD, 0.71% VSS                0.59% VDD, 0.71% VSS
clocks                             port skew in shift 1.477 ns         port skew in shift 1.402 ns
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
