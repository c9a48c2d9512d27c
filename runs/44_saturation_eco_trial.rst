Run 44: the saturation status ECO tried on release 2.0's routed top
===================================================================

The trial read release 2.0's routed top of run 43 (commit ca50381) before the ECO's
table was written, and then ran the ECO script, equiv, frozen, flat timing and
sign-off on a copy of run 43's build. Nothing here is signed off; run 46 is the
release.

Where the bit joins
-------------------

``reg_rdata[17]`` captures bit 1 of each link's BFN, so the read path's slack was read
at its D pin before the join was chosen (functional mode, slow corner, run 43)::

    reg_rdata[17]$_DFFE_PP_/D               flat setup 0.980  views setup 0.980  fast hold 0.347
    u_axil_slave.ack_data[17]$_DFFE_PP_/D   flat setup 5.326  views setup 5.326  fast hold 0.291

The worst path into ``reg_rdata[17]`` starts at ``u_regs.access_addr[8]``, a top
register, and ends through ``_10019_`` (``sg13g2_a21o_1``) beside the register at
(1325, 3376) um. With 0.98 ns to spare the bit joins at this D pin, as D OR (request
AND address 0x006 AND bit), and not one register later.

Nets to join
------------

No net of the synthesized netlist is named for the decode of word 0x006, so
``eco/sat_2_1/find_nets.py`` simulated every net whose cone ends at ``access_addr``,
``access_write`` and ``reg_req`` over all 4,096 values. Four nets equal the decode
(``_04557_`` and ``_04808_`` with their buffered copies) and nine the write strobe.
The same search on the reset synchronizer found 50 nets equal to ``rst_n``. Each
chosen net exists in release 2.0's synthesized netlist with the same function, or is a
buffered copy whose source the table names for that netlist.

Distance in um from each candidate cluster's flop to the nearest pin of each net
(Manhattan, run 43's placement):

=============================  =======  =======  ========  ========  =======
net                            spare_0  spare_7  spare_22  spare_11  spare_6
=============================  =======  =======  ========  ========  =======
``u_combiner.shifted_i[16]``   215      274      575       537       1114
``u_combiner.sum_i[15]``       206      270      567       485       1106
``u_combiner.shifted_q[16]``   240      219      600       517       1139
``u_combiner.sum_q[15]``       220      291      580       495       1119
``u_combiner.sum_valid``       310      264      670       561       1209
``comb_shift[0]``              196      387      556       458       1095
``comb_shift[1]``              187      355      511       435       1050
``_04557_`` (address 0x006)    149      439      462       448       1000
``net15073`` (write)           289      786      141       91        483
``net15090`` (reset)           62       662      194       24        504
``reg_req``                    426      922      151       200       244
``_00061_`` (old D)            658      1197      383       358       294
``clknet_leaf_145_clk_regs``   686      818      411       48        623
=============================  =======  =======  ========  ========  =======

The sign bit of each sum register is named ``u_combiner.shifted_i[16]`` and
``shifted_q[16]`` in the netlist, because the arithmetic shift keeps it. The set term
takes ``spare_0`` beside the combiner, with its ``sg13g2_buf_4`` repeating the
address decode towards ``spare_11``. The flop, its clear and reset, and the read join
take ``spare_11``, 48 um from ``clknet_leaf_145_clk_regs``, an ungated register-tree
leaf with 7 sinks. The nearest leaf under the limit of eight to spare_0 stands 113 um away. The
second XOR is an ``sg13g2_mux2_2`` with an inverter, since a cluster has one
``sg13g2_xor2_1``.

The scan input goes between ``u_combiner.tag_frame[9]`` and
``u_regs.counter_value[281]``, both on the same leaf, in chain 3 of the top group,
whose four chains all had 1,091 flops.

The ECO
-------

``eco/sat_2_1/eco.tcl`` applied the table's 52 pins and 16 new nets in 2.5 minutes::

    eco: 52 pins of 16 spare cells and 2 other cells, 16 new nets
    eco: 314777 cells kept in place, none added, removed or resized; 38 nets routed again, 0 routing violations, 0 antenna violations
    eco: spare_11_flop on chain 3, now 1092 flops

The 38 nets are the 16 new ones, the 6 tie nets that lost pins, and the 16 existing
nets that gained or lost a pin (among them the clock leaf, a ``scan_en`` branch and
``_00061_``).

==============================================  ================  ================
endpoint (flat, func)                           run 43            ECO on run 43
==============================================  ================  ================
``reg_rdata[17]`` D, setup at slow              +0.980 ns         +0.263 ns
``reg_rdata[17]`` D, hold at fast               +0.347 ns         +0.382 ns
``spare_11_flop`` D, setup at slow              (tied)            +2.743 ns
``spare_11_flop`` SCD, hold in shift at fast    (tied)            +0.186 ns
``counter_value[281]`` SCD, hold in shift fast  (not read)        +0.197 ns
``_10026_/Y`` (address 0x006), setup at slow    +2.172 ns         +1.788 ns
==============================================  ================  ================

The read join cost 0.72 ns at ``reg_rdata[17]``: ``_10019_`` took 0.435 ns in place of
0.210 ns to drive the 360 um to ``spare_11``, and the ``sg13g2_a21oi_2`` and
``sg13g2_inv_2`` 0.146 and 0.260 ns. The shift hold of both moved scan inputs closed
without a cell.

Sign-off on the copy, with release 2.0's views and RTL, passed 30 checks, DRC and
LVS among them, and failed ``rtl`` (the patched RTL was not there yet) and
``record`` (no row for a trial configuration). It found worst setup +0.182 ns and hold
+0.033 ns, as in run 43. ``equiv`` passed 6 of 6 against release 2.0's synthesized
netlist with the table applied. Flat timing read +0.067 ns in func at the slow corner.

Checks seen to fail
-------------------

- The ECO script and the netlist script, with ``_00061x_`` planted for ``_00061_``::

      eco: FAIL net _00061x_ of spare_11_a21oi/B1 is neither in the database nor created by the table
      apply_netlist: net _00061x_ of spare_11_a21oi/B1 is not in build/fhg_top/synth.v

- ``frozen``, on an ECO whose table also moved ``u_regs.counter_value[282]`` to
  ``clknet_leaf_146_clk_regs``::

      fail clock_tree: 1 changes: u_regs.counter_value[282]$_SDFFE_PP0P_ (was on clkbuf_leaf_145_clk_regs.X, is on clkbuf_leaf_146_clk_regs.X)

- The spare check without the table: 51 failures, such as
  ``spare_0_a21oi/Y drives net saturation_set``.
- The scan check with release 2.0's chain report:
  ``chain 3 has 1092 flops of this level, the flow reports 1091``.
- Flat timing with the parasitics of ``saturation_set`` removed:
  ``FAIL func slow 1 drivers without parasitics``. Its first run on the ECO also
  failed, on ``spare_11_tielo_0/L_LO``, a tie left with no load once the ECO took its
  four inputs, and the check now excuses a spare output only while it drives nothing.
- The GDS comparison with one ``sg13g2_inv_2`` moved by 0.48 um and one shape added
  on layer 1/0: both reported, FAIL.

Not checked here: the patched RTL against the routed top, release 2.1's views, the
own checks other than spares, scan and flat timing in func, and the hand-off views
(run 46 runs them).
