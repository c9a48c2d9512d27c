Release 1.1, hyperframe sync with hysteresis
============================================

This ECO runs at commit 5ecd329, the last commit of release 1.2, whose Makefile includes
``eco/eco.mk`` (``make eco-sync eco-sync-link eco-sync-top``, or ``make release-1.2``
on a later commit). Release 2.0 carries the patch in its sources, so later commits
keep this folder only as the record, and the patch no longer applies to them.

Release 1.0's deframer takes hyperframe sync on the first K28.5 and drops it on one bad
control character. One line error on a K28.5 therefore costs a link 257 basic frames,
and a false K28.5 out of sync publishes misframed frames (integration manual, section
Known limitations). Release 1.1 searches, confirms a position one hyperframe later,
rides through two bad expected K28.5 and tells a slip from a single false K28.5. The
rules are in the interface manual (section Receive side), with what they cost the
uplink in the integration manual and the specification (sections Known limitations),
each beside the rules of release 1.0.

Scope
-----

``deframer_sync.patch`` changes ``rtl/fhg_deframer.sv``, the reference model
(``model/fhg_model.py``, its self-test and the vector generator) and the testbench.
The partition's ports, the register map and the uplink latency are unchanged. Make
applies the patch to a copy, so release 1.0's sources and rules stay as they are.

==============================  ===========================================================
target                          result
==============================  ===========================================================
``make eco-sync``               ``build/eco/sync_1_1/src`` with the patched sources, the
                                model's self-test run, the vectors written again, and both
                                design files pointing into the copy
``make eco-sync-compare``       each sync case alone through signoff's bench check, on the
                                patched RTL and on release 1.0's RTL with the patched bench
``make eco-sync-link``          the partition's functional ECO on release 1.0.1's routed
                                partition, its views one corner a session, and its GDS
``make eco-sync-top``           release 1.0.1's routed top streamed with the new partition
==============================  ===========================================================

The sign-off configurations are ``signoff/fhg_link_sync.toml`` and
``signoff/fhg_top_sync.toml``.

Registers
---------

Every register of release 1.0's deframer keeps its name. ``word_count`` and
``frame_count`` now also run after a misplaced K28.5, as the count of the old position.

===================  ====  =====  ==========================================================
register             bits  reset  function
===================  ====  =====  ==========================================================
``confirming``       1     0      a position is being confirmed
``old_position``     1     0      the old count is still tried after a misplaced K28.5
``confirm_count``    13    none   words since the K28.5 under confirm, 0 at the confirm point
``bad_hyperframes``  2     none   bad expected K28.5 in a row
===================  ====  =====  ==========================================================

``confirm_count`` and ``bad_hyperframes`` are not reset, to keep loads off ``rst_n``.
Each is loaded before it is read: the count when a confirm starts, the bad count when
sync is taken.

Synthesized with ``flow/synth.tcl`` on its own, the deframer grows from 307 to 463 cells
(6,592 to 8,675 um2) and from 97 to 114 flops. The whole partition grows from 4,287 to
4,436 cells (464,723 to 466,095 um2). The 17 flops with their enables and loads, the
13-bit incrementer and its compare make most of it, and ABC maps the rest of the cone
differently. Holding the
misplaced K28.5's position and comparing it with the old count in place of a second
counter gave 452 cells, so it was not taken.

Testbench
---------

The bench's deframer model follows release 1.1, and the vectors cover the first two
hyperframes that the model publishes (hyperframes 1 and 2). ``ALIGN_STATUS`` is checked
against the models' sync and join state in ``test=workload`` and ``test=stall``.
``test=resync`` now expects its flagged K28.5 to be ridden through, and adds a false
K28.5 two cycles after the last word of frame 199 on link 2, which must withdraw that
frame. After a BIST exit the transmit monitor takes the hyperframe number from the
line within its skip window, since the longer runs reach the second hyperframe after
the exit.

Sign-off allows twelve runs and release 1.0 has eleven, so the cases share one run,
``test=sync``. ``+case=NAME`` runs one case alone. Every idle word in these cases is a
clean K28.5, which the deframer must ignore.

