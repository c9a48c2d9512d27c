Lapwing-FHG integration
=======================

The chip takes Lapwing-FHG as one hard macro, ``fhg_top``, with the four link
partitions and all 20 SRAMs inside it. The chip connects four CPRI PCS links on the
west edge, the 10G Ethernet MAC on the east edge, an AXI4-Lite master on the north
edge and the test clock controller and tester ports on the south edge, and it feeds
the supply from its TopMetal2 ring at the north and south edges. The die of run 20
is 2,127.36 x 4,244.94 um with a core of 2,107.20 x 4,214.70 um. The ports,
registers and behaviour are given in the interface manual and the reasons behind
them in the specification.

Figures are from run 20 (commit 43ca6a0, release 1.0) where a section names run 20
or run 19, and from run 17 (commit 3a20d4b) where it names run 17: the tap currents,
the chain table and the lockup latch positions were not taken again after run 17.
Run 20 is one ``make signoff`` from an empty build with the flow of run 19 (commit
83fc5e3), and it gave run 19's layout and figures again: its record gives both
side by side. Run 19's top has the same floorplan, power grid and placement as run
17's apart from the changes that the record of runs 18 and 19 lists (the slotted
supply bars, the partitions' reset registers beside their pins, the shift clock
balance and the routed ECO stage). Both levels are signed off (``SIGNOFF PASS`` with
``--release``) and the project's own checks pass, flat timing among them; see Open
items.

Pins
----

Every signal pin stands on the die edge. The CPRI pins of link N stand straight
across the 25 um buffer strip from the pins of ``u_linkN``, and the stream pins
stand on the east edge just north of the playout SRAM column. The block routes its
signals on Metal1 to TopMetal1 and uses TopMetal2 for its supply only.

.. list-table::
   :header-rows: 1
   :widths: 42 10 12 36

   * - ports
     - edge
     - layer
     - position in run 17 (um)
   * - ``cpri0_*``
     - west
     - Metal3
     - y 326.76 to 422.52
   * - ``cpri1_*``
     - west
     - Metal3
     - y 1,180.62 to 1,276.38
   * - ``cpri2_*``
     - west
     - Metal3
     - y 2,034.48 to 2,130.24
   * - ``cpri3_*``
     - west
     - Metal3
     - y 2,888.34 to 2,984.10
   * - ``core_clk``, ``core_rst_n``
     - east
     - Metal3
     - y 2,122.68 and 2,123.52
   * - ``m_axis_ul_*``
     - east
     - Metal3
     - y 2,472.12 to 2,534.28
   * - ``s_axis_dl_*``
     - east
     - Metal3
     - y 2,582.16 to 2,645.16
   * - ``axil_aclk``, ``axil_aresetn``, ``s_axil_*``
     - north
     - Metal2
     - x 1,236.48 to 1,339.20
   * - ``test_mode``, ``scan_en``, ``scan_clk_*``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1,063.68 to 1,107.84
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal2
     - section Power

Clocks
------

Functional clocks
^^^^^^^^^^^^^^^^^

=================  ==========  ===========  ========================================
clock              frequency   period       relation
=================  ==========  ===========  ========================================
``core_clk``       138.24 MHz  7.2338 ns    9/8 of the CPRI word rate
``axil_aclk``      69.12 MHz   14.4676 ns   ``core_clk`` divided by two
=================  ==========  ===========  ========================================

``axil_aclk`` must be made from ``core_clk`` by a divider outside the block, with
rising edges aligned at the ports. The constraints time the two clocks as one
synchronous pair, and the register handshake between them has no synchronizer. They
allow 0.1 ns of skew between the two rising edges at the ports in either direction,
as an inter-clock uncertainty of 0.32 ns for setup and 0.15 ns for hold against
0.22 ns and 0.05 ns within each clock. Every path is timed with a 5% derate on
cells and wires at the slow, typical and fast corners (1.08 V and 125 C, 1.20 V and
25 C, 1.32 V and -40 C).

``core_clk`` must be frequency-locked to the CPRI line rate. Every framer sends
exactly 8 words in 9 cycles, so a core clock off its 9/8 ratio makes the transmit
word rate differ from the line rate.

Each partition's clock mux sits beside its ``clk`` pin, and the top's tree balances
the partition pins against its own registers. The port budgets count from the mean
clock arrival at the block's port registers, which the sign-off of run 19 measured
as follows in func and bist.

