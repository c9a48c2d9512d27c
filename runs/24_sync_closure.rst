Runs 24 to 26: closing release 1.1's partition
===============================================

Release 1.1's partition ECO missed setup by 0.160 ns in run 23. These runs found
the cause and the change that closes it; the ECO notes of release 1.1 (section
Closing setup: the SRAM stack) has each trial's figures.

Run 24: make signoff at 1bc083b from an empty build
---------------------------------------------------

``make -j3 signoff`` on a clean checkout of 1bc083b with ``build/`` linked to an
empty folder, started at 02:00 and stopped at 03:11, once the partition's sign-off
had ended; its top had reached detailed routing. That commit drew the patch's
critical cells toward their drivers and loads before repair (the straightening);
with no round better than the start, it kept the start::

    eco: straightening kept round start
    eco: bist setup -0.259 ns before sizing
    eco: bist setup -0.240 ns after sizing
    FAIL  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst g_skew[1].u_buffer.u_macro/B_BIST_ADDR[3] 2.55 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4701/X 302.9 fF (at most 300)
    OPEN  slack        43 of 45 items passed
        fail setup/func/slow_1p08V_125C: -0.19447 ns (at least 0), rst_n to ul_wr_frame[5]$_SDFFE_PN0P_/D; 7 of 2701 endpoints miss, by 0.4562 ns in all
    PASS  power        3 of 3 items passed
        note: activity is counted from 71674.5 to 151010 ns of the run's 151010
    SIGNOFF FAIL fhg_link_sync (not signed off): 27 passed; failed: electrical; open: slack, record

The power window of the sync configurations worked as meant: 20.48 mW from the time
every link is in sync (release 1.0.1's partition: 19.72 mW, run 22). Reading the
routed database showed why the estimates had been optimistic: the reset term's net
to the deframer (``net4659``) spans 418 um and was routed 1,121 um, its global route
guides already 1,102 um, round the end of the SRAM stack; ``net4696``, the BIST
address net driven by the ECO's fan-out buffer ``fanout4701``, spans 401 um and was
routed 1,304 um. The straightening was withdrawn in 7dcb5c3.

Run 25: trials on run 21's build
--------------------------------

Each trial ran ``partition.tcl`` from release 1.0.1's partition of run 21's build
into a scratch folder, then the diode, routed ECO, close, finish, extraction, view
and stream stages one by one with four threads, and for three of them
``signoff run`` on a copy of ``signoff/fhg_link_sync.toml`` naming the scratch
database (the first was stopped after its ``structure`` check). Setup at the slow corner, in ns:

=================================================  ============  ============  ==============
trial                                              flow, routed  after sizing  sign-off
=================================================  ============  ============  ==============
straightening, first version                       loops         loops         structure fails
straightening within the inputs' slack             -0.244        -0.234        not run
1.0 ns of margin on the global route               -0.226        -0.226        not run
layer capacitance doubled on the global route      -0.160        -0.156        -0.078
reset term's joining gates beside their loads      -0.099        +0.046        slack 45 of 45
=================================================  ============  ============  ==============

The first version of the straightening re-chose a buffer's input from its own tree:
sign-off's ``structure`` check read ``loop: 7 combinational loops not listed``, and a
check written into the patch stage then found the same seven cells on that database
(it left with the straightening). The last trial is the change of 5499792: each of
the nine gates that join the reset term to a gate driving a register stands beside
that gate and reads the term from its root net. Its ``partition.tcl`` run to the
placed patch was repeated with the committed script: the placed database's cells,
places and connections are identical. Its sign-off on run 21's build, run with a
copy of the configuration naming the scratch database::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        45 of 46 items passed
        fail pending/*: nothing fails under the pending row fhg_link_sync:slack: remove the row

Every other check passed (equiv, frozen, structure, DRC, LVS among them) but
``bench``, ``gatesim``, ``power``, ``ir``, ``mutants`` and ``coverage``, which
failed on the workload run (``uplink frame SEQ_ID 4 beat 2 differs from the model
vectors``) on the RTL as well: the trial's copy of the patched bench had been put
into run 21's build by hand without the copy's vector paths, so it read release
1.0's vectors. With the copy's own bench put back, ``signoff run ... --only
bench,gatesim,power,ir,mutants,coverage`` passed all six (20.534 mW from
``synced_ns``). setup_slack_ns read +0.10551 and hold_slack_ns +0.03305. The
pending rows of the misses were withdrawn in 5499792.

Run 26: make signoff at 7dcb5c3
-------------------------------

``make -j3 signoff`` on a clean checkout of 7dcb5c3 (the straightening withdrawn),
started at 03:12 and stopped at 03:51 when 5499792 was ready, in the top's clock
tree. It gave no figure.
