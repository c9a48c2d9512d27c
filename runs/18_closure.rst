Runs 18 and 19: the partitions' reset registers, the shift clocks, the routed ECO stage and release 1.0
=======================================================================================================

Run 18 began with ``make -j3 signoff`` from an empty ``build/`` at commit 6171876.
Make was stopped twice after the top's routing and run again on the same build,
each time after a change to the routed ECO stage alone (commits d3a2cba, 65bad48 and
1f30f57), so make redid only the ECO stage and what follows it. The sign-off runs
and own checks below are those of the last ``make -j3 signoff``, at 1f30f57. Four
changes came in since run 17:

- the slotted TopMetal2 supply bars of 4cbb324 (each 50 um bar drawn as two 22.5 um
  strips with a 5 um slit),
- the partition's boundary reset register (``u_linkN/reset_sampled``) moved to the
  top, one copy for each partition (``g_link_reset[N].retimed``), which the
  placement stage puts beside the partition's ``rst_n`` pin,
- in shift, delay cells on the AXI4-Lite clock mux's shift input bring the mean of
  its registers to the core tree's,
- the partition's post-route hold repair keeps 0.08 ns of margin (was 0.05).

The reset: a change that failed first
-------------------------------------

Flat timing of run 17 read -0.158 ns of setup from ``u_reset_sync_core.synced`` to
``u_link0/reset_sampled``: the synchronized reset crossed 3 mm of the top through
seven placement buffers and then the partition's own 0.78 ns hold delay cell in one
cycle. The first fix (b90301f) added a third register stage for every reset load,
one copy for the top's logic and one beside each partition. The RTL testbench passed
15 of 15, but the partition's gate-level runs failed in the ``make -j3 signoff`` of
commit a8767a9, which was stopped::

    fail synth/test=workload: fails from ones: BENCH FAIL 15597: DELAY_LAST0: register 108 reads 00000000, expected 000001a4 under mask 0000ffff
    fail final/test=workload: fails from ones: BENCH FAIL 15597: DELAY_LAST0: register 108 reads 00000000, expected 000001a4 under mask 0000ffff

The same failure came at RTL with every register started at 1 (Verilator,
``+verilator+rand+reset+1``), and not with the RTL of run 17. The third stage moved
the whole core one ``core_clk`` cycle later against the bench, and the workload ran
15,907 cycles in place of 11,659. A probe on ``u_link3.u_delay_meas`` saw
``hyperframe_sent`` after reset but no ``hyperframe_received`` until the registers
were read, while the bench's radio model had counted two K28.5 words looped back on
every link. The cause is not settled. The bench's radio sends random idle words with
a K28.5 in one word of 16 until the loopback starts, and the deframer takes sync on
the first K28.5 that it sees (specification, section Known limitations); a sync on
an idle K28.5 would fit what the probe saw, but that was not traced. It stands as
a listed weakness of the bench against its own model.

The change that stands (8eedf44, 6171876) keeps every register's reset cycle as in
run 17: the partition's boundary register moves out of the partition to the top,
beside the pin, and the partition's ``rst_n`` goes straight to its reset logic. The
testbench passes 15 of 15, and the workload from all-ones registers passes at RTL.
The partition's own sign-off now sees ``rst_n`` at its input delay of 3.6 ns and
closes it with +0.020 ns of setup (``rst_n`` to ``g_skew[1].u_buffer.wr_en``), where
run 17 had +0.692 ns elsewhere.

Placement puts each partition's register, its test-mode gate and the placement
buffers between them beside the pin::

    place: place15199 and place15200 and place15201 and _17593_ and g_link_reset\[0\].retimed$_DFF_P_ beside u_link0/rst_n at (1250.6, 195.6)
    place: _17587_ and place15203 and _17585_ and g_link_reset\[3\].retimed$_DFF_P_ beside u_link3/rst_n at (1250.6, 2757.2)

Flat timing then read func setup +0.042 ns at the slow corner, where run 17 read
-0.158 ns; the reset path is no longer among the worst.

The AXI4-Lite tree in shift
---------------------------

The tree stage (shift trees, slow corner)::

    shift: slow AXI4-Lite tree (93 registers) 1.654 ns ahead of the core tree (4271 registers)
    shift: AXI4-Lite tree gets 3 delay cells, -0.139 ns ahead of the core tree

