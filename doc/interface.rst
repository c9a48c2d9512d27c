Lapwing-FHG interface
=====================

This manual gives what is seen at the ports and registers of ``fhg_top`` and of the
link partition ``fhg_link``. Every figure assumes ``AXC_PER_LINK`` = 4, the value set
in ``fhg_pkg``. Sizes that follow from it are given as formulas where they differ.

Conventions
-----------

All ports are synchronous to ``core_clk`` unless the tables say otherwise. Bit 0 is
the least significant bit. An "I/Q sample" on CPRI is 30 bits, ``{I[14:0], Q[14:0]}``,
two's complement. An eCPRI sample is 32 bits, 16-bit I followed by 16-bit Q, each sent
most significant byte first.

Top-level ports
---------------

Clocks and resets
^^^^^^^^^^^^^^^^^

=================  =====  ==========================================================
port               dir    description
=================  =====  ==========================================================
``core_clk``       in     138.24 MHz datapath clock
``core_rst_n``     in     asynchronous, active low, core domain reset
``axil_aclk``      in     69.12 MHz, ``core_clk`` divided by two, rising edges aligned
``axil_aresetn``   in     asynchronous, active low, AXI4-Lite slave reset
=================  =====  ==========================================================

CPRI, one set per link N = 0 to 3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==========================  =====  ====================================================
port                        dir    description
==========================  =====  ====================================================
``cpriN_rx_data[31:0]``     in     decoded receive word, byte 0 in bits 7:0
``cpriN_rx_k[3:0]``         in     bit b set: byte b is a K character
``cpriN_rx_err``            in     the PCS flags a decode or disparity error in the word
``cpriN_rx_valid``          in     word strobe, about 8 of 9 cycles, any pattern
``cpriN_tx_data[31:0]``     out    transmit word
``cpriN_tx_k[3:0]``         out    K flags of the transmit word
``cpriN_tx_valid``          out    transmit word strobe, exactly 8 of 9 cycles
==========================  =====  ====================================================

Uplink stream (AXI4-Stream master)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

===========================  =====  ==============================================
port                         dir    description
===========================  =====  ==============================================
``m_axis_ul_tdata[63:0]``    out    frame byte 8k+b in bits 8b+7:8b of beat k
``m_axis_ul_tkeep[7:0]``     out    all ones except on the last beat
``m_axis_ul_tlast``          out    last beat of a frame
``m_axis_ul_tvalid``         out
``m_axis_ul_tready``         in
===========================  =====  ==============================================

Downlink stream (AXI4-Stream slave)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

===========================  =====  ==============================================
port                         dir    description
===========================  =====  ==============================================
``s_axis_dl_tdata[63:0]``    in     byte order as for the uplink
``s_axis_dl_tkeep[7:0]``     in     contiguous from bit 0, on the last beat only
``s_axis_dl_tlast``          in
``s_axis_dl_tuser``          in     on the last beat: the MAC marks the frame bad
``s_axis_dl_tvalid``         in
``s_axis_dl_tready``         out
===========================  =====  ==============================================

AXI4-Lite slave, on ``axil_aclk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============================================  =====  ===========================
port                                           dir    description
=============================================  =====  ===========================
``s_axil_awaddr[11:0]``, ``s_axil_awvalid``    in     write address
``s_axil_awready``                             out
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``  in     write data and byte strobes
``s_axil_wvalid``                              in
``s_axil_wready``                              out
``s_axil_bresp[1:0]``, ``s_axil_bvalid``       out    write response
``s_axil_bready``                              in
``s_axil_araddr[11:0]``, ``s_axil_arvalid``    in     read address
``s_axil_arready``                             out
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``  out    read data and response
``s_axil_rvalid``                              out
``s_axil_rready``                              in
=============================================  =====  ===========================

Test
^^^^

==========================================  ======  =========================================
port                                        dir     description
==========================================  ======  =========================================
``test_mode``                               in      1 in scan; selects the shift clocks
``scan_en``                                 in      1 shifts the chains
``scan_in[19:0]``, ``scan_out[19:0]``       in/out  chains 3:0 on the top, 4N+7:4N+4 in link N
``scan_clk_top``                            in      top group shift clock, 25 MHz
``scan_clk_link0`` to ``scan_clk_link3``    in      partition group shift clocks, 25 MHz
==========================================  ======  =========================================

