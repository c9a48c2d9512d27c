Run 21: release 1.0 rebuilt, and the hand-off corrections of release 1.0.1
==========================================================================

Run 21 is ``make -j3 signoff`` on a clean checkout of commit 718a335 (release 1.0)
with ``build/`` linked to an empty folder, started at 14:07. Its partition and top
gave the figures of run 20 again, and the checks and the antenna ECO of release
1.0.1 were developed and run on its build. The run's ``make`` was stopped by
mistake at 17:29, after both sign-off runs had ended, so its flat timing check did
not run; the own checks of release 1.0 had passed by then::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fhg_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup, hold, power and IR drop equal run 20's at both levels (partition +0.0196 ns,
+0.0303 ns, 19.718 mW, 0.1175%; top +0.1690 ns, +0.0204 ns, 125.17 mW, 0.7496%),
and the record check passed 18 of 18 and 19 of 19 figures.

Hand-off SDC
------------

The copied constraints source the sign-off command's helper and find the BIST gate
with a loop. The read-back's new path check fails each of them on the old copy::

    handoff: paths fhg_top_func.sdc: FAIL line 45 names /opt/signoff/sdc.tcl and 25 more
    handoff: paths fhg_top_shift.sdc: FAIL line 34 names /opt/signoff/sdc.tcl and 32 more
    handoff: paths fhg_top_bist.sdc: FAIL line 35 names /opt/signoff/sdc.tcl and 21 more
    handoff: paths fhg_top_capture.sdc: FAIL line 43 names /opt/signoff/sdc.tcl and 24 more

