Lapwing-FHG specification
=========================

Lapwing-FHG is the uplink combiner and downlink broadcast block of a fronthaul hub
for an in-building distributed antenna system. It connects four remote radio units,
each on a 4.9152 Gbit/s CPRI link carrying four 20 MHz LTE antenna-carriers, to a
10G Ethernet MAC. The SerDes, the PCS and the MAC are outside the block. In the
uplink the samples of the four links are aligned by basic-frame number, summed with
saturation and sent as eCPRI IQ-data messages on a 64-bit AXI4-Stream. In the
downlink, eCPRI messages from the MAC are buffered and every sample is broadcast to
the four CPRI transmitters, which run in lockstep.

The block is built on IHP SG13G2 in two levels. The link partition ``fhg_link`` is
placed four times, as ``u_link0`` to ``u_link3``. It contains the receive deframer,
the delay measurement, the unpacker with its four skew buffers and the transmit
framer. The top level ``fhg_top`` contains the alignment controller, the combiner,
the eCPRI packetizer and depacketizer, the playout buffer, the transmit timing, the
AXI4-Lite slave and register file, and the BIST engine for its own SRAMs. The plan
counted 15,000 cells in each partition and 13,000 in the top, about 73,000 placed
instances in all, and 20 two-port 256x32 SRAM macros. The first synthesis, at
``AXC_PER_LINK`` = 4 and with every unit present, gave 4,298 cells in the
partition (79,720 um2, 1,062 flops) and 13,243 in the top (see Sizes). The planned
partition size is corrected to the measured one, and nothing is added to reach the
estimate. The ports, the registers and
the behaviour seen at them are given in the interface manual.

The number of antenna-carriers per link is ``AXC_PER_LINK`` in ``fhg_pkg``. It is
planned at 4, may be set from 2 to 4 after the first synthesis, and is never
overridden at an instance. Every figure below is for 4.

Data rates
----------

The PCS presents each link as 32-bit decoded words on the core clock. A basic frame
is 32 words, two of control and 30 of IQ data, and each of the four antenna-carriers
contributes 8 samples of 30 bits to it. The core clock is 9/8 of the word rate, so a
basic frame lasts exactly 36 core cycles and a word arrives on 8 of every 9 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - quantity
     - derivation
     - value
   * - CPRI word rate
     - 4.9152 Gbit/s x 8/10 / 32 bits
     - 122.88 Mword/s
   * - basic frame
     - 32 words / 122.88 Mword/s
     - 260.4 ns
   * - basic frame in core cycles
     - 32 words x 138.24 MHz / 122.88 MHz
     - 36 cycles
   * - samples per antenna-carrier and frame
     - 30.72 Msample/s x 260.4 ns
     - 8
   * - samples per link and frame
     - 8 x 4 antenna-carriers
     - 32 (960 bits)
   * - combined samples per 1000 cycles
     - 32 / 36 x 1000
     - 888.9
   * - eCPRI message
     - 22 header bytes + 4 bytes x 32 samples
     - 150 bytes
   * - stream beats per message
     - 150 / 8, rounded up
     - 19 in 36 cycles
   * - line rate per direction
     - (150 + 4 FCS + 8 preamble + 12 gap) x 8 bits / 260.4 ns
     - 5.35 Gbit/s

The combiner therefore delivers one sample on 32 of every 36 cycles, and the
framers take the broadcast samples at the same rate. The line rate counts the FCS,
preamble and minimum gap that the MAC adds, about 5.4 Gbit/s of the 10 Gbit/s link in
each direction. The stream itself is busy on 19 of every 36 cycles.

Clocks and resets
-----------------

Clocks
^^^^^^

==========================================  ==========  ====================================
clock                                       period      use
==========================================  ==========  ====================================
``core_clk``                                7.2338 ns   datapath, SRAMs, BIST, register file
``axil_aclk``                               14.4676 ns  AXI4-Lite slave only
``scan_clk_top``                            40 ns       top group, rising edge at 0 ns
``scan_clk_link0`` to ``scan_clk_link3``    40 ns       partition N, rising edge at 8(N+1) ns
==========================================  ==========  ====================================

``axil_aclk`` is ``core_clk`` divided by two outside the block, with rising edges
aligned at the ports. The two clocks are timed as one synchronous pair with an
inter-clock uncertainty for their source skew. Each access crosses from the slave to
the register file as a one-cycle request on ``core_clk`` answered by a one-cycle
acknowledge, on timed paths with no synchronizer. The five shift clocks are
asynchronous to both functional clocks and never run together with them.

Resets
^^^^^^

``core_rst_n`` and ``axil_aresetn`` are asynchronous at the pins. Each passes a
reset synchronizer (``fhg_reset_sync``) on its own clock, which synchronizes
assertion as well as release, so every register sees a synchronous reset on a timed
path. The synchronized reset follows the pin by two clock edges, both when it falls
and when it rises. Each partition takes the core reset through one more register,
which stands at the top beside the partition's ``rst_n`` pin, so the partitions enter
and leave reset one ``core_clk`` edge after the top's logic. Until run 17 of the run
records that register stood inside the partition, and the synchronized reset crossed
the top and the partition's input delay to it in one cycle (flat timing read
-0.158 ns of setup); at the top, the wire across the die lies on the register's own
full cycle. It must be held low for at least two cycles of its own
clock, and the clock must run during reset, because the reset acts only on clock
edges.

Assertion is synchronized because an asynchronous assertion can arrive at any point
of a cycle. At the boundary between the slave and the register file it can change a
register's write enable and data inside that register's setup window and corrupt a
live register. The core end of the handshake is therefore cleared synchronously, on
timed paths, by either reset.

A core reset alone clears the whole datapath, the pointers, the counters and the
register file. While it lasts, ``s_axis_dl_tready`` and ``m_axis_ul_tvalid`` are 0,
the CPRI transmitters are idle and received CPRI words are ignored. The skew buffers
and the playout SRAMs are not cleared. Their old contents are never used, because
every link must join afresh and the page table starts empty. The AXI4-Lite slave
keeps running. It sees the core reset through a two-flop synchronizer on
``axil_aclk``, answers accesses with SLVERR and forwards none until the core has
been out of reset for one full ``axil_aclk`` cycle, as given in the interface manual,
section Resets. After the core reset ends, the transmit timing restarts and each link
joins the alignment once it is in sync again.

