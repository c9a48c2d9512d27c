Run 30: release 1.2 from an empty build
=======================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b1fb090 with
``build/`` linked to an empty folder under ``/var/cache``, from 17:52 to 19:16 (1 h
24 min on 15 cores). It built releases 1.0, 1.0.1 and 1.1 as run 29 did, then release
1.2's grid ECO of the top, signed off ``signoff/fhg_link_sync.toml`` and
``signoff/fhg_top_em.toml`` with their rows written into ``runs/signoff.csv``, and ran
every own check on the release 1.2 databases. The make ended::

    SIGNOFF PASS fhg_link_sync: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS fhg_top_em: 30 passed; not applicable: lock, rebuilt, faults, record
    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0
    signoff: em exit status 0

Grid ECO
--------

The sites sessions found no signal net within spacing of the six new shapes, and the
grid session drew them::

    eco: strip strap gap from y = 847.35 to 861.21 um
    eco: strip strap gap from y = 1701.63 to 1715.49 um
    eco: strip strap gap from y = 2555.91 to 2569.77 um
    eco: strip strap 19.60 to 29.60 um ends at y = 3410.19 um; north strap from x = 35.08 um; TopMetal2 strap 3419.00 to 3427.00 um starts at x = 35.08 um
    eco: 0 signal nets within spacing of the new shapes:
    eco: func, 0 moved nets, each with 50 ps of setup and hold and an antenna ratio under 180
    eco: VSS via6_7_10000_8000_4_5_1960_1960 at (24.60, 3423.00)
    eco: 0 nets routed again, 0 antenna violations

Sign-off's ``frozen`` passed 19 of 19 items against release 1.1's top (0 cells added,
removed, resized or moved, one net routed again, ``VSS``), and ``drc`` and ``lvs``
passed on the new top. The top reads setup +0.169 ns, hold +0.019 ns, 129.1 mW and an
IR drop of 0.704% ``VSS`` and 0.648% ``VDD`` (release 1.1: 0.770% and 0.648%).

Electromigration
----------------

::

    em: fhg_link VSS Metal1 worst 0.25 at 105 C, 0.51 at 125 C, 1.02 at the bound, at (925.6, 499.2), 0.0915 mA in 0.26 um (limit 0.36 mA), full load (99586 checked)
    em: fhg_top VSS Metal1 worst 0.23 at 105 C, 0.46 at 125 C, 0.91 at the bound, at (25.4, 3409.6), 0.1 mA in 0.44 um (limit 0.44 mA), full load (502626 checked)
    em: 1 parts over 1 at the bound, listed in build/checks/em/over_bound.csv
    em: PASS
    em_signal: fhg_top 1227 clock nets (1227 reached by a clock in timing, 1227 in the netlist trace, 1227 of type CLOCK), 340 data nets, 5037 tie cell nets left out
    em_signal: fhg_top driver pin average 0.399 of the 125 C limit (0.799 at the bound) on clknet_1_0_4_core_clk, ...
    em_signal: fhg_top driver pin rms 2.025 of the 105 C figure on sram_clock_feeder_net, Metal1 pin of sram_clock_feeder/X 0.16 um wide at (1687.41, 2277.84), 0.7289 mA against 0.3600 mA
    em_signal: fhg_link 14 nets over the rms stand-in, 14 of them listed
    em_signal: fhg_top 22 nets over the rms stand-in, 22 of them listed
    em_signal: PASS, every average under the 125 C limit; 36 nets over the rms stand-in, each listed with its figure in checks/em_signal_listed.csv

The 36 nets over the RMS stand-in are the ones that ``checks/em_signal_listed.csv``
gives, which was written from the release 1.2 databases of run 29's build before this
run, with the same figures. Both checks were then run again on this build to see them
fail::

    $ EM_NARROW_TAP=VDD:1650:1 make check-em ...
    em: fhg_top VDD taps worst 1.58 at 105 C, 3.15 at 125 C, 6.31 at the bound, at (1650.0, 2.0), 25.2 mA in 1 um (limit 16 mA), full load (12 checked)
    em: FAIL 1 layers over the 125 C limit, 0 inputs not matched
    $ EM_SIGNAL_TOGGLE_SCALE=3 make check-em-signal ...
    em_signal: FAIL fhg_link 1 elements of 1 nets over the 125 C limit for average current, fhg_top 38 elements of 2 nets over the 125 C limit for average current, 204 nets over the rms stand-in not listed

Own checks
----------

All pass: four-state reset, scan shift through 20 chains (283 flops on each
partition's chain that holds the deframer), stagger (least gap 6.612 ns slow, 7.349
ns fast), hold buffers (2.22% and 3.96%), shift IR (0.080% and 0.249%), utilization
(54.20% and 54.80%), antenna at both levels and flat timing in 16 of 16 sessions
(setup +0.026 ns, hold +0.006 ns on the top's own paths, +0.048 ns in a partition
group's capture).

Release runs and hand-off
-------------------------

After the rows were committed (74b5c6c), ``signoff run signoff/fhg_link_sync.toml
--release --out build/signoff/rel_link`` and ``signoff run signoff/fhg_top_em.toml
--release --out build/signoff/rel_top`` on this build with the lock in reach::

    SIGNOFF PASS fhg_link_sync: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fhg_top_em: 32 passed; not applicable: rebuilt, faults

The top's antenna check still notes that the inputs of ``fhg_link`` are not checked
for want of gate area in the LEF, so the ``antenna_partition_edges`` row stays.
``make -j2 handoff`` on this build (b1fb090) ended with ``handoff: 53 views read back,
53 files name no path outside the hand-off folder, 33 SDC timings equal their sources,
0 failed``. ``make doc-tables`` wrote the integration manual's tables from this build.

After the run the ECO's sites sessions learned to fail a moved net whose gates
``check_antennas`` cannot see (ECO notes of release 1.2). The four sessions of the
changed script on this build gave a database and DEF byte for byte equal to this
run's.

Shift IR without wire capacitance
---------------------------------

The shift IR check extracted the routed layout but timed the shift power without
the result: timing does not see what ``extract_parasitics`` leaves in the database,
and a probe read 8,430 of the partition's drivers unannotated. Every shift IR figure
of releases 1.0 to 1.2, run 30's included, therefore lacks wire capacitance. The
check now writes its extraction out, reads it back and fails on unannotated drivers
beyond the ports that drive nothing. Run again on this build::

    shift_ir: fhg_link parasitics read back, 3 unannotated drivers (ports that drive nothing)
    shift_ir: PASS fhg_link VDD drop 1.08 mV, 0.090% at the shift power, 0.112% at 1.25 times (limit 0.50%)
    shift_ir: fhg_top shift power 16.969 mW own, 20.718 mW in the partitions, 37.687 mW in all
    shift_ir: PASS fhg_top VSS drop 3.16 mV, 0.263% at the shift power, 0.329% at 1.25 times (limit 1.50%)

The shift power rises from 30.5 to 37.7 mW and both levels stay within their
shares. The grid check run again on those shift currents gives the same worst
figures, all at full load, and ``make doc-tables`` wrote the manual's shift tables
from them. ``make signoff`` with this check has not been run from an empty build.

``.ci/run`` on a clean clone of commit a0e85b0 with an empty HOME passed in 3 min 13 s.
