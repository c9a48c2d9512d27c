Run 22: release 1.0.1 from an empty build
=========================================

Run 22 is ``make -j3 signoff`` and then ``make -j2 handoff`` on a clean checkout of
commit fdefa35 (release 1.0.1 as built and checked on run 21's build), with
``build/`` linked to an empty folder, started at 19:41. ``make signoff`` took 3 h
16 min. Both sign-off runs passed, and every own check passed but the antenna
check, which failed on its own script::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fhg_top_antenna: 32 passed; not applicable: rebuilt, faults
    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 1
    signoff: flat exit status 0
    signoff: em exit status 0

The partition's figures and those of the top after the antenna ECO equal run 21's:
partition setup +0.0196 ns, hold +0.0303 ns, 19.718 mW, IR drop 0.1175%; top
setup +0.1690 ns, hold +0.0204 ns, 125.16 mW, IR drop 0.7495%.

Antenna check
-------------

The check passed its deck's report path to KLayout as given, ``build/checks/...``,
and KLayout takes a relative report path from the layout's folder, so the deck ran
to its last rule and then could not write its report::

    ERROR: RuntimeError: Unable to open file: /var/cache/fhg_rel101/fhg_link//build/checks/antenna/fhg_link.lyrdb (errno=2) in ReportDatabase::save
    antenna: FAIL fhg_link: report build/checks/antenna/fhg_link.lyrdb not read

On run 21's build the check had been run with an absolute work folder, which hid
this. Commit 8748de8 makes the work folder absolute in ``checks/antenna.sh`` and
changes nothing else. ``make check-antenna`` at that commit, on run 22's build and
with the databases that ``make signoff`` names (27 min)::

    antenna: 0 report items in .../build/checks/antenna/fhg_link.lyrdb
    antenna: fhg_link PASS no net breaks the rule
    antenna: 0 report items in .../build/checks/antenna/fhg_top.lyrdb
    antenna: fhg_top PASS no net breaks the rule

The other own checks of run 22 passed with the figures of run 21: reset (24 cycles
in reset, 400 after release), scan shift through all 20 chains (1,091 flops in
each top chain, 265 or 266 in each partition chain), stagger (6.648 ns at slow and
7.361 ns at fast at the least), hold buffers (2.30% partition, 3.96% top), shift IR
(0.083% and 0.025% partition, 0.181% and 0.269% top, at 1.25 times shift power),
utilization (53.68% and 54.80%), flat timing in all 16 sessions (least setup
+0.026 ns slow, least hold +0.006 ns fast) and electromigration (0.76 of the
limit at the worst, on the top ``VSS`` Metal1 rail at (25.4, 3409.6) um; 0.08 on
the taps).

Release runs
------------

The ``--release`` runs were made on run 22's build, each with its own ``--out``:

=========================  ==========  ===================================================
configuration              time        verdict
=========================  ==========  ===================================================
``fhg_link.toml``          9 min 54    ``SIGNOFF PASS fhg_link: 30 passed``
``fhg_top.toml``           17 min 25   ``SIGNOFF PASS fhg_top: 31 passed``
``fhg_top_antenna.toml``   21 min 01   ``SIGNOFF PASS fhg_top_antenna: 32 passed``
=========================  ==========  ===================================================

Hand-off
--------

``make -j2 handoff`` on run 22's build took 17 min 26 s and read every view back
with nothing sourced from outside the hand-off folder::

    handoff: 53 views read back, 53 files name no path outside the hand-off folder, 33 SDC timings equal their sources, 0 failed

The hand-off timing figures equal run 21's, the partition's -0.0516 ns of setup at
the slow corner in ``func`` and ``bist`` with the hand-off views among them (listed
as a finding in the record of run 21).

``make doc-tables`` at commit 8748de8 on run 22's build wrote the integration
manual's 13 tables again. Every figure equals run 21's, and only the name of the
run changed.

Not checked
-----------

The antenna check of run 22 is not the one that ``make signoff`` ran: it was run
again by ``make check-antenna`` at commit 8748de8 on the same build, after the
fix above. No other part of run 22 was run twice.
