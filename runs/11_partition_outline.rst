Run 11: the partition's outline and the SRAM pins
=================================================

Commit 394bd59 changed three things for the partition and rebuilt it from synthesis
with ``make link``, then ran its whole sign-off:

- The SRAM wrapper's ``BIST_EN`` check is armed by a reset held for two cycles
  instead of the first low sample (see the top's gate-level runs in run 09).
- The core is sized at 51% after synthesis instead of 53%, since the tree and repair
  had taken the routed partition to 56.21% in run 10.
- The post-route repair estimated the nets it adds at 1.4 times the layer RC. In run
  10 the worst SRAM pin, ``A_DIN[22]`` of ``g_skew[2]``, was driven by an
  ``sg13g2_buf_1`` over 430 um of wire that read 0.25 fF/um, where the layer estimate
  gives 0.18.

The outline came out as planned::

    floorplan: core 1190.88 x 808.92 um, aspect 1.47
    utilization: PASS fhg_link utilization 53.73% (7900 cells 132549 um2, 4 macros 385067 um2, core 963327 um2; target 53% within 3 points)

The higher estimate made things worse. The post-route repair inserted 67 buffers in
88 nets (25 in 105 in run 10) and routed 480 nets again, and sign-off failed::

    FAIL  slack        41 of 45 items passed
            fail setup/func/slow_1p08V_125C: -0.51524 ns (at least 0), bist_b_ren$_SDFF_PN0_/Q to g_skew[3].u_buffer.u_macro/B_BIST_REN
    OPEN  electrical   10 of 28 items passed
            fail slew/func/slow_1p08V_125C: 41 pins over; worst g_skew[2].u_buffer.u_macro/A_DIN[15] 3.698 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst wire4646/X 430.8 fF (at most 300)

``wire4646`` is one of the new repeaters, an ``sg13g2_buf_1`` that the legalizer put
beside the west edge of ``g_skew[2]``. Its net to ``A_DIN[15]`` was routed over
1,801 um (1,236 um of it on Metal5) within a box from x = 398 to 1,203 um. The route
crossed the SRAM column, came down the east lane and entered the channel from its
east end, because the channel's west mouth, where the partition's logic crowds
around the SRAM pins, had no room left for the rerouted nets.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - utilization (routed)
     - 56.21%
     - 53.73%
   * - setup at sign-off (ns)
     - +0.444
     - -0.515
   * - SRAM pins over the slew limit (slow)
     - 16, worst 0.962 ns
     - 41, worst 3.698 ns
   * - nets over 300 fF
     - 1
     - 8

Second build
------------

Commit 1ed78d4 kept the 51% core and the two-cycle arming, estimated new nets with
the layer RC again, and made every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives
an SRAM input an ``sg13g2_buf_4`` before each detailed routing (146 of them at global
route, 8 more after routing). The partition's sign-off gave SIGNOFF OPEN with setup
+0.738 ns and hold +0.039 ns, and five SRAM pins over each limit::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst g_skew[2].u_buffer.u_macro/A_BIST_REN 1.346 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst g_skew[1].u_buffer.u_macro/B_DOUT[9] 87.1 fF (at most 64)

``A_BIST_REN`` is one net from the BIST engine to all four SRAMs, already behind an
``sg13g2_buf_8``. The read data pins drive both the output register and the BIST
capture register. A second post-route repair on the extracted wires changed 51 nets
and left the same pins over.
The next run buffers each such pin beside the macro after the post-route repair
and routes only those nets again (run 12).

The top was built on this partition. Its shift trees kept at least 6.633 ns between
groups, and detailed routing ended its twelve rounds with 48 violations. After the
post-route repair the count stood at 18 after 20 rounds, at 38 after the first
retry and at 63 in the second. The violations read after the twelfth round all lay
within 100 um of ``g_playout3``'s pins: Metal4 wires between the
SRAM's supply pins shorted to ``VSS``, and TopMetal1 wires crossed over the macro.
The SRAM's LEF obstructs Metal4 only in stripes beside its supply pins, so the
router took the gaps between them. The build was stopped there, without sign-off.
