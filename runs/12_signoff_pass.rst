Run 12: the SRAM pin stage and the partition's first sign-off pass
==================================================================

Commit ad7a82c added a stage after the post-route repair. The routed database is
extracted, and each SRAM pin still over its own limit (0.595 ns of slew at an input,
64 fF at an output, at the slow corner) gets an ``sg13g2_buf_4`` just outside the
macro edge that carries it. An output keeps only the buffer as its load, and the
pins of one macro edge on one input net share a buffer. Only the nets whose pins or
cells changed are routed again. The partition was built from an empty folder with
``make link``::

    route: 7 SRAM pin nets over their limits, 9 buffers added
    route: 50 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Partition
---------

The whole sign-off run gave SIGNOFF OPEN with only the stale pending rows of the
electrical check and the missing record row against it. Both rows were removed, and
a run with ``--record`` wrote the partition's figures to ``runs/signoff.csv``::

    SIGNOFF PASS fhg_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11, second build
     - run 12
   * - setup, hold (ns)
     - +0.444, +0.071
     - +0.738, +0.039
     - +0.692, +0.041
   * - SRAM pins over the slew limit (slow)
     - 16, worst 0.962 ns
     - 5, worst 1.346 ns
     - 0
   * - pins over a load limit (slow)
     - 2
     - 5, worst 87.1 fF
     - 0
   * - utilization (routed)
     - 56.21%
     - 53.73%
     - 53.74%
   * - cell area (um2)
     - 135,929
     - 132,529
     - 132,660
   * - hold buffers
     - 5.2%
     - 2.6%
     - 2.6%
   * - power on the workload, IR drop
     - 19.76 mW, 0.093%
     - 19.68 mW, 0.118%
     - 19.68 mW, 0.122%
   * - coverage, mutants
     - 97.0% / 95.2%, 93.3% / 70.0%
     - the same
     - the same

The top's global-route stage changed after this build (commit 6d0cff1), and the
partition's stages ran again under it. Its global-route database came out the same,
so every later partition stage stood and the views and GDS of this run serve the
top.

Top
---

Commit 6d0cff1 gave global routing no Metal4 capacity over the four playout SRAMs,
after run 11's top had left its last violations there, and the top was built on
this partition from the clock tree on. Global route after repair read setup
+0.017 ns and hold +0.051 ns, with hold buffers at 4.4% of the cell area and 95
SRAM input drivers made ``sg13g2_buf_4``. The router kept to Metal4 over
``g_playout3`` all the same::

    [INFO DRT-0199]   Number of violations = 73.        (seventh round)
    srcs: net:g_playout2.u_playout2.wr_addr\[2\] net:VDD   bbox = (1718.3000, 2335.0550) - (1718.5000, 2339.0800) on Layer Metal4
    srcs: net:g_playout2.u_playout2.rd_addr\[5\] net:VSS   bbox = (1713.9800, 2327.0750) - (1714.1800, 2339.1250) on Layer Metal4

Detailed routing ended its twelve rounds with 29 violations. The post-route repair
buffered 71 weak drivers and routed 954 nets again, and its routing stood at 20
violations after 20 rounds. The build was stopped there, without sign-off. The
nets that fail come from the logic north of the playout column and reach the pins
of ``g_playout2`` and ``g_playout3`` in the channel between them. With Metal4 taken
away they still crossed ``g_playout3`` on TopMetal1 and Metal5 and came down
through it at the pins, so run 13 keeps the top's signals off every layer over the
playout SRAMs in global routing.