=================  ==========================================================================
case               what it shows
=================  ==========================================================================
``ride_one``       one flagged K28.5 on link 0 costs no sample and no loss
``ride_two``       on every link a flagged K28.5, a good one, then a missing and a flagged one
``third``          the third bad K28.5 in a row drops sync, which returns two hyperframes later
``false_search``   two false K28.5 out of sync publish nothing, the flagged true K28.5 after
                   them ends the confirm, and the next true one is taken
``false_sync``     a false K28.5 in sync on every link, then a second one, costs only the
                   frames up to the old position, where sync returns
``slip``           an early and then a late K28.5 after a word slip, each taken a
                   hyperframe later
``stall``          a gap of 72 cycles between frames keeps sync, 73 lose it
``reset_confirm``  a K28.5 sent before a core reset lands on the cut-short confirm's
                   point, and only starts a new confirm
``bist_confirm``   the same across a BIST exit
=================  ==========================================================================

Results
-------

``make eco-sync-compare`` on the patched sources writes
``build/eco/sync_1_1/compare/results.txt``. It fails unless every case passes on the
patched RTL and fails on release 1.0's. Given the patched RTL for both copies, it
reported every case as passing on both and exited 1. Each case fails on release 1.0's RTL
first through the earlier acquisition (the first uplink frames match no decision of the
model), and the column gives the first other failure, the case's own.

=================  =======  ===========  ================================================
case               patched  release 1.0  first failure of the case's own checks on 1.0
=================  =======  ===========  ================================================
``ride_one``       PASS     FAIL         ``LINK_STATUS0`` after a flagged K28.5 reads
                                         sync 0, expected 1
``ride_two``       PASS     FAIL         ``LINK_STATUS0`` after a missing and a flagged
                                         K28.5 reads sync 0, expected 1
``third``          PASS     FAIL         ``LINK_STATUS0`` a hyperframe after the third
                                         bad K28.5 reads sync 1, expected 0
``false_search``   PASS     FAIL         ``LINK_STATUS0`` after a false K28.5 out of
                                         sync reads 1, expected 0
``false_sync``     PASS     FAIL         ``LINK_STATUS0`` after a second false K28.5
                                         reads 1, expected 0
``slip``           PASS     FAIL         ``LINK_STATUS0`` after a late K28.5 reads 1,
                                         expected 0
``stall``          PASS     FAIL         ``LINK_STATUS0`` at the K28.5 after the
                                         time-out reads 1, expected 0
``reset_confirm``  PASS     FAIL         ``LINK_STATUS0`` after a K28.5 sent before the
                                         core reset reads 1, expected 0
``bist_confirm``   PASS     FAIL         the same after the BIST exit
=================  =======  ===========  ================================================

``signoff run signoff/fhg_*_sync.toml --only design,bench,mutants,coverage`` gives
``SIGNOFF PARTIAL`` with all four checks passed at both levels. Release 1.0's figures
are from the partition's sign-off of run 20.

=======================  ===================  ===================  ===================
figure                   partition, 1.0       partition, 1.1       top, 1.1
=======================  ===================  ===================  ===================
bench runs               11 of 11             12 of 12             12 of 12
bench cycles, workload   11,659               20,875               20,875
longest run, cycles      21,271               310,385              310,385
RTL simulation           2.1 s                7.1 s                7.1 s
lines                    97.0%                97.2%                99.0%
branches                 95.2%                95.5%                97.4%
mutants, all             28 of 30             28 of 30             28 of 30
mutants, control         18 of 20             18 of 20             19 of 20
=======================  ===================  ===================  ===================

A first draw had two survivors in the new logic. ``rx_valid`` stuck at 1 in
``returned`` (partition) lets an idle word end the wait at the old position, and the
bench's idle words held K28.5 only by chance, so the sync cases now fill every idle
word with a clean K28.5. ``!sync_lost`` stuck at 1 in ``u_link2``'s unpacker (top) had
been caught by release 1.0's flagged K28.5 two cycles after a frame, which release 1.1
rides through, so ``test=resync`` now puts a false K28.5 there. Both are caught.

The survivors left are those of release 1.0 (record of run 20, section Surviving
mutants): partition 5, 26, 94 and 106, and top 14, 22 and 94. Top 94, the reset value
of ``word_count``, stays equivalent, because the count runs only in sync or after a
misplaced K28.5 in sync, and taking sync loads it.

Layout ECO of the partition
---------------------------