Sign-off's port skew in shift went from 1.402 ns (run 17) to::

    port_skew/shift/slow_1p08V_125C/scan_clk_top 0.38701 ns (at most 1.2), u_ecpri_rx.beat_data[58]$_DFF_P_/CLK at 4.622, mean 4.235; 0 of 251 port registers over

Setup after detailed routing, and the ECO stage
-----------------------------------------------

Global routing met setup (+0.026 ns), and the detailed route read -0.424 ns in the
flow's view. The worst path ran from ``u_link0/sts_delay_max[11]`` to
``reg_rdata[11]`` in the register file at the north, behind ``sg13g2_buf_1``
placement buffers with up to 0.72 ns of slew on 1 mm wires (-0.488 ns at the ECO
stage's own extraction). The ECO stage had repaired only hold, slew and load. It now
sizes cells on setup misses first (no new buffers, so no new detours). Two faults of
the new step were found on the way and fixed:

- the first try took the sizing of ``bist`` and was then refused for shift setup
  going from 1.817 to 1.814 ns; a repair is now refused only for a mode that it leaves
  worse and under a guard (0.1 ns of setup, the hold margin of hold),
- the sizing ran after the 0.2 ns of added hold uncertainty on the registers that
  capture a partition output; as a pin uncertainty it took the clock's 0.22 ns of
  setup uncertainty off those pins, so the sizing aimed 0.22 ns short (+0.032 ns in
  the session, -0.188 ns on the extraction). Setup is now read and sized under the
  SDC's own uncertainty.

The stage's last run::

    eco: bist setup -0.489 ns before sizing
    eco: bist setup 0.054 ns after sizing
    eco: shift taken, 18 nets changed
    eco: bist taken, 73 nets changed
    eco: func     slow  setup   -0.488    0.042   hold    0.112    0.112
    eco: shift    fast  setup    5.600    5.611   hold   -0.124    0.006

Sign-off
--------

The partition: ``SIGNOFF PASS fhg_link: 30 passed`` (after its row was renewed with
``--record``, commit 202c4e7). The top::

    SIGNOFF FAIL fhg_top (not signed off): 28 passed; failed: drc, clocks; open: record; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=125.17 period_ns=7.2338 setup_slack_ns=0.16597 hold_slack_ns=0.028162 ...

``drc`` and ``clocks`` failed only on their pending rows, under which nothing failed
any more: the deck's 862 rules found nothing, so the slotted bars cleared the slit
rule, and the port skew in shift passed. The rows and the ``record`` row are removed
(commit 8875baf); the top has no row in ``runs/signoff.csv`` yet.

=================================  ==================================  ==================================
check                              run 17                              run 18
=================================  ==================================  ==================================
setup, func and bist (slow)        +0.312 ns                           +0.166 ns
hold, every mode (worst)           +0.005 ns, shift (fast)             +0.028 ns, shift (fast)
hold, func and bist (fast)         +0.052 ns                           +0.035 ns
IR drop at the measured power      0.59% VDD, 0.71% VSS at 123.1 mW    0.63% VDD, 0.75% VSS at 125.2 mW
clocks, port skew in shift (slow)  1.402 ns                            0.387 ns
DRC                                10 Slt.c.TM2                        clean
LVS, routing, grid, gatesim         pass                                pass
=================================  ==================================  ==================================

Own checks
----------

Reset, scan (20 chains), hold buffers (2.30% and 3.96%), shift IR (partition 0.083%,
top 0.181% on ``VDD`` and 0.269% on ``VSS`` at 1.25 times the 30.2 mW shift power) and
utilization (53.68% and 54.80%) pass. Stagger fails at the slow corner::

    stagger: slow scan_clk_top    4364 flops, insertion 3.661 to 5.305 ns, mean 4.486, spread 0.819
    stagger: slow scan_clk_link0  1061 flops, insertion 3.189 to 4.197 ns, mean 3.911, spread 0.327
    stagger: FAIL slow gap scan_clk_top to scan_clk_link0 5.884 ns (at least 6.0)
    stagger: PASS slow gap scan_clk_link3 to scan_clk_top 7.746 ns (at least 6.0)
    stagger: PASS fast gap scan_clk_top to scan_clk_link0 7.049 ns (at least 6.0)

With the AXI4-Lite registers no longer early, the top group's mean rose, the tree
stage padded the partitions to that mean, and the top's tree spreads over 1.64 ns
after routing against 1.0 ns on the placement estimate; the partitions also came
0.4 ns earlier than the estimate. Flat timing::

    flat_timing: PASS func slow setup 0.042 ns, hold 0.054 ns
    flat_timing: FAIL func fast setup 2.328 ns, hold -0.013 ns
    flat_timing: FAIL shift fast setup 5.474 ns, hold -0.004 ns
    flat_timing: FAIL capture_link0 fast setup 22.387 ns, hold -0.004 ns

The two hold misses (fast):

- ``m_axis_ul_tready`` (input port) to ``u_ecpri_tx.slot_full[1]``, -0.013 ns. The
  path does not touch a partition, and the top's own sign-off meets hold on every
  path (+0.028 ns worst). The port's budget counts from one register clock pin,
  which ``at_mean_arrival`` picks as the nearest to the mean clock arrival. In the
  top's sign-off that is ``u_ecpri_tx.dst_mac[30]`` (the effective SDC of its func
  mode names it); in the flat check, whose mean takes in the 4,244 partition
  registers, it is ``u_regs.counter_value[187]`` in run 19 (``[131]`` in run 18),
  the reference that the flat report shows, clocked at 1.801 ns (latest arrival,
  fast). In the flow's own extraction of run 19 at the fast corner,
  ``u_ecpri_tx.dst_mac[30]`` is clocked at 1.872 ns, and the path meets hold by
  +0.037 ns against it. The ECO stage repairs hold to 0.03 ns
  in the top's view, which does not cover the 0.07 ns that the flat reference
  moves.
