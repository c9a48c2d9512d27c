Lapwing-FHG release notes
=========================

Release 1.0
-----------

Release 1.0 hands over the block as built by run 17 from the flow, constraints and
RTL of commit 3a20d4b. The documents were brought up to date after that run, and no
file that the flow or the checks read has changed since. Run 17 ran
``make -j3 signoff`` in a copy of the build of run 16, which had started empty at
commit b5326e9, and ``make`` rebuilt every stage whose inputs had changed (the
partition's post-route stages and finish, the top from its clock tree on). The
views come from ``make handoff`` on that build. Chip integration should read the
integration manual before using them.

The partition is signed off. The top is not, and the open items below say why.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - level
     - sign-off of run 17
   * - ``fhg_link``
     - ``SIGNOFF PASS fhg_link: 30 passed``, and PASS again with ``--release``
   * - ``fhg_top``
     - ``SIGNOFF FAIL fhg_top (not signed off): 26 passed; failed: ir, drc, slack;
       open: clocks, record``. ``slack`` and ``ir`` failed only on pending rows that
       had no miss left under them, and the rows are removed. ``drc`` and the port
       skew item of ``clocks`` are open items below, and ``record`` waits for a pass.
       No ``--release`` run was made for the top.

Figures
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fhg_link``
     - ``fhg_top``
   * - setup slack, slow corner, every mode
     - +0.692 ns
     - +0.312 ns
   * - hold slack, every mode and corner
     - +0.041 ns
     - +0.005 ns (shift, fast)
   * - power on the full-load workload
     - 19.68 mW
     - 123.1 mW, partitions included
   * - static IR drop at that power
     - 0.122%
     - 0.59% ``VDD``, 0.71% ``VSS``
   * - static IR drop at 1.25 times the shift power
     - 0.091%
     - 0.181% ``VDD``, 0.286% ``VSS``
   * - shift stagger, smallest gap
     - 
     - 6.351 ns slow, 7.234 ns fast
   * - utilization, routed
     - 53.74%
     - 54.72%
   * - hold buffers
     - 2.63%
     - 3.52%
   * - gate-level runs, ``mbist`` included
     - 22 of 22
     - 22 of 22

Views
^^^^^

``make handoff`` wrote 27 views under ``build/handoff`` and read each back once,
with no failure (``handoff: 27 views read back, 0 failed``). For each level it
gives the GDS, the LEF abstract, Liberty at the slow, typical and fast corners,
the netlist with and without physical-only cells, SPEF at each extraction corner and
the SDC of every mode. The partition's LEF and Liberty are the views that the top
was built and timed with.

Open items
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - item
     - figure (run 17)
     - cause and next step
   * - port skew in shift (``clocks``)
     - the AXI4-Lite port registers 1.402 ns ahead of the top group's mean (slow),
       against 1.2 ns
     - The AXI4-Lite tree's balance cells stand ahead of its clock mux and serve the
       functional clock only, so in shift the AXI4-Lite registers stay early. The top
       group needs a balance of its own between its two trees in shift, on the
       AXI4-Lite mux's shift input.
   * - stagger shares
     - top tree's early side 1.755 ns (share 1.0), top mean 0.617 ns after
       ``u_link0``'s (share 0.2), slow; gap 6.351 ns
     - The same AXI4-Lite registers, early in shift.
   * - DRC, slit rule Slt.c.TM2
     - 10 places, all on the 50 um TopMetal2 supply bars
     - TopMetal2 wider than 30 um needs slits. Commit 4cbb324 draws each bar as two
       22.5 um strips with a 5 um slit; its power grid stage has no such shape left,
       but it has not been routed or signed off.
   * - flat timing, setup
     - -0.158 ns (slow) from ``u_reset_sync_core.synced`` to
       ``u_link0/reset_sampled``
     - The core reset crosses 3 mm of the top through seven small placement buffers
       and the partition's own hold delay cell in one cycle. A retiming register for
       each partition beside its ``rst_n`` pin would give it a cycle of its own.
   * - flat timing, hold
     - -0.002 ns (fast) inside each partition, from ``g_skew[3].sram_word[1]`` to
       ``ul_rd_data[1]``, in func, bist, shift and capture
     - The partition closed this path with +0.019 ns in its own flow, and the top's
       clock at its ``clk`` pin takes a little more of it. More hold margin inside
       the partition.
   * - the top's record row
     - none in ``runs/signoff.csv``
     - Recorded with ``--record`` once the top passes.