An AXI4-Lite reset alone clears only the slave and the core end of the handshake,
and holds ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` at 0 from the fall of ``axil_aresetn``. The
core domain keeps running, and its registers keep their values. An access that was
in progress is neither completed twice nor repeated after the reset.

No port accepts a transfer while the logic behind it is in reset. The stream ports
take their ready and valid outputs from the synchronized core reset, so a stream
transfer can first complete in the cycle after that reset is released. The AXI4-Lite
ports hold their ready outputs low in an AXI4-Lite reset, and in a core reset no
access reaches the register file. In ``test_mode`` both synchronized resets are held
inactive, and the scan chains load every register.

Modes
-----

=========  =============  ===========  ============  ======================================
mode       ``test_mode``  ``scan_en``  ``mbist_en``  clocks
=========  =============  ===========  ============  ======================================
func       0              0            0             ``core_clk``, ``axil_aclk``
shift      1              1            0             the five shift clocks, staggered
capture    1              0            0             one shift clock, one pulse per capture
bist       0              0            1             ``core_clk``, ``axil_aclk``
=========  =============  ===========  ============  ======================================

``mbist_en`` is the register bit ``BIST_CTRL.mode`` gated with ``test_mode`` at the
top, so it is 0 in shift and capture. The constraints hold it by case analysis at
the gate's output, at 0 in func, shift and capture; in bist it is left live, which
also times the change. Entry and exit are sequenced in the logic.

Capture mode is the functional logic clocked by a shift clock with ``scan_en`` at 0.
Only one stagger group receives a clock pulse in each capture, and the other groups'
clocks stay low. Two groups clocked in the same capture would have edges at least
6 ns apart. A path from the top into ``u_link0`` that meets 7.2338 ns in function
would then be captured with its new value on a fast die and its old value on a slow
one. With one group per capture every source outside that group holds still, so the
response is the same on every die. The capture mode is timed at the slow and fast
corners, for setup and hold within each group at the 40 ns shift period and for the
paths that enter the group from groups that hold still. The SRAMs stay disabled and
the resets inactive, as in shift.

Uplink
------

Each partition writes every sample into the skew buffer of its antenna-carrier at an
address given by the received basic-frame number, so one address holds the same air
time on every link. The alignment controller registers the four write pointers and
decides in one cycle whether the next frame R can be read. It then issues 32 reads
at one common address sequence, the combiner sums the four links with saturation,
and the packetizer turns each frame into one eCPRI message. The rules for joining,
for the decision and for the early and late links are given in the interface manual,
section Alignment decision.

Hyperframe sync
^^^^^^^^^^^^^^^

The deframer finds the hyperframe by its K28.5 and counts the words from it, and the
count gives the basic-frame number that addresses the skew buffers. A wrong count
writes samples into the wrong slots, where they are summed with other air time, so a
link publishes frames only while it is in sync.

Sync has hysteresis. A new position is confirmed by a clean K28.5 at the same word one
hyperframe later, so a false K28.5 out of sync publishes nothing. Two bad expected
K28.5 in a row are ridden through and the third loses sync, so a single line error
costs no samples. A clean K28.5 where none is expected drops sync at once, because it
can be a word slip in the PCS, and frames counted from the old position would then be
misframed. It can also be a line error, so the old count runs on beside a confirm of
the new position, and a clean K28.5 at the old position returns the link to sync
there. A false K28.5 then costs only the rest of its hyperframe. A loss in the three
cycles after the last word of a basic frame withdraws that frame, so it is never
published. In synthesis the deframer has 463 cells and 114 flops.

The rules are given in the interface manual, section Receive side, and what they cost
the uplink in the integration manual, section Known limitations.

Read pipeline
^^^^^^^^^^^^^

The read pipeline has a fixed length and no stall point. Cycles are counted from the
cycle in which the read address leaves the register of ``fhg_align``.

=====  ===============================================  =========
cycle  stage                                            level
=====  ===============================================  =========
1      address register at the partition input          partition
2      SRAM read                                        partition
3      SRAM output register                             partition
4      antenna-carrier mux and output register          partition
5      receive register beside the combiner             top
6      four-way sum                                     top
7      shift and saturation to 16-bit I and Q           top
8      packetizer input                                 top
=====  ===============================================  =========

The requirement allows 9 cycles. The ninth is kept for the wire from the farthest
partition to the combiner. If the flat timing shows that this wire does not fit in
one cycle, one more register stage is added at the top on all four links, so the
latency stays fixed and equal for every link. The RTL holds the latency with an
assertion.

Release 2.1 adds the status bit ``ALIGN_STATUS.saturated``, which tells software that
the sum has clipped. The combiner flags a clip from its own sum registers at cycle 6,
when ``CTRL.comb_shift`` is 0 and bit 16 of the I or the Q sum differs from bit 15. The
register file holds the flag in one register, cleared by the core reset and by any
write to ``ALIGN_STATUS``, which wins over a clip in the same cycle. The bit is ORed in
at the D pin of bit 17 of the read data register, where the release's metal ECO joins
it, so the uplink latency and the other registers do not change.

Skew budget
^^^^^^^^^^^

Each skew buffer holds 32 basic frames, which is 8.33 us. Two of the 32 slots are
taken at the moment of a decision. One holds frame R, which the read burst takes 32
of the next 36 cycles to read. The other receives the frame that the most advanced
link is writing. A link can therefore be at most 30 frames ahead of R, and up to 30
basic frames (7.8 us) of skew between links is absorbed. A link 30 or more frames
ahead of R is left out of the sum and counted early, because its next write can reach
the slot being read before the burst has read it.

Lateness is measured between the links and not from the transmit timing. A late
limit counted from the transmit timing would include the whole round trip, so four
links on long fibre (a round trip of 9 us, or 34.6 frames, with no skew between them)
would all be counted late and never summed. Measured between links, a common delay of
any length costs nothing.

The pace is set by the second most advanced link that holds R and is not early. A
single link that runs far ahead therefore becomes early and is left out, while the
others are still summed. Had the most advanced link set the pace, a link 30 frames
ahead of the other three would force every decision before they held R, and the sum
would be empty in every frame. A link that stays in sync but falls behind the pace
link by ``ALIGN_CFG.late_limit`` frames (default and largest value 29) is left out and
counted late, so one stalled link cannot stop the uplink while at least two links
hold R. The interface manual, section Alignment decision, gives the case of fewer.

Downlink
--------

The depacketizer checks each message as it arrives and writes its samples into the
playout page given by its SEQ_ID modulo 32. A page table in flip-flops holds a valid
bit and the SEQ_ID of each of the 32 pages. The transmit timing plays one page per
basic frame, and the top sends the samples and the timing to the four framers
through pipelines of equal length, so the framers stay in lockstep. The checks, the
acceptance window and the page table rules are given in the interface manual,
section Playout and page table. Three points of that behaviour are settled here.

The frame number P has no reference until the first good message arrives, so it is
taken from that message (P becomes its SEQ_ID less one). P then holds until playout
starts, so that the first ``DL_CFG.prefill`` messages fall inside the window. A pause
or jump in the SEQ_ID sent by the MAC would otherwise leave every later message
outside the window, and the framers would send zeros until a core reset. At the start
of the ``DL_CFG.underflow_limit``-th consecutive underflow frame, playout stops, the page
table is cleared and P is acquired again from the next good message.

A message can still be arriving when its own frame starts playing. The window is
therefore checked at every beat, not only at the header. Such a message is abandoned
without setting its valid bit and is counted late, so its writes never meet the read
of the same page. Every page is freed at the end of its frame time, whether it was
played or not. A page left valid and unplayed would otherwise block its slot or be
played 32 frames too late.

Floorplan
---------

The plan sized both levels at about 20 um2 per standard cell, with 15,000 cells in
a partition and 13,000 in the top. The first synthesis replaced those estimates
(run 01), and the outline of both levels was fixed from it at RTL freeze.

One SRAM macro is 702.83 x 136.97 um (96,267 um2), with every signal pin on its
bottom edge on Metal2. The macro blocks Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - item
     - planned
     - first synthesis
     - fixed outline
   * - partition cells
     - 15,000 (0.300 mm2)
     - 4,298 (79,720 um2)
     -
   * - partition SRAMs
     - 4 x 96,267 um2
     - 0.385 mm2
     -
   * - partition core
     - 1,390 x 930 um at 53%
     -
     - 1,190.88 x 808.92 um, 51% after synthesis
   * - top cells
     - 13,000 (0.260 mm2)
     - 13,243 (288,654 um2)
     -
   * - top core
     - 2,370 x 4,730 um at 52%
     -
     - 2,107.20 x 4,214.70 um at 52%
   * - partition column
     - 3,810 um tall
     -
     - 4 x 808.92 um and three channels of about 30 um
   * - region east of the column
     - 955 um wide
     -
     - 881 um wide

The partition holds far fewer cells than planned. Its logic is a deframer, a
gearbox in each direction, the delay counters, the read-path registers and a BIST
engine, and its four SRAMs hold the buffering. Every unit is present in the first
synthesis, ``AXC_PER_LINK`` is already at its largest value, and no logic is added to
reach the estimate.

Partition
^^^^^^^^^

The four SRAMs form one column at the east edge of the partition, in two
facing pairs, with a 40 um routing lane between the column and the east pins. The
macros block Metal2 and Metal4 over their whole area, so nets between the two
channels and the pins need that lane to pass the column (measured in the first
routed partition, where 77 such nets left 2,073 global-route overflow without it). The lower macro of each pair is mirrored (MX) and the upper one is not
(R0), so the pins of a pair face each other across one channel that holds its wrapper
logic and output registers. The macros take 548 um of the 930 um height, which
leaves about 380 um for the two channels, the gap between the pairs and the downlink
route around the north end of the column. The CPRI logic, deframer, unpacker and
framer fill the west half of the partition next to the CPRI pins on the west edge.
Read data leaves through the channels to the east pins. The downlink samples enter
at the north end of the east edge and pass north of the SRAM column to the framer.

The core was sized from the synthesized cells, their scan twins and the four SRAMs
at 51%, 1.5 times as wide as tall, and is fixed at 1,190.88 x 808.92 um, because the
top's floorplan counts it. The clock tree, the SRAM clock buffers and repair after
placement add about 2.4 points (run 10 went from 53.84% after global placement to
56.21% routed), so the routed partition lands near the 53% of the targets (53.74%
in run 12). The SRAM column and the downlink strip north of it set the height, and
the width follows from the area.

The east edge carries 208 pins (uplink, downlink, configuration, status, BIST, test,
clock and reset) and the west edge 75 CPRI pins. The east pins stand opposite the
channels and the north end, where the macros leave the edge free. The partition
routes Metal1 to Metal5.

Top
^^^

The partitions stand in one column against the west edge with ``u_link0`` at the
south, separated by 30 um channels that hold no cells. The 920 um of west edge left
by the column is shared between its two ends. A 25 um strip along the west edge
holds the CPRI port buffers, and the CPRI ports of link N (75 pins) stand beside
``u_linkN``. The region east of the column holds the register file at the north,
beside the AXI4-Lite ports. At mid-height it holds the alignment controller, the
combiner, the packetizer, the depacketizer and the playout SRAM column with its BIST
engine. The AXI4-Stream ports stand on the east edge just north of the SRAM column,
beside the packetizer and the depacketizer, so that no stream bit crosses the column. The test logic and the
shift clock delay matching sit at the south beside the test ports. Each partition's
clock mux sits beside that partition's ``clk`` pin. The top routes to TopMetal1 and
uses TopMetal2 for power only.

Spare cells
^^^^^^^^^^^

Both levels hold spare clusters for a functional fix by metal change. A cluster holds
eleven cells (two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, and
one each of ``sg13g2_mux2_2``, ``sg13g2_a21oi_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
and ``sg13g2_sdfrbp_2``) and four ties. The 23 inputs other than the flop's reset are
tied low on three ``sg13g2_tielo``, at most eight each (the fan-out limit), and the
reset is on one ``sg13g2_tiehi``. Outputs are open, and the flop's clock pin is tied
low, so the flop is off the scan chains and off the clock tree. A cluster covers
223.2 um2. Every spare instance and tie is named ``spare_``.

The clusters are written into the synthesized netlist, which ``equiv`` and ``rtl``
read, and stand fixed before global placement at places that a placement estimate
gives the logic. The tie and buffer repair, the scan stitcher and CI's constraint
check leave them out and list them. The channels between stacked SRAMs carry the
SRAM pin routes and take no cluster, because clusters there broke the partition's
setup by 1.7 ns and its SRAM address slew (run 31).

=========  ========  ================  ================  =============
level      clusters  planned reach     reach held        spare area
=========  ========  ================  ================  =============
fhg_link   12        300 um            420 um            2,678 um2
fhg_top    30        300 um            450 um            6,696 um2
=========  ========  ================  ================  =============

Neither level keeps the planned reach of 300 um (Manhattan) from every standard cell
to a cluster. In the partition the cells in the middle of an SRAM channel lie about
355 um from any place outside the SRAM stack. At the top, 300 um needed more than 35
clusters (7,812 um2), more than the share of the 17,800 um2 that the top's utilization
bound leaves for spares, next to the clock tree, repair and antenna diodes. The spare
check (``make check-spares``) lists every cluster and holds each level to its reach,
with the CPRI strip's port buffers left out.

Release 2.1 uses 16 cells of two top clusters for ``ALIGN_STATUS.saturated``. The set
term takes eight cells of ``spare_0`` beside the combiner, and the flop, its clear and
reset and the read join take eight of ``spare_11``. Three cells are left in each of
the two, 28 top clusters and all 12 of the partition are untouched. The flop is
clocked from a register-tree leaf and sits on scan chain 3, whose length is 1,092
flops. The cells and nets are listed in ``eco/sat_2_1/table.txt``, and the spare check
holds every other spare pin to its tie.

Power
-----

The supply enters through six taps per rail from the chip's TopMetal2 ring, three
on the north edge and three on the south edge. Each tap is 20 x 4 um at the die
edge.

===========  ========================  ========================
rail         south taps (x)            north taps (x)
===========  ========================  ========================
``VDD``      1300, 1650 and 2000 um    740, 1490 and 1990 um
``VSS``      1340, 1690 and 2040 um    700, 1450 and 1950 um
===========  ========================  ========================

Along each edge every rail has a TopMetal2 bar 50 um wide over the full width of the
die, drawn as two strips of 22.5 um with a 5 um slit, since TopMetal2 wider than 30 um
needs slits (Slt.c.TM2). The outer bar lies on the die edge (``VDD`` in the south, ``VSS`` in the north)
and the inner bar 5 um inside it. A tap of the outer rail lands on its bar, and a tap
of the inner rail reaches its bar through a 20 um feed in a 30 um gap of the outer
bar. TopMetal1 straps 10 um wide every 50 um per rail run from bar to bar over the
region east of the partition column and over the region north of it. The CPRI
buffer strip holds one ``VDD`` strap of 8 um over the full height and one ``VSS``
strap of 10 um, drawn beside each partition and made whole over the column in
release 1.2. TopMetal2 straps 8 um wide every 60 um per rail
cross the whole width. They join the top's TopMetal1 straps and the partitions'
TopMetal1 supply pins (2.2 um wide, every 50.4 um), and each partition carries its
own grid from those pins down to its standard-cell rails. The cell rails reach the
TopMetal1 straps through via stacks of at most eight cuts per via layer, which leaves
Metal2 to Metal5 tracks free.

Every SRAM, at both levels, gets Metal5 straps that cross both of its supply bands.
The ``VDD!`` stubs occupy the pin-side band (0 to 47 um from the pin edge) and the
``VDDARRAY!`` stripes the array band (53 to 137 um). Straps over the pin side alone
would leave ``VDDARRAY!`` open. ``VDDARRAY!`` is joined to ``VDD``, and the straps
follow the mirrored bands of MX macros.

The static IR drop must stay under 2% per rail at 1.25 times the full-load power and
at 1.25 times the shift power. The drop scales with the power, so the limit is 1.6%
at the measured power. The drops of the two levels add, so the 1.6% is shared.

=========  =============  ===================================================
level      IR drop limit  reason
=========  =============  ===================================================
top        1.2%           current travels up to 2.4 mm from the taps
partition  0.4%           from its TopMetal1 pins across 1,211 x 824 um
total      1.6%           2% at 1.25 times the measured power
=========  =============  ===================================================

The split holds at full load (all links at full-scale IQ in both directions) and in
shift, where every flop toggles and the load can exceed the functional one. The top's
share was 1.0% and the partition's 0.6% until run 14. A resistor model of the
vertical path then put the top above 1.0% for any strap width that the east region
can hold, while the partition measured 0.122% (run 12), so the shares moved to 1.2%
and 0.4% with the same total (design review, case R12).


Sizing from the current
^^^^^^^^^^^^^^^^^^^^^^^

At full load the design draws 123.1 mW, the top's 44.6 mW and 19.68 mW in each
partition, so each rail carries 102.6 mA. Most taps stand over the east region, so
this current rises from both edges in the east region's TopMetal1 straps. The
partitions' 65.6 mA and the strip's 0.8 mA then turn west on TopMetal2 across the
column. The top's share is divided along that path.

==========================================  ======  =======
segment                                     share   drop
==========================================  ======  =======
TopMetal1 from the bars to mid-height       0.8%    9.6 mV
TopMetal2 across the partition column       0.15%   1.8 mV
taps, bars, vias, cell rails and margin     0.25%   3.0 mV
top                                         1.2%    14.4 mV
==========================================  ======  =======

With the load spread evenly over the height H and fed from both ends, straps of
total width W per rail drop I Rs H / (8 W) at mid-height, with Rs = 0.021 ohm per
square for TopMetal1 and H = 4245 um. Run 14 measured 26.4 mV on this path for
``VDD`` with 60 um of straps, 39% above the 19.1 mV of the formula, and 23.8 mV for
``VSS`` with 56 um, 17% above its 20.4 mV. That excess is the spreading from three
tap straps into all the others, which starts only at the first TopMetal2 strap, 92 um
(``VDD``) and 52 um (``VSS``) from the south edge. Up to that strap each tap strap
carries its tap's whole current, and the ``VDD`` strap drops 8.2 mV there. The straps
are sized with the larger margin. With W = 170 um the formula gives 6.7 mV and
9.4 mV with the 39% margin, inside the 9.6 mV share. The east region holds 18
``VDD`` straps (180 um) and 17 ``VSS`` straps (170 um). The bars feed every strap at
the edge, so the new grid should not need the margin.

The drop across the column falls with the TopMetal2 width per um of height, which is
6 um in 80 um in run 14 and 8 um in 60 um now, 1.8 times as much. A tap of the outer
rail spreads into its bar through Rs / pi ln(50 / 4) = 0.012 ohm (TopMetal2, 0.0145
ohm per square). A tap of the inner rail spreads into its feed and runs 53 um along
it, 0.046 ohm in all, or 0.8 mV at a tap's 17 mA. Each TopMetal1 and TopMetal2
crossing is joined by TopVia2 cuts of 0.9 um at a 1.96 um pitch, 2.2 ohm each.

===================================================  ===========  ====  ==========
crossing                                             overlap      cuts  resistance
===================================================  ===========  ====  ==========
strap under a TopMetal2 strap or tap pad, run 14     4 x 6 um     6     0.37 ohm
partition pin under a TopMetal2 strap, run 14        2.2 x 6 um   3     0.73 ohm
strap under a TopMetal2 strap                        10 x 8 um    20    0.11 ohm
partition pin under a TopMetal2 strap                2.2 x 8 um   4     0.55 ohm
strap under a bar, four vias 10 um apart             10 x 50 um   80    0.028 ohm
===================================================  ===========  ====  ==========

A via stack from a cell rail to TopMetal1 is 10.5 ohm with eight cuts per via layer
(Via1 to Via4 at 20 ohm per cut, TopVia1 at 4 ohm). In run 14 it was 9.0 ohm, with
ten cuts and four TopVia1 cuts under a 4 um strap.

Drop of run 14
^^^^^^^^^^^^^^

Run 14's grid had TopMetal1 straps 4 um wide every 60 um per rail and TopMetal2
straps 6 um wide every 80 um per rail. Each tap was a TopMetal2 pad on the end of a
TopMetal1 strap, joined to it by one six-cut TopVia2. The worst drop at 123.1 mW,
2.890% on ``VDD`` and 2.652% on ``VSS``, is in the CPRI buffer strip beside
``u_link2`` at mid-height. The table follows the path from the south tap nearest
the column (x = 1380 um, ``VSS`` 1410 um) through its via, up its strap to the
TopMetal2 strap nearest the worst row (y = 2095 um, ``VSS`` 2055 um), west across the
column to the strip's strap, and down the via stack and rail to the worst cell. The
node voltages along it were solved again from the analysis's own resistor network,
which gives its instance voltages to 0.5 uV.

================================  ==================  ==================  ==================  ==================
segment                           ``VDD`` run 14      ``VDD`` model       ``VSS`` run 14      ``VSS`` model
================================  ==================  ==================  ==================  ==================
tap via                           6.885 mV (0.574%)   6.941 mV (0.578%)   6.985 mV (0.582%)   6.974 mV (0.581%)
TopMetal2 from tap to strap       0                   0                   0                   0
TopMetal1 up the strap            26.432 mV (2.203%)  27.017 mV (2.251%)  23.836 mV (1.986%)  24.144 mV (2.012%)
TopMetal2 across the column       1.208 mV (0.101%)   1.077 mV (0.090%)   0.832 mV (0.069%)   0.695 mV (0.058%)
entry into the strip's strap      0.017 mV (0.001%)   0.017 mV (0.001%)   0.003 mV (0.000%)   -0.004 mV (0.000%)
via stack and rail to the cell    0.139 mV (0.012%)   0.146 mV (0.012%)   0.166 mV (0.014%)   0.157 mV (0.013%)
worst cell                        34.681 mV (2.890%)  35.199 mV (2.933%)  31.823 mV (2.652%)  31.965 mV (2.664%)
================================  ==================  ==================  ==================  ==================

The vertical path takes 76% of the ``VDD`` drop and the tap vias another 20%. Of the
1.208 mV across the column, 0.188 mV is the TopVia2 up from the tap strap, 0.433 mV
the TopMetal2 from that strap to the column's east edge and 0.587 mV the TopMetal2
over the column. The analysis ties all TopMetal1 pins of a partition to one node and
draws the partition's current there. That current enters mostly at the pins near the
column's east edge, where the grid is strongest, and the TopMetal2 over the west half
of a partition carries little. The strip beside ``u_link2`` therefore reads only
0.17 mV more than the partition's pins.

===========  ==================  ==================  ==================  ==================
partition    ``VDD`` run 14      ``VDD`` model       ``VSS`` run 14      ``VSS`` model
===========  ==================  ==================  ==================  ==================
``u_link0``  23.389 mV (1.949%)  23.475 mV (1.956%)  21.350 mV (1.779%)  21.457 mV (1.788%)
``u_link1``  30.687 mV (2.557%)  30.878 mV (2.573%)  28.956 mV (2.413%)  29.003 mV (2.417%)
``u_link2``  34.507 mV (2.876%)  35.016 mV (2.918%)  31.699 mV (2.642%)  31.859 mV (2.655%)
``u_link3``  31.247 mV (2.604%)  31.675 mV (2.640%)  29.136 mV (2.428%)  29.218 mV (2.435%)
===========  ==================  ==================  ==================  ==================

The model (``flow/ir_model.py``) builds the straps, the partitions' pins and the
TopVia2 at every crossing from the grid's rules. The cell rails join neighbouring
straps in parallel with TopMetal2, and over the SRAMs their own Metal5 straps do.
Every cell draws its power from the run's power table at its supply pin, through
its rail and the via stack under the straps on either side. Each partition is tied
to its pins as in the analysis. The model reads 1.5% above run 14 on ``VDD`` and
0.4% above it at the worst ``VSS`` cell. Its own worst ``VSS`` point is at
(1258, 2177 um), on the rows between the column and the first strap, where it reads
32.306 mV and run 14 31.775 mV. The model runs on a run's power table and voltage
file (``python3 flow/ir_model.py VDD --power instances.tsv --pins VDD.voltage.csv``),
and ``flow/ir_map.py`` draws the pictures from the voltage file.

.. figure:: images/fhg_top_ir_vdd_run14.png

   ``VDD`` drop of run 14, worst per 10 um bin, with the taps in red.

.. figure:: images/fhg_top_ir_vss_run14.png

   ``VSS`` drop of run 14.

Predicted drop of the new grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model predicts the new grid from run 14's loads, on the straps, bars, feeds and
taps that ``flow/pdn_top.tcl`` builds on run 14's floorplan. The path starts at the
tap over the east region nearest the column. The worst point of each rail moves to
the rows between the column's east edge and the first strap, which are fed from one
end.

================================  ==================  ==================  ======
segment                           ``VDD``             ``VSS``             share
================================  ==================  ==================  ======
tap, feed and bar via             0.887 mV (0.074%)   1.081 mV (0.090%)
TopMetal2 bar from tap to strap   0.071 mV (0.006%)   0.000 mV (0.000%)
TopMetal1 up the strap            5.581 mV (0.465%)   6.719 mV (0.560%)   0.8%
TopMetal2 across                  0.273 mV (0.023%)   0.086 mV (0.007%)   0.15%
entry into the local strap        0.003 mV (0.000%)   -0.029 mV (0.002%)
via stack and rail to the cell    0.699 mV (0.058%)   1.112 mV (0.093%)
worst cell                        7.514 mV (0.626%)   8.970 mV (0.747%)   1.2%
================================  ==================  ==================  ======

The ``VDD`` worst cell is at (1257, 1894 um) and the ``VSS`` worst at (1252, 1898 um).
The strip at mid-height reads 7.499 mV on ``VDD`` and 8.752 mV on ``VSS``, with
0.618 mV across the column on both. The partitions' pins read 3.9 to 8.6 mV.

A partition cannot draw all its current at its strongest pins, as the analysis
assumes. With each partition's current spread evenly over its pins instead, the
model reads 37.880 mV (3.157%) for run 14 and, for the new grid, 8.500 mV (0.708%) on
``VDD`` and 9.835 mV (0.820%) on ``VSS``, both in the strip beside ``u_link2``. Of
those, 6.2 and 7.2 mV are the vertical path and 1.2 and 1.4 mV the crossing, inside
their shares.

Electromigration
^^^^^^^^^^^^^^^^

The kit's process specification rates its DC current limits at 105 C and gives no
rule for another temperature. The block is signed off at 125 C, so each limit at
125 C is taken as the kit's 105 C figure times 0.50. That factor is Black's equation
with a current exponent of 2 and an activation energy of 0.9 eV, an engineering
estimate that is not the kit's, and the integration manual (section
Electromigration) gives the equation, its terms and the kit's rating conditions.
With an exponent of 1, which can hold beside a via stack, the factor is 0.25, and
every result is also given at that bound.

Every tap, bar, strap, rail, pin and via of both rails, at both levels, must carry
no more than its 125 C limit at 1.25 times the full-load power and at 1.25 times the
shift power. The currents come from the grid model of the IR analysis at typical
power and 1.20 V, and the factor of 1.25 also covers the fast corner's 1.32 V. Every
clock net and the signal nets of largest switched charge are judged as well: the
average current of one direction against the 125 C limit of every wire, via and
driver pin of the net, and the RMS current against the 105 C figure as a stand-in,
since the kit gives no RMS limit. The peak current is printed and not judged.

Release 1.1 read 0.79 of the 105 C figure on one ``VSS`` Metal1 rail beside the CPRI
strip's ``VSS`` strap at the top of the partition column, where the strip's strap
ended and met the north region's grid only through that rail. Release 1.2 makes the
strip's ``VSS`` strap whole over the column and joins its top to the north region's
first ``VSS`` TopMetal2 strap, with TopMetal1, TopMetal2 and one TopVia2 array only.

TopMetal1 for signals
^^^^^^^^^^^^^^^^^^^^^

The top routes signals on TopMetal1, which the partitions block. In run 14, 142 nets
used 31.8 mm of it, nearly all in the east region, and at most 41 of them crossed any
one height (y = 2265 um, beside the SRAM column). Its global route used 2.39% of the
TopMetal1 resources. Of the 265 TopMetal1 tracks across the east region, the 4 um
straps left 186 free and the 10 um straps leave 108. The global-route usage of
TopMetal1 is estimated at about 2.9%. The strip's straps leave one of its eight
tracks, and the one net of run 14 that used TopMetal1 there (68 um) lies under the
new ``VSS`` strap.

Clock plan
----------

Each partition has a single clock pin ``clk``, driven from a clock mux
(``fhg_clk_mux``) beside the pin. The mux selects ``core_clk``, or
``scan_clk_linkN`` when ``test_mode`` is 1. The top's ``core_clk`` and ``axil_aclk``
roots are muxed to ``scan_clk_top`` in the same way. Inside the partition the clock
on ``clk`` is named ``core_clk`` in func and bist and ``scan_clk`` in shift and
capture. In func the top's tree balances each partition's ``clk`` pin, with the
partition's insertion delay, against the top's own registers, so the boundary
registers of both levels see the clock within the port skew limit of sign-off.

The SRAM clock pins are not balanced with the registers. Each SRAM is clocked from
one buffer beside its pins, fed from the root of its level's core clock tree, so it
is clocked ahead of the registers around it. The registers that drive its inputs
then meet its hold time without added delay, and its 5.3 ns read access gains the
insertion delay of the register tree.

No clock cell drives more load than its output pin can carry. The signal-net
electromigration check judges a clock net's RMS current, a rectangle pulse of its
switched charge (1.25 C V) lasting the driver's slew over 0.6, twice a period,
against the kit's 105 C DC figure for the narrowest Metal1 shape of the driver's pin
(0.36 mA for every clock cell, whose pins are 0.16 to 0.26 um wide). The current rises
about as the square root of the load on one driver, and a stronger driver reaches the
limit at a smaller load because its edge is faster. ``flow/clock_loads.py`` solves
each cell's largest load from the typical Liberty slew tables, taking 0.75 of the
Liberty slew for the routed wire's shielding, and caps it at the load that reaches the
150 ps clock slew limit:

=================  ============
cell               largest load
=================  ============
``sg13g2_buf_4``   137 fF
``sg13g2_buf_8``   128 fF
``sg13g2_buf_16``  95 fF
``sg13g2_buf_2``   69 fF
gates and muxes    33 to 68 fF
=================  ============

The trees are therefore built of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, the SRAM
feeders are ``sg13g2_buf_8``, and the partition's root buffer stands at its ``clk``
pin, which cuts the load that the top's ``link_clock`` net sees from 280 fF to
21.9 fF. After the tree builder, every clock net whose estimated load (its wire taken
three times across an SRAM and twice elsewhere, since routed clock wire ran a median
3.4 times the placement estimate) exceeds its driver's largest load is split, by a
``sg13g2_buf_8`` in the lane beside the SRAM stack for loads beyond an SRAM, or by a
clone of the driver, so that no sink gains a level (run 32). At the top, a net
with a single load at the end of a long wire, which a clone cannot halve, gets a
``sg13g2_buf_8`` half way along the wire, in rounds until every such net is within
its load. The partition's one such net is under the RMS stand-in once routed, and a
repeater there moved a port register past sign-off's skew limit (run 41).
The double-width,
double-cut wire rule is not used, because no routed clock net has a wire or via as
its worst element.

The five shift clocks are staggered copies of one 25 MHz shift clock, with rising
edges 8 ns apart. No two groups' active edges may fall within 6 ns, to spread the
shift current on the package supply pins. The rule is held at the flops. At both
corners, the latest sink of one group and the earliest sink of the next group must be
at least 6 ns apart, and the top group follows ``scan_clk_link3``. For a group and
the next one, the gap loses three terms from the nominal 8 ns: the late side of the
first tree (its latest sink after its mean), the early side of the second tree (its
mean after its earliest sink) and the difference of their means. The 2 ns between 8
and 6 ns is shared at the slow corner, where the trees are slowest, and the same
shares stand at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - term
     - share
     - run 19, slow (flat, stitched)
   * - late side of the top's tree
     - 0.85 ns
     - 0.819 ns
   * - early side of the top's tree
     - 0.85 ns
     - 0.824 ns
   * - late side of a partition's tree
     - 0.35 ns
     - 0.254 ns at most
   * - early side of a partition's tree
     - 0.85 ns
     - 0.770 ns at most
   * - the top's mean after ``u_link0``'s
     - 0.10 ns
     - -0.308 ns
   * - a partition's mean after the next group's
     - 0.60 ns
     - 0.359 ns at most
   * - margin
     - 0.20 ns
     -

Each pair of groups then loses at most 1.8 ns: from the top into ``u_link0``,
0.85 + 0.85 + 0.10; from a partition into the next group, 0.35 + 0.85 + 0.60 (or
0.35 + 0.85 + 0.60 into the top). The trees take their shares by their extent. The
partition is hardened once, so its tree is the same in all four instances; it
clocks its registers 1.37 to 2.20 ns after ``clk`` (slow, gated branches and the
registers at the SRAM outputs included) and spreads to its early side. The top's
tree spans the 2.1 x 4.2 mm core with 4,364 shift flops, and no tree of that extent
in this flow has come within the 0.35 ns a side that the plan first gave. The means
are set by the matched delay that the flow sizes, so they take what each pair's
trees leave. The plan's first split (0.35 ns to each side of a tree, 1.3 ns to the
means) and the split of 0.6 ns late, 1.0 ns early and 0.2 ns between means that
followed it were both exceeded by the top's tree (late side 0.819 ns, run 19). The
stagger check prints every term beside its share and counts the terms over their
shares; the rule it judges is the 6 ns gap.

The trees differ in length, because a partition's shift clock passes the top's wire
and the partition's tree while the top's passes the top tree alone. The shorter trees
get matched delay ahead of their clock mux, in the shift clock path only, so the
functional trees are not changed. The matched delay is built from the same buffers as
the trees so that it follows them from corner to corner.

The matched delay is sized twice. The clock-tree stage balances the groups' means on
the placement estimate, with each partition counted by the register latency of its
timing view. After routing, the gaps differ from that estimate: in run 18 the top's
tree spread to 1.64 ns against 1.0 ns on the estimate. The routed ECO stage therefore
adds one delay cell ahead of each partition's clock mux, on the shift input, while the
gap into ``u_link0`` is under 6.7 ns in the flow's view and the gap from ``u_link3``
back to the top stays over 6.25 ns.

The 6.7 ns target holds 0.7 ns over the rule because the flat check of run 18 read
the gap into ``u_link0`` 0.42 ns under the flow's figure (5.884 against 6.307 ns).
Most of that difference was the flat check's own: it read the partitions'
parasitics before the top's, and OpenSTA then left every net across a partition's
edge without wire on either side (631 of 1,132 such nets), the partitions' ``clk``
nets among them, so the partitions' clocks came early. With the top's parasitics
read first the nets are stitched, and the check now fails if any net across the
edge carries no wire. On run 19's routed database the flow's view reads 6.824 ns
for the gap into ``u_link0`` after its stagger step and the stitched flat check
6.740 ns (slow), 0.08 ns apart; the least gap is 6.648 ns (slow) and 7.361 ns
(fast). The flow's figure at the routed stage can therefore be trusted to about
0.1 ns, and the 6.7 ns target keeps more margin than it needs; it was left as it
is for the release run.

The stagger is made by the chip's test clock controller and not inside the block.
Cell delay changes by 2.2 times between the slow and fast corners. A delay step that
keeps 6 ns at the fast corner is 13.2 ns at the slow corner, and five such steps
(66 ns) do not fit the 40 ns shift cycle.

Scan
----

Every flop is a scan flop. Each stagger group has four chains and its own scan ports,
so no chain crosses a group. The four chains of a group are balanced to within one
flop.

===========  ====================  ==========================  ===========
group        shift clock           ``scan_in``, ``scan_out``   rising edge
===========  ====================  ==========================  ===========
top          ``scan_clk_top``      3:0                         0 ns
``u_link0``  ``scan_clk_link0``    7:4                         8 ns
``u_link1``  ``scan_clk_link1``    11:8                        16 ns
``u_link2``  ``scan_clk_link2``    15:12                       24 ns
``u_link3``  ``scan_clk_link3``    19:16                       32 ns
===========  ====================  ==========================  ===========

No chain ends on the first stage of a synchronizer, because the route to the scan
output would load the node that must settle from metastability. Clock gates are
``sg13g2_slgcp_1`` behind ``fhg_clk_gate``, with the test enable on ``scan_en``, so
every gated clock runs in shift. In ``test_mode`` the SRAMs are disabled inside their
wrapper, both resets are held inactive and the clock muxes select the shift clocks.
The paths between groups that remain in shift (the test ports and the functional
paths into SRAM pins) are timed and closed for hold at both corners.

Memory BIST
-----------

A March C- test covers all 20 SRAMs through their BIST ports, first through port A
and then through port B. Each partition's ``fhg_mbist`` tests its four skew buffers
in parallel, and the top's engine, placed beside the playout SRAM column, tests the
four playout SRAMs. One register bit starts all five engines. March C- makes 10
accesses per word, so one port takes 2,560 cycles and a run takes a little over 5,120
core cycles, about 37 us (estimate).

The SRAM datasheet forbids any access in the cycle before and the cycle after a
change of ``BIST_EN``, and the Liberty model has no arc to show it. Entry is
therefore sequenced. Setting ``BIST_CTRL.mode`` stops the alignment controller after
its current burst, holds ``s_axis_dl_tready`` low and makes the framers send zero IQ.
Once no SRAM access is in flight, every memory enable is held low for one cycle,
``BIST_EN`` rises and one idle cycle passes before the first March access. Exit runs
the same steps in reverse and restarts the datapath from its reset state. The
interface manual, section BIST mode, gives what is restarted and what is kept.

Entry does not wait for the uplink stream. The packetizer keeps the frames that it
holds, sends them as ``m_axis_ul_tready`` allows and is not restarted on exit while it
still holds one. A MAC that holds ``m_axis_ul_tready`` low would otherwise keep BIST
from ever starting. March read data never reaches a CPRI or AXI4-Stream output.

The slow-corner access time of the SRAM is about 5.3 ns (5.57 ns with the 5% derate)
of the 7.01 ns left after the setup uncertainty. That leaves too little for a wire
across the macro's 700 um edge and a 32-bit compare. Every engine therefore
registers the read data at the SRAM's pins and compares it one cycle later, and the
engines sit beside their SRAM columns.

Partition port budgets
----------------------

Every partition input and output other than ``rst_n`` and the test ports is sampled
or driven by a register at the partition boundary, and the top drives the partition inputs from registers. Each
path between the levels is therefore one register-to-register path with a top part
and a partition part. The top part is given to the partition's constraints as its
input or output delay, as a fraction of the clock period. The partition keeps the
rest less the 0.22 ns setup uncertainty. Budgets count from the mean clock arrival at
the boundary registers. The partition's ``rst_n`` comes from a register at the top
beside the pin and fans out inside the partition with no boundary register.

The top part is set by its wire. The alignment controller and the combiner sit at
mid-height of the east region, about 2.4 mm from the east pins of the farthest
partition. The register file sits at the north, about 4 mm from ``u_link0``. At about
0.45 ns per mm of buffered wire at the slow corner (estimate), with the
clock-to-output time and the clock skew between the levels, the top needs about
1.8 ns on the datapath ports and 2.6 ns on the register ports. The partition needs
about 0.8 ns between its pin and a boundary register placed beside the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 6 30 18 12

   * - partition ports
     - dir
     - far end at the top
     - top part
     - partition
   * - ``cpri_rx_*``
     - in
     - CPRI port, 2.9 ns outside the top
     - 50%, 3.62 ns
     - 3.40 ns
   * - ``cpri_tx_*``
     - out
     - CPRI port, 2.9 ns outside the top
     - 50%, 3.62 ns
     - 3.40 ns
   * - ``ul_rd_en``, ``ul_rd_addr``
     - in
     - address register of ``fhg_align``
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``ul_rd_data``
     - out
     - receive register beside the combiner
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``ul_sync``, ``ul_wr_frame``
     - out
     - pointer register of ``fhg_align``
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``dl_*``
     - in
     - last register of the broadcast pipeline
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``cfg_*``, ``mbist_start``, ``mbist_en`` (func)
     - in
     - register file
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``sts_*``, ``mbist_done``, ``mbist_fail``
     - out
     - register file
     - 60%, 4.34 ns
     - 2.67 ns
   * - ``rst_n``
     - in
     - core reset register beside the pin, at the top
     - 40%, 2.89 ns
     - 4.12 ns
   * - ``scan_in``, ``scan_en``
     - in
     - test ports, 16 ns outside the top
     - 50% of 40 ns, 20 ns
     - 19.78 ns
   * - ``scan_out``
     - out
     - test ports, 16 ns outside the top
     - 50% of 40 ns, 20 ns
     - 19.78 ns
   * - ``test_mode``
     - in
     - test port
     - none, constant in each mode
     - none

On the CPRI ports the top part holds the 2.9 ns outside the block and about 0.7 ns for
the port buffer in the west strip. The reset gets the larger partition part because
it fans out to every flop of the partition. On the scan ports the top part holds the
16 ns outside the block and up to 4 ns of wire from the south edge to ``u_link3``.
Hold at these ports is checked in the flat timing at both corners.

Test plan
---------

The self-checking testbench runs against the reference model. Its runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench run
     - what it shows
   * - ``test=workload``
     - four links at full-scale IQ in both directions with every sample checked, at
       least 888 samples per 1000 cycles each way, and the activity for power
   * - ``test=mbist``
     - March C- on all 20 SRAMs, started and read through AXI4-Lite, passing on the
       final netlist
   * - ``test=resets``
     - each reset alone in mid-traffic with an access outstanding, and an access in
       the first cycle after each reset ends, with no write repeated or invented.
       A core reset in the middle of a march ends BIST, and the transmitters then
       send every word from the first K28.5 on
   * - ``test=resync``
     - a link that loses and regains sync near the pointer wrap, and a link enabled
       in mid-traffic, with the sum predicted exactly. A flagged K28.5 is ridden
       through, and a false K28.5 two cycles after the last word of a frame must
       withdraw that frame
   * - ``test=stall``
     - one link whose words stop in mid-traffic, while the other three keep the full
       rate and the late count rises
   * - ``test=bist_entry``
     - BIST entered and left in mid-traffic, once with ``m_axis_ul_tready`` held low,
       with no access beside the ``BIST_EN`` change and no March data at an output
   * - ``test=playout``
     - lost, late, duplicate and early messages, one aimed at the page being played,
       one still arriving when its frame starts, and a SEQ_ID jump that ends in
       reacquisition
   * - ``test=skew_29_9``, ``test=skew_30_5``
     - skew of 29.9 frames, with every link summed, and of 30.5 frames, with the
       leading link left out as early
   * - ``test=round_trip``
     - a common round trip of 9 us with little skew, with every link summed
   * - ``test=registers``
     - reset values, read-back of every read-write field and counter clearing
   * - ``test=sync``
     - ten cases in one run, of which ``+case=NAME`` runs one alone. ``ride_one`` and
       ``ride_two`` ride through one and two bad K28.5, ``third`` loses sync on the
       third and returns two hyperframes later, ``false_search`` and ``false_sync``
       give false K28.5 out of sync and in sync, ``slip`` an early and a late K28.5,
       ``stall`` a gap of 72 cycles that keeps sync and one of 73 that loses it, and
       ``reset_confirm`` and ``bist_confirm`` a K28.5 that lands on the point of a
       confirm cut short by a core reset or a BIST exit and only starts a new
       confirm. ``withdrawn`` loses sync on every link within three cycles of the
       same frame's last word, so no link publishes that frame and the alignment
       controller goes idle without reading it

Sign-off covers the bench on RTL and netlists, coverage, mutants, equivalence,
clock-domain crossings, timing in every mode at both corners, the power grid and IR
drop, and DRC and LVS, at each level. The project's own scripts cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - target
   * - scan shift
     - a pattern shifted through each of the 20 chains on its own clock
   * - four-state reset simulation
     - no control output unknown after reset (Icarus), on the synthesized netlists of
       both levels in CI and on the final netlists at sign-off
   * - flat timing
     - every mode at both corners across both levels, including the partition port
       paths and capture mode
   * - stagger offsets
     - at least 6 ns from the latest sink of one group to the earliest of the next,
       on the routed clocks at both corners
   * - hold-buffer area
     - hold buffers under 10% of the cell area
   * - shift-mode IR
     - static IR drop with shift activity within the split above
   * - utilization and floorplan
     - utilization, keep-outs, pin sides, macro orientation, chains and routing
       layers of the placed design and the flow settings

Known limitations
-----------------

The deframer confirms each new position one hyperframe later and rides through two
bad expected K28.5 in a row, so one line error on a K28.5 costs no samples and a false
K28.5 out of sync publishes nothing. What remains costs uplink samples. Acquisition
takes about 67 us after the first K28.5 and up to 133.6 us after the words start. A
false K28.5 in sync drops sync at once and costs the rest of its hyperframe before the
link returns at its old position. A word slip costs one hyperframe to reacquire, and
the frames between the slip and the next K28.5 are published misframed. Three bad
expected K28.5 in a row lose sync and cost the frame before the third and the next
512, and a link that stalls returns a hyperframe after its next K28.5.

The integration manual, section Known limitations, gives the cases.
