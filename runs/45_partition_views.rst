Run 45: partition views against flat timing
===========================================

The partition's timing views were compared with flat timing at every endpoint
that crosses a partition's edge, on run 43's databases (commit ca50381): the
top's sign-off database and parasitics with the views at one side, both sign-off
netlists and extractions at the other, in func, bist, shift and every capture
group at both corners. The views side is the top's sign-off session, read once on
the kit's standard-cell Liberty (revision 0.1.4, as the flat side) and once on
sign-off's own (0.1.3)::

    make check-views CHECK_BUILD=/var/cache/fhg_r43 CHECK_WORK=build/checks VIEWS_WORK=build/checks/view_flat_r43
    make sat-2-1-views SAT_2_1_TOP_OUT=/var/cache/fhg_r43/signoff/fhg_top SAT_2_1_LINK_OUT=/var/cache/fhg_r43/signoff/fhg_link \
      SAT_2_1_LINK_BUILD=/var/cache/fhg_r43/fhg_link SAT_2_1_BASE_VIEWS=/var/cache/fhg_r43/fhg_link/views
    make check-views CHECK_BUILD=/var/cache/fhg_r43 CHECK_WORK=build/checks VIEWS_CHECK=build/eco/sat_2_1/fhg_link/views VIEWS_WORK=build/checks/view_flat_2_1

An output crossing is a top register that a partition output reaches, with the
worst path through one (196 registers). An input crossing is a partition input
that a top register reaches, the view's check with views and the least slack of
the partition's own loads flat (316 to 324 pins). Paths between a partition pin
and a top port are left out, because their budgets count from the register
nearest the mean clock arrival, which is another register flat. Capture has no
crossing with a top register in any group.

Release 2.0's views
-------------------

Release 2.0's views read more slack than flat at every side, mode and corner::

    view_flat: FAIL func slow in setup: 320 endpoints, largest view minus flat +0.3926 ns at u_link1/dl_bf_index[1] (views 1.9222, flat 1.5296 from place16691/X)
    view_flat: FAIL func slow in hold: 320 endpoints, largest view minus flat +0.1849 ns at u_link2/dl_sample[7] (views 2.1947, flat 2.0098 from place16420/X)
    view_flat: FAIL func slow out hold: 196 endpoints, largest view minus flat +0.0702 ns at reg_rdata[5]$_DFFE_PP_/D
    view_flat: FAIL func slow out setup: 196 endpoints, largest view minus flat +0.0290 ns at reg_rdata[6]$_DFFE_PP_/D

The causes, each from the path reports of both sides:

- ``write_timing_model`` sets the derates aside while it writes, and the top
  derates no check arc. The setup and hold arcs at the inputs therefore lack 5% of
  the partition's data path and clock tree, which is most of the 0.185 ns at
  ``dl_sample[7]`` (clock 2.2 ns inside the partition, data 1.0 ns).
- The inputs were written with the SDC's ``sg13g2_buf_2`` driver. At the top,
  ``place16691`` drives ``dl_bf_index[1]`` of ``u_link1`` through 0.25 pF with a
  slew of 0.80 ns, and the partition's first cell (``hold4487``) then takes 1.003 ns.
  With the derate, that is the 0.393 ns.
- Each output had one clock-to-output table, the latest path's, which the top also
  reads for hold. The kit's Liberty gives pins a smaller capacitance for early
  paths, and the earliest path through ``sts_delay_max[5]`` is 0.05 ns ahead of the
  latest.
- The output tables leave the partition's own wire of the output's net out of the
  load, so the slew at the pin is low. ``place15937`` after ``sts_delay_min[8]``
  took 0.434 ns with views and 0.452 ns flat.
- The flow's extraction, which the views are written from, is sign-off's times
  1.12 at the slow corner and times 0.88 at the fast corner. It makes the slow
  view pessimistic and the fast view early, and hid part of the above.
- The clock port's driving cell was already left out of the views (the partition's
  SDC sets it only without ``::timing_views``); the top's slew at ``clk`` is
  0.039 to 0.043 ns against the 0 ns that the views were written with, a few ps.
- Clock reconvergence pessimism reads 0.030 ns at both sides; it is no cause.