The scan outputs are 0 while ``test_mode`` is 0. In test mode they carry the chains,
which are stitched in the layout; before stitching they are tied to 0.

Partition ports (``fhg_link``)
------------------------------

The partition has one clock pin ``clk`` and a synchronous active-low reset ``rst_n``
that the top drives from its core reset synchronizer. Every input except the test ports is
sampled, and every output is driven, by a register at the partition boundary.

=============================  ======  ===========================================================
port                           dir     description
=============================  ======  ===========================================================
``clk``, ``rst_n``             in      clock and synchronous reset
``cpri_rx_*``, ``cpri_tx_*``   in/out  as ``cpriN_*`` of the top
``ul_sync``                    out     the link is in hyperframe sync and has completed a basic frame
``ul_wr_frame[7:0]``           out     index in the hyperframe of the last complete basic frame
``ul_rd_en``                   in      read strobe for the skew buffers
``ul_rd_addr[9:0]``            in      ``{axc[1:0], frame[4:0], sample[2:0]}``
``ul_rd_data[31:0]``           out     skew-buffer word, four clock edges after the address
``dl_word_valid``              in      transmit word strobe
``dl_word_index[4:0]``         in      word in the basic frame
``dl_bf_index[7:0]``           in      basic frame in the hyperframe (X)
``dl_hfn[7:0]``                in      hyperframe number, 0 to 149
``dl_bfn[11:0]``               in      radio frame number, 0 to 4095
``dl_sample_valid``            in      a downlink sample is loaded into the framer this cycle
``dl_sample[29:0]``            in      the sample, ``{I[14:0], Q[14:0]}``
``cfg_tx_enable``              in      0 holds the transmitter idle
``cfg_delay_clear``            in      one-cycle pulse, restarts the delay minimum and maximum
``sts_delay_last[15:0]``       out     round-trip delay in core cycles
``sts_delay_min[15:0]``        out
``sts_delay_max[15:0]``        out
``sts_rx_hfn[7:0]``            out     last received HFN
``sts_rx_bfn[11:0]``           out     last received BFN
``sts_rx_err``                 out     one-cycle pulse for each word received with ``cpri_rx_err``
``sts_sync_loss``              out     one-cycle pulse for each loss of sync
``mbist_en``                   in      memory BIST mode, sequenced entry and exit
``mbist_start``                in      one-cycle pulse, starts March C-
``mbist_done``                 out     the engine has finished since the last start
``mbist_fail[3:0]``            out     one bit per skew buffer, antenna-carrier order
``test_mode``, ``scan_en``     in
``scan_in[3:0]``               in
``scan_out[3:0]``              out
=============================  ======  ===========================================================

The partition holds no event counter. It reports events as pulses and the register
file counts them.

CPRI basic frame
----------------

A basic frame has 32 words. Words 0 and 1 are the control word, words 2 to 31 are the
IQ block. The control word of basic frame X of a hyperframe is given below; bytes not
listed are 0 and every K flag is 0 except the one shown.

=======  ============================================  =============
X        word 0                                        word 1
=======  ============================================  =============
0        byte 0 = K28.5 (0xBC) with ``k[0]`` = 1         0
1        byte 0 = HFN                                  0
2        byte 0 = BFN[7:0]                             0
3        byte 0 = BFN[11:8] in bits 3:0                0
other    0                                             0
=======  ============================================  =============

The IQ block is read as one 960-bit string. Word 2 bit 31 is its first bit and word 31
bit 0 its last. Sample n (0 to 31) takes bits 30n to 30n+29 of the string, I first,
each value most significant bit first. Sample n belongs to antenna-carrier n div 8 as
its sample n mod 8. IQ words 14 and 29 (frame words 16 and 31) each complete two
samples.

Receive side
^^^^^^^^^^^^

Only words with ``cpri_rx_valid`` = 1 count. A clean K28.5 is a word with K28.5 (0xBC)
in byte 0, ``k[0]`` = 1 and ``cpri_rx_err`` = 0. The deframer counts the words from the
K28.5 that it takes as word 0 of basic frame 0.

Each sample is written into skew buffer ``n div 8`` at address
``{X mod 32, n mod 8}`` with the word ``{1'b0, 1'b1, sample[29:0]}`` (bit 30 is the
valid bit). ``ul_wr_frame`` changes to X in the cycle after the last write of frame X,
including the delayed write of the second sample of IQ word 29. Words received out of
sync are not written.

