Run 46: release 2.1 from an empty build
=======================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3121b2a with an
empty build, from 12:43 to 14:43. The make built release 2.0's partition and top from
their sources, the ECO on the routed top, release 2.1's partition views and the
patched copy of the sources, then ran both sign-off configurations and the own
checks. Two earlier starts stopped at once, for want of a rule for the scan
stitching log and for the partition's sign-off report (commits 3a7bb3c and 3121b2a).

The ECO, as in run 44::

    eco: 314777 cells kept in place, none added, removed or resized; 38 nets routed again, 0 routing violations, 0 antenna violations
    eco: spare_11_flop on chain 3, now 1092 flops
    gds_xor: PASS only metal and via layers differ

Sign-off::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fhg_top_sat: 32 passed; not applicable: rebuilt, record

``frozen`` passed 9 of 9 items against release 2.0's final top of the same build, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 42 (the ECO destroyed and routed 38; the router moved four
neighbours' wires). ``equiv`` passed 6 of 6 and ``rtl`` 7 of 7 with no unproved point,
``gatesim`` 24 of 24 on the final netlist with the new bench checks, and ``faults``
caught the set-priority fault in the registers run. The top read setup +0.182 ns
and hold +0.006 ns (shift, fast), 130.4 mW and 0.709% IR drop.

=================================  ==================  ==================
figure                             run 43 (2.0)        run 46 (2.1)
=================================  ==================  ==================
top setup, slow                    +0.182 ns           +0.182 ns
top hold                           +0.033 ns           +0.006 ns
flat least setup and hold          +0.066, +0.003 ns   +0.067, +0.003 ns
scan chain 3 of the top            1,091 flops         1,092 flops
shift IR, top                      0.342%              0.343%
spare cells left at the top        360                 344
=================================  ==================  ==================

The top's hold fell because release 2.1's views give the partition outputs their early
clock-to-output arcs (run 45). The flat check reads +0.003 ns in both releases.

Own checks: reset, scan (chain 3 traced at 1,092 flops against the ECO's report),
spares (16 used cells listed with their nets, every other spare pin on its tie),
stagger (6.194 ns slow, 7.247 ns fast), hold buffers (3.47% and 3.19%), shift IR
(0.072% and 0.343%), utilization (54.35% and 54.79%), antenna and flat timing (16 of
16 sessions) passed, and both electromigration checks passed with release 2.0's
figures (grid worst 0.58 at 125 C, two top parts at 1.16 at the bound; 3 top clock
nets over the RMS stand-in, each listed). The make failed on one part::

    view_flat: FAIL func slow out hold: 196 endpoints, largest view minus flat +0.0456 ns at reg_rdata[5]$_DFFE_PP_/D (views 1.7948, flat 1.7492 from u_link2/sts_delay_max[5]$_SDFFE_PN0P_/Q), 171 over 0.5 ps
    signoff: flat exit status 1

This is the ``views`` row of the pending list (run 45). The other sides read at most
+0.005 ns over flat, which the 0.5 ps tolerance also fails.

After the make, ``make -j2 handoff`` read back 53 views with 0 failed, and ``signoff
run signoff/fhg_link.toml --release`` passed (31 passed). The first ``--release`` of
``fhg_top_sat`` ran beside the hand-off, whose views rule then ran the partition's
sign-off again and emptied ``build/signoff/fhg_link`` while the top read its power
report, so power, IR, DRC, LVS and levels stopped with ``there is no file
build/signoff/fhg_link/report.json``. The views now wait for the partition's sign-off
through a target of their own. The top's ``--release``, started again alone, passed::

    SIGNOFF PASS fhg_top_sat: 33 passed; not applicable: rebuilt

``checks/em_signal_listed.csv`` was written again from this run and did not change.
