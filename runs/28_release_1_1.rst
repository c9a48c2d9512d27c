Run 28: release 1.1 from an empty build
=======================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b1c9f64
with ``build/`` linked to an empty folder under ``/var/cache``, started at 11:35.
It built release 1.0's partition and top, release 1.0.1's antenna ECO of the top,
release 1.1's patched copy, its synthesis, changed cones and partition ECO, and the
top kept as release 1.0.1's, signed off both sync configurations, writing their
rows into ``runs/signoff.csv``, and ran the own checks on the ECO databases. Every
stage log of the partition ECO reads as in the trial of b1c9f64 on a copy of run
27's build (ECO notes of release 1.1, section Antenna margin and unloaded patch
buffers). The make ended::

    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0
    signoff: em exit status 0

Partition
---------

The patch stage left out three patch cells that the move of the reset term's
joining gates leaves driving nothing (``eco_sync_4150``, ``eco_sync_4042``,
``eco_sync_3386``), and the diode stage read the whole partition's antenna report
in each round::

    eco: round 0, 4 nets over the antenna rule: {read_select\[1\]} eco_sync_net_57 net4617 net4662
    eco: round 0, 1 gates of rerouted nets within a tenth of the antenna limit: net4311 _5023_/B
    eco: round 1, 0 nets over the antenna rule:
    eco: 8 antenna diodes added in 2 sessions, 0 antenna violations left

The make's sign-off of ``signoff/fhg_link_sync.toml``::

    SIGNOFF PASS fhg_link_sync: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(``lock`` is not applicable because the clean checkout had no lock folder beside
it, ``record`` because the run wrote the rows.) Setup +0.151 ns and hold +0.029 ns,
20.50 mW ("activity is counted from 71674.5 to 151010 ns of the run's 151010"), IR
drop 0.118% (VSS; VDD 0.097%), cell area 137,080 um2, 8,022 endpoints timed.
``frozen``: 456 cells added, 114 removed, 5 resized, 3 moved, 822 nets rerouted, and
0 changes of ports, pins, pin order and outline. ``signoff run
signoff/fhg_link_sync.toml --release --out build/signoff/rel_link`` on this build
with the lock folder in reach, after the rows were committed (8e7a1cd)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fhg_link_sync: 31 passed; not applicable: rebuilt, levels, faults

Top
---

The top's database is release 1.0.1's routed top written again with one block
property, timed with the new partition views and streamed with the new partition
GDS. The make's sign-off of ``signoff/fhg_top_sync.toml``::

    SIGNOFF PASS fhg_top_sync: 30 passed; not applicable: lock, rebuilt, faults, record

and ``--release`` on this build (``--out build/signoff/rel_top``)::

    SIGNOFF PASS fhg_top_sync: 32 passed; not applicable: rebuilt, faults

Both ``--release`` runs were made again on the same build at commit 2b4b739, which
adds this record, the documents and the new text of the pending row ``em_125C``,
with their own ``--out``: ``SIGNOFF PASS fhg_link_sync: 31 passed`` and ``SIGNOFF
PASS fhg_top_sync: 32 passed``, with the same figures.

Setup +0.169 ns and hold +0.019 ns, 129.1 mW (each partition counted with its own
run's 20.5 mW), IR drop 0.770% (VSS; VDD 0.648%). ``frozen`` passed 22 of 22 items
(netlist, placement, clock tree, pins, pin order, outline and every layer from
``Cont`` to ``TopMetal2``, 0 changes) against release 1.0.1's antenna ECO database.
The pending row ``antenna_partition_edges`` stood in both runs, so sign-off's
antenna check still does not pass the item it names.

Own checks
----------

From the make's log, on the ECO databases:

- four-state reset: ``reset_xprop: PASS, 24 cycles in reset, 400 after release``
- scan shift: ``scan_shift: PASS fhg_link, 4 chains`` (265, 265, 265 and 283
  flops) and ``scan_shift: PASS fhg_top, 20 chains`` (1,091 on each of the top's
  own, with one lockup latch on chain 0)
- stagger: every gap at least 6.612 ns at slow and 7.349 ns at fast (limit 6.0),
  every term within its share
- hold buffers: 2.22% of the partition's cell area, 3.96% of the top's (under 10%)
- shift IR: 0.080% on the partition (VDD), 0.271% on the top (VSS), at 1.25 times
  the shift power of 30.519 mW
- utilization: partition 54.20% with aspect 1.472, top 54.80% with aspect 0.500
- antenna: ``fhg_link PASS no net breaks the rule`` and ``fhg_top PASS no net
  breaks the rule``
- flat timing: 16 of 16 sessions pass; least setup +0.026 ns (func and bist,
  slow), least hold +0.006 ns (fast, the top's own paths), +0.048 ns in a
  partition group's capture at fast
- electromigration: ``em: PASS``, worst 0.79 of the 105 C limit on the top's VSS
  Metal1 rail at (25.4, 3409.6) um, 0.25 on the partition's Metal1 rails

Hand-off and tables
-------------------

``make -j2 handoff`` on this build from the same checkout ended::

    handoff: 53 views read back, 53 files name no path outside the hand-off folder, 33 SDC timings equal their sources, 0 failed

With the hand-off views the partition reads setup +0.082 ns at the slow corner in
``func`` and ``bist`` and hold +0.0045 ns at fast (``handoff: compare
fhg_link_func_slow.sdc: PASS setup 0.0818 hold 0.1650 unconstrained 0``); the top
reads +0.026 ns of setup at slow and +0.006 ns of hold at fast. ``make doc-tables``
first stopped on four tables, since the script read the partition of release 1.0
(``FAIL scan_chains: partition chain 3: the database holds 266 flops, the scan check
shifted 283``) and its sign-off folder (``missing
build/signoff/fhg_link/report.json``); it now takes the partition's last database
and sign-off run as it took the top's, and wrote all 12 tables from this build.
The routed ECO partition's picture, ``doc/images/fhg_link_sync_final.png``, is this
build's.
