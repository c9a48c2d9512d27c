Runs 37 and 38: the top in shift, and the antenna stage's second round
======================================================================

Run 37 was ``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build at commit
1818150 (run 35's fix, spare flops out of the partition view's arrivals and the
stagger check, with the 10% margin in the partition's routed repair). Run 38 started 33
minutes later at commit 63c214b (the SRAM pin stage at 5% of each limit, and the
routed repair back at zero margin). Both are stopped runs, kept for what they found.

The partition
-------------

Run 37's partition failed ``electrical`` on ``B_DOUT[9]`` at 64.43 fF, as run 35's
did, and its setup fell to +0.034 ns: with the 10% margin the routed repair buffered
12 read-path nets, read -0.817 ns and was dropped, and the setup sizing it carried
went with it::

    eco: bist setup -0.046 ns, hold 0.005 ns, 12 pins over a slew or load limit
    eco: after bist, bist slow setup -0.817 hold 0.105

Run 38's SRAM pin stage took every pin within 5% of its limit, and its partition was
signed off::

    route: 14 SRAM pin nets within 5% of their limits, 17 buffers added
    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.152 ns, hold +0.023 ns and 20.8 mW.

The top in shift
----------------

Run 37's top routed and failed sign-off's hold in shift only::

    fail hold/shift/slow_1p08V_125C: -0.91673 ns (at least 0), cpri1_rx_data[25] to u_link1/cpri_rx_data[25]; 105 of 9231 endpoints miss

In shift each partition's CPRI inputs and its group's scan inputs count from the
partition's ``clk`` pin, ahead of the partition's tree. The partition's view now holds
``cpri_rx_valid`` 0.726 ns after that pin at the slow corner, where release 1.1's held
it 0.005 ns (0.566 ns on run 34's partition, with release 1.0's tree), so the inputs
need most of a nanosecond of delay at the top. The flow repairs hold under the BIST
constraints, in which these inputs count from the top's mean register arrival, and
left them to the routed ECO stage, whose shift repair touched 424 nets and was
dropped under its limit of 100 (run 13's congestion)::

    eco: shift before slow setup 1.193 hold -0.937
    eco: shift dropped, 424 nets changed

The flow now times these inputs from each partition's ``clk`` pin in its own
constraints, 0.15 ns early: on run 38's routed top the shift clock spread its early
and late arrivals at ``u_link1/clk`` by 0.324 ns through the matched delay, against
0.216 ns for ``core_clk``, and the same path read -0.011 ns in shift against
+0.097 ns under the flow's constraints. Every one of the 36 endpoints that still
missed in shift on run 38's database was a CPRI or scan input of a partition.

Everything else of run 37's top passed sign-off (29 items), the note on the
partition's inputs for want of antenna gate area was gone, and the own checks that
ran passed: reset, scan (20 chains), spares at both levels, stagger (6.452 ns slow,
7.336 ns fast), hold buffers (3.47% and 4.07%), shift IR and utilization (54.34% and
54.83%). Flat timing failed on 936 drivers without parasitics, the open outputs of
the spare cells, which the check now counts and leaves out.

The antenna stage
-----------------

Run 38's top placed seven diodes and then failed its own deck::

    antenna: fhg_top net net19434 gate u_playout1.u_macro/A_DIN[11] (traced in the layout), u_playout0.u_macro/A_DIN[11] (traced in the layout) from Metal4 (Ant.b_Metal4) ratio 310.4, limit 200
    antenna: FAIL fhg_top: nets still break the rule after the diodes

The net was a neighbour that the rerouted nets pushed onto a longer route. The stage
now takes up to three rounds, each on the nets that the deck names.
