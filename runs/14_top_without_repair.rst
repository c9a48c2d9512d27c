Run 14: the top without the post-route repair
=============================================

Commit 9631c1c runs the top's post-route repair only where the routed database
misses setup or hold on its extracted wires; the partition's stays as it was. The
top of run 13 was taken on from its detailed route (``9_1_route``, made by the same
flow) through the post-route stages, the fill, the GDS and the picture, with the
Makefile's commands run by hand. ``make`` would first have run the partition's
post-route stages again, since their script changed. Their path through it is the
same, so they would give the same partition. The partition's DEF, netlist, GDS and
views are those of run 12, compared by checksum::

    route: setup 0.254 ns, hold 0.021 ns on the routed wires, repair skipped
    [INFO ANT-0002] Found 108 net violations.
    [INFO GRT-0015] Inserted 129 diodes.
    [INFO ANT-0002] Found 0 net violations.
    stage: post-route repair slow setup worst 0.205 tns 0.000, hold worst 0.172 tns 0.000
    stage: post-route repair fast setup worst 2.359 tns 0.000, hold worst 0.022 tns 0.000
    route: 13 SRAM pin nets over their limits, 25 buffers added

Sign-off of the top
-------------------

The whole run ends with 27 checks passed::

    SIGNOFF FAIL fhg_top (not signed off): 27 passed; failed: slack, clocks; open: ir, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 14
   * - setup, func and bist (slow)
     - -0.839 ns, ``dl_word_valid`` into ``u_link0``
     - +0.362 ns
   * - hold, func and bist (fast)
     - -0.115 ns, ``ul_wr_frame`` into ``u_align``
     - +0.051 ns
   * - hold, shift (fast)
     - -0.103 ns, 11 endpoints
     - -0.079 ns, 6 endpoints at partition scan inputs
   * - clock slew (typical)
     - 204 ps at one register
     - 200 ps at the same register
   * - IR drop at the measured power
     - not judged (a VSS tap off the grid)
     - VDD 2.890%, VSS 2.652%, in the CPRI strip
   * - electrical, antennas, routing, grid, LVS
     - pass
     - pass
   * - DRC
     - pass
     - pass
   * - gate-level runs, ``mbist`` included
     - 22 of 22
     - 22 of 22

The six taps of each rail stand on TopMetal1 straps of the east region, so the
partitions and the CPRI buffer strip west of them draw their current across the
die on TopMetal2. The worst drop, 2.890% on VDD at (28.0, 2097.6 um), is in that
strip. The whole run loads the grid with 123 mW, the four partitions' power
included. A run of only power and ir on run 13's database, with the corrected taps,
loaded the top's own 44.6 mW and read 1.159% with its worst point at the playout
column.

Own checks on the routed databases
----------------------------------

==============================  ====================================================
check                           result
==============================  ====================================================
utilization                     pass: partition 53.74%, top 54.77%, top 2.00:1
hold buffers                    pass: partition 2.63%, top 4.42% of cell area
four-state reset                pass on both final netlists
scan shift                      pass, 20 chains of the final netlists
stagger                         pass: 6.404 ns slow, 7.232 ns fast; tree means
                                0.833 ns apart, widest spread 0.814 ns (slow)
flat timing                     fail: func setup -0.527 ns (slow, the top's reset
                                synchronizer into ``u_link0``), hold -0.136 ns (slow,
                                ``s_axis_dl_tdata`` into the depacketizer) and
                                -0.117 ns (fast, ``ul_wr_frame`` into ``u_align``);
                                shift and partition capture hold -0.009 ns (fast);
                                the top's capture passes
shift IR                        pass: partition 0.091%, top 0.677% (VDD) at 1.25
                                times the shift power (13.85 mW in the top, 16.26 mW
                                in the partitions)
==============================  ====================================================

The flat hold from ``ul_wr_frame`` is the same kind of gap between the views and
flat timing that run 09 showed for the read data, which the flow now covers with
more hold uncertainty at the combiner's receive registers; the write pointers'
registers in ``u_align`` do not have it yet.