The ECO starts from release 1.0.1's routed and filled partition
(``build/fhg_link/final.odb``) and runs as make stages under
``build/eco/sync_1_1/fhg_link``:

==================  ==========================================================================
stage               what it does
==================  ==========================================================================
``1_synth``         the patched RTL through the release's synthesis script (4,436 cells)
``2_cones``         ``eco/cone_patch.py``: both synthesized netlists cut at their registers,
                    clock gates, SRAMs and ports, and each endpoint's function compared by
                    random vectors and SAT; the fan-in cones of the changed and new
                    endpoints of the patched netlist are written as a patch
``3_patch``         ``partition.tcl``: filler out, the patch's cells and registers in, the
                    released cells that drive nothing any more swept, placement, repair on
                    the new and joined nets alone, and routing of the changed nets
``3_diodes``        ``diodes.tcl``: a diode beside each gate of a rerouted net over the
                    antenna rule, one round a session
``4_repair``        the release's routed ECO stage (``flow/route_eco.tcl``): setup by sizing,
                    hold, one mode at a time
``4_close``         ``close.tcl``: a buffer beside any SRAM output over 64 fF, and any net
                    left without wires routed
``5_finish``        ``finish.tcl``: the swept cells removed, fill
==================  ==========================================================================

``2_cones`` found 37 registers and one clock-gate enable
(``u_deframer.u_control_gate``) whose next state differs, and 17 new registers. The
changed registers outside the deframer (the skew buffers' write enables,
``u_unpacker.hold_pending`` and ``publish_pending``, ``ul_sync``, ``ul_wr_frame``
and the sync-loss pulse) all load ``sync_lost``, whose terms the patch changes. The
3,503 other endpoints were proved equal, and the patched release 1.0 netlist was
proved equal to the patched synthesis on every endpoint. The patch has 338 cells.

In the routed partition the patch swept 114 released cells and added 357 cells and
17 registers, all at the free sites left by the filler, with every released cell
fixed. The new registers are ``sg13g2_sdfrbpq_1`` scan flops, each with its own tie
cell on ``RESET_B`` as every register of the release has. No clock leaf within
60 um that traces to ``clk`` through buffers only had room under the fan-out of
eight, so three leaf buffers were added on ``clknet_5_15_0_clk_regs`` (8, 8 and 1
loads). The registers joined scan chain 3 after ``u_deframer.word_count[1]``, which
now has 283 flops; the ECO writes the chain lengths beside its database
(``logs/6_scan_chains.log``) for the scan check. Repair touched only the new nets
and the released nets that the patch joined, the others being held with
``dont_touch``: at placement, and again on the global route, where the patch's nets
that cross the partition read up to 0.5 pF. 684 nets were routed again, and 18
antenna diodes were added in the next session.

Three faults of the tools were met and worked round in the scripts:

- A cell created where a destroyed cell stood in the database's tables kept the old
  cell's pin access, and the detailed router stopped on its pin (``DRT-0106``). The
  swept cells are therefore only cut from their nets, and are destroyed after the
  last route.
