Release 1.2, supply grid of the CPRI strip
==========================================

This ECO runs at commit 5ecd329, the last commit of release 1.2, whose Makefile includes
``eco/eco.mk`` (``make eco-em``, or ``make release-1.2`` on a later commit). Release
2.0 draws the same joins in the top's power grid script, so later commits keep this
folder only as the record.

Release 1.2 changes only metal of the top's supply grid. The partition, every cell of
the top, its signal wires and every layer below TopMetal1 stay as in release 1.1. The
rule that the change meets, 0.50 of the process specification's DC limits at 125 C,
is the project's estimate and is given with its terms in the integration manual
(section Electromigration).

Cause
-----

Release 1.1's electromigration check read 0.79 of the 105 C limit on the top's
``VSS`` Metal1 rail at y = 3409.6 um beside the via stack at x = 24.6 um, where the
rail took 0.347 mA from one side of the stack. At 125 C that is 1.58 of the limit.

The CPRI strip carries one ``VDD`` strap (8 um at x = 7.1 to 15.1 um) and one ``VSS``
strap (10 um at x = 19.6 to 29.6 um) on TopMetal1. The ``VDD`` strap runs the full
height of the die and meets a ``VDD`` TopMetal2 strap every 60 um. The ``VSS`` strap
is drawn in four pieces, one beside each partition, which end in the three channels
and at the top of the column (y = 3410.2 um). Each end stands 5.5 um west of a strap
that the grid puts over the channel or, at the top, of the first strap of the region
north of the column (x = 35.1 um). That strap is fed by a TopMetal2 strap of its own
(y = 3419 to 3427 um), which starts at x = 35.1 um and so never crosses the strip's
piece. The two stacks stand on the same Metal1 rail, 15.5 um apart, and that rail is
the only path between them. The strip's piece is fed from the TopMetal2 strap at
y = 3363 um, which also feeds ``u_link3``'s supply pins along its length and sits a
few millivolts higher than the north region's grid, so the rail carries current
from one grid into the other. The channel stubs do the same on a smaller scale: the
rail at y = 861.8 um read 0.39 in release 1.1. The ``VDD`` rails beside the strip's
``VDD`` strap read at most 0.23, since that strap has no end there.

Change
------

``grid.tcl`` adds ``VSS`` metal only:

===============================  ==============================================  =========
shape                            where (um)                                      layer
===============================  ==============================================  =========
strip strap across channel 0-1   x 19.6 to 29.6, y 846.35 to 862.21              TopMetal1
strip strap across channel 1-2   x 19.6 to 29.6, y 1700.63 to 1716.49            TopMetal1
strip strap across channel 2-3   x 19.6 to 29.6, y 2554.91 to 2570.77            TopMetal1
strip strap north of the column  x 19.6 to 29.6, y 3409.19 to 3427.00            TopMetal1
north TopMetal2 strap, west      x 19.6 to 36.08, y 3419.0 to 3427.0             TopMetal2
via array at the crossing        (24.6, 3423.0), 20 cuts as at every crossing    TopVia2
===============================  ==============================================  =========

The strip's ``VSS`` strap is then one strap over the full height of the column, and
at its top it joins the north region's TopMetal2 strap as every other crossing
does. No Metal1 stack is added, so the grid's eight cut columns stay as they are.
The new TopMetal2 is 8 um wide and needs no slot, and no shape reaches a partition's
outline. The script finds the pieces, the north strap and its TopMetal2 strap in
the routed database, so the shapes follow the grid that ``flow/pdn_top.tcl`` drew.

Moved nets
----------

Before any shape is drawn, the sites sessions (one a mode, ``func``, ``bist`` and
``shift``) list every signal net with a wire or via on the same layer within the
layer's minimum spacing of a new shape, with its worst setup slack at the slow
corner, its worst hold slack at the fast corner and its antenna ratio scaled to the
metal limit of 200, on release 1.1's routed top and parasitics. A site is used only
if each such net keeps 50 ps of setup and hold and a ratio under 180, and the
session fails otherwise. The grid session destroys the wires of those nets after
drawing the shapes and routes them again.