- inside each partition, ``g_skew[1].u_buffer.wr_addr[4]`` to ``bist_b_wen`` (scan
  data pin), -0.004 ns: launched through the unpacker's clock gate and captured on
  the register tree, with 0.118 ns of reconvergence credit. The partition's sign-off
  reads +0.030 ns at its worst hold path; its post-route margin of 0.08 ns did not
  reach this path in flat timing.

Run 19: the stagger step, and the release run
=============================================

Run 19 is run 18's build copied to a build of its own (stage checksums kept), with
``make top`` at commit 83fc5e3. Make redid the routed ECO stage and what follows
it; nothing before the ECO stage changed. The ECO stage has a new first step for the
stagger gap on the routed shift clocks (slow corner): delay cells on each partition's
shift clock, ahead of its clock mux, while the gap from the top group into ``u_link0``
is under 6.7 ns in the flow's view and the gap from ``u_link3`` back to the top group
stays over 6.25 ns. The flow's view counts the partitions with their views' register
latency, and on run 18's routed database it read 6.307 ns where the flat check read
5.884 ns on the final one, so the target carries 0.45 ns for that difference. A
first version of the step compared the gaps without the clocks' edge times and was
stopped before it changed anything::

    eco: stagger slow, top group to u_link0 6.307 ns, u_link3 to top group 7.345 ns
    eco: stagger slow after 1 delay cells a partition: 6.824 ns in, 6.771 ns out
    eco: stagger taken, 8 nets changed
    eco: shift taken, 20 nets changed
    eco: bist taken, 73 nets changed
    eco: func     slow  setup   -0.488    0.026   hold    0.112    0.112
    eco: shift    fast  setup    5.600    5.557   hold   -0.124    0.006

The own stagger check on the final database then passes at both corners::

    stagger: PASS slow gap scan_clk_top to scan_clk_link0 6.449 ns (at least 6.0)
    stagger: PASS slow gap scan_clk_link3 to scan_clk_top 7.112 ns (at least 6.0)
    stagger: PASS fast gap scan_clk_top to scan_clk_link0 7.289 ns (at least 6.0)

The specification's split of the 2 ns between the gap and the offset is still not
kept: the top tree's late side is 0.819 ns (share 0.6) and ``u_link1``'s mean follows
``u_link2``'s by 0.357 ns (share 0.2) at the slow corner.

Sign-off
--------

The top's row was written with ``signoff run signoff/fhg_top.toml --record --only
design,bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``
at commit 8875baf (signoff refuses ``--record`` together with ``--release``) and
committed (a974da5). The partition was run with ``--release`` at 8875baf and the top
at a974da5::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=125.17 period_ns=7.2338 setup_slack_ns=0.16899 hold_slack_ns=0.020421 ...

