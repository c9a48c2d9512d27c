Run 20: one ``make signoff`` from an empty build, and the flat checks' parasitics
=================================================================================

Run 20 is ``make -j3 signoff`` on a fresh clone of commit 43ca6a0 with ``build/``
linked to an empty folder: both levels from synthesis to GDS, ``signoff run`` on
each, the project's own checks on the final databases and flat timing last. It is
the run of release 1.0. The flow is that of commit 83fc5e3 (run 19); the commits
after it change only the two flat checks and the stagger check's shares.

Flat timing: the partitions' port nets
--------------------------------------

Run 19's flat check read hold misses of -0.013 ns at the input port
``m_axis_ul_tready`` and -0.004 ns inside each partition (fast corner). The second
path is +0.079 ns in the partition's own sign-off. Laid side by side, the two
reports differ at the partition's ``clk`` net: in the partition's sign-off it carries
0.25 pF, in the flat check only the pins' 0.05 to 0.06 pF::

    Net u_link0/clk
     Pin capacitance: 0.0497-0.0618
     Wire capacitance: 0.0000

The flat checks read each partition's parasitics (``read_spef -path u_linkN``) and
then the top's. OpenSTA stitches a partition's port net into the top's net only when
the top's net is annotated first; read the other way round, the nets that cross a
partition's edge kept no wire on either side. Counted over every pin of the four
partitions on run 19's fast parasitics::

    partitions first:  boundary nets 1132, without wire 631
    top first:         boundary nets 1132, without wire 0

With the top's parasitics first, the same path reads +0.055 ns, and
``Wire capacitance: 0.1998`` on ``u_link0/clk``. Both flat checks (flat timing and
stagger) now share one reader, ``checks/flat_design.tcl``, which reads the top
first and fails if any net across a partition's edge carries no wire. On the old
order it fails::

    flat_timing: FAIL shift fast 631 of 1132 nets across the partitions' edges carry no wire, e.g. u_link0/clk u_link0/cpri_tx_valid u_link0/mbist_done u_link0/sts_rx_err u_link0/sts_sync_loss

At the port, the budget's reference register of the flat check (the register
nearest the mean clock arrival, over both levels) moves with the partitions' later
clocks, to ``u_link2/g_skew[1].u_buffer.wr_addr[7]`` at 1.635 ns (fast), and the
port path ``m_axis_ul_tready`` to ``u_ecpri_tx.slot_full[1]`` reads +0.037 ns.

The same fault explains most of the difference between the flow's stagger figure and
the flat check's, which the stagger step of the routed ECO stage was sized to cover
(0.42 ns in run 18): on the routed database after the stagger step, the flow's view
reads 6.824 ns for the gap from the top group into ``u_link0`` and the stitched flat
check 6.740 ns (slow).

What remains between the top's sign-off and flat timing on the top's own paths is
the Liberty. The flow and the project's checks read the kit's standard-cell Liberty
in ``$PDK_ROOT`` (revision 0.1.4); sign-off reads the copy of the flow platform under
``$FLOW_HOME`` (revision 0.1.3). On the worst flat hold path, ``combined_frame[7]``
to the scan data pin of ``dl_pc_id[2]`` (fast), sign-off reads +0.041 ns and flat
timing +0.006 ns; the flat check with revision 0.1.3 in place of 0.1.4 reads
+0.041 ns, so the whole difference is the Liberty. The flat check keeps the kit's
revision, the one that the flow optimizes against.

Stagger shares
--------------

The specification (section Clock plan) now gives the 2 ns between the 8 ns
offset and the 6 ns rule by tree extent: 0.85 ns a side to the top's tree, 0.35 ns
late and 0.85 ns early to a partition's tree, and to each pair's means what the trees
leave of 1.8 ns (0.1 ns from the top into ``u_link0``, 0.6 ns elsewhere), with
0.2 ns of margin. The stagger check prints each term beside its share and counts the
terms over their shares.

Results
-------

``make -j3 signoff`` ran from 07:10 to 08:57 (1 h 47 min on 15 cores) and ended
with every part at exit status 0::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0
    make rc=0

Both sign-off runs passed their record check against the committed rows (18 of 18
and 19 of 19 figures within 2%), since run 20 gave run 19's figures: the partition
``setup_slack_ns=0.019559 hold_slack_ns=0.030267 power_mw=19.718``, the top
``setup_slack_ns=0.16899 hold_slack_ns=0.020421 power_mw=125.17``. The final
netlists and DEF of both levels are byte for byte those of runs 18 and 19 (the GDS
differ only in their time stamps), and the routed ECO stage printed the same lines::

    eco: stagger slow, top group to u_link0 6.307 ns, u_link3 to top group 7.345 ns
    eco: stagger slow after 1 delay cells a partition: 6.824 ns in, 6.771 ns out

Sign-off of the top, from the same run: IR drop 0.63092% ``VDD`` and 0.74958%
``VSS`` (at most 1.2%), DRC clean (2,388 s), 22 of 22 gate-level runs at each level
(the ``mbist`` test on the final netlists among them), coverage 98.96% of lines and
97.37% of branches, mutants 93.3% (80.0% in control).