No signal net lies within spacing of the six shapes, so none is routed again, and
no slack or antenna ratio changes. Sign-off's frozen check counts one net routed
again, ``VSS``, and 0 changes on every layer from ``Cont`` to ``TopVia1``.
``EM_EXTRA_SHAPE=TopMetal1:1300:2000:1320:2010`` adds a probe shape to the sites
sessions only, over routed signal wires in the east region, and shows the listing
at work (on run 29's build)::

   eco: 3 signal nets within spacing of the new shapes: net15746 net16131 net16122
   eco: func net net15746 setup 2.431 ns hold 0.931 ns antenna ratio 107.1 of 200
   eco: func net net16131 setup 0.631 ns hold 0.951 ns antenna ratio 28.8 of 200
   eco: func net net16122 setup 0.627 ns hold 1.072 ns antenna ratio 30.4 of 200

A probe shape over a wire of ``net18986``, which carries the top's worst hold path in
``shift`` (+0.019 ns, fast) into a partition input, shows the session fail::

   $ EM_EXTRA_SHAPE=Metal3:31.0:415.6:32.0:416.0 ECO_STEP=sites ECO_MODE=shift ... eco/em_1_2/grid.tcl
   eco: 1 signal nets within spacing of the new shapes: net18986
   eco: FAIL net18986 has no gate that check_antennas reads, so its antenna ratio is unknown
   eco: shift net net18986 setup 35.600 ns hold 0.019 ns antenna ratio 0.0 of 200
   eco: FAIL net18986 would keep less than 50 ps of setup or hold or an antenna ratio of 180 or more

A net whose gates lie inside a macro gets no ratio from the abstracts that
``check_antennas`` reads, so such a net fails the session rather than passing at 0.
That rule was added after run 30. On run 30's build the four sessions of the changed
script give a database and DEF byte for byte equal to run 30's, since no net was
listed there.

Results
-------

Release 1.1's figures are those of run 29, and release 1.2's those of run 30, each
the make's own sign-off runs and own checks from an empty build:

================================================  =============  =============
figure                                            release 1.1    release 1.2
================================================  =============  =============
``VSS`` Metal1 at (25.4, 3409.6), 105 C            0.79           0.23
the same at 125 C                                 1.58           0.46
``VSS`` Metal1 at (32.3, 861.8), 105 C             0.39           at most 0.23
worst part of the top at the bound (0.25)         3.16           0.93
new TopVia2 array, 105 C                                         0.05 (9.35 mA)
static IR drop ``VSS``, full load                 0.770%         0.704%
static IR drop ``VDD``, full load                 0.648%         0.648%
shift IR drop of the top, ``VSS`` (see below)     0.271%         0.249%
signal nets routed again                                         none
setup and hold of the moved nets                                 none moved
================================================  =============  =============

The strip's strap now carries up to 9.45 mA on TopMetal1 (0.06 of its 105 C limit)
from the north region down to the TopMetal2 strap at y = 3363 um. Sign-off's
``frozen`` check passes 19 of 19 items against release 1.1's top: ports, netlist,
placement, clock tree, pins, pin order, outline, base layers and the wires, vias and
fill of every layer from ``Cont`` to ``TopVia1``, with 0 cells added, removed,
resized or moved and one net routed again, ``VSS``. DRC of the new top passes.
Flat timing, the antenna check, stagger, scan, reset, hold buffers and utilization
read as in release 1.1, since no signal wire moved (record of run 30).
The shift IR figures of the table come from the shift IR check as it stood in both
runs, which timed the shift power without wire capacitance. With the extraction
read back (after run 30, on its build) the top reads 0.329% and the partition
0.112% at 1.25 times 37.7 mW, and the grid check's figures do not change.