=================  ========  ========  ========  ======================================
clock              slow      typical   fast      widest register from the mean (slow)
=================  ========  ========  ========  ======================================
``core_clk``       4.082 ns  2.584 ns  1.755 ns  0.382 ns, of 160 port registers
``axil_aclk``      4.128 ns  2.594 ns  1.764 ns  0.006 ns, of 87 port registers
=================  ========  ========  ========  ======================================

Shift clocks
^^^^^^^^^^^^

The chip's test clock controller makes five staggered copies of one 25 MHz shift
clock (40 ns, high for 20 ns), one for each stagger group. The shift clocks must be
held low outside test mode, and the functional clocks reach nothing while
``test_mode`` is 1.

==================  ========  ===========  ============
clock               group     rising edge  falling edge
==================  ========  ===========  ============
``scan_clk_top``    top       0 ns         20 ns
``scan_clk_link0``  u_link0   8 ns         28 ns
``scan_clk_link1``  u_link1   16 ns        36 ns
``scan_clk_link2``  u_link2   24 ns        44 ns
``scan_clk_link3``  u_link3   32 ns        52 ns
==================  ========  ===========  ============

The rising edges of two groups must stay at least 6 ns apart at the flops, at both
corners, measured from the latest flop of one group to the earliest flop of the
next, with the top group following ``u_link3``. The block's trees take part of the
8 ns offset. The stagger check on the routed clocks of run 20 (commit 43ca6a0), with
the partitions read flat, measured these insertion delays from the port to the flops.
The partitions' shift clocks each pass one delay cell that the routed ECO stage puts
ahead of their clock muxes for this gap.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 11 22 11

   * - clock
     - flops
     - slow, earliest to latest
     - slow, mean
     - fast, earliest to latest
     - fast, mean
   * - ``scan_clk_top``
     - 4,364
     - 3.661 to 5.305 ns
     - 4.486 ns
     - 1.554 to 2.297 ns
     - 1.948 ns
   * - ``scan_clk_link0``
     - 1,061
     - 4.046 to 5.048 ns
     - 4.794 ns
     - 1.724 to 2.179 ns
     - 2.054 ns
   * - ``scan_clk_link1``
     - 1,061
     - 4.223 to 5.246 ns
     - 4.992 ns
     - 1.829 to 2.296 ns
     - 2.171 ns
   * - ``scan_clk_link2``
     - 1,061
     - 3.894 to 4.887 ns
     - 4.633 ns
     - 1.657 to 2.105 ns
     - 1.981 ns
   * - ``scan_clk_link3``
     - 1,061
     - 3.798 to 4.783 ns
     - 4.530 ns
     - 1.670 to 2.125 ns
     - 2.000 ns

With ideal offsets of 8 ns at the ports, the gaps at the flops and the part of each
that is left to the chip are the following. The chip's controller and its wiring to
the five ports may move one group's edge towards the next by no more than the
margin, at the same corner.

======================  ========  ============  ========  ============
groups                  slow gap  slow margin   fast gap  fast margin
======================  ========  ============  ========  ============
top to u_link0          6.740 ns  0.740 ns      7.427 ns  1.427 ns
u_link0 to u_link1      7.174 ns  1.174 ns      7.650 ns  1.650 ns
u_link1 to u_link2      6.648 ns  0.648 ns      7.361 ns  1.361 ns
u_link2 to u_link3      6.911 ns  0.911 ns      7.564 ns  1.564 ns
u_link3 to top          6.878 ns  0.878 ns      7.429 ns  1.429 ns
======================  ========  ============  ========  ============

Against the shares of the specification (section Clock plan), every term is
within its share at both corners: at the slow corner the top's tree has a late side
of 0.819 ns and an early side of 0.824 ns (0.85 ns each), a partition's tree 0.254 ns
and at most 0.770 ns (0.35 and 0.85 ns), the top's mean comes 0.308 ns before
``u_link0``'s (0.1 ns allowed after it) and ``u_link1``'s mean follows ``u_link2``'s
by 0.359 ns, the most of any partition (0.6 ns). The rule itself is the 6 ns gap,
and the gaps above already include all three terms. These figures change with each
new build of the top and are taken again from the stagger check of that run.

