Release 2.1, uplink saturation status
=====================================

This ECO runs at commit cca55b8, the last commit of release 2.1, whose Makefile
includes ``eco.mk``, ``source.mk`` and ``views.mk`` (``make -j3 signoff``). Release 2.2
has the bit in its RTL and builds the top from its sources, so later commits keep this
folder, ``fhg_top_sat.toml`` included, only as the record, and its views scripts stand
in ``flow/``.

Release 2.1 adds ``ALIGN_STATUS`` bit 17, ``saturated``, by wiring spare cells of
release 2.0's routed top in metal. Release 2.0's RTL, constraints and flow stay as
they are, so ``make`` still builds release 2.0 exactly, and this folder holds what is
made on top of it. The bit's rules are in the interface manual (section Register
map); the trial behind the table is run 44, the views runs 45 and 47, and the release
run 48 (run 46 before the views were mended).

=================================  =========================================================
target                             result
=================================  =========================================================
``make eco-sat-src``               ``build/eco/sat_2_1/src``: the RTL, model, bench and
                                   vectors with ``saturation.patch`` applied, for
                                   ``signoff/fhg_top_sat.toml``
``make eco-sat``                   release 2.0's routed top with the table applied
                                   (``eco.tcl``), its synthesized netlist with the same
                                   table (``apply_netlist.py``), extraction, GDS, picture
                                   and the per-layer GDS comparison (``gds_xor.py``)
``make sat-2-1-views``             the partition's timing views written again
                                   (``views.tcl``), one corner a session
=================================  =========================================================

The table
---------

``table.txt`` names each pin that leaves its tie or old net and the net it joins,
every net being one of release 2.0's final netlist or one that the table creates.
Both scripts fail on a net that is neither. Scan pins join the routed database only,
and three nets that the routed database holds as a buffered copy or a clock-tree leaf
are given with their synthesized names.

The set term sits in cluster ``spare_0`` beside the combiner's sum registers. Cluster
``spare_11`` holds the flop, its clear by a write to word 0x006, the core reset and
the read join into ``reg_rdata[17]`` as D OR (request AND address 0x006 AND bit).
The flop is clocked from ``clknet_leaf_145_clk_regs`` (7 sinks before, 8 after) and
takes ``scan_en``'s branch ``net16899``. It enters chain 3 between
``u_combiner.tag_frame[9]`` and ``u_regs.counter_value[281]``, on the same leaf, and
the ECO writes the chain's new length (1,092) for the scan check. Its ``RESET_B``
stays on its tie, since the design resets synchronously. The decode of word 0x006 is
``_04557_``, one of four nets that ``find_nets.py`` found equal to it by simulating
every net whose cone ends at ``access_addr``, ``access_write`` and ``reg_req``.

No cell is added, removed, resized or moved. Only the nets whose pins changed lose
their wires and are routed again, and an antenna on them would be mended by a jump
to a higher layer, since a diode would change the base layers. The ECO checks that
every cell's master and place are unchanged before it writes the database.

Changing the table
------------------

``signoff/fhg_top_sat.toml`` lists the used spares, ``reg_rdata[17]$_DFFE_PP_`` and
``u_regs.counter_value[281]$_SDFFE_PP0P_`` under ``[frozen] except``, and the ECO's
chain report takes one spare flop, so a new table needs both changed with it.