Hyperframe sync
~~~~~~~~~~~~~~~

The deframer is in one of three states.

=========  =============================================  =========  ==========================================
state      entered                                        publishes  left
=========  =============================================  =========  ==========================================
search     at core reset and BIST exit, and at a loss     nothing    at a clean K28.5, to confirm
           by time-out or by a third bad K28.5
confirm    at a clean K28.5 in search, or at a            nothing    8192 words after that K28.5, to sync if
           misplaced K28.5 in sync                                   that word is a clean K28.5 and to search
                                                                     if not
sync       at the confirming K28.5, or at the old         every      at a loss of sync, as listed below
           position after a misplaced K28.5               basic
                                                          frame
=========  =============================================  =========  ==========================================

A clean K28.5 at any other word in confirm restarts the confirm from that word. The
confirming K28.5 is word 0 of basic frame 0. In sync the deframer expects a clean K28.5
every 8192 words and counts the words between.

- An expected K28.5 that is missing or flagged by ``cpri_rx_err`` is ridden through.
  The word count goes on and the basic frames are published as usual. The third such
  K28.5 in a row loses sync, and a clean expected K28.5 clears the count.
- When no basic frame completes within 72 core cycles (two basic-frame times), sync is
  lost at once.
- A clean K28.5 at any other word is misplaced and loses sync at once. The count of the
  old position goes on, and a confirm of the new position starts at that word. A clean
  K28.5 at the old expected position returns the link to sync there, and basic frame 0
  that it starts is published. Otherwise the new position is taken 8192 words after the
  misplaced K28.5, as in confirm. The old position is tried once, at its next expected
  K28.5, and a further clean K28.5 before then restarts only the confirm of the new
  position.

Each loss of sync gives one ``sts_sync_loss`` pulse, and ``ul_sync`` falls in the cycle
of that pulse. A confirm that fails is not a loss. ``ul_sync`` rises in the cycle in
which the first complete basic frame after sync is published in ``ul_wr_frame``. While
``ul_sync`` is 1, ``ul_wr_frame`` advances by exactly one (mod 256) for each basic
frame. A loss in the three core cycles that follow the last word of a basic frame
withdraws that frame, so it is never published. These cycles carry the next two words,
or three when no idle cycle falls among them.

The round-trip delay is measured only on an expected K28.5 received in sync. The K28.5
that confirms a position and the one that returns the link to its old position are not
measured. ``LINK_STATUS`` takes the HFN at basic frame 1 and the whole BFN at basic
frame 3.

The first basic frame is published about 67 us after the first clean K28.5, at the end
of basic frame 0 of the next hyperframe. That K28.5 can come up to 8191 words after the
words start, so acquisition takes up to 133.6 us.

The basic frames that each event keeps a link from publishing are the following.

================================================  ==========================================
event                                             frames not published
================================================  ==========================================
first acquisition                                 from the words' start to one hyperframe
                                                  after the first clean K28.5 (256 after it)
one or two bad expected K28.5 in a row            none
third bad expected K28.5 in a row                 the last frame before it, and the next 512
false K28.5 at basic frame X in sync              X to 255, and X - 1 when the K28.5 falls in
                                                  the three cycles after its last word, and
                                                  sync returns at frame 0
word slip, early or late K28.5                    256 or 257, from that K28.5 to the same
                                                  position one hyperframe later
no basic frame in 72 cycles                       the rest of the hyperframe, and the next 256
================================================  ==========================================

Transmit side
^^^^^^^^^^^^^

The top's transmit timing runs from core reset. Word 0 of basic frame 0 is sampled at
``cpri_tx_data`` by the sixth rising ``core_clk`` edge after the release of
``core_rst_n``, and by the thirteenth after the ``axil_aclk`` edge that takes the
write clearing ``BIST_CTRL.mode``. Within a basic frame the timing counts
cycles c = 0 to 35. ``dl_word_valid`` is 1 when c mod 9 is not 8, and the word index is
c minus c div 9. The partition's framer turns each valid cycle into one transmit word, with
``cpri_tx_valid`` = 1, a fixed number of cycles later that is the same on every link.

