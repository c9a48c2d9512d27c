Lapwing-FHG release notes
=========================

Release 2.3
-----------

Release 2.3 mends the downlink frame step, so that every check of the depacketizer
and the frame step sees one P and one page table in the step's cycle. ``make`` builds both levels from the sources and
applies no ECO. The partition's RTL, constraints and flow are release 2.0's, and its
layout is the same. The top is placed and routed again. The ports, the register map
and the outlines are unchanged, and both configurations hold ports, pins, pin order
and outline to release 1.2's floorplan.

=========================  =======================================================
change                     behaviour in release 2.3
=========================  =======================================================
downlink frame step        Every check of the depacketizer reads P and the page
                           table as a frame step in its own cycle leaves them: P
                           one more, and the page that the step frees free. The
                           frame step reads a page committed in its own cycle for
                           the start, the prefill count and the page it plays, the
                           acquiring message's page included. So a message whose
                           SEQ_ID beat is taken 8 or fewer cycles before word 0 of
                           frame F is judged against P = F, and an acquiring
                           message whose last beat is taken 9 or more cycles
                           before word 0 of its frame starts playout in it.
=========================  =======================================================

The testbench case ``dl_step_case`` (``playout`` run) places each message to the
cycle against word 0 of a frame and checks the counters and the IQ of every frame.
On release 2.2's sources it fails in each of the three places:

==============================  ==========================================================
message                         failure on release 2.2's sources
==============================  ==========================================================
SEQ_ID F + 31, SEQ_ID beat      ``DL_EARLY`` counts it, and frame F + 31 carries zero IQ
8 cycles before frame F         and counts in ``DL_UNDERFLOW``
second copy of SEQ_ID F,        ``DL_DUPLICATE`` counts it, not ``DL_LATE``
SEQ_ID beat 8 cycles before
acquiring message, last beat    frame F carries zero IQ and the message plays in F + 1
9 cycles before frame F
==============================  ==========================================================

The neighbours of each edge (7 cycles for the first two, 10 cycles for the acquiring
message, and an accepted message at 9 cycles) pass on both releases.

Status and figures
^^^^^^^^^^^^^^^^^^

Release 2.3 is signed off at both levels. Run 51, ``make -j3 signoff
SIGNOFF_FLAGS=--record`` at commit 16c1c61 (the testbench case of commit da02c69
from the top's sign-off on), built the top from synthesis on a build folder that
held run 49's partition stages, whose inputs are unchanged, and gave ``SIGNOFF PASS
fhg_link`` (30 passed) and ``SIGNOFF PASS fhg_top`` (32 passed). The top's hold
stage placed two ``sg13g2_dlygate4sd1_1``, at ``u_link0/scan_in[0]`` and at a scan
input of ``u_ecpri_tx``. Every own check, flat timing in every mode and capture
group at both corners, the views against flat timing and ``check-em`` passed.
``checks/em_signal_listed.csv`` was written again from run 51, after which
``check-em-signal`` passed: three top clock nets stand over the RMS stand-in, in
place of release 2.2's one. ``make -j2 handoff`` wrote and read back the views of
both levels (53 read back, 0 failed). ``--release`` on the top at commit 401bd6f passed (33 passed), and the partition keeps run 49's ``--release`` pass at commit 40d68e5. (record of run 51)

=================================  ==========================  ==========================
figure                             release 2.2 (run 50)        release 2.3 (run 51)
=================================  ==========================  ==========================
setup, partition and top           +0.152 and +0.332 ns        +0.152 and +0.196 ns
hold, partition and top            +0.023 and +0.020 ns        +0.023 and +0.029 ns
flat timing, least setup and hold  +0.192 and +0.003 ns        +0.075 and +0.003 ns
power, top                         129.6 mW                    130.2 mW
top cells after synthesis          13,693                      13,909
hold buffers, partition and top    3.47% and 2.70%             3.47% and 3.54%
utilization, partition and top     54.35% and 54.75%           54.35% and 54.85%
shift stagger, least gap           6.225 ns slow, 7.260 fast   6.319 ns slow, 7.293 fast
shift power, top and partitions    23.1 and 29.5 mW            23.5 and 29.5 mW
shift IR at 1.25 times, partition  0.078%                      0.078%
shift IR at 1.25 times, top        0.405%                      0.417%
grid at the bound, parts over 1    1 (top, 1.21)               0 (worst 0.92)
clock nets over the RMS stand-in   1 (1.288)                   3 (worst 1.275)
top spare reach                    337 um                      329 um
=================================  ==========================  ==========================

Release 2.2
-----------

Release 2.2 mends four faults of the function and one of an assertion, and measures
shift power with every flop toggling. ``make`` builds both levels from the sources,
so the saturation status bit of release 2.1 is now in the RTL, the model and the
testbench, and no ECO is applied. The partition's RTL, constraints and flow are
release 2.0's, and its layout is the same. The top is placed and routed again. The
ports, the register map and the outlines are unchanged, and both configurations hold
ports, pins, pin order and outline to release 1.2's floorplan.

=========================  =======================================================
change                     behaviour in release 2.2
=========================  =======================================================
downlink deadline          The playout's frame step reads a page that is committed
                           in its own cycle, for the start, the prefill count and
                           the page it plays. A message whose last beat is checked
                           in the cycle in which its frame starts is abandoned and
                           counts late. A message counted in ``DL_RX_OK`` is
                           therefore played or counted late.
uplink drop                A burst that finds both frame slots full leaves the
                           slot's SEQ_ID as it was, so the waiting frame keeps its
                           own.
BIST exit                  The top's datapath restart is held for two core cycles
                           after its engine's pulse, until the partitions, which see
                           ``mbist_en`` through a boundary register, have cleared
                           their status. The alignment controller then finds no
                           link in sync, and nothing leaves on the uplink until a
                           link joins again.
uplink latency assertion   The assertion compares with a history of the read valid
                           that the core reset clears, so a reset of two to eight
                           cycles no longer fires it.
AXI4-Lite reset            ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and
                           ``RVALID`` are gated with ``axil_aresetn`` and with the
                           synchronized reset, so they are 0 at every edge with the
                           pin low and until a new access is taken.
shift power                The shift activity drives 0101 into every chain, so that
                           every flop changes on every shift edge, and fails unless
                           every scan output alternates.
=========================  =======================================================

Each change has a case in the testbench, which fails on release 2.1's sources and
passes on release 2.2's:

=========================  ===========================  ==================================
change                     case (run)                   failure on release 2.1's sources
=========================  ===========================  ==================================
downlink deadline          ``dl_deadline_case``         message 114, its last beat 9
                           (``playout``)                cycles ahead of word 0, counted in
                                                        ``DL_RX_OK``, neither played nor
                                                        late
uplink drop                ``ul_drop_case``             uplink frame SEQ_ID 13 matches no
                           (``stall``)                  decision of the alignment model
BIST exit                  ``bist_exit_quiet``          uplink beat after a BIST exit
                           (``mbist``)                  before any link is back in sync
uplink latency assertion   ``short_core_resets``        ``fhg_top.uplink_latency`` fails
                           (``resets``)
AXI4-Lite reset            ``axil_short_reset``         response valid at edge 1 of a
                           (``resets``)                 two-cycle AXI4-Lite reset
=========================  ===========================  ==================================

The first four failures are one bench run on release 2.1's RTL with release 2.2's
testbench, in which the ``resets`` run stops at the assertion before its AXI4-Lite
case. The AXI4-Lite case was run on release 2.1's RTL before the short core reset case
was added ahead of it. The shift activity check fails with a random pattern in place
of 0101 (391 kept scan output samples in 40 cycles), on a top routed from release
2.1's sources.

Status and figures
^^^^^^^^^^^^^^^^^^

Release 2.2 is signed off at both levels. Run 49, ``make -j3 signoff
SIGNOFF_FLAGS=--record`` at commit 0f16095 (partition stages of the same inputs from
commit cca55b8, the bench, the manuals and the shift activity check of commit
c0a90ca), gave ``SIGNOFF PASS fhg_link`` (30 passed), and ``--release`` on the
partition at commit 40d68e5 passed (31 passed). Its top missed hold in ``shift`` at the
fast corner by 0.015 ns, from ``scan_in[4]`` to ``u_link0/scan_in[0]``: the top's flow
repairs hold against the abstract's views, by which that port budget met hold by
0.011 ns, and the final views read 0.026 ns more. Its flat check missed hold by
0.039 ns in ``func`` and ``bist``, from ``s_axis_dl_tvalid`` into
``s_axis_dl_tready`` and two bits of ``u_ecpri_rx.input_count``, where both sets of
views met it: in flat timing the mean clock arrival that the port budget counts from
holds the partitions' registers.

Run 50 adds the top's last hold repair as a stage (``make top-hold``,
``flow/hold_eco.tcl``). It times the routed top with the final views and the flat
design of both levels in every mode at the fast corner, gives each endpoint under
0.005 ns one delay cell, and routes only the changed nets. On run 49's build it
placed five ``sg13g2_dlygate4sd1_1``, at the three downlink registers and at
``u_link0/scan_in[0]`` and ``u_link1/scan_in[3]``, and routed 5 nets again; the
antenna deck needed no diode. ``signoff run signoff/fhg_top.toml --record`` then gave
``SIGNOFF PASS fhg_top`` (32 passed), and every own check, flat timing in every mode
and capture group at both corners, the views against flat timing and both
electromigration checks passed (record of run 50). ``--release`` on the top at
commit 11f1de9 passed (33 passed), and ``make -j2 handoff`` wrote and read back the views of both levels (53 read
back, 0 failed). ``checks/em_signal_listed.csv``
was written again from run 50: the rebuilt top has one clock net over the RMS
stand-in, ``clknet_5_10_0_clk_regs`` (1.288), in place of release 2.1's three.