This is the top's first SIGNOFF PASS. (Release 1.0 was later made again from run 20,
one ``make signoff`` from an empty build; see the record of run 20.) ``make handoff`` on run 19's build wrote and read
back every view (``handoff: 27 views read back, 0 failed``). Sign-off of the top::

    drop/VDD 0.63092 % (at most 1.2), 7.57 mV at clkbuf_6_7_0_clk_regs (1543.16, 2272.23)
    drop/VSS 0.74958 % (at most 1.2), 8.99 mV at clkbuf_5_2_1_clk_regs (1366.04, 2101.98)
    port_skew/shift/slow_1p08V_125C/scan_clk_top 0.38699 ns (at most 1.2), u_ecpri_rx.beat_data[58]$_DFF_P_/CLK at 4.622, mean 4.235; 0 of 251 port registers over
    deck: ran 590 KLayout rules; markers in .../signoff/fhg_top/drc

Own checks
----------

Reset, scan on all 20 chains, stagger, hold buffers (2.30% and 3.96%), shift IR
(partition 0.083%; top 0.181% on ``VDD`` and 0.269% on ``VSS`` at 1.25 times the
30.2 mW shift power) and utilization (53.68% and 54.80%) pass on run 19. Flat timing,
with both final netlists and sign-off's parasitics, meets setup in every mode and
misses hold at the fast corner by the same two paths as run 18::

    flat_timing: PASS func slow setup 0.026 ns, hold 0.056 ns
    flat_timing: FAIL func fast setup 2.328 ns, hold -0.013 ns
    flat_timing: FAIL shift fast setup 5.715 ns, hold -0.004 ns
    flat_timing: PASS capture_top fast setup 7.049 ns, hold 0.006 ns
    flat_timing: FAIL capture_link0 fast setup 22.361 ns, hold -0.004 ns

    m_axis_ul_tready (input port) to u_ecpri_tx.slot_full[1]: -0.013
    u_link0/g_skew[1].u_buffer.wr_addr[4] to u_link0/bist_b_wen (and in each partition): -0.004

Shift hand-off figures of run 19
--------------------------------

Setup and hold in ``shift`` by launching and capturing group, flat, in ns (the
pairs that no path joins are left out)::

    group pair                      slow setup  slow hold   fast setup  fast hold
    scan_clk_top to scan_clk_top    6.760       0.112       7.049       0.006
    scan_clk_top to scan_clk_link0  2.065       33.374      5.715       32.356
    scan_clk_top to scan_clk_link3  27.182      8.598       30.143      8.070
    scan_clk_linkN to itself        18.709 at least  0.119  21.966 at least  -0.004
    scan_clk_link3 to scan_clk_top  2.564       32.015      5.782       32.032

The stagger gaps are in the integration manual (section Shift clocks). Shift power
from the shift simulation is 14.110 mW in the top's own cells and 3.99 to 4.09 mW
in each partition (30.20 mW in all); the static drop at 1.25 times that power is
0.181% ``VDD`` and 0.269% ``VSS`` at the top and 0.083% ``VDD`` in the partition,
against 1.5% and 0.5%.

Memory BIST at gate level
-------------------------

The release runs' gate-level simulations include the testbench's ``mbist`` test on
the final netlists of both levels, from all-ones and three random starts, so all 20
SRAMs pass March C- through the logic of release 1.0 (top, seed 1)::

    bench: downlink 68 played, ok 68 format 0 late 0 early 0 duplicate 0 underflow 16
    FIGURE cycles 14071
    BENCH PASS

``gatesim`` passed 22 of 22 items at each level.

Issue classes after runs 18 and 19
----------------------------------

=====================================  ===================  ==============================
class                                  run 17               run 19
=====================================  ===================  ==============================
top IR drop (1.2% share)               0.59% / 0.71%        0.63% / 0.75% (pass)
flat setup, core reset into u_link0    -0.158 ns            closed (+0.026 ns worst, func)
flat hold, top and partitions (fast)   -0.002 ns            -0.013 ns and -0.004 ns (open)
shift hold at the top (fast)           +0.005 ns            +0.020 ns
clock slew at the top                  pass                 56 ps (pass)
port skew in shift                     1.402 ns             0.387 ns (pass)
DRC, slit rule on the supply bars      10                   0 (pass)
stagger gap (slow)                     6.351 ns             6.449 ns (pass); shares open
top record row                         none                 recorded (a974da5)
=====================================  ===================  ==============================