The framer keeps a bit buffer of up to 62 bits. In each cycle with ``dl_sample_valid``
it appends the sample, and in each valid cycle with word index 2 to 31 it sends the
oldest 32 bits of the buffer. The top asserts ``dl_sample_valid`` for c in 0 to 7,
9 to 25 and 27 to 33, which is 32 cycles, and sends the frame's samples in order. With
this schedule the buffer always holds at least 32 bits when a word is sent and is empty
at the end of the frame.

While ``cfg_tx_enable`` is 0 or the partition is in reset, ``cpri_tx_valid``,
``cpri_tx_data`` and ``cpri_tx_k`` are 0. Otherwise the control words are sent as in the
table above, with the HFN and BFN of the transmit timing. A link enabled by
``LINK_CTRL.tx_enable`` sends from the next word of the frame in progress.

Delay measurement
^^^^^^^^^^^^^^^^^

The delay is the number of core cycles from the cycle in which word 0 of basic frame 0
leaves at ``cpri_tx_data`` to the cycle in which an expected K28.5 word is sampled at
``cpri_rx_data`` while in sync. The delay counts from the latest word 0 of basic frame 0
sent, so a round trip over one hyperframe (9,216 cycles) reads modulo 9,216.
``sts_delay_last`` holds the latest value, and ``sts_delay_min`` and ``sts_delay_max``
follow it. After ``LINK_CTRL.delay_clear``, ``DELAY_MIN`` and ``DELAY_MAX`` keep their
values until the next measurement loads both; a measurement before the write's response
may or may not be the first after the clear. Values saturate at 0xFFFF.

Uplink
------

Alignment decision
^^^^^^^^^^^^^^^^^^

The alignment controller reads every link's ``ul_sync`` and ``ul_wr_frame`` through a
register. For each link it keeps a joined flag and a join frame J:

- A link joins when its pointer changes while it is enabled (``CTRL.link_enable``) and
  in sync. J is the new pointer. A link that becomes enabled or regains sync therefore
  joins with the first basic frame that it completes after that.
- A link leaves when its enable or ``ul_sync`` falls.

R is the frame to be read next. The controller is idle while no link has joined. When
the first link joins, R becomes its J. When every link has left, the controller is idle
again and R is taken afresh at the next join. A join in the cycle in which the last link
leaves either keeps R or takes it afresh.

A joined link is eligible for R when (R - J) mod 256 < 128. At each decision J of
every eligible link moves to R + 1, so a link stays eligible until it leaves. A joined
link that is not yet eligible (its first frame lies ahead of R) takes no part in the
decision, and a decision with no eligible link gives an empty burst and a frame of
zero samples, so R moves on at the burst rate until it reaches J. Its distance is
d = (``ul_wr_frame`` - R) mod 256. It holds R when d < 128, and it is early when d is
30 to 127. Among the eligible links that hold R and are not early, the one with the
second largest d is the pace link. There is no pace link while fewer than two such
links hold R. Once no read burst is in progress, or in the last cycle of one, the
controller decides on R in the first cycle in which

- every eligible link that is not early holds R, or
- the pace link has d of at least ``ALIGN_CFG.late_limit``.

At the decision every eligible link that holds R and is not early is in the sum. An
early link is left out and counts once in its early counter. An eligible link that
does not hold R is left out and counts once in its late counter. The set of links in the
sum is captured at the decision and travels with the reads. R then advances by one.

Lateness is measured between the links, not from the transmit timing, so a common
round-trip delay of any length costs nothing. Because the second most advanced link
sets the pace, one link that runs far ahead becomes early and is left out, and cannot
make the others late. A link 30 or more frames ahead of R is left out because its next
write can reach the slot being read. A link less than ``late_limit`` frames behind the
pace link is always summed, and a single leading link may run up to 30 frames ahead of
all the others. Two leading links within ``late_limit`` frames of each other set the
pace between themselves, so of a leading group only a single link can become early.
While fewer than two links hold R, a link that joins k frames behind R holds every
decision until it holds R, for up to 127 frames; a link that then leads by 30 or more is
early.

Read burst and combiner
^^^^^^^^^^^^^^^^^^^^^^^

A decision starts a burst of 32 reads (8 times ``AXC_PER_LINK``) in consecutive
cycles. Read k reads antenna-carrier k div 8, sample k mod 8, at
``ul_rd_addr`` = ``{k div 8, R mod 32, k mod 8}``. ``ul_rd_en`` is 1 for the links in
the sum. Reads never stall.