=================================  ==========================  ==========================
figure                             release 2.1 (run 48)        release 2.2 (run 50)
=================================  ==========================  ==========================
setup, partition and top           +0.152 and +0.182 ns        +0.152 and +0.332 ns
hold, partition and top            +0.023 and +0.003 ns        +0.023 and +0.020 ns
flat timing, least setup and hold  +0.067 and +0.003 ns        +0.192 and +0.003 ns
hold buffers, partition and top    3.47% and 3.19%             3.47% and 2.70%
utilization, partition and top     54.35% and 54.79%           54.35% and 54.75%
shift stagger, least gap           6.194 ns slow, 7.247 fast   6.225 ns slow, 7.260 fast
shift power, top and partitions    random scan data            23.1 and 29.5 mW (0101)
shift IR at 1.25 times, partition  0.072%                      0.078%
shift IR at 1.25 times, top        0.343%                      0.405%
scan chains                        20, chain 3 at 1,092        20, flushed
=================================  ==========================  ==========================

Release 2.1
-----------

Release 2.1 adds one status bit, ``ALIGN_STATUS.saturated`` (bit 17), which reads 1
once the combiner has clipped a sample in I or Q since the bit was last cleared
(interface manual, section Register map). At ``CTRL.comb_shift`` = 0 the sum of four
full-scale links exceeds 16 bits, and release 2.0 clipped those samples with no sign
to software. Any write to ``ALIGN_STATUS`` clears the bit, and a write in the cycle of
a set wins. Bits 16:0, every other register, the ports and the uplink latency are
unchanged.

The bit is a metal-only ECO on release 2.0's routed top that wires spare cells
(ECO notes, Release 2.1, uplink saturation status). Release 2.0's RTL, constraints and flow stay as they
are, ``make`` builds release 2.0 from them, and the ECO then applies a committed table
of spare pins and nets to the routed top. The RTL, model and testbench change as a
patch that make applies to a copy. The partition is release 2.0's, with its timing
views written again.

Spares used and left
^^^^^^^^^^^^^^^^^^^^

=========  ========  ===================================================  ==========================
level      clusters  used                                                 left
=========  ========  ===================================================  ==========================
fhg_link   12        none                                                 144 cells, every cluster
fhg_top    30        16 cells: 8 of ``spare_0`` (set term, address        344 cells; 28 whole
                     repeater) and 8 of ``spare_11`` (flop, clear,        clusters, and a
                     reset, read join)                                    ``nand2``, ``inv`` and
                                                                          flop in ``spare_0``, an
                                                                          ``inv``, ``xor2`` and
                                                                          ``buf_4`` in ``spare_11``
=========  ========  ===================================================  ==========================

No cell is added, removed, resized or moved, filler and diodes included. The ECO
routed 38 nets again: the 16 new nets, 6 spare tie nets that lost inputs and 16
existing nets that gained or lost a pin. The spare flop is clocked from
``clknet_leaf_145_clk_regs``, an ungated register-tree leaf that had 7 sinks, and sits
on the top's scan chain 3 between two flops of the same leaf, which makes that chain
1,092 flops long against 1,091 for the other three top chains.

A per-layer comparison of release 2.0's and release 2.1's top GDS
(``eco/sat_2_1/gds_xor.py``) finds changes on these layers only, and every instance
other than vias in the same place:

=========  ========  ====================
layer      polygons  area of the XOR
=========  ========  ====================
Metal1     55        3.1 um2
Via1       55        1.9 um2
Metal2     244       443.7 um2
Via2       290       10.5 um2
Metal3     164       577.3 um2
Via3       71        2.6 um2
Metal4     46        613.6 um2
Via4       33        1.2 um2
Metal5     16        186.6 um2
=========  ========  ====================

Partition views
^^^^^^^^^^^^^^^

Release 2.0's timing views of the partition read up to 0.393 ns more setup slack and
0.185 ns more hold slack than flat timing at some crossing endpoints (run 45), so chip
integration, timing the top with them, would have seen optimistic figures. The views
are written again from release 2.0's routed partition with sign-off's extraction, the
partition's own derates in the check arcs, the slew that the top drives at each
input, and separate early and late clock-to-output arcs. The project's flat check
had read every net across a partition's edge without the coupling capacitance at
the partition's port node, which hid the views' output hold figures (run 47). With
that mended, and with a guard of 8 ps (slow) and 3 ps (fast) on every arc for the
pin model's error, ``make check-views`` finds no crossing endpoint that reads more
slack with the views than flat (integration manual, section Port timing). The top's
0.15 ns setup guard at the registers that capture a partition output stays, since
it is in the base layers.

Status and figures
^^^^^^^^^^^^^^^^^^