Earlier versions of this manual gave partition insertion delays about 0.26 ns
(slow) and 0.14 ns (fast) earlier, and a least gap of 6.449 ns. The flat check then
read the partitions' ``clk`` nets without their wire (see the record of run 20); the
layout is the same.

Resets
------

Both resets are asynchronous and active low at the pins. Each must be held low for
at least two cycles of its own clock, and that clock must run during reset, because
the synchronizers act only on clock edges. The two may be asserted and released
independently, in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - synchronizer
     - what it reaches
   * - ``core_rst_n``
     - two flops on ``core_clk``, assertion and release
     - the top's core domain two edges after the pin, each partition one edge
       later through a register at the top beside the partition's ``rst_n`` pin,
       and the AXI4-Lite slave through a
       two-flop synchronizer on ``axil_aclk``
   * - ``axil_aresetn``
     - two flops on ``axil_aclk``, assertion and release
     - the AXI4-Lite slave and the core end of its handshake

A core reset alone clears the datapath, the pointers, the counters and the register
file. While it lasts, ``s_axis_dl_tready`` and ``m_axis_ul_tvalid`` are 0, the CPRI
transmitters are idle and received CPRI words are ignored. The skew buffers and the
playout SRAMs keep their contents, which are never used again. The AXI4-Lite slave
keeps running and answers every access with SLVERR and read data 0 until the core
has been out of reset for one full ``axil_aclk`` cycle. After the release, the
transmit timing restarts at basic frame 0 of hyperframe 0 and BFN 0, and each link
rejoins the uplink once it is in sync again. A stream transfer can first complete in
the cycle after the synchronized reset is released.

