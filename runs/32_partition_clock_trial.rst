Run 32: the partition's clock tree within its pins' rms limit
=============================================================

Release 1.2 lists 14 partition clock nets over the rms stand-in of the signal-net
electromigration check (the kit's 105 C DC figure). This run builds the partition's
clock tree so that no driver carries more load than its output pin allows, and
compares it with release 1.1's tree. The top was then built and routed with the new
partition and the same rule (section The top).

Every trial started from release 1.0's placed partition of run 30's build
(``fhg_link/7_place.odb``), which is the placement under release 1.1's tree. The
stages ran one by one with the Makefile's environment and four threads, into scratch
folders of the build: ``flow/cts.tcl``, ``global_route.tcl``, ``route.tcl``, the
extraction, ``route_repair.tcl`` and ``sram_pin_eco.tcl``. ``checks/em_signal.tcl``
and ``checks/em_signal.py`` then ran on the routed database (``9_route``), without
sign-off parasitics, so the script extracted them in its session with the kit's
rules. The reference is release 1.0's routed partition of the same build, read the
same way. Its figures differ slightly from the release 1.2 list, which was read on
release 1.1's ECO database (13 nets over, worst 1.823, against 14 and 1.877).

Load table
----------

The check takes a clock net's rms current as a rectangle pulse of its whole switched
charge, 1.25 times C V, lasting the driver's slew over 0.6 (the Liberty's 20 to 80%
span), twice a period. It judges that current against the narrowest Metal1 shape of
the driver's output pin. At 138.24 MHz and 1.2 V:

    I(rms) = 1.25 C V sqrt(2 f 0.6 / slew)

Every clock cell's output pin has a shape of 0.16 to 0.26 um, under the narrow width
of 0.36 um, so each takes the fixed 0.36 mA. The slew rises with the load, so the
current grows about as the square root of the load on a given driver, and a stronger
driver with its faster edge reaches the limit at a smaller load.

``flow/clock_loads.py`` solves for the largest load of each cell from the Liberty's
typical transition tables, at an input slew of 50 ps and the faster edge. On release
1.2's routed clock nets over 100 fF the slew at the driver was between 0.74 and 1.06
of the Liberty's slew at the same total load, because the wire's resistance shields
part of it, so the table takes 0.75 of the Liberty's slew. The load at which the
slower edge reaches sign-off's 150 ps clock slew is given beside it, and the smaller
of the two is the cell's maximum load.

====================  ========  =========  =============  ==========  ===========  ========
cell                  pin (um)  limit      rms load (fF)  slew (ps)   150 ps load  maximum
====================  ========  =========  =============  ==========  ===========  ========
sg13g2_buf_1          0.19      0.36 mA    786            1778        35           35
sg13g2_buf_2          0.26      0.36 mA    398            456         69           69
sg13g2_buf_4          0.16      0.36 mA    211            129         137          137
sg13g2_buf_8          0.16      0.36 mA    128            48          277          128
sg13g2_buf_16         0.16      0.36 mA    95             26          550          95
sg13g2_slgcp_1        0.16      0.36 mA    783            1764        35           35
sg13g2_mux2_1         0.19      0.36 mA    787            1785        34           34
sg13g2_mux2_2         0.17      0.36 mA    402            467         68           68
sg13g2_dlygate4sd3_1  0.21      0.36 mA    787            1786        33           33
====================  ========  =========  =============  ==========  ===========  ========

The load includes the wire. Only buf_4 and buf_8 carry more than 100 fF, and buf_16
carries less than buf_8, so the tree is built of buf_4 and buf_8 with a buf_8 root,
and the SRAM feeder is a buf_8. The gates, muxes and delay cells are held by the slew
limit long before the current limit.

Cause
-----

Most of the nets over the figure were trunk nets of a few loads with a long route.
Metal2 and Metal4 are blocked over the SRAMs, so a clock net from one channel to
another is routed round the SRAM stack, through the east lane or past its west edge.
``clknet_5_24_0_clk_regs``, a buf_8 driving four buf_8 over 52 by 249 um, was routed
1,127 um and carried 267 fF. Over the 213 clock nets of more than 50 fF the routed
capacitance was a median 3.4 times the placement estimate that the tree builder saw.
``sram_clock_feeder`` (buf_16) drove the four SRAM buffers 370 um apart, 302 fF. The
``clk`` port net ran about 800 um from the pin to the tree's root, and its Via2 was
its worst element, with the top's buf_8 behind the pin (1.331).

Change
------