Release 2.1 is signed off at both levels. Run 48, one ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of commit 12a2d0c,
built release 2.0 and then the ECO, and gave ``SIGNOFF PASS fhg_link`` (30 passed)
and ``SIGNOFF PASS fhg_top_sat`` (32 passed), with ``frozen`` passing 9 of 9 items
against release 2.0's final top of the same build, ``equiv`` against release 2.0's
synthesized netlist with the table applied, ``rtl`` against the patched RTL with no
unproved point, and the set-priority fault caught. Every own check passed on its
databases: reset, scan (chain 3 at 1,092 flops), spares, stagger, hold buffers,
shift IR, utilization, antenna, flat timing in every mode at both corners, the
views against flat timing, and both electromigration checks. ``make -j2 handoff``
wrote and read back the views, and ``--release`` passed on both configurations.
``checks/em_signal_listed.csv`` was written again from run 48 and is unchanged
(record of run 48).

All figures are run 48's. Release 2.0's are run 43's.

====================================  ==========================  ==========================
figure                                release 2.0 (run 43)        release 2.1 (run 48)
====================================  ==========================  ==========================
setup, partition and top              +0.152 and +0.182 ns        +0.152 and +0.182 ns
hold, partition and top               +0.023 and +0.033 ns        +0.023 and +0.003 ns
flat timing, least setup and hold     +0.066 and +0.003 ns        +0.067 and +0.003 ns
``reg_rdata[17]`` setup, flat, slow   +0.980 ns                   +0.263 ns
power, partition and top              20.8 and 130.4 mW           20.8 and 130.4 mW
IR drop, partition and top            0.139% and 0.709%           0.139% and 0.709%
shift IR drop, partition and top      0.072% and 0.342%           0.072% and 0.343%
grid at 125 C, worst                  0.58                        0.58
grid at the bound, parts over 1       2 (top, 1.16)               2 (top, 1.16)
clock nets over the RMS stand-in      3 (worst 1.366)             3 (worst 1.366)
cells added, removed, resized, moved  (respin)                    0, 0, 0, 0
nets routed again                     (respin)                    38 by the ECO (42 whose wires differ, sign-off)
spare cells left, partition and top   144 and 360                 144 and 344
hold buffers, partition and top       3.47% and 3.19%             3.47% and 3.19%
utilization, partition and top        54.35% and 54.79%           54.35% and 54.79%
====================================  ==========================  ==========================

The worse figures have these causes:

- Top hold (+0.003 ns, shift, fast): release 2.1's views give the partition's outputs
  their early clock-to-output and the inputs their own derates, so the top reads the
  partition's hold paths as flat timing does; release 2.0's views read them up to
  0.185 ns optimistic. The views' 3 ps guard at the fast corner then comes off the
  worst path, from ``scan_in[4]`` to ``u_link0/scan_in[0]``, a port budget that
  the views check as a hold margin. Flat timing reads the same least hold in both
  releases.
- ``reg_rdata[17]`` setup: the read join's two spare stages and about 720 um of
  wire to ``spare_11`` and back (run 44).
- Nets routed again: sign-off's ``frozen`` counts 42 nets whose wires differ, the ECO
  destroyed and routed 38; the router moved the wires of four neighbours.

Release 2.0
-----------

Release 2.0 is a respin of every layer, built by ``make`` from the block's own
sources through every stage. The hyperframe sync of release 1.1, which make applied
as a patch to a copy of the sources for releases 1.1 and 1.2, is now in the RTL, the
reference model and the testbench, and both design files list the sync run. The
function, ports, register map, uplink latency, outlines, floorplan and pin positions
are those of release 1.2, and both sign-off configurations hold ports, pins, pin order
and outline against release 1.2's floorplans. Release 2.0 adds spare clusters at both
levels and mends at their cause the weaknesses that needed base layers: antenna
areas in the partition's abstract and a diode stage after routing at both levels,
clock trees within each driver's RMS load, release 1.2's strip joins drawn by the
top's grid script, and a routed repair stage with margin in the partition.

Changes
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - Release 1.1's patch of the deframer applied to the RTL, the reference model,
       its self-test, the vector generator and the testbench, the vectors written
       again, and ``+test=sync`` added after the eleven runs of both design files
     - Release 1.1's sync becomes the block's own function. The sources, the vectors
       and both design files equal release 1.2's patched copy of run 30 apart from
       the copy's paths.
   * - Sync case ``withdrawn``
     - Every link loses sync by a false K28.5 within three cycles of the last word
       of basic frame 99. Link 0 sees it in the next cycle, because a one-cycle slip
       of its line takes the idle cycle out, links 1 and 3 two cycles on and link 2
       three. No link publishes frame 99, the alignment controller goes idle without
       reading it, and every link returns at its old position. The cases of release
       1.1 kept such a frame out of the sum that is read, so a loss on every link at
       that point was never run.
   * - The testbench's deframer model publishes a frame three cycles after its last
       word, and a loss of sync before then withdraws it
     - The model published at the last word, so with every link lost it decided to
       read a frame that the unpacker never publishes.
   * - The testbench's alignment model drops a link that loses sync one cycle after
       a pointer change of the same cycle
     - The RTL's ``joined`` register follows its registered sync, so such a link is
       still in that decision. With the later publication the case ``slip`` met this
       tie and failed.
   * - The testbench waits on a link's publication rather than on its last word
     - With the later publication, ``test=stall`` enabled link 3 a frame late, so it
       joined at a frame whose low bits were 0000, and mutant 104 of the top
       (``first_join_frame`` bit 1 stuck at 0) survived.
   * - The reference model publishes four cycles after a frame's last word and
       withdraws the frame on a loss before then, with a self-test of a false K28.5
       right after a frame
     - The model takes the RTL's decision. The self-test of the third bad K28.5 now
       expects the frame before it to be withdrawn, as the interface manual states.
       The vectors do not change.

