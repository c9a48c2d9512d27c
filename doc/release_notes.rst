Lapwing-FHG release notes
=========================

Release 1.0
-----------

Release 1.0 hands over the block as built by run 19 from the flow, constraints and
RTL of commit 83fc5e3 (the partition as built by run 18 at commit 6171876, with the
same flow files for its stages). The partition's ``--release`` run and the top's
``--record`` run were made at commit 8875baf, and the top's ``--release`` run at
a974da5, which adds only the top's record row. Chip integration
should read the integration manual before using the views.

Run 18 began with ``make -j3 signoff`` from an empty ``build/`` and was continued by
``make`` on the same build after three changes to the routed ECO stage. Run 19 is a
copy of run 18's build, on which ``make top`` redid the routed ECO stage (with its
new stagger step) and everything after it. No single ``make signoff`` from an empty
build has given this release; ``runs/18_closure.rst`` records each step.

Both levels are signed off by ``signoff``. The project's own flat timing check
across the hierarchy is not met; see the open items.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - level
     - sign-off of release 1.0
   * - ``fhg_link``
     - ``SIGNOFF PASS fhg_link: 30 passed`` with ``--release`` (run 18's partition;
       the same figures as its plain run, recorded in ``runs/signoff.csv``)
   * - ``fhg_top``
     - ``SIGNOFF PASS fhg_top: 31 passed`` with ``--release``; its row was written
       before by a ``--record`` run of its own (commit a974da5)

Figures
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``fhg_link``
     - ``fhg_top``
   * - setup slack, slow corner, every mode
     - +0.020 ns
     - +0.169 ns
   * - hold slack, every mode and corner
     - +0.030 ns
     - +0.020 ns (shift, fast)
   * - power on the full-load workload
     - 19.72 mW
     - 125.2 mW, partitions included
   * - static IR drop at that power
     - 0.094% ``VDD``, 0.118% ``VSS``
     - 0.63% ``VDD``, 0.75% ``VSS``
   * - static IR drop at 1.25 times the shift power
     - 0.083% ``VDD``, 0.025% ``VSS``
     - 0.181% ``VDD``, 0.269% ``VSS``
   * - shift stagger, smallest gap
     -
     - 6.449 ns slow, 7.289 ns fast
   * - utilization, routed
     - 53.68%
     - 54.80%
   * - hold buffers
     - 2.30%
     - 3.96%
   * - gate-level runs, ``mbist`` included
     - 22 of 22
     - 22 of 22

Views
^^^^^

``make handoff`` on run 19's build wrote 27 views under ``build/handoff`` and read
each back once, with no failure (``handoff: 27 views read back, 0 failed``). For
each level it gives the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners, the netlist with and without physical-only cells, SPEF at each extraction
corner and the SDC of every mode. The partition's LEF and Liberty are the views that
the top was built and timed with.

Open items
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - item
     - figure (run 19)
     - cause and next step
   * - flat timing, hold
     - -0.013 ns (fast) from the input port ``m_axis_ul_tready`` to
       ``u_ecpri_tx.slot_full[1]`` in func and bist; -0.004 ns (fast) inside each
       partition from ``g_skew[1].u_buffer.wr_addr[4]`` to the scan data pin of
       ``bist_b_wen`` in every mode that clocks the partitions
     - Both paths meet hold in the levels' own sign-off (+0.020 ns and +0.030 ns
       worst). The port budget counts from the register nearest the mean clock
       arrival: ``u_ecpri_tx.dst_mac[30]`` in the top's sign-off and
       ``u_regs.counter_value[187]`` in the flat check, whose mean takes in the
       partitions' registers; the second is clocked about 0.07 ns earlier at the fast
       corner. Next: the routed ECO repairs port-input hold against the flat
       reference, and the partition keeps hold margin on its scan data pins.
   * - stagger shares
     - gaps hold (6.449 ns slow, 7.289 ns fast at the least); top tree's late side
       0.819 ns (share 0.6), two means 0.357 ns and 0.222 ns apart (share 0.2),
       slow
     - The tree stage balances the groups' means on the placement estimate, and the
       routed top tree spreads to 1.64 ns; the routed ECO stage's stagger step
       restores the gap with one delay cell on each partition's shift clock, not
       the split.
   * - single clean ``make signoff``
     - none yet
     - Release 1.0 was built by ``make`` in steps on one build (runs 18 and 19, see
       ``runs/18_closure.rst``); a ``make -j3 signoff`` from an empty build at the
       head has not been run.