For each read the combiner adds the I and the Q values of the links in the sum whose
word has bit 30 set, as 17-bit signed sums. It shifts each sum right by
``CTRL.comb_shift`` bits, arithmetically (value 3 acts as 2), and saturates it to
-32768 to 32767. The sample reaches the packetizer eight cycles after the read address
leaves the controller, which the RTL holds with an assertion.

Packetizer
^^^^^^^^^^

Each burst becomes one Ethernet frame of 22 + 32 times ``AXC_PER_LINK`` bytes (150
bytes, 19 beats, the last with ``tkeep`` = 0x3F). The MAC adds preamble and FCS.

=======  =======  ==========================================================
bytes    size     content
=======  =======  ==========================================================
0-5      6        ``UL_DST_MAC``, most significant byte first
6-11     6        ``UL_SRC_MAC``
12-13    2        0xAE 0xFE
14       1        0x10 (eCPRI revision 1, C = 0)
15       1        0x00 (message type 0, IQ data)
16-17    2        payload size, 4 + 4 x 32 = 132, most significant byte first
18-19    2        ``UL_PC_ID``, most significant byte first
20       1        SEQ_ID: R mod 256 of the burst
21       1        0x80 (E = 1, subsequence 0)
22-149   128      samples 0 to 31 in read order, I then Q, big-endian
=======  =======  ==========================================================

A frame FIFO holds two frames. A burst that finds no free frame slot is dropped whole
and counted in ``UL_DROP_COUNT``. Frames leave in order, and each sent frame counts in
``UL_FRAME_COUNT``. ``m_axis_ul_tvalid`` stays 1 from the first to the last beat of a
frame. At full load a frame is made every 36 cycles and sent in 19.

Downlink
--------

Depacketizer checks
^^^^^^^^^^^^^^^^^^^

A received frame is checked as it arrives. It fails the format when any of these
hold: its length is not 150 bytes, ``tuser`` is 1 on its last beat, the EtherType is
not 0xAEFE, byte 14 bits 7:4 are not 1, byte 15 is not 0, the payload size is not 132,
or the PC_ID (bytes 18-19, most significant first) is not ``DL_PC_ID``. A message that
fails the format counts only in ``DL_FORMAT_ERR``. Byte 21 and the MAC addresses are
not checked. Samples are written as they arrive and the page becomes valid only after
the last beat passes every check.

``s_axis_dl_tready`` may go low within a frame, and the depacketizer accepts at least
one frame every 36 cycles when the MAC sends them back to back. It is 0 in core reset
and in BIST mode.

Playout and page table
^^^^^^^^^^^^^^^^^^^^^^

The playout buffer has 32 pages of 32 samples. A page table holds a valid bit and an
8-bit SEQ_ID for each. Let s be a message's SEQ_ID byte 20 and P the frame being
played. Its distance is e = (s - P) mod 256.

- Acquire. After core reset, BIST exit or a reacquire, the table is empty and playout
  is stopped. The first message that passes the format checks is accepted, and P is set
  to s - 1.
- Accept. A message is accepted when e is 1 to 31 and page s mod 32 is not valid. It is
  dropped as late when e is 0 or 128 or more, as early when e is 32 to 127, and as a
  duplicate when its page is valid. The window is checked at the header and again at
  every later beat, so a message whose frame starts playing while it still arrives is
  abandoned without setting valid and counts as late. A message whose last beat is
  taken 9 or more core cycles before word 0 of its frame is at ``cpri_tx_data`` is
  played, and one taken 8 or fewer cycles before counts as late.
- Start. Playout starts at the first transmit basic frame that begins once at least
  ``DL_CFG.prefill`` pages are valid.
- Play. At each transmit basic frame P advances by one. The 32 samples of page
  P mod 32 are sent if its valid bit is set and its SEQ_ID equals P. Otherwise 32 zero
  samples are sent and ``DL_UNDERFLOW`` counts once. At the end of the frame the page's
  valid bit is cleared, whether it was played or not.
- Reacquire. At the start of the ``DL_CFG.underflow_limit``-th consecutive underflow
  frame, which counts in ``DL_UNDERFLOW``, playout stops and the table is cleared;
  ``DL_STATUS.P`` keeps its value until the next acquisition. A limit of 0 means never.
  The count is compared as reaching or passing the limit, so a lowered limit acts at the
  next underflow. A message still arriving at the stop may be acquired or dropped.

