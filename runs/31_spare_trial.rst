Run 31: spare cells, the trial and the counts
=============================================

Release 2.0 adds spare clusters to both levels. A cluster holds eleven cells (two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, one each of
``sg13g2_mux2_2``, ``sg13g2_a21oi_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbp_2``) and four ties. Its 23 inputs other than the flop's reset are tied
low, at most eight on each of three ``sg13g2_tielo``, and the reset is on one
``sg13g2_tiehi``. Outputs are open. A cluster covers 223.2 um2 (194.1 um2 of cells and
29.0 um2 of ties). With one tie for each tied input it would cover 368.3 um2.

The trial took one cluster at each level from the working tree of this branch before
its first spare commit, with ``build/`` linked to an empty folder. The partition ran
from synthesis to its routed database and the top to placement, each stage script run
as the Makefile runs it, with the partition views of release 1.0 for the top. Sign-off
ran from configurations in the build folder that name the trial's netlists and
databases and are otherwise the committed ones.

Trial results
-------------

The cluster was written into the synthesized netlist, so ``equiv`` compares it by name,
while the RTL does not have it. Every logic check passed at both levels::

    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    7 of 7 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 2 s
    PASS  crossings    4 of 4 items passed, 4 s
    PASS  rtl          6 of 6 items passed, 8 s

The partition's ``equiv`` proved 1062 registers against the synthesized netlist and
``rtl`` 1061 of 1061 against the RTL. The spare flop drives nothing, so ``rtl`` has no
compare point for it. The top's ``equiv`` proved 4365 registers and its ``rtl`` passed
7 of 7 items. ``structure`` found no constant output on the spares, whose output nets
are open. A trial configuration that listed them failed::

    FAIL  structure    6 of 7 items passed, 3 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The partition's timing, on its routed database with the flop's clock pin tied low::

    PASS  slack        45 of 45 items passed, 10 s
    FAIL  electrical   25 of 28 items passed, 11 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_skew[2].u_buffer.u_macro/B_DOUT[6] 65.8 fF (at most 64)
    PASS  clocks       15 of 15 items passed, 17 s
    PASS  constrained  26 of 26 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 18 s
    PASS  sdc          29 of 29 items passed, 18 s

Setup slack was +0.210 ns and hold slack +0.003 ns. The capacitance miss is on an SRAM
read data pin, in all three modes, and the cluster stood in the north SRAM channel at
(669.60, 495.18) um. The routed partition of release 1.0 passes the same check (28 of
28), but it is built from the RTL before release 1.1's change, so the comparison does
not show whether the cluster caused the miss. The top's timing could not run on a
placed database (``extraction found no routed net``), so it was not judged. The
unclocked flop is the same cell on the same rules at both levels.

Only CI's own constraint check reported the spare, as ``check_setup`` does for a tied
clock pin::

    Warning: There is 1 unclocked register/latch pin.
      spare_0_flop/CLK

Decision
--------

============================  ===============================  ==========================================
question                      decision                         reason
============================  ===============================  ==========================================
where the spares enter        the synthesized netlist          ``equiv`` and ``rtl`` pass, and the RTL,
                                                               bench, coverage and mutants stay as they are
structure ``[[allow]]``       none                             no finding on the spares, and an entry that
                                                               matches nothing fails ``listed``
spare flop                    unclocked and off the chains     ``constrained``, ``clocks``, ``rtl`` and
                                                               ``equiv`` accept it
============================  ===============================  ==========================================

CI's constraint check now reads the unclocked-register check on its own and lets pass
only the spare flops, which it lists. The stitcher, the floorplan check's scan count
and the scan check list the spare flops that they leave off the chains.

The partition routed with 12 clusters
-------------------------------------

The partition was then built from synthesis to its routed database with 12 clusters,
twice, and timed by sign-off with the committed configuration. In the first build 5
clusters stood in the SRAM channels, and timing failed::

    FAIL  slack        43 of 45 items passed, 20 s
            fail setup/func/slow_1p08V_125C: -1.7336 ns (at least 0), rst_n to g_skew[0].u_buffer.wr_en$_SDFF_PN0_/D; 131 of 2667 endpoints miss, by 163.2 ns in all
    FAIL  electrical   13 of 28 items passed, 20 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst g_skew[2].u_buffer.u_macro/A_BIST_ADDR[3] 0.6073 ns (at most 0.5952), g_skew[3].u_buffer.u_macro/A_BIST_ADDR[3] 0.6061 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4865/X 336.3 fF (at most 300)
    FAIL  clocks       12 of 15 items passed, 27 s
            fail slew/func/typ_1p20V_25C: 265.32 ps (at most 150), u_framer.buffer[32]$_DFFE_PP_/CLK; 2 of 1061 pins over