``flow/cts.tcl`` (commit 97a4cf9) builds the tree with the cells above and the
builder's other settings as before. A buf_8 is placed at the ``clk`` pin and drives
every former load of the port net. After the builder, every clock net is compared
with its driver's maximum load, on the placement estimate with its wire taken three
times where an SRAM lies between its pins and twice otherwise. Loads behind an SRAM
are moved behind a buf_8 placed half way along the route in the lane. Other loads are
halved between the driver and a clone of it beside it, which adds no level. The
rounds stop when no net is over, after six at most.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - trial
     - result
   * - loads split in two behind new buffers, a repeater half way to a single load
     - insertion delay 3.79 ns at the clock tree stage (1.62 ns before) and 5,781 um2
       of hold buffers; the repeaters half way across the SRAM stack were legalized to
       its edge
   * - clones, buf_16 made buf_8, single loads given a buf_4, trunk buffers every 60 um
     - global route stopped by the flow's hold gate at -0.499 ns (gate -0.2 ns),
       insertion 2.71 ns at global route
   * - lane buffers and clones, other nets' wire 1.6 times the estimate
     - routed, one net over: ``clknet_5_25_0_clk_regs`` 1.078 (186 fF on a buf_8)
   * - lane buffers and clones, other nets' wire twice the estimate
     - routed, no clock net over; this is the committed flow

The builder's obstruction option is obsolete in this OpenROAD and changed nothing.

Results
-------

Figures are at the typical corner unless marked. Insertion is from the ``clk`` pin to
the register clock pins (SRAM pins apart) in ``func``; clock power is OpenSTA's
``Clock`` group.

==========================================  ====================  ====================  ====================
figure                                      release 1.1 tree      wire twice estimate   wire 1.6 times
==========================================  ====================  ====================  ====================
clock nets                                  319                   365                   354
nets over the rms stand-in                  13                    0                     1
worst rms, 105 C figure                     1.823                 0.907                 1.078
insertion min, mean, max (ns)               1.039, 1.204, 1.372   1.147, 1.317, 1.564   1.179, 1.357, 1.588
register skew (ns)                          0.333                 0.417                 0.409
shift insertion, slow (ns)                  1.434 to 2.149        1.634 to 2.500        1.677 to 2.531
shift insertion, fast (ns)                  0.617 to 0.944        0.682 to 1.049        0.687 to 1.064
clock power (mW)                            4.54                  5.12                  4.84
switched clock charge (fC)                  18,906                20,364                19,321
clock buffers                               59 buf_16, 249 buf_8  4 buf_16, 350 buf_8   4 buf_16, 339 buf_8
clock buffer area (um2)                     8,549                 8,437                 8,178
hold buffers after route repair (um2)       3,037                 3,446                 3,364
setup after the SRAM pin ECO, slow (ns)     -0.163                -0.070                -0.036
hold after the SRAM pin ECO, fast (ns)      +0.044                +0.066                +0.052
==========================================  ====================  ====================  ====================

The four remaining buf_16 drive the SRAM clock pins. The setup figures are those of
the flow before release 1.1's ECO, which closed release 1.0's -0.163 ns.

Worst rms current of any clock net at each element, against the 105 C figure:

===========  ======================================  ================================
element      release 1.1 tree                        wire twice estimate
===========  ======================================  ================================
driver pin   1.823 ``sram_clock_feeder_net``         0.907 ``clock_lane_6_net``
first via    1.640 ``sram_clock_feeder_net``         0.817 ``clock_lane_6_net``
Via1         1.640 ``sram_clock_feeder_net``         0.817 ``clock_lane_6_net``
Metal2       0.893 ``clknet_leaf_1_clk``             0.508 ``clock_lane_25_net``
Via2         1.640 ``sram_clock_feeder_net``         0.817 ``clock_lane_6_net``
Metal3       1.094 ``sram_clock_feeder_net``         0.544 ``clock_lane_6_net``
Via3         1.640 ``sram_clock_feeder_net``         0.817 ``clock_lane_6_net``
Metal4       1.094 ``sram_clock_feeder_net``         0.544 ``clock_lane_6_net``
Via4         1.640 ``sram_clock_feeder_net``         0.817 ``clock_lane_6_net``
Metal5       1.094 ``sram_clock_feeder_net``         0.544 ``clock_lane_6_net``
===========  ======================================  ================================

The listed nets, worst element each (``delaynet_31_core_clk`` and
``delaynet_9_core_clk`` are not built in the new tree):

