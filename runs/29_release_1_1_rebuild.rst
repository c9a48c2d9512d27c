Run 29: release 1.1 rebuilt as the start of release 1.2
=======================================================

``make -j3 signoff`` on a clean checkout of commit dd03a14 (release 1.1 as recorded by
run 28) with ``build/`` linked to an empty folder under ``/var/cache``, from 15:54 to
17:25 (1 h 31 min on 15 cores). It rebuilt releases 1.0, 1.0.1 and 1.1 and signed off
both sync configurations. Its build is the start of release 1.2's work: the top's
electromigration ECO and the signal-net check were developed on it
(ECO notes of release 1.2). The make ended::

    SIGNOFF PASS fhg_link_sync: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS fhg_top_sync: 31 passed; not applicable: lock, rebuilt, faults
    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0
    signoff: em exit status 0

``record`` passed in both runs (it was not applicable in run 28, which wrote the rows),
so each verdict counts one item more than run 28's. Every own check read run 28's
figures: stagger 6.612 ns slow and 7.349 ns fast, hold buffers 2.22% and 3.96%, shift
IR 0.080% and 0.271%, utilization 54.20% and 54.80%, antenna clean at both levels,
flat timing 16 of 16 sessions with setup +0.026 ns and hold +0.006 ns, and the
electromigration check of release 1.1 (0.79 of the 105 C limit on the top's ``VSS``
Metal1 rail at (25.4, 3409.6) um).

The 125 C rule on release 1.1
-----------------------------

The grid check with the 125 C rule (``checks/em.py`` of release 1.2), run on this
build's release 1.1 databases, their sign-off IR currents and the shift IR check's
currents, fails on that rail::

    em: fhg_top VSS Metal1 worst 0.79 at 105 C, 1.58 at 125 C, 3.16 at the bound, at (25.4, 3409.6), 0.347 mA in 0.44 um (limit 0.44 mA), full load (502626 checked)
    em: fhg_link VSS Metal1 1 parts over 1 at the bound, worst 1.02
    em: fhg_top VSS Metal1 18 parts over 1 at the bound, worst 3.16
    em: 19 parts over 1 at the bound, listed in /var/cache/emdev/em11/over_bound.csv
    em: FAIL 1 layers over the 125 C limit, 0 inputs not matched

The same run read 0.39 (0.172 mA) on the ``VSS`` rail at (32.3, 861.8) um, beside the
strip's strap in the first channel, which the layer's worst figure hid in release
1.1's tables.