Sign-off's Liberty revision adds to these at the top's own cells. Revision 0.1.3
has one pin capacitance where 0.1.4 has a range, so sign-off reads the top's
paths faster late and slower early. At ``reg_rdata[8]``, from
``u_link0/sts_delay_min[8]``, the views read +0.668 ns on sign-off's Liberty,
+0.598 ns on the kit's and flat +0.571 ns: 0.070 ns of the 0.097 ns is the top's
own cells, the rest the view. Run 42's -0.015 ns against +0.081 ns is the same
pair. The views cannot carry this part.

Fix
---

``eco/sat_2_1/views.tcl`` writes the views from release 2.0's routed partition,
one corner a session, with sign-off's extraction of the partition. It keeps
``write_timing_model``'s frame (ports, input capacitances, the ``test_mode``
arcs, the clock tree paths) and writes every clocked arc again:

- setup and hold at each input from the slack of an input delay of 0 on the
  partition's ideal clock, with the partition's derates, and with the least and
  the largest slew that the top's drivers give that pin in func, bist and shift
  (``eco/sat_2_1/boundary.tcl``, on the top's sign-off database);
- a late and an early clock-to-output arc at each output, from its latest and its
  earliest path without derate, measured at each load point with the parasitics
  read again; the two carry ``when`` conditions on ``clk``, since the timer keeps
  only one of two equal arcs, and the outputs carry no capacitance, since the
  tables hold the partition's own wire.

The LEF is release 2.0's, and the register arrivals are written as release 2.0
writes them (the same figures to 1 ps).

Results
-------

Largest view minus flat at each side, over func, bist and shift (kit Liberty):

==========  ==================  ====================  ====================
side        check, corner       release 2.0 views     release 2.1 views
==========  ==================  ====================  ====================
input       setup, slow         +0.410 ns             +0.003 ns
input       hold, slow          +0.185 ns             +0.003 ns
input       setup, fast         +0.148 ns             +0.002 ns
input       hold, fast          +0.069 ns             +0.002 ns
output      setup, slow         +0.029 ns             +0.005 ns
output      hold, slow          +0.070 ns             +0.046 ns
output      setup, fast         +0.011 ns             +0.002 ns
output      hold, fast          +0.035 ns             +0.015 ns
==========  ==================  ====================  ====================

The top's worst slack with the views, as sign-off reads it (sign-off's Liberty):

=====  ======  ============  ===========  ============  ===========
mode   corner  2.0 setup     2.0 hold     2.1 setup     2.1 hold
=====  ======  ============  ===========  ============  ===========
func   slow    +0.182 ns     +0.145 ns    +0.182 ns     +0.145 ns
func   fast    +2.440 ns     +0.033 ns    +2.440 ns     +0.033 ns
bist   slow    +0.182 ns     +0.145 ns    +0.182 ns     +0.145 ns
bist   fast    +2.440 ns     +0.033 ns    +2.440 ns     +0.033 ns
shift  slow    +1.571 ns     +0.145 ns    +1.544 ns     +0.145 ns
shift  fast    +4.178 ns     +0.033 ns    +4.170 ns     +0.006 ns
=====  ======  ============  ===========  ============  ===========

The check still fails with the new views. The residue over 0.5 ps is 2 to 5 ps at
every side but output hold, and 0.046 ns (slow) and 0.015 ns (fast) at output
hold, worst at ``reg_rdata[5]`` from ``u_link2/sts_delay_max[5]``. There the views
put the pin 0.033 ns later than flat, with a slew of 0.189 ns against 0.154 ns: the
flat check loads ``u_link2/output4142`` with 0.0222 pF in all, where the view's
table holds 0.0174 pF of the partition's own net and the top adds 0.0113 pF. The
flat stitching of a partition's port net into the top's was not taken apart.

Not checked
-----------

- The cause of the output hold residue, above.
- The shift fast hold of the whole top falls from +0.033 ns to +0.006 ns with the
  new views (+0.009 to -0.006 ns on the kit's Liberty); the path was not reported.
- The typical views were written, but no check reads the typical corner.
- The top's own sign-off was not run with the new views; its sessions were
  reproduced (worst slack of func slow to 1 fs against run 43's report).
- Capture has no crossing with a top register. Its top slacks with views are
  reported as notes, because the hand-off times capture flat.