The written SDCs (``flow/handoff_sdc.tcl``) name each budget's reference register
pin. That register is not the same at every corner (partition, func:
``u_mbist.captured_b[116]`` at slow, ``g_skew[3].u_read_gate.enable`` at fast), so
there is one file for each mode and corner. Timed on the final database at its
corner, each file gives the same worst setup, worst hold and unconstrained endpoint
count as its source (figures in ns, with the hand-off SPEF and the kit's Liberty):

=========  =====  ================  ================  ================
level      mode   slow              typical           fast
=========  =====  ================  ================  ================
fhg_link   func   -0.0516 / 0.1747  1.2161 / 0.0766   1.9330 / 0.0098
fhg_link   shift  20.0756 / 0.1748  20.7463 / 0.0766  21.1240 / 0.0098
fhg_top    func   0.0256 / 0.1119   1.5120 / 0.0466   2.2576 / 0.0056
fhg_top    shift  2.0523 / 0.1119   4.3169 / 0.0466   5.5567 / 0.0056
=========  =====  ================  ================  ================

``bist`` equals ``func`` at both levels. These top figures are release 1.0's top. The partition's -0.0516 ns of setup at the
slow corner is what the hand-off views give, not what sign-off reads (+0.0196 ns):
the hand-off's slow SPEF is the flow's extraction with capacitance times 1.12, and
the kit's Liberty is revision 0.1.4, where sign-off extracts on its own and reads
revision 0.1.3. This is listed as a finding.

Read against the partitions' views, a partition group's capture SDC gave -2.5 ns of
hold (``capture_link0``, slow), because no register of that group stands at the top
and its budgets counted from the ideal edge. Capture is timed flat in the project,
so the capture SDCs are written and compared on the flat netlist
(``flow/handoff_capture.tcl``): hold is then +0.19 ns (slow) and +0.052 ns (fast)
at the least. In a capture the other groups' clocks are held, which leaves 10,920
endpoints without a timed path in the top's capture and 17,547 in a partition's;
the compare step traces each one's start points and passes only those that no port
or pulsed register reaches.

The compare step was seen to fail: with the reference pins taken out of
``fhg_link_func_slow.sdc``, with its ``create_clock`` taken out, and with the
output budgets of ``cpri0_tx_data`` taken out of ``fhg_top_capture_link0_slow.sdc``::

    handoff: compare fhg_link_func_slow.sdc: FAIL source [setup -0.0516 hold 0.1747 unconstrained 0] written [setup 0.0608 hold -1.4862 unconstrained 0]
    handoff: compare fhg_link_func_slow.sdc: FAIL source [setup -0.0516 hold 0.1747 unconstrained 0] written [setup INF hold INF unconstrained 2817]
    sdc_compare: fhg_top capture_link0_slow handoff setup 20.1551 hold 0.1914 unconstrained 17579 (32 reached from the pulsed group)

``make handoff`` on run 21's build with the ECO's top (2 min 28 s after the views
were written) read every view back with nothing sourced from outside the hand-off
folder::

    handoff: 53 views read back, 53 files name no path outside the hand-off folder, 33 SDC timings equal their sources, 0 failed

Its first run failed the twelve capture files of the partition groups, which name
pins inside the partitions and were read on the top's netlist with the partitions as
macros; the read-back now reads capture files on the flat netlist of both hand-off
netlists. The ECO's top times as release 1.0's within 2 ps (func typical setup
1.5122 against 1.5120 ns, fast 2.2592 against 2.2576 ns; hold unchanged).

Antennas
--------

The stricter deck took 3 min 51 s on the partition GDS and about 35 min on the
top's. The partition is clean. With the partitions' layout in it, the top breaks the
rule on five nets of its own, none across a partition's edge::

    antenna: fhg_top net u_ecpri_tx.input_frame\[2\] gate hold18844/A from Metal2 (Ant.b_Metal2) ratio 202.5, limit 200, at (1819.88, 2971.88)
    antenna: fhg_top net net17509 gate place17508/A from Metal2 (Ant.b_Metal2) ratio 200.0, limit 200, at (1269.38, 713.12)
    antenna: fhg_top net net14278 gate _13783_/A2 from Metal4 (Ant.b_Metal4) ratio 200.5, limit 200, at (2004.10, 2815.04)
    antenna: fhg_top net net19306 gate u_playout1.u_macro/A_DIN[4] (nearest pin of the macro), u_playout0.u_macro/A_DIN[4] (nearest pin of the macro) from Metal4 (Ant.b_Metal4) ratio 217.0, limit 200, at (1456.80, 1995.10)
    antenna: fhg_top net sram_clock_buffer_1_net gate g_playout3.u_playout3.u_macro/B_CLK (nearest pin of the macro) from Metal5 (Ant.b_Metal5) ratio 206.7, limit 200, at (1711.45, 2366.05)
    antenna: fhg_top FAIL 5 nets break the rule (60 report items)

With every ``sg13g2_antennanp`` emptied in a copy of the same GDS (1,297
instances, most of them the flow's diodes at the partitions' pins), the deck gave
980 report items on 112 nets, 44 of them named inside a partition, so the check
sees the nets that those diodes protect.

The first ECO (``eco/antenna_1_0_1``) put a diode beside each named gate and
routed the five nets again (5 min, no routing violation). The deck then passed four
of the nets and still read 206.7 on the fifth, unchanged. A trace of the gate's net
in the GDS (KLayout net extraction in a window, with the deck's layer connections)
showed that the gate is the D input of the macro's address flop, joined inside the
macro on Metal2 to ``B_ADDR[1]``, not to ``B_CLK``. Its top net, ``net18189``, runs
73.2 um2 of Metal5 below the macro to a TopMetal1 riser, and its driver's diffusion
is reached only through TopMetal1. The per-layer ratios of the deck reproduce from
those areas (Metal2 56.5, Metal5 142.0). The other three playout SRAMs have a pin
buffer on ``B_ADDR[1]`` a few microns from the pin and no Metal5 on that net. The
diode now goes on ``net18189`` beside ``B_ADDR[1]``, and the check names a macro's
gate by the pin that the traced net reaches (``checks/antenna_gates.py``, KLayout
extraction of the macro's own layout to its pin labels). Run on the deck's report of
release 1.0's top, it names the fifth net ``net18189`` at
``g_playout3.u_playout3.u_macro/B_ADDR[1] (traced in the layout)``; a gate placed
by hand on a transistor of the SRAM array fails it (``reaches no pin of the macro
in its layout``).

The second ECO took 5 min and routed the five nets again with no violation left
(11, 4, 5, then 0 in the rounds of the bounded route). On its GDS the deck reports
nothing::

    antenna: 0 report items in .../run_eco2/fhg_top.lyrdb
    antenna: fhg_top PASS no net breaks the rule

The own checks on the ECO's top pass: reset, scan shift on all 20 chains, stagger
(6.648 ns slow and 7.361 ns fast at the least, as before), hold buffers (3.96%), shift
IR (0.181% ``VDD``, 0.269% ``VSS``), utilization (54.80%), electromigration (the same
figures as below) and flat timing in all 16 sessions (least setup +0.026 ns, slow;
least hold +0.006 ns, fast, as in run 20).

The ECO's own sign-off, ``signoff run signoff/fhg_top_antenna.toml --record`` on run
21's build at commit 1404dec, wrote its rows into ``runs/signoff.csv``::

    SIGNOFF PASS fhg_top_antenna: 31 passed; not applicable: rebuilt, faults, record

Its frozen check found no start cell added, removed, resized or moved and 6 nets
routed again; setup +0.169 ns, hold +0.020 ns, 125.16 mW, IR drop 0.7495%, the
figures of release 1.0's top.

Electromigration
----------------

``make check-em`` on run 21's build (its partition, and release 1.0's top before
the ECO) passed, with the worst ratio 0.76 of the process specification's limit on
a top ``VSS`` Metal1 rail beside the via stack at (25.4, 3409.6) um, and 0.11 at
most on taps, bars, straps and via arrays. With the tap at x = 1,650 um narrowed to
1 um it fails::

    em: fhg_top VDD taps worst 1.53 of limit at (1650.0, 2.0), 24.4 mA in 1 um (limit 16 mA), full load (12 checked)
    em: FAIL 1 layers over the limit, 0 inputs not matched

The specification rates its limits at 105 C and gives no rule for 125 C, which is
listed in ``signoff/pending``.

Not done in run 21
------------------

Release 1.0.1 is not recorded from one clean run yet: the clean ``make signoff``
of the release 1.0.1 commit, its ``make handoff`` and the ``--release`` runs of
both levels and of the ECO's configuration are still to be run. The figures above
are from run 21's build, on which the release 1.0.1 steps ran one by one. A clean run started
at 16:52 on commit bc37d35 was stopped, because that commit's ECO put the fifth
diode on the wrong net.