An AXI4-Lite reset alone clears the slave and holds ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` at 0. The core domain keeps running with its
registers unchanged, and an access in progress is neither completed twice nor
repeated.

Note that SLVERR does not tell whether a write took effect. A write forwarded just
before a core reset of one or two cycles reaches the register file and is then
answered SLVERR. Software must therefore write its configuration again after every
core reset. In ``test_mode`` both synchronized resets are held inactive, so neither
reset pin acts during scan.

Port timing
-----------

Each budget is the part of a register-to-register path that lies outside the block,
counted from the mean clock arrival given under Clocks. An input must arrive no
later than the maximum after the clock edge, and the block's hold checks assume it
changes no sooner than the minimum. For an output, the maximum is the time left to
the chip before the next edge, and the chip's hold requirement at the port must not
exceed the minimum. The constraints assume that every input is driven by an
``sg13g2_buf_2``, that each clock port is driven by an ``sg13g2_buf_8`` and that
every output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 18 18

   * - interface
     - ports
     - func and bist
     - shift
     - capture
   * - CPRI link N
     - ``cpriN_rx_*``, ``cpriN_tx_*``
     - 0 to 2.9 ns, ``core_clk``
     - 0 to 2.9 ns, ``scan_clk_linkN``
     - 0 to 2.9 ns
   * - AXI4-Stream
     - ``m_axis_ul_*``, ``s_axis_dl_*``
     - 0 to 3.25 ns, ``core_clk``
     - 0 to 3.25 ns, ``scan_clk_top``
     - 0 to 3.25 ns
   * - AXI4-Lite
     - ``s_axil_*``
     - 0 to 7.2 ns, ``axil_aclk``
     - 0 to 7.2 ns, ``scan_clk_top``
     - 0 to 7.2 ns
   * - scan, top group
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 0 to 1.0 ns, ``core_clk``
     - 0 to 16 ns, ``scan_clk_top``
     - 0 to 16 ns
   * - scan, partition N
     - ``scan_in`` and ``scan_out`` bits 4N+7 to 4N+4
     - 0 to 1.0 ns, ``core_clk``
     - 0 to 16 ns, ``scan_clk_linkN``
     - 0 to 16 ns
   * - resets
     - ``core_rst_n``, ``axil_aresetn``
     - asynchronous
     - asynchronous
     - asynchronous

In capture every budget is taken on the one shift clock that pulses. The scan ports
carry nothing in function, so their 1.0 ns on ``core_clk`` only bounds the wire. In
capture the tester holds ``scan_in`` and ignores ``scan_out``. ``test_mode`` and
``scan_en`` are constant in each mode and have no budget.

A reset pin has no budget. The block bounds the path from ``core_rst_n`` to the first
flop of its synchronizer to 7.2338 ns, and from ``axil_aresetn`` to 14.4676 ns, and
does not check hold on either.

The specification splits each CPRI path as 2.9 ns outside the block and about
0.7 ns for the port buffer in the west strip. The scan budget of 16 ns outside the
block leaves up to 4 ns for the wire from the south edge to ``u_link3``.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V typical, with the SRAM array
supply joined to ``VDD`` inside. It enters through six TopMetal2 taps per rail from
the chip's TopMetal2 ring, three on the north edge and three on the south edge.
Each edge carries a 50 um TopMetal2 bar per rail over the full width, the outer one
at the die edge and the inner one 5 um inside it, so the bars take the outer 105 um
of each edge. From commit 4cbb324 on, each bar is two strips of 22.5 um with a
5 um slit, as in the views of release 1.0 (run 19), whose sign-off DRC is clean;
run 17's solid bars broke the slit rule Slt.c.TM2 at ten places. ``VDD`` is the outer bar in the south and ``VSS`` in the north. A tap
of the outer rail lands on its bar, and a tap of the inner rail is a 20 um feed
through a gap in the outer bar. Every tap pin is 20 x 4 um of TopMetal2 at the die
edge. The rest of TopMetal2 over the block carries the block's own straps, so the
chip's ring connects to the block at the taps only.

The taps stand where the power grid script draws them from the sign-off
configuration. The full-load current of each tap is the resistor model's
(``flow/ir_model.py``) on the power table of run 16's sign-off, whose own analysis
of this grid read 0.59% (``VDD``) and 0.71% (``VSS``) of drop. The shift current is
that split scaled by the shift power (30.1 mW against 123.1 mW), an estimate that
assumes the same spread of the load.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 14 14 16 16

   * - rail
     - edge
     - x (um)
     - layer
     - width (um)
     - full load (mA)
     - shift (mA)
   * - ``VDD``
     - south
     - 1,300.0
     - TopMetal2
     - 20
     - 14.3
     - 3.5
   * - ``VDD``
     - south
     - 1,650.0
     - TopMetal2
     - 20
     - 19.4
     - 4.7
   * - ``VDD``
     - south
     - 2,000.0
     - TopMetal2
     - 20
     - 17.5
     - 4.3
   * - ``VSS``
     - south
     - 1,340.0
     - TopMetal2
     - 20
     - 20.8
     - 5.1
   * - ``VSS``
     - south
     - 1,690.0
     - TopMetal2
     - 20
     - 17.6
     - 4.3
   * - ``VSS``
     - south
     - 2,040.0
     - TopMetal2
     - 20
     - 14.1
     - 3.5
   * - ``VDD``
     - north
     - 740.0
     - TopMetal2
     - 20
     - 17.6
     - 4.3
   * - ``VDD``
     - north
     - 1,490.0
     - TopMetal2
     - 20
     - 18.0
     - 4.4
   * - ``VDD``
     - north
     - 1,990.0
     - TopMetal2
     - 20
     - 16.0
     - 3.9
   * - ``VSS``
     - north
     - 700.0
     - TopMetal2
     - 20
     - 11.1
     - 2.7
   * - ``VSS``
     - north
     - 1,450.0
     - TopMetal2
     - 20
     - 18.2
     - 4.5
   * - ``VSS``
     - north
     - 1,950.0
     - TopMetal2
     - 20
     - 21.0
     - 5.1

The x position is the centre of the tap from the west die edge, and the width is
taken along the edge.

The power below is from the testbench's workload run (four links at full-scale IQ
in both directions) at the typical corner, and from the shift activity of the
project's shift IR check. The currents are the power divided by 1.20 V and flow in
each rail.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - load
     - power
     - current
     - at 1.25 times
     - run
   * - full load, whole block
     - 123.1 mW
     - 102.6 mA
     - 128.2 mA
     - 17
   * - full load, top's own cells and SRAMs
     - 44.64 mW
     -
     -
     - 13
   * - full load, one partition
     - 19.68 mW
     -
     -
     - 17
   * - shift, whole block
     - 30.088 mW
     - 25.1 mA
     - 31.3 mA
     - 17
   * - shift, top's own
     - 13.825 mW
     -
     -
     - 17
   * - shift, partitions
     - 4.007, 4.137, 4.038 and 4.080 mW
     -
     -
     - 17

Sign-off counts each partition with the 19.68 mW of its own run, which leaves
44.38 mW of the 123.1 mW of run 17 to the top's own cells and SRAMs. The 44.64 mW
in the table was read on the database of run 13.

The static IR drop of the block must stay under 2% per rail at 1.25 times the
full-load power and at 1.25 times the shift power, which is 1.6% at the measured
power. The drops of the two levels add, so the 1.6% is shared as 1.2% for the top
and 0.4% for a partition. The block's 2% counts from its taps. The drop in the
chip's ring, its supply pads or bumps and the package is outside it and must be
budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - level
     - share
     - at 1.25 times
     - full load, measured power
     - shift, 1.25 times shift power
   * - top
     - 1.2%
     - 1.5%
     - 0.63% VDD, 0.75% VSS (run 19)
     - 0.181% VDD, 0.269% VSS (run 19)
   * - partition
     - 0.4%
     - 0.5%
     - 0.094% VDD, 0.118% VSS (run 18)
     - 0.083% VDD, 0.025% VSS (run 19)

In run 19 the worst ``VDD`` node lies at ``clkbuf_6_7_0_clk_regs`` (1543.16,
2272.23 um) and the worst ``VSS`` node at ``clkbuf_5_2_1_clk_regs`` (1366.04,
2101.98 um), both east of the partition column at mid-height. In run 17 they lay in
the CPRI buffer strip beside ``u_link2`` and in the lane east of ``u_link2``.

Scan
----

Every flop is a scan flop, and each stagger group has four chains with its own scan
ports, so no chain crosses a group. The top's chains use ``scan_in[3:0]`` and
``scan_out[3:0]``, and partition N uses bits 4N+4 to 4N+7. Lengths are those of the
scan check on the final netlists of run 17, which flushed every chain, and the
lockup latches are those that the flow's chain stage reported.

=============  ================  ==================  ======  ==============
chain          group             shift clock         flops   lockup latches
=============  ================  ==================  ======  ==============
0              top               ``scan_clk_top``    1,090   1
1              top               ``scan_clk_top``    1,090   0
2              top               ``scan_clk_top``    1,090   0
3              top               ``scan_clk_top``    1,091   0
4N+4           u_linkN           ``scan_clk_linkN``  265     0
4N+5           u_linkN           ``scan_clk_linkN``  266     0
4N+6           u_linkN           ``scan_clk_linkN``  265     0
4N+7           u_linkN           ``scan_clk_linkN``  266     0
=============  ================  ==================  ======  ==============

The top holds 4,361 flops and each partition 1,062, which is 8,609 in all. The
longest chain takes 1,091 shift cycles, 43.64 us at 40 ns. In the final netlist of
run 17 the lockup latch of chain 0 stands after its 93rd flop, where the chain
passes from the ``axil_aclk`` branch of the top's tree to the ``core_clk`` branch.
Both branches carry ``scan_clk_top`` in test mode.

``test_mode`` at 1 selects the shift clocks at all six clock muxes, holds both
synchronized resets inactive, holds the memory BIST mode at 0, disables every SRAM
and lets the chains out on ``scan_out``. With ``test_mode`` at 0 every ``scan_out``
bit is 0. ``scan_en`` at 1 shifts, and the clock gates take it as their test enable,
so every gated clock runs in shift.

Capture is ``test_mode`` at 1 and ``scan_en`` at 0, and exactly one stagger group
receives a clock pulse in each capture while the other four shift clocks stay low.
Two groups clocked in one capture would race on the paths between them, because a
group launched 8 ns earlier changes the data that the next group captures, and the
result would differ between a fast and a slow die. The chip's test clock controller
must keep this rule. Capture is timed for each group on its own, with the other
groups' clocks held low.

Memory BIST
-----------

One register bit starts a March C- test on all 20 SRAMs, run by five engines in
parallel, one in each partition for its four skew buffers and one at the top for the
four playout SRAMs. Each engine tests through port A and then port B, with the
all-zeros and all-ones backgrounds, at 10 accesses per word.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - offset
     - register
     - type
     - use
   * - 0x008
     - ``BIST_CTRL``
     - RW
     - bit 0 ``mode``, bit 1 ``start`` (write 1, reads 0)
   * - 0x00C
     - ``BIST_DONE``
     - RO
     - bits 3:0 the engines of links 0 to 3, bit 4 the top's engine
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - bit 4N+a the skew buffer of antenna-carrier a in link N, bit 16+a playout
       SRAM a

A run takes these steps:

1. Write 0x1 to ``BIST_CTRL``. The alignment controller finishes its read burst and
   issues no more, ``s_axis_dl_tready`` goes low and the framers send zero IQ. Once
   no SRAM access is in flight, every memory enable is held low for one cycle,
   ``BIST_EN`` rises on all 20 SRAMs and one idle cycle passes.
2. Wait at least 46 core cycles (23 ``axil_aclk`` cycles) after the write response.
3. Write 0x3 to ``BIST_CTRL``, which keeps ``mode`` set and starts the engines.
4. Poll ``BIST_DONE`` until bits 4:0 read 0x1F.
5. Read ``BIST_FAIL``. A set bit names a failing SRAM.
6. Write 0x0 to ``BIST_CTRL`` to leave.

Entry does not wait for the uplink stream. The packetizer keeps the frames it holds
and sends them as ``m_axis_ul_tready`` allows, so a MAC that holds the stream cannot
stop BIST from starting. March read data never reaches a CPRI or AXI4-Stream
output.

The engines are ready at most 46 core cycles after ``mode`` is set, computed from
the RTL as a read burst of 32 cycles, the 8-cycle read pipeline and the entry steps
in the partitions. In simulation they were ready after 28 cycles in the
testbench's ``mbist`` run and after 37 in its ``bist_entry`` run. Every engine sets
its ``BIST_DONE`` bit no sooner than 10,240 cycles after the start (10 accesses,
256 words, two ports and two backgrounds), and all five bits were set 10,245 core
cycles (74.1 us) after the start reached the register file in the testbench's
``mbist`` run.

Leaving BIST lowers ``BIST_EN`` after one idle cycle and restarts the datapath from
its reset state, that is the deframers and framers, the transmit timing, the
alignment controller, the depacketizer and the page table. The register file keeps
its contents, and ``BIST_DONE`` and ``BIST_FAIL`` keep the result until the next
start or core reset. The packetizer is not restarted while it holds a frame.

SRAM rules
----------

The block keeps these rules of the SRAM datasheet and of the macro's views, so the
chip has nothing to add for them.

- ``A_DLY`` and ``B_DLY`` are tied high on every macro.
- No access is made in the cycle before or the cycle after a change of
  ``BIST_EN``. The Liberty model has no arc that would show this, so entry and exit
  are sequenced in the logic, and an assertion in the SRAM wrapper checks the rule in
  simulation once a reset of two cycles has been seen.
- In function port A only writes and port B only reads, with every byte enabled.
- Every macro is disabled while ``test_mode`` is 1.
- Each macro is clocked from one buffer beside its pins, fed from the root of its
  level's core clock tree, ahead of the registers around it. Read data is registered
  at the pins by the BIST engines and the skew-buffer read path, because the
  slow-corner access of about 5.3 ns leaves too little of the period for a wire
  across the macro's 700 um edge and a 32-bit compare.
- No input pin sees more than 0.595 ns of slew and no output drives more than 64 fF
  at the slow corner (run 17, both levels).
- Metal5 straps cross both supply bands of every macro, so that ``VDDARRAY!`` is fed
  as well as ``VDD!``.

Known limitations
-----------------

Link synchronization
^^^^^^^^^^^^^^^^^^^^

The deframer takes hyperframe sync on the first K28.5 that it sees out of sync, with
no second hyperframe to confirm it. In sync it drops sync on one bad control
character, which is the expected K28.5 missing or flagged by ``cpri_rx_err``, or a
K28.5 anywhere else. Errors on the other control words do not drop it. After a loss
it waits for the next K28.5, which comes a hyperframe (66.7 us) later.

In a simulation of the partition RTL, one ``cpri_rx_err`` on the K28.5 word of a
hyperframe dropped sync before the last basic frame of the previous hyperframe was
published, with words arriving on 8 of 9 cycles in every one of the nine phases
tried. That link therefore gave no samples for 257 basic frames (66.9 us), the last
frame of the previous hyperframe and the whole hyperframe after the error. It
published again from basic frame 0 of the next hyperframe and rejoins the sum once
R reaches that frame. A K28.5 at word 5 of basic frame 100 cost the rest of that
hyperframe (156 frames, 40.6 us). The other links are still summed, and the
uplink messages carry no mark of the missing link. Only ``SYNC_LOSS_COUNT``,
``RX_ERR_COUNT`` and ``ALIGN_STATUS`` show it.

A false K28.5 while out of sync is taken as the start of a hyperframe. In the same
simulation, a K28.5 at word 7 of basic frame 200 after such a loss started a
misframed count, and the link published 55 misframed frames with ``ul_sync`` at 1
until the true K28.5 arrived in a wrong place and dropped sync again. It published
good frames only from the hyperframe after that, two hyperframes after the first
error. The alignment controller takes misframed frames like any others, so
depending on where their numbers fall against R the link can be summed with
misframed samples, counted late or ignored until sync drops.

Errored IQ words
^^^^^^^^^^^^^^^^

A word of the IQ block that the PCS flags with ``cpri_rx_err`` is written into the
skew buffers like any other, and its samples are summed. The error only counts in
``RX_ERR_COUNT`` of that link. The chip's PCS cannot have such a word left out of
the sum.

BIST start
^^^^^^^^^^

A start that reaches an engine before it is ready after entry is ignored, and the
access is still answered OKAY. ``BIST_DONE`` is cleared only by an accepted start or
a core reset. On a second run without a core reset between, a start written too
early therefore leaves ``BIST_DONE`` at 0x1F and ``BIST_FAIL`` at the previous
result, and they read as a finished run. In simulation with uplink traffic running,
a start written right after the write of ``mode`` reached the register file 10
cycles after ``mode`` and was ignored by every engine, and ``BIST_DONE`` still read 0
after 10,400 cycles. A write of 0x2 to ``BIST_CTRL`` also clears ``mode`` and leaves
BIST.

BIST exit and the CPRI timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Leaving BIST restarts the transmit timing, so the CPRI transmit framing of all four
links jumps to basic frame 0 of hyperframe 0 and BFN 0, and the K28.5 that every
radio unit receives moves. The deframers restart as well, so each link is out of
the sum until its next K28.5, up to one hyperframe later. The block has no input for a
radio frame reference, and its BFN counts from the release of the core reset or the
exit from BIST. A chip that needs the BFN tied to system time can set it only
through the time of that release.

Not analysed
------------

- The chip's supply ring, its pads or bumps and the package. The block's IR analysis
  feeds ideal sources at the taps, and its IR drop is static only.
- Electromigration of the taps and the grid, which is not among the sign-off checks.
- Fault coverage. Sign-off lists no fault run, and the project's scan check only
  flushes a pattern through each chain.
- The capture mode in sign-off. It is timed in the flow and in the project's flat
  timing check only.
- Equivalence in test mode. The netlists are compared with ``scan_en`` and
  ``test_mode`` at 0, and the 20 ``scan_out`` bits are not compared.
- Clock-domain crossings in shift, which the crossing check does not search. That
  check is structural, so pulse widths and data stability are left to the testbench.
- Antenna rules at the inputs of the partitions, for want of ``ANTENNAGATEAREA`` in
  the partition's LEF (run 14).
- Separate maximum and minimum RC extraction. The kit's rules are nominal, and the
  slow and fast corners take their capacitance times 1.12 and 0.88.
- The chip's test clock controller, and the offsets and skew of the five shift
  clocks at the ports.

Open items
----------

The sign-off pending list is empty.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - state
   * - sign-off
     - Both levels pass with ``--release`` (release 1.0, run 20, at commit
       e610a32): ``SIGNOFF PASS fhg_link: 30 passed`` and ``SIGNOFF PASS fhg_top:
       31 passed``.
   * - flat timing
     - The project's flat check of run 20 passes every mode at both corners.
       The least hold is +0.006 ns at the fast corner, on the top's own path from
       ``combined_frame[7]`` to the scan data pin of ``dl_pc_id[2]``, which the
       top's sign-off reads +0.041 ns: sign-off reads revision 0.1.3 of the kit's
       standard-cell Liberty, the flow and the flat check revision 0.1.4, and the
       difference on this path is the Liberty's alone. At the input port
       ``m_axis_ul_tready`` hold is +0.037 ns flat. The least setup is +0.026 ns
       (func, slow).
   * - stagger
     - Every gap keeps 6 ns (6.648 ns at the slow corner at the least) and every
       term is within its share of the specification.