Own checks, from the same run::

    reset_xprop: PASS, 24 cycles in reset, 400 after release
    scan_shift: PASS fhg_link, 4 chains
    scan_shift: PASS fhg_top, 20 chains
    stagger: PASS slow gap scan_clk_link1 to scan_clk_link2 6.648 ns (at least 6.0)
    stagger: slow every term within its share (the rule judged is the gap)
    stagger: PASS fast gap scan_clk_link1 to scan_clk_link2 7.361 ns (at least 6.0)
    stagger: fast every term within its share (the rule judged is the gap)
    hold_buffers: PASS fhg_link 186 buffers 3037 um2 of 132054 um2 standard-cell area, 2.30% (limit under 10%)
    hold_buffers: PASS fhg_top 1188 buffers 19400 um2 of 489959 um2 standard-cell area, 3.96% (limit under 10%)
    shift_ir: PASS fhg_top VSS drop 2.58 mV, 0.215% at the shift power, 0.269% at 1.25 times (limit 1.50%)
    utilization: PASS fhg_top utilization 54.80% (25908 cells 489959 um2, 8 macros 4376848 um2, core 8881216 um2; target 52% within 3 points)
    flat_design: 1132 nets across the partitions' edges, each with wire
    flat_timing: PASS func slow setup 0.026 ns, hold 0.112 ns
    flat_timing: PASS func fast setup 2.278 ns, hold 0.006 ns
    flat_timing: PASS shift fast setup 5.551 ns, hold 0.006 ns
    flat_timing: PASS capture_link3 fast setup 21.944 ns, hold 0.052 ns

Flat timing passes all 16 sessions (five modes or capture groups at two corners,
and bist). Its least hold, +0.006 ns at the fast corner, is on the top's own paths
``combined_frame[7]`` to ``dl_pc_id[2]`` and ``u_regs.access_wdata[2]`` to
``late_limit[2]``; inside the partitions the least is +0.052 ns (``u_link3``).

With the record and documents of run 20 committed (e610a32), both levels were run
again with ``--release`` on run 20's build::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on run 20's build wrote and read back every view::

    handoff: 27 views read back, 0 failed

Shift hand-off figures of run 20
--------------------------------

Setup and hold in ``shift`` by launching and capturing group, flat with the
stitched parasitics, in ns (pairs that no path joins are left out; every
partition's own pair holds at least as much as ``u_link3``'s)::

    group pair                      slow setup  slow hold   fast setup  fast hold
    scan_clk_top to scan_clk_top    6.760       0.112       7.049       0.006
    scan_clk_top to scan_clk_link0  2.208       33.294      5.754       32.362
    scan_clk_top to scan_clk_link3  27.267      8.392       30.169      7.993
    scan_clk_link0 to itself        20.155      0.192       22.313      0.055
    scan_clk_link3 to itself        18.673      0.193       21.944      0.052
    scan_clk_link3 to scan_clk_top  2.012       32.318      5.551       32.139

Shift power from run 20's shift simulation is 14.110 mW in the top's own cells and
30.202 mW in all; the static drop at 1.25 times that power is 0.181% ``VDD`` and
0.269% ``VSS`` at the top and 0.083% ``VDD`` in the partition (the same figures as
run 19).

The testbench's round-trip delay check
---------------------------------------