A downlink sample is stored as received, ``{I[15:0], Q[15:0]}``, and the framers send
``{I[15:1], Q[15:1]}``. Every link sends the same samples in the same cycle.

BIST mode
---------

Setting ``BIST_CTRL.mode`` enters BIST. The alignment controller finishes any read
burst and issues no more, ``s_axis_dl_tready`` goes low, and the framers send zero IQ.
When no SRAM access is left in flight every memory enable is held low for one cycle,
``BIST_EN`` rises on all 20 SRAMs, and one idle cycle passes. Entry does not wait for
the uplink stream: the packetizer keeps and sends the frames that it holds as
``m_axis_ul_tready`` allows. Writing 1 to ``BIST_CTRL.start`` then runs March C- on all
20 SRAMs, first through the A port and then through the B port, with data backgrounds
all zeros and all ones. That is 10 accesses for each of 256 words, on two ports and
with two backgrounds, so every engine sets its ``BIST_DONE`` bit no sooner than 10,240
cycles after the start. ``BIST_DONE`` and ``BIST_FAIL`` report the result.

Clearing ``BIST_CTRL.mode`` lowers ``BIST_EN`` after one idle cycle and restarts the
datapath from its reset state: the deframers and framers, the alignment controller, the
depacketizer and the page table. In BIST mode ``ALIGN_STATUS`` bits 16:0 are free.
After the exit they read 0, and so do ``DL_STATUS``, ``DELAY_LAST``, ``DELAY_MIN``,
``DELAY_MAX`` and the HFN and BFN of ``LINK_STATUS``, which come from the restarted
playout and partitions; the other
registers keep their contents. The packetizer is not restarted while it holds a frame.
March read data never reaches a CPRI or AXI4-Stream output. ``BIST_CTRL.start`` is
ignored outside BIST mode. A write of 0x2 to ``BIST_CTRL`` in BIST mode is a start that
also leaves BIST, so ``BIST_DONE`` and ``BIST_FAIL`` read 0 afterwards.

A core reset in BIST mode, in the march or not, clears ``BIST_CTRL`` and ends BIST
with the reset. Every block then starts as after any other core reset, and no exit
restart follows, so the transmit timing and the framers run without a break from the
release of ``core_rst_n``.

Resets
------

``core_rst_n`` and ``axil_aresetn`` are each synchronized, in assertion and release, by
two flip-flops of their own clock, so every register sees a synchronous reset on a timed
path. A core reset alone clears the datapath, pointers, counters and the register file,
holds ``s_axis_dl_tready`` and ``m_axis_ul_tvalid`` at 0 and the CPRI transmitters idle.
An AXI4-Lite reset alone clears only the slave. ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 at every
``axil_aclk`` edge from the fall of ``axil_aresetn`` until a new access is taken. A write offered when ``axil_aresetn``
falls may or may not take effect.

Between the two clocks, the slave passes each access to the register file as a
one-cycle request on ``core_clk`` and waits for a one-cycle acknowledge. The core end of
this handshake is cleared by either reset. While the core domain is in reset, as seen
through a two-flop synchronizer on ``axil_aclk``, the slave answers every access at once
with SLVERR (read data 0) and forwards nothing. An access that is outstanding when the
core reset asserts is answered with SLVERR. No access is forwarded until the core has
been out of reset for one full ``axil_aclk`` cycle. An access is never repeated or
forwarded twice. Note that SLVERR does not say whether a write took effect: a write
forwarded just before a core reset of only one or two cycles reaches the register file
and is then answered SLVERR, and a write that lands before the reset is cleared by it.

AXI4-Lite
---------

The slave takes one access at a time. A write needs both ``awvalid`` and ``wvalid`` and
takes both in the same cycle. When a write and a read are offered in the same cycle
the write goes first. Byte strobes apply to every read-write field. Addresses are
decoded on bits 11:2. A read of an unmapped address returns 0 with OKAY, and a write
there is ignored with OKAY.

Register map
------------

Counters are 16 bits, saturate at 0xFFFF, and are cleared by any write to them. When a
write meets a hardware increment in the same cycle the write wins. Reset values are 0
unless given.