Flow changes
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - Spare clusters written into the synthesized netlist, 12 in the partition and
       30 at the top, placed fixed before global placement and left out of tie and
       buffer repair, the scan stitcher and CI's constraint check
     - A functional fix after tapeout needs cells that a metal change can wire.
       The counts and reaches are run 31's (specification, section Spare cells).
   * - ``make check-spares``, and the scan check lists every flop off the chains
     - The spares must stay unconnected and in place, and the spare flops are
       left off the chains with their clock pin tied low.
   * - Clock trees of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` within each driver's
       largest load (``flow/clock_loads.py``), nets over it split, and the
       partition's root buffer at its ``clk`` pin
     - 36 clock nets of release 1.2 were over the RMS stand-in, 35 of them at the
       driver's own pin, which a wider wire cannot mend (run 32).
   * - ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every pin of the partition's
       abstract
     - The top's antenna repair and sign-off's antenna check could not see the
       gates behind a partition input (run 33).
   * - Antenna diode stage after the routed repair at both levels (``9_antenna``)
     - Release 1.0's top kept five nets over the stricter deck after the flow's
       antenna repair; release 1.0.1 mended them by ECO (run 33).
   * - The routed repair stage (``9_eco``) at the partition too
     - Release 2.0's partition left a 0.23 ns hold miss behind a clock leaf that
       the post-route repair's reroute lengthened, and a ``sg13g2_buf_1`` at
       1.56 ns of slew (run 34). The stage keeps zero margin at both levels: with
       10% in the partition it buffered 12 read-path nets and was dropped, with
       the sizing it carried, at -0.817 ns (run 37).
   * - The SRAM pin stage buffers every SRAM pin within 5% of its slew or load
       limit
     - Sign-off's extraction read ``B_DOUT[9]`` at 64.43 fF against 64, where the
       flow's read it under the limit (runs 35 and 37).
   * - Release 1.2's joins of the CPRI strip's ``VSS`` strap in the top's grid
       script
     - The strap no longer needs an ECO on the routed top.
   * - The top's stages from global placement on depend on the partition's views
     - A partition repaired after the top was built left the top timed against
       its old views (run 34).
   * - Spare flops left out of the partition view's register arrivals and of the
       stagger check, with a list
     - Their tied clock pin gave the view a mean arrival of -inf, which stopped the
       top's clock tree stage (run 35).
   * - At the top, a clock net with a single load over its driver's largest load
       gets a ``sg13g2_buf_8`` half way along its wire, in rounds
     - The splitting halves a net's loads between two drivers, which a single load
       at the end of a long wire does not allow. 13 such nets of the top stayed over
       their load in run 37, among them the 1.2 mm wire behind the tree builder's
       long-wire buffer ``wire18298`` (a ``sg13g2_buf_16``), the worst net over the
       RMS stand-in. In the partition a repeater put a port register past
       sign-off's skew limit (run 41).
   * - The top's partition clock balancing takes a first delay cell only for a gap
       over half a cell
     - The first step was counted as 0, so any gap took a 0.6 ns cell: 2 ps at
       ``u_link3`` in run 37, and 0.11 to 0.22 ns at every partition in run 41,
       where the tree stage then inserted 1,211 hold buffers against 626.
   * - In the top's shift constraints the CPRI ports keep their functional budget on
       ``scan_clk_top``, as the stream and AXI4-Lite ports do, instead of on their
       partition's own shift clock
     - On the partition's own copy a CPRI input counts from the partition's ``clk``
       pin, and the scan flops behind it keep their ``D`` hold check while
       ``scan_en`` selects the scan input. That check wanted up to 1.03 ns of delay
       after the pin, and the functional setup at the same pins left about 0.2 ns
       more than that. Run 37's top missed it by 0.917 ns, a delay of the partition's
       own took up to 2.5 ns of the setup (run 40), and a repair at the top before
       routing stopped global routing (run 39).

Verification
^^^^^^^^^^^^

The case ``withdrawn`` (``+test=sync +case=withdrawn``) fails on release 1.2's bench
model, where it leaves ``model 0 expected SEQ_ID 99 links 1000, frame has SEQ_ID 0``
and 45 failed checks. It also fails on an unpacker that ignores a loss two cycles after
the last word (``publish_pending`` without ``!sync_lost``), where links 1 and 3 read
sync 1 and ``ALIGN_STATUS`` reads ``000164aa`` against 0. It passes on the sources of
this release.

``signoff run signoff/fhg_top.toml --only lock,design,bench,mutants,coverage`` and
``signoff run signoff/fhg_link.toml --only bench`` at commit 97f49bc gave ``SIGNOFF
PARTIAL`` with every check run passed. That run shows the case passing, with the other
nine sync cases.

=============================  ==================  ==================
figure                         release 1.2         release 2.0
=============================  ==================  ==================
bench runs, top                12 of 12            12 of 12
bench runs, partition          12 of 12            12 of 12
uplink samples per kcycle      888.9               888.9
bench cycles, workload         20,875              20,875
longest run, cycles            310,385             332,003
lines, top                     99.0%               99.0% (966 of 976)
branches, top                  97.4%               97.4% (420 of 431)
mutants, top                   28 of 30            28 of 30
control mutants, top           19 of 20            19 of 20
=============================  ==================  ==================

The survivors are top 14, 22 and 94, which run 20's record gives as not observable at
the ports or equivalent. ``FIGURE synced_ns`` moves from 71,674.5 to 71,696.2 ns,
three cycles, because the bench's model now publishes three cycles later. The whole
sign-off runs of both levels (runs 37 to 43) ran the gate-level runs, equivalence and
the partition's coverage and mutants as well, and each of those passed.

Status and figures
^^^^^^^^^^^^^^^^^^

Release 2.0 is signed off. Run 43, ``make -j3 signoff SIGNOFF_FLAGS=--record`` from an
empty build on a clean clone of commit ca50381, gave ``SIGNOFF PASS fhg_link`` and
``SIGNOFF PASS fhg_top``, with ``frozen`` passing against release 1.2's floorplans at
both levels, and every own check passed on its databases, flat timing and both
electromigration checks included. ``--release`` passed on both configurations and
``make handoff`` read every view back (record of run 43). Runs 40 to 42
found the changes that it carries: the CPRI ports' shift budget on the top's shift
clock, the top's clock repeaters, the balancing's first delay cell and the routed
repair's setup margin at partition outputs. ``em_125C`` stays pending.

All figures are run 43's. Clock buffers are the cells other than registers and macros
that drive a clock net, counted on the final databases.

====================================  ==========================  ==========================
figure                                release 1.2 (run 30)        release 2.0 (run 43)
====================================  ==========================  ==========================
setup, partition and top              +0.151 and +0.169 ns        +0.152 and +0.182 ns
hold, partition and top               +0.029 and +0.019 ns        +0.023 and +0.033 ns
power, partition and top              20.5 and 129.1 mW           20.8 and 130.4 mW
clock power, partition and top        4.75 and 14.90 mW           5.13 and 15.50 mW
IR drop, partition and top            0.118% and 0.704%           0.139% and 0.709%
grid at 125 C, worst                  0.51                        0.58
grid at the bound, parts over 1       1 (partition, 1.02)         2 (top, 1.16)
clock nets over the RMS stand-in      36 (worst 2.03)             3 (worst 1.366)
cells at synthesis                    4,432 and 13,259            4,612 and 13,709
placed cells                          8,128 and 25,914            8,258 and 26,197
spare clusters                        none                        12 and 30 (2,678 and 6,696 um2)
clock buffers, partition              321, 8,929 um2              366, 8,793 um2
clock buffers, top                    1,220, 34,590 um2           1,342, 32,060 um2
utilization, partition and top        54.20% and 54.80%           54.35% and 54.79%
====================================  ==========================  ==========================

The figures that are worse than release 1.2's have these causes:

- Partition hold (+0.023 ns, fast): the new placement and tree under the same hold
  margins; the routed repair stage closes hold at zero margin.
- Power and clock power: the load-limited trees hold each driver under its RMS load
  with more, smaller buffers (run 32 measured 0.58 mW more clock power in the
  partition on the same placement), the top's repeaters add 21 buffers, and the
  spare cells leak.
- IR drop: the higher power; both drops are within their shares (0.4% and 1.2%).
- Grid at 125 C and at the bound: two parts of the top's ``VSS`` Metal1 rails, 0.26 um
  wide at (1693.6, 2472.1), beside ``clkbuf_5_8_0_clk_regs`` and
  ``clkbuf_5_26_0_clk_regs``, which sit side by side in one row and drive the two
  worst nets over the RMS stand-in. The flow does not keep clock buffers apart. The
  partition's part at 1.02 of release 1.2 reads 0.69.
- Cells and utilization: the spare clusters (42 clusters, 9,374 um2) and the SRAM pin
  stage's buffers at 5% of each limit.

Rebuilding earlier releases
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The configurations of releases 1.0.1 to 1.2 left ``signoff/``, and ``eco/`` keeps
their ECOs as the record. Each release is rebuilt from the commit that released it,
in a checkout of its own. The make of commit 5ecd329 builds every one of them, since
its chain of ECOs starts from release 1.0, and ``make release-1.2`` runs that make in
a worktree under ``build/release_1_2``.

=========  ========  =====================================================
release    commit    note
=========  ========  =====================================================
1.0        43ca6a0   run 20
1.0.1      fdefa35   run 22
1.1        b1c9f64   run 28
1.2        5ecd329   run 30 built commit b1fb090; 5ecd329 adds the shift IR
                     check with the wire parasitics, and run 30's record
2.0        ca50381   run 43
2.1        cca55b8   run 48 built commit 12a2d0c; cca55b8 adds run 48's
                     record and documents
2.2        11f1de9   run 50 on run 49's build of commit 0f16095, with the
                     top's hold stage; later commits add records and
                     documents
=========  ========  =====================================================

Release 1.2
-----------

Release 1.2 shows the supply grid's electromigration margin at the operating
temperature and changes nothing but metal of the top's supply grid. The process
specification rates its DC current limits at 105 C, and the project now judges
every part of both levels' grids and the signal nets against its own 125 C rule,
0.50 of those limits by Black's equation with a current exponent of 2 and an
activation energy of 0.9 eV (integration manual, section Electromigration). Release
1.1's worst grid part, a top ``VSS`` Metal1 rail beside the CPRI strip's strap at the
top of the partition column, stood at 1.58 of that rule. Release 1.2 makes the
strip's ``VSS`` strap whole over the column and joins its top to the north region's
TopMetal2 strap (ECO notes, Release 1.2, supply grid of the CPRI strip), after which the rail reads 0.46 of the
rule, as the top's other rails do. The function, the partition, every cell of the
top and every wire below TopMetal1 are release 1.1's.

Release 1.2 is run 30: one ``make -j3 signoff SIGNOFF_FLAGS=--record`` and ``make
-j2 handoff`` from an empty build on a clean checkout of commit b1fb090, and the
``--release`` runs of ``signoff/fhg_link_sync.toml`` and ``signoff/fhg_top_em.toml``
on that build (record of run 30). The make's own sign-off runs gave
``SIGNOFF PASS fhg_link_sync: 29 passed`` and ``SIGNOFF PASS fhg_top_em: 30 passed``,
and every part of it ended with exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - the 125 C rule
     - Written in the specification (section Power) and the integration manual
       (section Electromigration) with the equation, its terms, the kit's rating
       conditions and the bound of 0.25. ``checks/em_rule.py`` holds it for both
       checks.
   * - grid check
     - ``make check-em`` prints every part's worst ratio at 105 C, at 125 C and at
       the bound and fails over 1 at 125 C. On release 1.1's top (run 29) it fails
       on the ``VSS`` Metal1 rail at 1.58. On release 1.2 every part of both levels
       is under 1 at 125 C, worst 0.51 on the partition's ``VSS`` Metal1 rails and
       0.46 at the top. One partition rail part stands at 1.02 at the bound.
   * - signal check
     - ``make check-em-signal`` judges 322 clock and 355 data nets of the partition
       and 1,227 clock and 340 data nets of the top. Every average is under 1 at
       125 C (worst 0.40). RMS current exceeds the 105 C DC figure, the stand-in
       for the RMS limit that the kit does not give, on 14 clock nets of the
       partition and 22 of the top (worst 2.03, a clock driver's 0.16 um Metal1
       pin). Those nets are listed with their figures in
       ``checks/em_signal_listed.csv``, and the check fails on any miss that is not
       listed. ``EM_SIGNAL_TOGGLE_SCALE=3`` shows it fail.
   * - grid ECO of the top
     - The CPRI strip's ``VSS`` strap made whole across the three channels and
       joined at the top of the column to the north region's TopMetal2 strap with
       one TopVia2 array (ECO notes, Release 1.2, supply grid of the CPRI strip). No signal net lay within
       spacing of the new shapes, so none was routed again. ``frozen`` passes 19 of
       19 items against release 1.1's top, with every layer from ``Cont`` to
       ``TopVia1`` unchanged and one net routed again, ``VSS``. The rail reads 0.23
       of the 105 C figure, as the top's other rails do, and the top's ``VSS`` drop
       falls from 0.770% to 0.704%.
   * - sign-off
     - ``SIGNOFF PASS fhg_top_em: 30 passed`` (setup +0.169 ns, hold +0.019 ns,
       129.1 mW) and ``SIGNOFF PASS fhg_link_sync: 29 passed``, unchanged from
       release 1.1.
   * - own checks
     - All pass on the release 1.2 databases: four-state reset, scan shift through
       all 20 chains, stagger (6.612 ns slow, 7.349 ns fast), hold buffers (2.22%
       and 3.96%), shift IR (0.080% and 0.249% in the make; 0.112% and 0.329% at 37.7 mW of shift power once the check read its extraction back, after the run), utilization (54.20% and 54.80%),
       antenna at both levels, flat timing in 16 of 16 sessions (setup +0.026 ns,
       hold +0.006 ns) and both electromigration checks.
   * - pending
     - ``antenna_partition_edges`` (``tool:``, tried again with signoff 1.6d, whose
       antenna check still notes the partition's inputs unchecked) and ``em_125C``,
       which stays because of the RMS stand-in's 36 listed clock nets.


Release 1.1
-----------

Release 1.1 changes the deframer's hyperframe sync. Out of sync the deframer searches
for a clean K28.5 and confirms its position one hyperframe later before it publishes.
In sync it rides through two bad expected K28.5 in a row and loses sync on the third.
A misplaced K28.5 drops sync at once, and the link returns to sync at its old position
if a clean K28.5 still arrives there, or takes the new position a hyperframe later. A
single line error on a K28.5 therefore costs no samples. Acquisition takes one
hyperframe longer (up to 133.6 us after the words start), a false K28.5 in sync still
costs the rest of its hyperframe, a word slip still costs one hyperframe to reacquire,
and the third bad K28.5 in a row costs 513 basic frames. The ports, the register map
and the uplink latency do not change. The interface manual
gives the rules (section Receive side) and the integration manual what they cost the
uplink (section Known limitations).

Release 1.1 is run 28: one ``make -j3 signoff SIGNOFF_FLAGS=--record`` and ``make
-j2 handoff`` from an empty build on a clean checkout of commit b1c9f64, and the
``--release`` runs of ``signoff/fhg_link_sync.toml`` and
``signoff/fhg_top_sync.toml`` on that build, each ``SIGNOFF PASS``. The make's own
sign-off runs gave ``SIGNOFF PASS fhg_link_sync: 29 passed`` and ``SIGNOFF PASS
fhg_top_sync: 30 passed``, and every part of it ended with exit status 0. Both
``--release`` runs were made again at commit 2b4b739, which adds the record and the
documents, and gave the same figures. The figures below are run 28's unless a row
names another run.

Release 1.1 is made as an ECO on release 1.0.1's databases. Its RTL, model and
testbench change is ``eco/sync_1_1/deframer_sync.patch``, which ``make eco-sync``
applies to a copy, so release 1.0's sources stay as they are. The testbench gains the
run ``test=sync``, nine cases in one run, of which ``+case=NAME`` runs one alone.
``test=resync`` now rides through its flagged K28.5 and adds a false K28.5 just after
the last word of a frame, which must withdraw that frame. The bench checks
``ALIGN_STATUS`` against the models' sync and join state.

The layout is a functional ECO on release 1.0.1's routed partition (``make
eco-sync-link``). The patched RTL is synthesized by the release's script, the changed
cones are found by comparing the two netlists (``eco/cone_patch.py``), and only those
cones are replaced, with the new registers in a scan chain and on clean clock leaves.
The top keeps release 1.0.1's layout and is timed with the new partition views
(``make eco-sync-top``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - patch
     - Done. In synthesis the deframer grows from 307 to 463 cells and from 97 to
       114 flops, and the partition from 4,287 to 4,436 cells.
   * - new cases
     - ``make eco-sync-compare``: each of the nine cases passes on the patched RTL
       and fails on release 1.0's RTL.
   * - bench, coverage, mutants
     - ``signoff run signoff/fhg_*_sync.toml --only design,bench,mutants,coverage``
       gave ``SIGNOFF PARTIAL`` with all four checks passed at both levels. The bench passes 12 of 12 runs. Line coverage is 97.2% on the
       partition and 99.0% on the top, branch coverage 95.5% and 97.4%. Mutants
       caught are 28 of 30 at both levels, and control mutants 18 of 20 on the
       partition and 19 of 20 on the top. Release 1.0's partition gave 97.0%,
       95.2%, 28 of 30 and 18 of 20 in the sign-off of run 20. Run 28's sign-off
       runs passed ``bench``, ``coverage`` and ``mutants`` at both levels.
   * - layout ECO of the partition
     - The cones of 37 changed registers and one clock-gate enable replaced and 17
       registers added on release 1.0.1's routed partition (456 cells added, 114
       removed, 5 resized, 3 moved, 822 nets rerouted), with ports, pins, pin
       order and outline kept and the LEF unchanged (ECO notes, Release 1.1, hyperframe sync with hysteresis).
       The gates that join the reset term to a register's next state stand beside
       the gate they feed, since the term otherwise went round the SRAM stack and
       back (run 23: -0.160 ns); patch cells that this move leaves driving nothing
       are left out, and 8 antenna diodes stand on the rerouted nets, each gate
       within a tenth of its limit included. ``SIGNOFF PASS fhg_link_sync: 31
       passed`` with ``--release``: setup +0.151 ns, hold +0.029 ns, 20.50 mW from
       the time every link is in sync, IR drop 0.118%.
   * - top with the new views
     - Release 1.0.1's routed top written again with one block property naming the
       release, timed with the partition's new views and streamed with its GDS.
       ``frozen`` passes 22 of 22 items against release 1.0.1's database
       (netlist, placement, clock tree, pins, outline and every layer's wires,
       vias and fill; 0 cells or nets changed). ``SIGNOFF PASS fhg_top_sync: 32
       passed`` with ``--release``: setup +0.169 ns, hold +0.019 ns, 129.1 mW, IR
       drop 0.770% ``VSS`` and 0.648% ``VDD``.
   * - own checks
     - All pass on the ECO databases: four-state reset, scan shift through all
       20 chains (283 flops on each partition's chain that holds the deframer),
       stagger (least gap 6.612 ns slow, 7.349 ns fast), hold buffers (2.22%
       and 3.96%), shift IR (0.080% and 0.271% at 1.25 times the 30.5 mW shift
       power), utilization (54.20% and 54.80%), antenna at both levels, flat
       timing in 16 of 16 sessions (setup +0.026 ns, hold +0.006 ns on the
       top's own paths and +0.048 ns in a partition group's capture) and
       electromigration (0.79 of the 105 C limit at the worst).
   * - gate-level runs
     - Sign-off's gate-level runs pass on the ECO's partition netlist (24 of 24) and
       on the top, and the four-state reset simulation passes on both final
       netlists.
   * - hand-off
     - ``make handoff``: 53 views read back, 33 SDC timings equal their sources, 0
       failed. With the hand-off views the partition reads +0.082 ns of setup at
       slow and +0.0045 ns of hold at fast. The integration manual's tables are
       run 28's.
   * - testbench model
     - The model published a frame at its last word, while the RTL withdraws it
       when sync is lost in the next three cycles, and the cases kept such a frame
       out of the sum that is read. Closed in release 2.0.
   * - pending
     - ``antenna_partition_edges`` (``tool:``) and ``em_125C`` stand as in release
       1.0.1; the worst rail reads 0.79 of its 105 C limit in release 1.1.

Release 1.1 figures
^^^^^^^^^^^^^^^^^^^

The figures of release 1.1 as the README gave them while it was the current release.

.. list-table::
   :header-rows: 1
   :widths: 22 22 44 12

   * - target
     - limit
     - measured
     - run
   * - core clock, setup at the slow corner
     - no negative slack
     - partition +0.151 ns, top +0.169 ns
     - 28
   * - hold, slow and fast corners, every mode
     - no negative slack
     - partition +0.029 ns, top +0.019 ns
     - 28
   * - flat timing across the hierarchy
     - no negative slack
     - setup +0.026 ns (func and bist, slow), hold +0.006 ns (fast, the top's own paths) and +0.048 ns in a partition group's capture, 16 of 16 sessions
     - 28, own check
   * - uplink throughput
     - at least 888 samples per 1000 cycles
     - 888.9 (bench ``test=workload``)
     - 28
   * - downlink throughput
     - at least 888 samples per 1000 cycles
     - 888.9 (bench ``test=workload``)
     - 28
   * - uplink latency
     - at most 9 cycles
     - 8 cycles, held by an assertion in ``fhg_top`` in every bench run
     - 28
   * - cells
     - partition 15,000 and top 13,000 planned, corrected to the first synthesis (4,298 and 13,243)
     - partition 4,436 at synthesis of the patched RTL (4,432 in sign-off's row), 456 added and 114 removed by the layout ECO; top 13,259
     - 01, 28
   * - utilization
     - partition 53%, top 52%
     - partition 54.20%, top 54.80% routed (own check allows 3 points)
     - 28, own check
   * - outline
     - partition about 1.5:1 wide, top about 2:1 tall
     - 1.47:1 and 2.00:1, dies 997,945 and 9,030,516 um2, unchanged by the ECO
     - 20, 28
   * - static IR drop, full load
     - 0.4% partition, 1.2% top at the measured power
     - partition 0.118% (VSS) at 20.5 mW, top 0.648% VDD and 0.770% VSS at 129.1 mW
     - 28
   * - static IR drop, shift
     - the same shares at 1.25 times shift power
     - partition 0.080% (VDD), top 0.271% (VSS) at 1.25 times the 30.5 mW shift power
     - 28, own check
   * - supply taps
     - three a rail north and three south
     - six a rail on slotted TopMetal2 bars, held by the CI check
     - 20
   * - hold buffers
     - under 10% of cell area
     - partition 2.22%, top 3.96%
     - 28, own check
   * - shift stagger
     - at least 6 ns between groups, both corners
     - 6.612 ns slow, 7.349 ns fast, every term within its share
     - 28, own check
   * - scan shift
     - every chain flushed
     - 20 chains, 283 flops on each partition's chain that holds the deframer
     - 28, own check
   * - reset
     - no control output unknown after reset
     - pass on the final netlists
     - 28, own check
   * - DRC and LVS
     - clean
     - clean at both levels
     - 28
   * - frozen layout
     - ports, pins, pin order and outline kept, and the top's layout kept
     - partition 0 changes of each, top 22 of 22 items with 0 changes
     - 28
   * - antennas across the partitions' edges
     - no violation of the kit's rule
     - clean at both levels with the stricter deck
     - 28, own check
   * - electromigration, taps and grid
     - under the process specification's DC limits at 1.25 times full-load and shift power
     - 0.79 of the 105 C limit (a top VSS Metal1 rail), 0.11 on taps, bars, straps and via arrays
     - 28, own check
   * - testbench on RTL
     - every run passes
     - 12 of 12 runs at both levels
     - ``--only``, 28
   * - gate-level runs on the final netlists
     - every run passes
     - partition 24 of 24 on the ECO netlist, top every run
     - 28
   * - coverage
     - 90% of lines and branches
     - partition 97.2% and 95.5%, top 99.0% and 97.4%
     - ``--only``, 28
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30 at both levels, 18 of 20 in control in the partition and 19 of 20 at the top
     - ``--only``, 28

Runs before the release
^^^^^^^^^^^^^^^^^^^^^^^

Run 23 developed the partition ECO on run 21's build. The partition passed every
sign-off check but setup, which missed by 0.160 ns on the reset term's paths to
``ul_wr_frame``, and its record. Flat timing missed by 0.042 ns on the same cone, and
every other own check passed on the ECO's databases. The top passed timing with the
new views (+0.169 ns and +0.015 ns), and ``frozen`` stood in the pending list as a
``tool:`` row, because sign-off refuses a start database that is the final layout
itself. The top's database now names its release in a block property, and the row is
withdrawn.

Runs 24 to 26 traced the setup miss to the SRAM stack, which no signal layer crosses
upright. The reset term's net to the deframer spans 418 um and was routed 1,121 um
round the stack. A straightening of the patch's critical cells read -0.194 ns in a
clean build of 1bc083b (run 24) and was withdrawn. The joining gates placed beside
the gates they feed (5499792) read +0.106 ns in a trial on run 21's build (run 25).
The record of runs 24 to 26 gives each trial.

Run 27, the first ``make signoff`` of release 1.1 from an empty build (commit
5499792), gave ``SIGNOFF PASS fhg_link_sync: 29 passed`` (31 with ``--release``) and
``SIGNOFF PASS fhg_top_sync: 31 passed`` with ``--record``. The top's ``--release``
run had started before the make wrote its rows and failed only its record check on
``die_aspect``, and it was not run again. Two own checks failed. The stricter antenna
deck read ``eco_sync_net_268`` at 200.5 against the limit of 200, where OpenROAD's
``check_antennas`` in the diode stage read 199.93, and flat timing stopped in all 16
sessions on two patch buffers in each partition, which the move of the joining gates
had left without loads and so without parasitics. Commits ad65c6b and b1c9f64 give a
diode to every gate of a rerouted net within a tenth of its limit, read the whole
partition's antenna report in each round, and leave out patch cells that drive
nothing, and run 28 passes both checks (ECO notes, Release 1.1, hyperframe sync with hysteresis, section Antenna
margin and unloaded patch buffers). The hand-off of run 27 was stopped unfinished.

Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off of release 1.0 and changes no function. It is
run 22: one ``make -j3 signoff`` and ``make -j2 handoff`` from an empty build on a
clean checkout of commit fdefa35, and the ``--release`` runs of
``signoff/fhg_link.toml``, ``signoff/fhg_top.toml`` and
``signoff/fhg_top_antenna.toml`` on that build, each ``SIGNOFF PASS``. The make took
3 h 16 min and gave ``SIGNOFF PASS fhg_link: 30 passed`` and ``SIGNOFF PASS
fhg_top_antenna: 32 passed``, its flat timing and electromigration checks passed, and
the hand-off read back clean (``handoff: 53 views read back, 53 files name no path
outside the hand-off folder, 33 SDC timings equal their sources, 0 failed``). The
antenna check of that ``make signoff`` failed on its own script, which handed KLayout a
relative report path; commit 8748de8 makes the path absolute, and the check then
passed on the same build at both levels. Its figures are those of run 21. The
layout is release 1.0's with six antenna diodes added on the top, and the
partition and its deframer are release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - hand-off SDC
     - Plain SDC from the final databases, one file for each mode and corner,
       capture for the flat netlist. Each times the final database as its source
       does, with the same worst setup, worst hold and unconstrained endpoints
       (runs 21 and 22). The read-back sessions source nothing outside the hand-off
       folder, and the read-back fails a file that names a path outside it; it
       failed every copied SDC of release 1.0.
   * - antennas at the partitions' edges
     - The project's check (``make check-antenna``) with the kit's deck made
       stricter, run on both GDS, finds the partition clean and five nets of
       release 1.0's top over the rule (200.0 to 217.0). The release 1.0.1 ECO
       (``eco/antenna_1_0_1``) on the routed top adds a diode beside each of
       their six gates and routes those nets again; the deck then reports
       nothing. The ECO's configuration (``signoff/fhg_top_antenna.toml``)
       keeps release 1.0's ports, logic, placement, pins, pin order and
       outline. ``signoff run signoff/fhg_top_antenna.toml --release`` on run
       22's build: ``SIGNOFF PASS fhg_top_antenna: 32 passed``, no start cell
       added, removed, resized or moved, 6 nets routed again. The pending row
       ``antenna_partition_edges`` says why sign-off cannot judge this.
   * - electromigration
     - ``make check-em``: 0.76 of the process specification's limit at the worst,
       on a top ``VSS`` Metal1 rail, 0.11 at most on taps, bars, straps and via
       arrays (runs 21 and 22). The specification rates its limits at 105 C only
       (pending row ``em_125C``).
   * - integration manual
     - The tables of pins, clock arrivals, port budgets, taps, power, IR drop,
       stagger and scan come from a build by ``make doc-tables``, and are from run
       22's build.

A finding stands without a failing check. With the hand-off views (the flow's SPEF,
whose slow corner is its extraction with capacitance times 1.12, and the kit's
Liberty revision 0.1.4) the partition reads -0.052 ns of setup at the slow corner,
where its sign-off, with its own extraction and the flow platform's Liberty revision
0.1.3, reads +0.020 ns. The difference between flat timing and the top's sign-off in
hold is that of release 1.0 (Open items below). The records of runs 21 and 22 give
the checks' lines.

Release 1.0
-----------

Release 1.0 hands over the block as built by run 20: one ``make -j3 signoff`` from
an empty ``build/`` on a clean clone of commit 43ca6a0, whose flow, constraints and
RTL are those of commit 83fc5e3. That run gave ``SIGNOFF PASS`` at both levels and
passed every one of the project's own checks, flat timing across the hierarchy
included. The make took 1 h 47 min on 15 cores, without the antenna and
electromigration checks of release 1.0.1. The ``--release`` runs of both levels were
made on run 20's build at commit e610a32, which adds the record and documents of run
20. Chip integration should read the integration manual before using the views.

The RTL of release 1.0 is frozen at the RTL of commit 6831f29, merged in 0c04152,
with the two later changes that the records of runs 11 and 18 give.

An earlier issue of these notes named run 19 as release 1.0. Run 19 was built by
``make`` in steps on one build (runs 18 and 19), and its flat timing check failed
by 13 ps and 4 ps of hold. Run 20 rebuilt everything from an empty build with the
same flow and gave the same netlists and DEF at both levels (compared byte for
byte); the flat check's failure was the check's own fault (the partitions' port
nets without wire), which the record of run 20 gives with the tools' lines.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - level
     - sign-off of release 1.0
   * - ``fhg_link``
     - ``SIGNOFF PASS fhg_link: 30 passed`` in run 20's ``make signoff``, and the
       same with ``--release`` at e610a32
   * - ``fhg_top``
     - ``SIGNOFF PASS fhg_top: 31 passed`` in run 20's ``make signoff`` (its record
       check passed against the row of run 19, 19 of 19 figures within 2%), and
       ``SIGNOFF PASS fhg_top: 31 passed`` with ``--release`` at e610a32

Figures
^^^^^^^

The figures are run 20's unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fhg_link``
     - ``fhg_top``
   * - setup slack, slow corner, every mode
     - +0.020 ns
     - +0.169 ns
   * - hold slack, every mode and corner
     - +0.030 ns
     - +0.020 ns (shift, fast)
   * - power on the full-load workload
     - 19.72 mW
     - 125.2 mW, partitions included
   * - static IR drop at that power
     - 0.094% ``VDD``, 0.118% ``VSS``
     - 0.63% ``VDD``, 0.75% ``VSS``
   * - static IR drop at 1.25 times the shift power
     - 0.083% ``VDD``, 0.025% ``VSS``
     - 0.181% ``VDD``, 0.269% ``VSS``
   * - shift stagger, smallest gap
     -
     - 6.648 ns slow, 7.361 ns fast
   * - flat timing, every mode
     - both levels flat: setup +0.026 ns (slow), hold +0.006 ns (fast) on the
       top's own paths, +0.037 ns at ``m_axis_ul_tready`` and +0.052 ns inside
       the partitions
     -
   * - utilization, routed
     - 53.68%
     - 54.80%
   * - hold buffers
     - 2.30%
     - 3.96%
   * - gate-level runs, ``mbist`` included
     - 22 of 22
     - 22 of 22
   * - cells at synthesis
     - 4,298 in the first synthesis (run 01), 4,283 in run 18
     - 13,243 in the first synthesis (run 01), 13,259 in run 18
   * - outline and die
     - 1.47:1, 997,945 um2
     - 2.00:1, 9,030,516 um2
   * - supply taps
     -
     - six a rail on slotted TopMetal2 bars
   * - scan shift and four-state reset
     - both levels: 20 chains flushed and no control output unknown after reset,
       on the final netlists
     -
   * - DRC and LVS
     - clean
     - clean
   * - uplink and downlink throughput, bench ``test=workload``
     - both levels: 888.9 samples per 1000 cycles
     -
   * - uplink latency
     -
     - 8 cycles, held by an assertion in ``fhg_top``
   * - testbench on RTL
     - both levels pass, 15 of 15 and 14 of 14 items with ``signoff --only
       bench`` at f6b295e on run 20's build
     -
   * - coverage, lines and branches
     - 97.0% and 95.2%
     - 98.96% and 97.37%
   * - mutants, all and in control
     - 93.3% and 75.0%, 90.0% in control with the bench of e45e899
     - 93.3% and 80.0%, 90.0% in control with the bench of e45e899

Views
^^^^^

``make handoff`` on run 20's build wrote 27 views under ``build/handoff`` and read
each back once, with no failure (``handoff: 27 views read back, 0 failed``). For
each level it gives the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners, the netlist with and without physical-only cells, SPEF at each extraction
corner and the SDC of every mode. The partition's LEF and Liberty are the views that
the top was built and timed with.

Hyperframe sync
^^^^^^^^^^^^^^^

Release 1.0's deframer, kept by release 1.0.1, has no hysteresis. Out of sync, a clean
K28.5 starts the count at word 0 of basic frame 0, with no second hyperframe to confirm
it. In sync the same word is expected exactly every 8192 words, and the link loses sync
when:

- the expected K28.5 is missing or flagged by ``cpri_rx_err``,
- a K28.5 is seen anywhere else, or
- no basic frame completes within 72 core cycles (two basic-frame times).

Errors on the other control words do not drop sync. After a loss the deframer waits for
the next K28.5, a hyperframe (66.7 us) later, and starts again. ``ul_sync`` rises in the
cycle in which the first complete basic frame after sync is published in
``ul_wr_frame`` and falls in the cycle after sync is lost, and each loss gives one
``sts_sync_loss`` pulse. In synthesis the deframer has 307 cells and 97 flops, and the
partition 4,287 cells.

In a simulation of the partition RTL, one ``cpri_rx_err`` on the K28.5 word of a
hyperframe dropped sync before the last basic frame of the previous hyperframe was
published, with words arriving on 8 of 9 cycles in every one of the nine phases tried.
That link gave no samples for 257 basic frames (66.9 us) and published again from basic
frame 0 of the next hyperframe. A K28.5 at word 5 of basic frame 100 cost the rest of
that hyperframe (156 frames, 40.6 us). A false K28.5 while out of sync is taken as the
start of a hyperframe. In the same simulation, a K28.5 at word 7 of basic frame 200
after a loss started a misframed count, and the link published 55 misframed frames with
``ul_sync`` at 1 until the true K28.5 arrived in a wrong place and dropped sync again.
It published good frames only from the hyperframe after that, two hyperframes after the
first error. The alignment controller takes misframed frames like any others, so the
link can be summed with misframed samples, counted late or ignored until sync drops.

Open items
^^^^^^^^^^

The sign-off pending list is empty, and every own check passes on run 20. What is
not analysed is listed in the integration manual (section Not analysed). Findings
that stand without a failing check:

- Flat timing and the top's sign-off read different revisions of the kit's
  standard-cell Liberty (0.1.4 from the kit, 0.1.3 from the flow platform). On the
  worst flat hold path (``combined_frame[7]`` to the scan data pin of
  ``dl_pc_id[2]``, fast) that is +0.006 ns flat against +0.041 ns in sign-off, and
  the whole difference is the Liberty.
- A testbench weakness found by a probe, settled after the release: the round-trip
  delay check counted K28.5 words put on the line rather than received in sync, so
  a K28.5 that leaves before a core reset takes effect, and takes the deframer's
  sync falsely, would fail it. Release 1.0 does not send such a word at start-up
  (2,000 random starts passed), and the check was fixed after the release
  (f6b295e). The check of ``ALIGN_STATUS`` under traffic has the same assumption
  and is not changed. Checks for five surviving mutants were added after the
  release as well (e45e899), which raise the control mutants caught to 90% at both
  levels.
- The deframer drops sync on one missing, errored or misplaced K28.5 and takes it
  again only at the next one. This keeps a link out of the uplink sum for 257 basic
  frames (66.9 us) after a single line error on its hyperframe's K28.5 (section
  Hyperframe sync above). Release 1.0.1 keeps this deframer, and release 1.1
  replaces it.