The withdrawn third reset stage (b90301f) had made the ``workload`` test fail from
all-ones registers (``BENCH FAIL 15597: DELAY_LAST0: register 108 reads 00000000,
expected 000001a4``). It was traced after the release, at RTL with Verilator and
``+verilator+rand+reset+1``, on the current tree with ``rtl/fhg_top.sv`` and
``rtl/fhg_link.sv`` taken from b90301f (with the top's file alone the partitions
leave reset on the top's edge and the run passes). On link 0, in bench cycles:

- cycle 3: the partition is not yet in reset, and its framer sends a K28.5
  (``cpri0_tx_valid`` 1, data ``000000bc``); the radio model loops back every word
- cycles 424 and 425: that K28.5 returns and the deframer takes sync on it
- cycles 438 and 439: the true K28.5 arrives at word 1, is misplaced, and sync is lost
- cycle 9655: the next K28.5 only acquires sync again, so ``hyperframe_received``
  does not fire and no round trip is measured
- cycle 15591: register 108 reads its reset value 0

The RTL behaves as the specification and the interface manual require (the delay is
taken on a K28.5 received in sync, and a false K28.5 costs a hyperframe). The bench's
own deframer model followed the sync loss, but its delay check was gated on the
number of K28.5 words put on the line (``comma_sent``), not received in sync. With
the current RTL the partitions enter reset one cycle earlier and that word is never
sent: 2,000 random starts (``+verilator+rand+reset+2``, seeds 1 to 2000) passed at
11,659 cycles, where b90301f failed 359 of them (230 on the delay, 129 on
``ALIGN_STATUS`` under traffic or uplink checks). A core reset 100 cycles after a
K28.5 left link 0, written as a probe test that is not committed, gave the same
sequence with the current RTL and the old delay rule (``BENCH FAIL 28229``).

Commit f6b295e counts K28.5 words that the model's deframer receives in sync, gates
the delay checks on that count, waits up to 40,000 cycles for a measurement on every
link in ``workload``, and fails if a link never gets one. On the current RTL every
test passed with unchanged cycle counts and 500 random starts passed; b90301f from
all ones then passed in 20,875 cycles. The check of ``ALIGN_STATUS`` under traffic
still assumes every link in sync, and is left as a listed weakness. Sign-off of the
new bench on run 20's netlists:

``signoff run --only bench,mutants,coverage,gatesim,record`` at f6b295e, on run
20's build, for each level::

    PASS  bench        15 of 15 items passed, 71 s
    PASS  gatesim      22 of 22 items passed, 121 s
    PASS  record       4 of 4 items passed, 0 s
    figures: bench_uplink_samples_per_kcycle=888.9 bench_downlink_samples_per_kcycle=888.9 bench_cycles=11659
    PASS  bench        14 of 14 items passed, 63 s
    PASS  gatesim      22 of 22 items passed, 109 s

Coverage and mutant figures are unchanged (top 98.96% and 97.37%, mutants 93.3% and
80.0% in control; partition 97.02% and 95.17%, 93.3% and 75.0%). Release 1.0 was
signed off with the bench before this change.

Surviving mutants
-----------------

Sign-off's mutant draw left six survivors at the top and seven in the partition
after the bench fix above. Commit e45e899 adds checks for five of them, each seen to
fail with the mutant applied by hand at RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - check that catches it
   * - ``fhg_delay_meas.sv:63``, ``count < delay_min`` inverted (partition 95)
     - ``round_trip``: each link's loop delay grows by 3 + 2n cycles after the first
       measurement, and ``DELAY_MIN`` and ``DELAY_MAX`` must give the least and most
       delay
   * - ``fhg_deframer.sv:45``, ``!frame_complete`` stuck at 1 (partition 105)
     - ``stall``: link 0 pauses for exactly one frame time, so its next frame ends 72
       cycles after the last, and it must keep sync
   * - ``fhg_axil_slave.sv:164``, ``core_settled`` stuck at 1 (top 91)
     - ``resets``: core resets of 1 and 2 cycles across a write in flight; a write
       accepted before the reset reaches the registers and answered after it must get
       SLVERR
   * - ``fhg_mbist.sv:80``, ``!two_ops`` stuck at 0 (top 100, partition 92)
     - ``mbist`` and ``bist_entry``: ``BIST_DONE`` must read 0x1F within 10,240 + 200
       cycles of the start

``signoff run --only bench,mutants,coverage,gatesim,record`` at e45e899 on run 20's
build passed at both levels (bench 15 of 15 and 14 of 14, gatesim 22 of 22 each,
``bench_cycles=11659`` as recorded). Control mutants caught rose from 16 of 20 to 18
of 20 at the top and from 15 of 20 to 18 of 20 in the partition; all mutants stay at
28 of 30, and coverage is unchanged. The ``round_trip`` test now runs 21,271 cycles
in place of 4,195.

The survivors that remain, and why no port-level test was written for them:

- top 111 (``fhg_ecpri_tx.sv:88``, bit 0 of ``pairs_written``): equivalent. Every
  burst into the packetizer is 32 samples on consecutive cycles, and the mutated count
  still reaches 15 at sample 31, so ``write_done`` is unchanged.
- top 94 (reset value of the deframer's ``word_count``): equivalent. Every use is
  gated by ``in_sync``, which rises only through acquisition, and that loads the count.
- top 22 (reset value of ``u_link1.read_select``): not observable. The stale word
  reaches ``ul_rd_data`` only during a datapath reset and the cycle after, when the
  aligner issues no read.
- top 14 (clock inverted at the ICG of page 11's sequence number): the register
  loads half a cycle earlier and is read at least a frame later. A zero-delay
  simulation at the ports does not see it.
- partition 106 (``sram_a_men`` held low in reset): port A is not accessed in that
  state and its compare is not enabled, so with fault-free SRAM models no figure
  changes. The bench cannot inject a memory fault.
- partition 5, 26 and 94 (the SRAM wrapper's ``test_mode`` and enable pins): 5 and 26
  differ only in test mode, outside the functional bench; 94 adds port-B reads that
  nothing captures.

These stand as listed weaknesses of the bench.

Issue classes after run 20
--------------------------

=====================================  ===================  ==============================
class                                  run 19               run 20
=====================================  ===================  ==============================
top IR drop (1.2% share)               0.63% / 0.75%        0.63% / 0.75% (pass)
flat setup (slow)                      +0.026 ns            +0.026 ns (pass)
flat hold (fast)                       -0.013 ns            +0.006 ns (pass), check fixed
shift hold at the top (fast)           +0.020 ns            +0.020 ns (pass)
clock slew at the top                  56 ps                56 ps (pass)
stagger gap (slow)                     6.449 ns             6.648 ns (pass), shares kept
one clean ``make signoff``             none                 run 20, exit status 0
top record row                         a974da5              passes (19 of 19)
=====================================  ===================  ==============================
