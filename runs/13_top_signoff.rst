Run 13: the top routed clean, and the post-route repair that broke it
=====================================================================

Commit a43bd59 gave the top's signals no global-route capacity on Metal4, Metal5 or
TopMetal1 over the four playout SRAMs, so that the nets from the logic north of the
column reach the channels through the lanes beside it. The top was built again from
global route on the partition of run 12 (``make top``)::

    Metal4         1155390         79969            6.92%             0 /  0 /  0
    TopMetal1       152245          3634            2.39%             0 /  0 /  0
    stage: global route after repair slow setup worst 0.018 tns 0.000, hold worst 0.232 tns 0.000
    [INFO DRT-0199]   Number of violations = 5.        (seventh round; 73 in run 12)
    [INFO DRT-0199]   Number of violations = 0.        (twelfth round)
    stage: detailed route slow setup worst 0.254 tns 0.000, hold worst 0.166 tns 0.000
    stage: detailed route fast setup worst 2.359 tns 0.000, hold worst 0.021 tns 0.000

The routed top met setup and hold on its extracted wires. The post-route repair
then buffered 77 weak drivers, repaired and routed 893 nets again, and left it at
-0.895 ns of setup and -0.195 ns of hold::

    route: 77 weak drivers buffered
    route: 893 nets routed again after repair
    stage: post-route repair slow setup worst -0.895 tns -19.013, hold worst -0.135 tns -0.242

The worst path is the downlink word strobe to ``u_link0``, where a rerouted net
behind an ``sg13g2_buf_2`` read 0.441 pF and 1.405 ns of slew. The SRAM pin stage
added three buffers, and the final database and GDS followed.

Sign-off of the top
-------------------

The whole ``signoff run signoff/fhg_top.toml`` ran on this database. LVS, routing,
grid, antennas, macros, electrical, equivalence, rtl, structure, crossings, bench,
coverage, mutants, power, DRC and the gate-level runs (22 of 22, ``mbist`` on the
final netlist included) pass. The supply short of run 09 is gone. The misses::

    fail setup/func/slow_1p08V_125C: -0.83942 ns (at least 0), dl_word_valid$_SDFF_PN0_/Q to u_link0/dl_word_valid
    fail hold/func/fast_1p32V_m40C: -0.11479 ns (at least 0), u_link2/ul_wr_frame[4] to u_align.frame[20]$_DFF_P_/D
    fail output_hold/func/fast_1p32V_m40C: -0.021504 ns (at least 0), u_link0/cpri_tx_k[0] to cpri0_tx_k[0]
    fail hold/shift/fast_1p32V_m40C: -0.10311 ns (at least 0), scan_in[15] to u_link2/scan_in[3]
    fail slew/func/typ_1p20V_25C: 204.32 ps (at most 150), u_playout.read_access[3]$_SDFF_PN0_/CLK

The IR check read 2.896% on VDD at ``hold19142`` (28.0, 2097.6 um), in the CPRI
strip at the west edge, and stopped on VSS at a tap that was no longer on the grid. The taps follow the
TopMetal1 straps east of the partitions, and those moved with the wider partition
(VSS at 1,410.08, 1,710.08 and 1,950.08 um, VDD unchanged). With the corrected
sources in the configuration, ``signoff run --only power,ir`` on the same database
loaded only the top's own power and gave::

    fail drop/VDD: 1.1589 % (at most 1), 13.9 mV at clkbuf_6_13_0_clk_regs (1749.56, 2475.45)
    fail drop/VSS: 1.1125 % (at most 1), 13.4 mV at clkbuf_0_clk (1695.6, 2471.73)
    figures: power_mw=44.641

Own checks on the routed databases
----------------------------------

==============================  ====================================================
check                           result
==============================  ====================================================
utilization                     pass: partition 53.74%, top 54.80%, top 2.00:1
hold buffers                    pass: partition 2.63%, top 4.41% of cell area
four-state reset                pass on both final netlists
scan shift                      pass, 20 chains of the final netlists
stagger                         pass: 6.213 ns slow, 7.130 ns fast
flat timing                     fail: func and bist setup -1.195 ns and hold -0.557 ns
                                (slow), shift and partition capture hold -0.002 ns
                                (fast); top capture passes
==============================  ====================================================

The stagger figure of the flow's own view-based report at the final stage (5.532 ns
from ``scan_clk_top`` to ``scan_clk_link0``) disagrees with the flat check on the
routed clocks (6.213 ns). The flat check is the measure, and the view-based
figure is not read further here. Tree spreads reach 0.815 ns at the top, over the
0.35 ns share of the budget.

The fix that follows is in the post-route repair. At the top it now runs only where
the routed database misses setup or hold (run 14). A routed ECO stage that made the
buffers of nets over a limit ``sg13g2_buf_8`` and repaired hold on the extracted
wires was tried on this database and taken out again: it moved 635 nets, its
incremental global route first stopped on congestion (GRT-0232) and, once routing
with the global-route stage's resources, its routing after the antenna repair
stopped on congested guides (DRT-0352).