============================================  ================  ===================
net                                           release 1.1 tree  wire twice estimate
============================================  ================  ===================
``sram_clock_feeder_net``                     1.823             0.605
``clknet_leaf_1_clk``                         1.488             0.786
``clknet_5_18_0_clk_regs``                    1.443             0.700
``clknet_5_24_0_clk_regs``                    1.393             0.782
``clk``                                       1.331             0.223
``clknet_5_19_0_clk_regs``                    1.284             0.612
``clknet_1_0__leaf_clk``                      1.275             0.572
``clknet_5_25_0_clk_regs``                    1.236             0.766
``clknet_5_27_0_clk_regs``                    1.206             0.708
``clknet_5_16_0_clk_regs``                    1.040             0.494
``clknet_0_u_delay_meas.result_clk``          1.006             0.536
``clknet_5_17_0_clk_regs``                    0.978             0.601
============================================  ================  ===================

The lines of the committed flow's trial::

    cts: clock_root_buffer at the clk pin drives 4 pins
    cts: round 0, 22 clock nets over their load
    cts: round 3, 3 clock nets over their load
    cts: 16 clock buffers cloned and 31 placed in the lanes for their load
    stage: post-route repair slow setup worst -0.070 tns -0.070, hold worst 0.250 tns 0.000
    em_signal: fhg_link driver pin rms 0.907 of the 105 C figure on clock_lane_6_net, Metal1 pin of clock_lane_6/X 0.16 um wide at (1189.94, 330.34), 0.3267 mA against 0.3600 mA

The three nets still over their load on the estimate after the last round were
within the figure when routed.

Wire rule
---------

The double-width, double-cut rule was to be applied where a wire or via is a net's
worst element. In release 1.2 that was the ``clk`` port net alone. With the buffer at
the pin its charge falls from 336 to 26 fC and it reads 0.223, and every other clock
net's worst element is its driver pin, so no rule is applied and the flow has none.

Stagger
-------

``make check-stagger`` ran on the top of the section below, detailed-routed but
before its route repair and ECO, with this partition's final database. It passes at
both corners:

=================================  ============  ============  ============  ============
gap                                release 1.2,  this run,     release 1.2,  this run,
                                   slow (ns)     slow (ns)     fast (ns)     fast (ns)
=================================  ============  ============  ============  ============
scan_clk_top to scan_clk_link0     6.751         6.859         7.431         7.444
scan_clk_link0 to scan_clk_link1   7.138         6.432         7.638         7.352
scan_clk_link1 to scan_clk_link2   6.612         6.687         7.349         7.420
scan_clk_link2 to scan_clk_link3   6.874         6.588         7.553         7.418
scan_clk_link3 to scan_clk_top     6.838         7.326         7.417         7.727
=================================  ============  ============  ============  ============

::

    stagger: slow scan_clk_link0  1061 flops, insertion 4.230 to 5.385 ns, mean 4.993, spread 0.392
    stagger: PASS slow gap scan_clk_link0 to scan_clk_link1 6.432 ns (at least 6.0)
    stagger: PASS fast gap scan_clk_link0 to scan_clk_link1 7.352 ns (at least 6.0)

The least gap is 6.432 ns slow (6.612 in release 1.2) and 7.352 ns fast (7.349).
Each partition group spans 1.155 ns at the slow corner, against 1.039 ns, and the
top's shift trees set the groups' means. On the partition's own figures, with the
top's clock to each ``clk`` pin unchanged, the least gap would have been about 6.46
ns slow and 7.31 ns fast.

Decision
--------

The tree is adopted for the partition in the flow. No partition clock net is over the
rms stand-in, the stagger holds both corners, the registers stay within 0.25 ns of
their mean, and the clock buffer area falls by 112 um2. The costs are 0.11 ns more
mean insertion, 0.58 mW more clock power in each partition (2.3 mW for the four, 1.9%
of the 123.1 mW at full load) and 409 um2 more hold buffers.

The splitting is kept at the top as well, where it halves the nets over the figure,
frees 3,921 um2 of clock buffers and keeps the stagger. The top's 11 remaining nets
(section The top) stay listed, with this run's figures as the reason, until its trunk
wires are repeated.

The top
-------

