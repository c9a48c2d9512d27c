Run 49: release 2.2 from its sources
====================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit 0f16095, started at 15:07 on a
build folder in which ``make link release-1.2-floorplan`` had built the partition
and release 1.2's floorplans at commit cca55b8 from 13:53. The partition's RTL,
constraints and flow are the same at both commits, so its content stamps held and no
partition stage ran again. The top was built from synthesis on. While the make ran,
the checkout moved to commit 40d68e5, which adds the bench cases for the BIST exit and
the short core resets and the manuals' corrections, and then to c0a90ca, whose shift
activity check compares each scan output bit with its last sample. The top's
sign-off and the own checks read those files.

Trial 49t, ``make -j3 signoff`` at commit 3e36e03 (release 2.1's sources with the
new flow) on a copy of the same partition build, ran beside it to try the new views
and configuration ahead of the release run.

Faults on release 2.1's sources
-------------------------------

``signoff run signoff/fhg_top.toml --only bench`` with release 2.2's testbench and
release 2.1's RTL::

    fail run/test=mbist: BENCH FAIL 59736: uplink beat after a BIST exit before any link is back in sync
    fail run/test=playout: BENCH FAIL 10961: message 114 9 cycles ahead counted in DL_RX_OK, neither played nor late
    fail run/test=resets: %Error: fhg_top.sv:358: Assertion failed in fhg_tb.dut.uplink_latency: 'assert' failed.
    fail run/test=stall: BENCH FAIL 26881: uplink frame SEQ_ID 13 matches no decision of the alignment model
    FAIL  bench        12 of 16 items passed, 313 s

On release 2.2's RTL the same bench passed 16 of 16 items.

Shift activity
--------------

The first form of the 0101 check counted kept samples with ``$countones`` over the
whole scan output vector, and reported 20 kept samples on trial 49t's top although
the VCD shows every output alternating in every recorded cycle. Compared bit by bit,
the same simulation reports none. With a random pattern in place of 0101 the check
fails::

    shift_activity: 391 scan output samples kept their value while shifting 0101
    shift_activity: FAIL simulation did not record the shift activity

Partition
---------

::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/fhg_link.toml --release`` at commit 40d68e5 passed (31 passed),
with the bench at 15 of 15 items and the mutants at 2 of 2.

Top
---

The flow's final report read setup +0.113 ns (func, slow) and hold +0.011 ns (shift,
fast) with the abstract's views. Sign-off, with the final views written from this
top's own extraction::

    FAIL  slack        44 of 45 items passed, 297 s
        fail hold/shift/fast_1p32V_m40C: -0.014842 ns (at least 0), scan_in[4] to u_link0/scan_in[0]; 1 of 9237 endpoints miss, by 0.01484 ns in all

Every other check of the top that reported passed, ``equiv``, ``crossings`` (with the AXI4-Lite
handshake outputs gated by ``axil_aresetn``), ``frozen`` against release 1.2's
floorplan, ``lvs``, ``bench`` (16 of 16), ``mutants`` and ``drc`` (whose ``extra4``
deck took an hour) included::

    SIGNOFF FAIL fhg_top (not signed off): 31 passed; failed: slack; not applicable: rebuilt, record

The make's flat timing, views and electromigration parts started after it and had
not ended when this record was written. The path runs from
the port through ``hold18851``, ``input17776`` and ``hold18852``; the flow's hold
repair stopped where the abstract's views showed 0.011 ns, and the final views add
0.026 ns at the partition's ``scan_in[0]``: the early clock arcs, the partition's own
input derates and the 3 ps guard. Trial 49t, on release 2.1's sources, missed the same
kind of path (-0.030 ns, ``scan_in[10]`` to ``u_link1/scan_in[2]``) and also setup
by 0.332 ns at ``reg_rdata[15]``, where its antenna stage had rerouted three nets
after the last setup repair; run 49's antenna stage mended one net and its setup
passed.

The miss stands in ``signoff/pending``. The top's last repair has to read the final
views: a scripted ECO on the routed top with them, or the final views written from
the routed top before its last repair stage.

Own checks
----------

reset (24 cycles in reset, 400 after release), scan (20 chains), spares (top reach
337 um), stagger (6.226 ns slow, 7.260 ns fast), hold buffers (3.47% and 2.69%),
shift IR with 0101 in every chain (top 23.1 mW own and 29.5 mW in the partitions;
0.078% and 0.405% at 1.25 times) and utilization (54.35% and 54.75%) passed::

    shift_activity: every scan output alternated in 40 cycles
    shift_activity: recorded 40 cycles after 1107

The antenna check passed on the top (no net breaks the rule). ``.ci/run`` passed with
an empty HOME on a clean clone of commit 7ee7fe4 (about 9 minutes).

Not run
-------

- ``check-flat-timing``, ``check-views``, ``check-em`` and ``check-em-signal`` on
  run 49's databases, so the top's setup against flat timing, the views against flat
  timing and the electromigration figures with the 0101 shift currents are unknown.
- ``--release`` on the top, the hand-off, and the integration manual's tables.