- The incremental global route gave one new net (``eco_sync_net_3``, 320 um from the
  reset's input buffer) no guide, so it was left without wires and its parasitics
  were missing from the flow's timing. A plain global route of the routed database
  routes only the nets without wires, and runs when such a net is found.
- A new register named exactly as its output net made the parasitics reader take
  the net's nodes for the cell's pins; new registers take a ``_reg`` suffix.

Results on run 21's build
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO was developed on run 21's build, whose partition is release 1.0.1's (run 23).
``signoff run signoff/fhg_link_sync.toml`` on its result::

    FAIL  slack        43 of 45 items passed
        fail setup/func/slow_1p08V_125C: -0.16036 ns (at least 0), rst_n to ul_wr_frame[4]$_SDFFE_PN0P_/D; 7 of 2701 endpoints miss, by 0.3142 ns in all
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for fhg_link_sync: run once with --record, and commit it

Every other check passed, ``equiv`` against the patched synthesis, ``frozen``,
``gatesim`` (24 of 24), the bench (15 of 15), DRC and LVS among them. The run's
``design`` check stopped on a file that a make of the copy removed at that moment;
run again alone it passed 14 of 14. ``frozen`` counts 459 cells added, 114 removed,
5 resized and 2 moved, and 852 nets routed again, with ports, pins, pin order and
outline unchanged. Hold is +0.027 ns (fast), the cell area 137,025 um2 (54.20%).

=========================================  ===========  ==========
partition, slow corner, func               setup (ns)   endpoints
=========================================  ===========  ==========
routed patch, first placement repair       -4.663       
after sizing (routed ECO stage)            -0.245       
with repair on the global route            -0.407       
after sizing                               +0.038 *     
margin 0.5 ns, every net guided            -0.259       
after sizing                               -0.227       
sign-off of that result                    -0.160       7
=========================================  ===========  ==========

The rows are the flow's own extraction but the last. The row marked * read no wire
on ``eco_sync_net_3``, which the incremental global route had left without a guide;
sign-off read -0.339 ns on that result. The miss stands in ``signoff/pending``.

Closing setup: the SRAM stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All seven endpoints that missed in run 23 are reached from ``rst_n`` through the
patch's two gates of the reset term (``eco_sync_6532``, ``eco_sync_6534``) beside
the reset pin. The partition's four SRAMs stand in a stack from x = 458 to 1160 um
(y = 7 to 144, 204 to 341, 351 to 488 and 548 to 685 um), Metal5, its top signal
layer, runs across, and Metal4 is the SRAMs', so no signal crosses the stack
upright: a net between two channels goes round its end. The reset pin and the
``ul_wr_frame`` registers stand in the channel between the first two SRAMs, and
the deframer in the channel between the third and the fourth. The gates that join
the term to each bit's next state (``eco_sync_4151`` and the like, ``o21ai``) had
been drawn into the deframer's channel by their other inputs, so the term went
there and back. Read from the routed databases (``report_wire_length``, run 24's
partition)::

    net       span (um)  global route guides (um)  routed (um)
    net4659   418        1,102                     1,121        (the term, to the deframer)
    net4696   401        1,310                     1,304        (a fan-out buffer's net of the BIST address)

The flow's estimate on the global route had read +0.36 ns after repair for the
same patch; routed, the flow's extraction read -0.259 ns. ``partition.tcl`` now
places each gate that joins the reset term to a gate driving a register beside
that gate, and has it read the term from the root of the term's buffer tree (the
output of the patch's gate one gate and its buffers after the reset's input
buffer). On run 21's build nine gates move.

Trials, each on run 21's build with the stages run one by one (four threads), and
the first clean build:

============================================  ==============  ==============  =============
change to the patch stage                     flow, routed    after sizing    sign-off
============================================  ==============  ==============  =============
none (run 23)                                 -0.259          -0.227          -0.160
critical cells drawn to the midpoint of       loops           loops           structure
driver and load, tree nets re-chosen (v1)                                     fails (7)
the same without loops (v2, 1bc083b; run 24,  -0.259          -0.240          -0.194, and
clean build; no round kept)                                                   electrical
cells moved onto the driver-load box within   -0.244          -0.234          not run
their inputs' slack (v3, one round kept)
the same within their inputs' arrival         global route    not routed      not run
margins, every round kept                     -1.35
1.0 ns of margin on the global route (0.5 in  -0.226          -0.226          not run
run 23)
layer capacitance doubled on the global       -0.160          -0.156          -0.078
route
reset term's joining gates beside their       -0.099          +0.046          passes
loads (5499792)                                                               (slack 45/45)
============================================  ==============  ==============  =============

Figures are setup in ns at the slow corner: the flow's own extraction of the routed
patch, then after the routed ECO stage's sizing, then sign-off. The first version of
the straightening re-chose a buffer's input from its own tree and made seven loops,
which sign-off's ``structure`` check found (``loop: 7 combinational loops``); a
check in the patch stage then found the same seven on that database, and the later
versions excluded them. The straightening was withdrawn (7dcb5c3): its rounds,
judged on the unbuffered placement estimate, never improved the start, and its
clean build failed ``electrical`` where ``fanout4701`` (``sg13g2_buf_1``) drove the
BIST address net of 1,304 um, 302.9 fF against 300 fF, with 2.55 ns of slew at
``g_skew[1].u_buffer.u_macro/B_BIST_ADDR[3]``. Run 23's database has the same
buffer on the same net and passed; the net's route depends on the patch's
placement, and the move of the reset term's gates leaves it within its limits on
run 21's build (``electrical`` 28 of 28).

Power window and the top's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench's workload run takes 20,875 cycles against release 1.0's 11,659,
since a link publishes only once its hyperframe is confirmed, and averaged over the
whole run the partition read 15.9 mW against release 1.0's 19.7 mW (run 23). The
patched bench now prints ``FIGURE synced_ns`` when every link is in sync and summed
(71,674.5 ns into the 151,010 ns run), and both sync configurations start the power
window there (``[power] from_ns = "synced_ns"``). On the ECO partition of
``make signoff`` at 1bc083b (run 24) sign-off noted "activity is counted from
71674.5 to 151010 ns of the run's 151010" and read 20.48 mW, which is full load
again (release 1.0.1: 19.72 mW, run 22).

Sign-off's ``frozen`` check stops when its start database is byte for byte the final
one ("frozen.start is the final layout itself"), and release 1.1's top is release
1.0.1's. ``eco/sync_1_1/top.tcl`` now writes the top's database with one block
property, ``release`` = ``1.1``, so it is a file of its own, and
``signoff/fhg_top_sync.toml`` keeps ports, netlist, placement, base layers, pins,
pin order, outline, clock tree and the wires, vias and fill of every layer from
``Cont`` to ``TopMetal2``. ``signoff run --only frozen`` on such a copy of run 21's
top passed 22 of 22 items with 0 cells added, removed, resized or moved and 0 nets
rerouted. The byte compare that stood in for the check (``make eco-sync-top``) and the
``tool:`` row ``fhg_top_sync:frozen`` are withdrawn.

Antenna margin and unloaded patch buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 27 failed two own checks on a partition that sign-off passed. The stricter
antenna deck read ``eco_sync_net_268`` at ``eco_sync_4147/A2`` as 200.5 against 200
on Metal4, where OpenROAD's ``check_antennas`` in the diode stage read a cumulative
ratio of 199.93 (read with ``check_antennas -verbose`` on run 27's database). Flat
timing stopped on ``eco_sync_4150`` and ``eco_sync_4042``: buffers of the reset
term's tree whose every load had moved to the term's root with the joining gates,
so they drove nets without loads or wires, and had no parasitics.

Changes (ad65c6b, b1c9f64):

- ``partition.tcl``: after the joining gates move, patch cells that drive nothing
  are left out with the patch nets they leave empty, until none is left; three
  go (``eco_sync_4150``, ``eco_sync_4042`` and ``eco_sync_3386``, which fed them).
- ``diodes.tcl``: each round gives a diode to every gate of the ECO's rerouted
  nets whose partial or cumulative ratio on some layer reaches nine tenths of its
  limit (read from ``check_antennas -verbose``; an unparsed report line or a net
  whose report names no gate stops the stage). Each round also reads the nets
  over the rule from ``check_antennas``' report for the whole partition, not only
  among the rerouted nets: in a trial of ad65c6b on a copy of run 27's build, the
  patch's route left ``read_select[1]``, which the ECO did not change, over the
  rule, and the round that read only the changed nets kept it (``1 antenna
  violations left``).

The trial of b1c9f64 on that copy (stages run one by one, four threads) and run 28's
make gave the same stage logs: 8 diodes in two rounds, 0 violations left; the routed
ECO stage at +0.080 ns setup (run 27: +0.046 ns); ``SIGNOFF PASS fhg_link_sync``
with setup +0.151 ns and hold +0.029 ns; the own antenna check on the partition GDS
``fhg_link PASS no net breaks the rule``; flat timing 16 of 16 sessions (setup
+0.026 ns at slow, hold +0.006 ns at fast, the top's own paths).

Open
----

- ``fanout4701``, a buffer of the ECO's repair on the BIST address net, drives about
  1.3 mm of wire round the SRAM stack as a ``sg13g2_buf_1``; it met its limits in
  runs 23, 25, 27 and 28 but not in run 24. The ECO's estimates see none of the detour,
  so a change of the patch's placement can break it again.
- The bench's model publishes a frame at its last word, while the RTL withdraws it when
  sync is lost in the next three cycles (two words, or three with no idle cycle among
  them). The cases keep such a frame out of the sum that is read (a loss there on one
  link only, or on a leading link). A loss at that point on every link at once leaves a
  decision in the model that the RTL never makes.
