Run 48: release 2.1 from an empty build, with the views within flat timing
==========================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 12a2d0c with
an empty build, from 18:33 to 20:44. It builds release 2.0's partition and top, the
ECO on the routed top, the partition views of run 47 (with their guard) and the
patched copy of the sources, then runs both sign-off configurations and the own
checks, the flat check with the port coupling of run 47.

A first start at commit a1b9fa9 stopped after an hour::

    [ERROR STA-1670] build/fhg_top/reports/9_route.slow.spef line 689160, syntax error
    Error: route_eco.tcl, 455 STA-1670

The log showed every top stage from ``9_1_route`` on twice. ``sat-views`` waited
only for the partition's sign-off and then ran a sub-make for the views, whose
boundary tables need release 2.0's routed top, so the sub-make built the top beside
the parent's own build of it, and the two wrote the same SPEF. The boundary tables
are now prerequisites of ``sat-views`` in the parent (commit 12a2d0c), so the
sub-make only writes the views. This start is the first clean build of the
``sat-views`` target, which run 46 did not have.

Sign-off::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fhg_top_sat: 32 passed; not applicable: rebuilt, record

``frozen`` passed 9 of 9 items against release 2.0's final top of the same build.
The top read setup +0.182 ns and hold +0.003 ns (shift, fast, from ``scan_in[4]``
to ``u_link0/scan_in[0]``), 130.4 mW and 0.709% IR drop. The hold is 3 ps lower
than in run 46 by the fast views' guard, as run 47 predicted.

The views against flat timing, largest view minus flat at each side over every
mode and capture group (``make check-views``, kit Liberty)::

    view_flat: PASS func slow out setup: 196 endpoints, largest view minus flat -0.0026 ns at u_combiner.received[101]$_DFF_P_/D
    view_flat: PASS func slow out hold: 196 endpoints, largest view minus flat -0.0051 ns at u_combiner.received[86]$_DFF_P_/D
    view_flat: PASS func fast out hold: 196 endpoints, largest view minus flat -0.0010 ns at align_sync[2]$_SDFF_PN0_/D

==========  ==================  ============  ============
side        check, corner       run 46        run 48
==========  ==================  ============  ============
input       setup, slow         +0.0033 ns    -0.0047 ns
input       hold, slow          +0.0029 ns    -0.0051 ns
input       setup, fast         +0.0018 ns    -0.0012 ns
input       hold, fast          +0.0017 ns    -0.0013 ns
output      setup, slow         +0.0049 ns    -0.0025 ns
output      hold, slow          +0.0456 ns    -0.0050 ns
output      setup, fast         +0.0018 ns    -0.0011 ns
output      hold, fast          +0.0149 ns    -0.0010 ns
==========  ==================  ============  ============

Own checks: reset, scan (20 chains, chain 3 at 1,092 flops), spares (16 used cells
listed with their nets), stagger (6.194 ns slow, 7.247 ns fast), hold buffers (3.47%
and 3.19%), shift IR (0.072% and 0.343%), utilization (54.35% and 54.79%), antenna,
flat timing (16 of 16 sessions, least setup +0.067 ns, least hold +0.003 ns), the
views against flat (16 of 16 sessions) and both electromigration checks (grid worst
0.58 at 125 C, two top parts at 1.16 at the bound; 3 top clock nets over the RMS
stand-in, each listed) passed, and the make ended with every part at exit status 0::

    signoff: checks exit status 0
    signoff: flat exit status 0
    signoff: em exit status 0

``checks/em_signal_listed.csv`` was written again from this run and did not change,
and the integration manual's tables were written again from it; only their run
label changed. The layout pictures came out the same to the byte.

After the make, ``signoff run signoff/fhg_link.toml --release`` passed (31 passed)
while the make ran the top's sign-off, and ``signoff run signoff/fhg_top_sat.toml
--release``, started while the make ran its flat and electromigration checks, which
only read the sign-off folders, passed too (33 passed). ``make -j2 handoff`` then wrote and read back the views::

    handoff: 53 views read back, 53 files name no path outside the hand-off folder, 33 SDC timings equal their sources, 0 failed

Not checked
-----------

- The typical views carry a guard of 5 ps, but no check reads the typical corner.
