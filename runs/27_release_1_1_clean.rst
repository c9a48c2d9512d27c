Run 27: release 1.1 from an empty build
=======================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5499792
with ``build/`` linked to an empty folder under ``/var/cache``, started at 03:51.
It built release 1.0's partition and top, release 1.0.1's antenna ECO of the top,
release 1.1's patched copy, its synthesis, changed cones and partition ECO, and the
top kept as release 1.0.1's in a database of its own, then signed off both sync
configurations, writing their rows into ``runs/signoff.csv``, and ran the own
checks on the ECO databases.

Partition
---------

The ECO's patch stage moved the nine gates that join the reset term beside the
gates they feed, as in the trial of run 25, and the routed ECO stage read the same
figures::

    eco: 9 gates that join the reset term moved beside the gate they feed
    eco: bist     slow  setup   -0.099    0.046   hold    0.036    0.163
    SIGNOFF PASS fhg_link_sync: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(``record`` is not applicable in a ``--record`` run; ``lock`` because the clean
checkout had no lock folder beside it.) Setup +0.106 ns and hold +0.033 ns,
20.53 mW ("activity is counted from 71674.5 to 151010 ns of the run's 151010"),
IR drop 0.119%, cell area 136,884 um2. ``frozen``: 450 cells added, 114 removed,
4 resized, 2 moved, 815 nets rerouted, ports, pins, pin order and outline kept.
``signoff run signoff/fhg_link_sync.toml --release`` on this build, with its own
``--out`` and the lock folder in reach (12 min 48 s)::

    SIGNOFF PASS fhg_link_sync: 31 passed; not applicable: rebuilt, levels, faults

Top
---

The top's database is release 1.0.1's routed top written again with one block
property (``release`` = ``1.1``). The make's own ``--record`` run of the top ended
at 07:00 (its DRC took 66 min beside the other runs)::

    SIGNOFF PASS fhg_top_sync: 31 passed; not applicable: rebuilt, faults, record

and wrote the top's 18 rows, ``die_aspect`` among them. Two quick ``--record --only`` runs of
``signoff/fhg_top_sync.toml`` on this build (design, bench, size, slack,
exceptions, power, routing; then placement, constrained, clocks, grid) wrote 17 of
its rows, so that ``--release`` could start beside the make's own run;
``die_aspect`` was not among them. ``signoff run signoff/fhg_top_sync.toml
--release`` (24 min)::

    PASS  slack        45 of 45 items passed
    PASS  frozen       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    FAIL  record       18 of 19 items passed
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL fhg_top_sync (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check but the record passed: setup +0.169 ns and hold +0.017 ns with the new
views (release 1.0.1's top: +0.169 ns, +0.020 ns), 129.2 mW (each partition counted
with its own run's 20.53 mW; release 1.0.1: 125.16 mW), IR drop 0.771%, and
``frozen`` 22 of 22 with 0 cells added, removed, resized or moved and 0 nets
rerouted against release 1.0.1's antenna ECO database. That ``--release`` run was
made before the make's rows were written, and has not been run again.

Own checks
----------

The own checks on the ECO databases, from the make's log: four-state reset
(``PASS, 24 cycles in reset, 400 after release``), scan shift through all 20
chains (283 flops on each partition's chain that holds the deframer, 265 on its
other chains, 1,091 on the top's own),
stagger (least gap 6.377 ns slow, 7.173 ns fast), hold buffers (2.25% partition,
3.96% top), shift IR (0.080% partition, 0.271% top at 1.25 times shift power) and
utilization (54.18% partition, 54.80% top) pass. The antenna check fails on the
partition::

    antenna: fhg_link net eco_sync_net_268 gate eco_sync_4147/A2 from Metal4 (Ant.b_Metal4) ratio 200.5, limit 200, at (1166.97, 367.72)
    antenna: fhg_link FAIL 1 nets break the rule (8 report items)

``eco_sync_net_268`` feeds the joining gates of ``ul_wr_frame`` that now stand
beside their registers, so it became long; the ECO's diode stage judges with
OpenROAD's ``check_antennas``, which passed it, and the stricter deck reads 0.25%
over the limit. Sign-off's own antenna check passed. The top's antenna check
finds the same net inside the partition's layout and fails as well
(``FAIL no GatPoly at the gate at (1166.975, 367.72)``, ``gates inside macros not
traced to their pins``), so the check fails at both levels on this one net.
Flat timing fails in all 16 sessions before any path is timed: each partition has two
buffers of the patch, ``eco_sync_4150`` and ``eco_sync_4042``, whose every load
moved to the root of the reset term with the joining gates, so they drive nets
without loads, which have no parasitics, and the check stops on drivers without
parasitics (``flat_timing: FAIL bist slow 8 drivers without parasitics``, the
port drivers ``s_axil_a*addr[1:0]`` being allowed). The ECO should sweep the patch's
cells that the move leaves without loads; sign-off's checks passed with them in.
Electromigration passed (worst 0.79 of the 105 C limit, the top's VSS Metal1 rail at
(25.4, 3409.6) um). The make ended::

    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 1
    signoff: flat exit status 2
    signoff: em exit status 0

``make handoff`` started after it and was stopped at the end of the session
unfinished; it gave no result.