The channels between stacked macros, which carry the SRAM pin routes, were then made
keep-outs for the clusters (``flow/spare_centres.tcl``). The second build::

    PASS  slack        45 of 45 items passed, 11 s
    FAIL  electrical   25 of 28 items passed, 11 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_skew[2].u_buffer.u_macro/B_DOUT[9] 66.73 fF (at most 64)
    FAIL  clocks       12 of 15 items passed, 19 s
            fail slew/func/typ_1p20V_25C: 162.54 ps (at most 150), u_mbist.captured_b[52]$_DFF_P_/CLK; 1 of 1061 pins over
    PASS  constrained  26 of 26 items passed, 19 s

Setup slack was +0.004 ns and hold slack +0.058 ns, and every logic check passed. The
read data capacitance miss is the trial's, where no cluster stood in that channel's
routes, and the clock-pin slew is on a register away from the clusters. Neither was
traced further, and neither build had a partition without spares beside it.

Counts and reach
----------------

Clusters are placed before global placement, so their places follow a placement
estimate, and the reach is measured on the placed or routed database, where repair has
added buffers. The estimate therefore adds points along every net longer than 150 um,
which took the top's worst cell from 507 um to 410 um with 30 clusters.
``flow/spare_reach.tcl`` gives the count that a reach needs when the centres are
chosen on the placed database itself, which is the least that any estimate can give,
and it was run before the channels were keep-outs.

=========  =====================  ========  ==============  ============================
level      clusters for 300 um    placed    channels        reach (spare check)
           (placed trial)
=========  =====================  ========  ==============  ============================
fhg_link   7                      12        allowed         244 um placed, 248 um routed
fhg_link                          12        keep-out        390 um placed, 394 um routed
fhg_top    20                     30        allowed         410 um placed
fhg_top    20                     35        allowed         381 um placed
fhg_top                           30        keep-out        371 um placed
=========  =====================  ========  ==============  ============================

Neither level keeps 300 um. In the partition, the cells in the middle of an SRAM
channel lie about 355 um from the nearest spot outside the SRAM stack, and 350 of 7,848
routed cells lie beyond 300 um. At the top, 300 um needed more than 35 clusters with
the estimate, which is more than the spare area that the top's utilization leaves
(about 8,000 um2). The partition keeps 12 clusters with a reach of 420 um, and the top
30 clusters with a reach of 450 um. The check holds each level to these figures.

Area and utilization
--------------------

Utilization is that of ``checks/utilization.tcl``.

===============================  ==============  ============  ==============
database                         cells (um2)     utilization   spare area
===============================  ==============  ============  ==============
fhg_link, placed, 12 clusters    119,587         52.39%        2,678 um2
fhg_top, placed, release 1.0     426,513         54.08%        none
fhg_top, placed, 1 cluster       426,799         54.09%        223 um2
fhg_top, placed, 30 clusters     432,597         54.15%        6,696 um2
fhg_top, placed, 35 clusters     433,952         54.17%        7,812 um2
fhg_top, final, release 1.0      489,959         54.80%        none
===============================  ==============  ============  ==============

The 30 clusters take 0.075 points of the top's core (8,881,216 um2), which would put
release 1.0's final top at 54.88% and leave about 11,100 um2 under the 55% bound for
the clock tree, the split clock feeders, repair and antenna diodes.

Checks seen to fail
-------------------

``make check-spares-link`` on a copy of the placed partition with ``spare_0_nand2_0``
moved by 9.6 um and ``spare_1_inv_0/Y`` wired to ``spare_1_nand2_0/A``::

    spares: FAIL fhg_link spare_0_nand2_0 at (431.52, 279.72), out of its cluster's rows
    spares: FAIL fhg_link spare_0_nand2_0 moved from (421.92, 279.72) R0 to (431.52, 279.72) R0
    spares: FAIL fhg_link spare_1_inv_0/Y drives net spare_1_bad
    spares: FAIL fhg_link spare_1_nand2_0/A is on net spare_1_bad, not on a tielo of spare_1
    spares: fhg_link build/checks/spares_bad/moved_connected.odb FAIL

With ``spare_2_xor2`` removed it printed ``spares: FAIL fhg_link spare_2_xor2 missing``,
and on the placed top with 30 clusters, held to 300 um, it failed with the 100 cells
beyond that reach.
CI's constraint check, with one partition flop's clock pin disconnected, printed
``ci: FAIL func 1 unclocked register pins`` with the pin. The scan check, with
``spare_0_flop`` clocked from ``clk``, printed::

    scan_shift: fhg_link flop spare_0_flop off the chains: no reason
    scan_shift: FAIL fhg_link: 1 of 1073 scan flops of fhg_link are on no chain, first spare_0_flop

``make ci`` passed on this branch with 12 clusters in the partition, before and after
the channels became keep-outs.

Not run
-------

The top was not routed with spares, so its timing, and the spare check on its final
database, were not run. Neither level has been through a whole sign-off run with its
spares, and the partition's two remaining timing misses were not compared with a
build without spares.
