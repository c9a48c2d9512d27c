Run 47: the output hold residue of the partition views
======================================================

Run 46 left ``make check-views`` failing at partition outputs, where release 2.1's
views read up to 0.046 ns (slow) and 0.015 ns (fast) more hold slack than flat
timing, and up to 0.006 ns more at every other side. This run took the load of one
output apart on run 46's databases (commit 3121b2a, ``/var/cache/fhg_r46``),
changed the flat check and the views, and ran the checks again on the same
databases::

    make check-flat-timing B=/var/cache/fhg_r46 CHECK_WORK=/var/cache/fhg_t47/checks FLAT_TOP_OUT=... FLAT_LINK_OUT=...
    make check-views B=/var/cache/fhg_r46 CHECK_WORK=/var/cache/fhg_t47/checks2 VIEWS_CHECK=/var/cache/fhg_t47/views ...

Cause
-----

At ``reg_rdata[5]`` from ``u_link2/sts_delay_max[5]`` (func, slow) the driver
inside the partition is ``u_link2/output4142`` (``sg13g2_buf_1``). OpenSTA's delay
calculation gave it these loads:

========================================================  ===================
session                                                   C1 + C2 of the pi
========================================================  ===================
partition alone, its own extraction                       0.0174 pF
the top with the views, at the view's pin                 0.0113 to 0.0135 pF
flat check, both extractions                              0.0244 pF
flat check, the partition's extraction alone              0.0108 pF
========================================================  ===================

Read alone, the partition's port net holds 0.0174 pF, and read under ``read_spef
-path u_link2`` it holds 0.0080 pF of wire. The difference is the port node's
coupling capacitors (0.0059 pF here), which OpenSTA grounds when the partition is
read alone and drops when the same file is read under ``-path``. Grounding every
coupling capacitor of a copy at the node of the section's own net left the
partition-alone pi models of five nets unchanged to 0.1 fF. Grounding only the
1,256 that touch a port node gives the flat driver 0.0309 pF, which is the
partition's 0.0174 pF and the top's 0.0135 pF. The flat check read the crossing
nets light, so it was pessimistic for hold and optimistic for setup at every
partition pin, and the views were right at that output.

``checks/flat_design.tcl`` now reads that copy and fails when the partition's SPEF
has no coupling capacitor at a port node. Seen to fail on a copy with every
coupling line removed::

    FAIL no coupling capacitor at a port node of link_nocoupling.spef

Results
-------

The flat check, all 16 sessions, passed with the same least figures as run 46:
setup +0.067 ns (func, slow) and hold +0.003 ns (fast). The views against flat,
before and after, largest view minus flat over every mode and capture group:

==========  ==================  ============  ============  ==============
side        check, corner       run 46        fixed flat    and the guard
==========  ==================  ============  ============  ==============
input       setup, slow         +0.0033 ns    +0.0033 ns    -0.0047 ns
input       hold, slow          +0.0029 ns    +0.0029 ns    -0.0051 ns
input       setup, fast         +0.0018 ns    +0.0018 ns    -0.0012 ns
input       hold, fast          +0.0017 ns    +0.0017 ns    -0.0013 ns
output      setup, slow         +0.0049 ns    +0.0059 ns    -0.0025 ns
output      hold, slow          +0.0456 ns    +0.0026 ns    -0.0050 ns
output      setup, fast         +0.0018 ns    +0.0020 ns    -0.0011 ns
output      hold, fast          +0.0149 ns    +0.0019 ns    -0.0010 ns
==========  ==================  ============  ============  ==============

The residue left after the flat fix is the pin model itself. At
``u_combiner.received[101]`` from ``u_link3/ul_rd_data[5]`` (setup, slow) the
view puts the pin 5.7 ps later than the flat driver, but with a slew of 0.240 ns
against 0.253 ns, because the top reads the view's table at the effective
capacitance of its own net, shielded by the wire, where the partition's driver sees
both nets as one. The following ``hold19309`` then takes 0.832 ns with the views
and 0.843 ns flat. At ``u_link2/dl_sample[6]`` the view's ``clk`` pin adds 2.1 fF
of lumped capacitance to ``link_clock_driver_218287``, whose clock then arrives
1.3 ps later than flat, and the data arrives 1.1 ps earlier. A table model can't
carry these, so ``eco/sat_2_1/views.tcl`` now makes every late arc and setup or
hold margin later, and every early arc earlier, by 8 ps at the slow corner, 5 ps
at the typical corner and 3 ps at the fast corner. With the guard, ``make
check-views`` passed every mode and corner with no endpoint over 0.5 ps.

The top's worst slack with the guarded views, as the check reads it on sign-off's
Liberty: setup +0.182 ns (func, slow) as before, and hold +0.003 ns in shift at
the fast corner, where it was +0.006 ns. That path runs from ``scan_in[4]`` to
``u_link0/scan_in[0]``, a port budget that the views check as a hold margin, so
the guard comes off it directly.

Not checked
-----------

- The guard is set from this run's residue, on one build; a partition routed again
  would need the check run again.
- The typical views carry a guard of 5 ps, but no check reads the typical corner.
- The top's own sign-off was not run with the guarded views here. Run 48 runs it.