The top's clock tree stage, its shift trees, global route and detailed route ran on
release 1.0's placed top of run 30's build, with the views of this partition (the
committed flow's trial) and with the load splitting of ``flow/cts.tcl`` at the top as
well (commit 34ee4ff).

The partition's ``clk`` pin loads the top with 21.9 fF in the new view, against 280
fF in release 1.2's, which was the partition's 800 um port net. Each
``link_clock_N`` driver (buf_8) then carries about 28 fF, well within its 128 fF, so
the four ``link_clock`` nets (1.351 to 1.390) are resolved by the partition alone.

At the top the splitting placed 46 clones and 24 lane buffers beside the playout
SRAMs. After six rounds 27 nets were still over their load on the estimate, every one
a single load at the end of a long trunk wire, where neither a lane buffer nor a
clone applies::

    cts: 46 clock buffers cloned and 24 placed in the lanes for their load
    cts: over its load: clknet_6_8_0_clk_regs 305 fF (sg13g2_buf_8, 1 loads)
    cts: over its load: clknet_1_0_4_core_clk 235 fF (sg13g2_buf_8, 1 loads)

Four of them are listed nets: ``clknet_6_8_0_clk_regs``, ``clknet_6_9_0_clk_regs``,
``clknet_1_0_4_core_clk`` and ``net18274`` (393 fF). A repeater on such a wire adds a
level to the subtree behind it, which the builder's balance does not see.

======================================  ======================  ======================
figure at global route                  release 1.0's top       with the new partition
======================================  ======================  ======================
clock buffers                           263 buf_16, 876 buf_8   5 buf_16, 1,208 buf_8
clock buffer and delay cell area (um2)  32,755                  28,834
standard-cell area (um2)                488,328                 485,027
hold buffers (um2)                      18,991                  19,374
setup at registers, slow (ns)           +0.028                  -0.065
hold, fast (ns)                         +0.042                  -0.029
least shift gap, slow (ns)              6.807                   6.685
======================================  ======================  ======================

The clock buffers take 3,921 um2 less than before, so they need none of the top's
room under its utilization check. Setup and hold at global route are within the
flow's gates to detailed routing (-1.3 and -0.2 ns). The shift gap is the figure of
``flow/shift_trees.tcl`` at the clock tree stage, on the placement estimate after its
balancing, and not the stagger check.

The top was then routed (``flow/route.tcl`` with its eight threads, no violations
after eight rounds), and
``make check-em-signal`` ran on that database and the partition's final one, with
parasitics extracted in the session. The partition reads no clock net over the
figure. At the top 11 clock nets are over it, against release 1.2's 22, and the
worst falls from 2.025 to 1.915:

=============================  ==============  ===========  ======  ========================
net                            driver          charge (fC)  rms     load
=============================  ==============  ===========  ======  ========================
``sram_clock_feeder_net``      buf_8           428          1.915   one, 322 um away
``net18274``                   buf_16 (wire)   251          1.873   one, 1,134 um away
``clock_clone_44_net``         buf_8           312          1.597   one, 762 um away
``clknet_6_4_0_clk_regs``      buf_8           316          1.560   one, 358 um away
``clock_clone_33_net``         buf_8           318          1.504   one
``clock_lane_23_net``          buf_8           310          1.504   one
``clock_lane_9_net``           buf_8           303          1.469   one
``clock_clone_25_net``         buf_8           279          1.381   one
``delaynet_35_core_clk``       buf_8           257          1.278   one
``clknet_5_8_0_clk_regs``      buf_8           243          1.275   one
``clknet_6_8_0_clk_regs``      buf_8           213          1.047   one
=============================  ==============  ===========  ======  ========================

Every one is a single load at the end of a long trunk wire, which the splitting
leaves as it is. ``net18274`` is driven by the wire buffer that ``repair_design``
places on the core clock before the tree is built. Its net is not typed as a clock
net, so the splitting does not see it. ``clknet_5_8_0_clk_regs`` and ``net18274``
read more than their listed figures (1.202 and 1.455). The four ``link_clock`` nets
read 0.274 to 0.289.

A further trial at the top, not adopted, gave each single-load net still over its
load a buf_8 half way to the load, where that point lies 5 um clear of every macro
and partition. It placed 26 such repeaters and left 8 nets over on the estimate.
Routed, 9 top clock nets were over the figure, but the worst rose to 2.170 on
``clknet_6_4_0_clk_regs`` (439 fC), above release 1.2's 2.025. The stagger passed
(6.456 ns slow, 7.367 ns fast), global route read -0.012 ns setup and -0.062 ns hold,
and the clock buffers took 29,448 um2.

The top is therefore not within the limits. Its remaining nets need repeaters on the
trunk wires balanced across the tree, or a tree built with shorter trunk segments.

Not run or not checked
----------------------

- Sign-off. The partition was not taken through ``make``, and the top stopped after
  detailed routing, before its route repair and ECO stages.
- ``make check-em-signal`` fails, as it must on a trial. The list
  ``checks/em_signal_listed.csv`` still holds release 1.2's nets, nine top nets are
  over the figure without a listed figure as high, and 77 data nets had no activity, because the activity
  is that of release 1.2's sign-off runs and the repair buffers' names differ. Data
  nets were not part of this trial, and a data net that matched an old name
  (``strong_net_5`` in the partition, 1.011) has no meaningful figure.
- The figures before detailed routing are the flow's own, on the placement and
  global route estimates. The check itself needs routed wires.
- The utilization and hold buffer checks and the flat timing check. Cell and hold
  buffer areas are those of the flow's logs.
- Clock power at full load with sign-off's activity, and the IR checks.