========  ================  ====  ===========================================================
offset    name              type  fields
========  ================  ====  ===========================================================
0x000     ID                RO    0x46484701
0x004     CTRL              RW    0 ul_enable, 1 dl_enable, 7:4 link_enable, 9:8 comb_shift.
                                  ul_enable 0: every link leaves and none joins.
                                  dl_enable 0: each message, judged by the value at its
                                  first beat, is taken and dropped without a count or
                                  acquisition.
0x008     BIST_CTRL         RW    0 mode; 1 start (write 1, reads 0)
0x00C     BIST_DONE         RO    4:0 engine done: links 0 to 3, then the top
0x010     BIST_FAIL         RO    19:0 SRAM failed: 4N+a link N antenna-carrier a, 16+a playout
0x014     ALIGN_CFG         RW    4:0 late_limit, reset 29 (0 acts as 1, above 29 as 29)
0x018     ALIGN_STATUS      RO    3:0 joined, 7:4 ul_sync, 15:8 R, 16 active (a link has
                                  joined), 17 saturated (a write clears)
0x020     LATE_COUNT0..3    CNT   at 0x020 + 4N
0x030     EARLY_COUNT0..3   CNT   at 0x030 + 4N
0x040     UL_DST_MAC_LO     RW    bytes 2 to 5 of the destination (byte 5 in bits 7:0)
0x044     UL_DST_MAC_HI     RW    15:8 byte 0, 7:0 byte 1
0x048     UL_SRC_MAC_LO     RW
0x04C     UL_SRC_MAC_HI     RW    15:8 byte 0, 7:0 byte 1
0x050     UL_PC_ID          RW    15:0
0x054     UL_FRAME_COUNT    CNT
0x058     UL_DROP_COUNT     CNT
0x080     DL_PC_ID          RW    15:0
0x084     DL_CFG            RW    4:0 prefill, reset 4 (0 acts as 1); 15:8 underflow_limit, reset 8
0x088     DL_STATUS         RO    0 playing, 1 acquired, 15:8 P
0x08C     DL_RX_OK          CNT   accepted messages, the acquiring one included
0x090     DL_FORMAT_ERR     CNT
0x094     DL_LATE           CNT
0x098     DL_EARLY          CNT
0x09C     DL_DUPLICATE      CNT
0x0A0     DL_UNDERFLOW      CNT
0x100     LINK_STATUS       RO    at 0x100 + 0x40N: 0 ul_sync, 15:8 rx HFN, 27:16 rx BFN
0x104     LINK_CTRL         RW    0 tx_enable, reset 1; 1 delay_clear (write 1, reads 0)
0x108     DELAY_LAST        RO    15:0
0x10C     DELAY_MIN         RO    15:0
0x110     DELAY_MAX         RO    15:0
0x114     RX_ERR_COUNT      CNT   ``sts_rx_err`` pulses of link N
0x118     SYNC_LOSS_COUNT   CNT   ``sts_sync_loss`` pulses of link N
========  ================  ====  ===========================================================

``ALIGN_STATUS.saturated`` belongs to release 2.1. It reads 1 once a sample that the
combiner delivers has been clipped in I or in Q since the bit was last cleared. Any
write to ``ALIGN_STATUS`` clears it, whatever its data and strobes, and so does a core
reset. Only ``CTRL.comb_shift`` = 0 can clip, because a 17-bit sum shifted right by 1
or 2 bits always fits in 16 bits. The other bits of ``ALIGN_STATUS`` are read-only and
ignore the write.

Where requests meet
-------------------

================================================  ===========================================
case                                              outcome
================================================  ===========================================
skew-buffer slot written while it is read         cannot happen: a link 30 or more frames
                                                  ahead of R is left out of the read
playout page written while it is played           cannot happen: writes need 1 to 31 frames
                                                  ahead and are abandoned when the frame starts
AXI4-Lite write and read offered together         the write is done first
register write meets a hardware update            the write wins
write to ``ALIGN_STATUS`` in the cycle in which   the write wins, and ``saturated`` reads 0
a clipped sample sets ``saturated``               afterwards
two counters of one event                         each counts once
BIST entry against functional access              entry waits for in-flight accesses, then
                                                  holds every enable low for one cycle
``BIST_CTRL.start`` outside BIST mode             ignored
================================================  ===========================================
