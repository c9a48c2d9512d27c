Run 34: release 2.0's first pass from the sources
=================================================

The first build of release 2.0 at commit b123440: release 1.1's function in the
sources, release 1.2's strip joins in the top's grid script, and the flow otherwise
as release 1.0 built it (no spares, release 1.0's clock trees, no antenna stage).
``make link top`` from an empty build, then ``make -j3 signoff`` on that build.

The partition without a routed repair stage
-------------------------------------------

Release 1.0's flow ended the partition at its SRAM pin step. On release 2.0's RTL its
sign-off failed::

    FAIL  slack        34 of 45 items passed, 19 s
            fail setup/func/slow_1p08V_125C: -0.15777 ns (at least 0), u_mbist.expect_compare$_DFF_P_/Q to mbist_fail[2]$_SDFF_PP0_/D
            fail hold/func/fast_1p32V_m40C: -0.23251 ns (at least 0), g_skew[1].u_buffer.wr_data[1]$_DFF_P_/Q to g_skew[1].sram_word[0]$_DFF_P_/SCD; 35 of 2701 endpoints miss
    FAIL  clocks       12 of 15 items passed, 29 s
            fail slew/func/typ_1p20V_25C: 335.82 ps (at most 150), bist_en$_SDFFE_PN0P_/CLK; 1 of 1078 pins over

The flow's own figures showed where it came from. After detailed routing the
partition read -0.129 ns of setup and -0.044 ns of hold, and after the post-route
repair -0.142 ns and -0.303 ns. The repair routes again every net whose cells changed
(620 nets), and the router's search and repair then moved nets that the repair had
not touched:

- ``clknet_leaf_1_clk``, the leaf that feeds the read gates of ``g_skew[0]`` and
  ``g_skew[1]``, went from 0.260 to 0.569 pF with no cell on it added, moved or
  resized, so the two gates' clocks came 0.4 ns later and the scan paths into the
  ``sram_word`` registers missed hold.
- ``fanout4520``, a ``sg13g2_buf_1`` that the repair added on the BIST compare path,
  drove 0.223 pF at 1.56 ns of slew once its net was routed, the pattern of release
  1.1's ``fanout4701``.

The routed repair stage of the top (``flow/route_eco.tcl``), which repairs one mode
at a time and routes only the nets that it changes, was made a stage of the
partition too. On the same database it took 94 nets and gave::

    eco: bist     slow  setup   -0.219    0.051   hold   -0.196    0.133
    eco: bist     fast  setup    2.074    2.075   hold   -0.256    0.002

and sign-off's slack then passed (setup +0.119 ns, hold +0.025 ns). The clock slew
at ``bist_en`` stayed: that register hangs on ``clkbuf_5_16_0_clk_regs``, a mid-tree
net of 0.262 pF, which the load-limited tree of run 32 splits.

Sign-off
--------

=========  ===========================================================================
level      result
=========  ===========================================================================
fhg_link   FAIL: ``clocks`` (the slew above) and ``record`` (release 1.0's rows);
           ``frozen`` passed 4 of 4 against release 1.2's floorplan
fhg_top    FAIL: ``levels`` (the partition's FAIL) and ``record``; setup +0.143 ns,
           hold +0.029 ns, 128.16 mW, ``frozen`` 4 of 4
=========  ===========================================================================

The own checks that ran passed, except the antenna check at the top, which found six
nets over the limit (200.5 to 291.4), two of them into ``u_link2``'s inputs and three
at playout SRAM pins, as expected without a diode stage. Flat timing and both
electromigration checks did not run: the Makefile was edited during the run, and the
sub-makes that start them stopped on its merge markers (``Makefile:214: *** missing
separator``).

The same run showed a gap in the make rules. The partition was repaired after the top
had been built, and the top's floorplan came out the same with the new views, so the
content stamps stopped there and the top kept its timing against the old views. The
stamps of the top's stages from global placement to the routed repair now list the
partition's views.
