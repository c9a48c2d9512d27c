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
