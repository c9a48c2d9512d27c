Antenna diodes on the routed top (release 1.0.1)
================================================

This ECO runs at commit 5ecd329, the last commit of release 1.2, whose Makefile includes
``eco/eco.mk`` (``make eco-antenna``, or ``make release-1.2`` on a later commit).
Release 2.0 places such diodes in its own routing stage, so later commits keep this
folder only as the record.

Cause
-----

The sign-off antenna check reads the partition's abstract, which carries no gate
area, and the kit's antenna deck takes a net as protected when a diode joins it on
any layer. The project's antenna check (``make check-antenna``) runs a stricter copy
of the kit's deck, which counts a diode only from the layer on which it joins the
gate, on the streamed top with the partitions' layout in it. On release 1.0's top it
found five nets over the ratio of 200 (``gates.txt``), between 200.0 and 217.0.
None crosses a partition's edge: the diodes that the flow puts beside the
partitions' pins protect those. Three are nets between the top's own cells, and two
end at SRAM pins, whose gates lie inside the macro:

=============================  ===========================================  ======  =========
net                            gates                                        ratio   from
=============================  ===========================================  ======  =========
``u_ecpri_tx.input_frame[2]``  ``hold18844/A``                              202.5   Metal2
``net17509``                   ``place17508/A``                             200.0   Metal2
``net14278``                   ``_13783_/A2``                               200.5   Metal4
``net19306``                   ``A_DIN[4]`` of ``u_playout0`` and            217.0   Metal4
                               ``u_playout1``
``net18189``                   ``B_ADDR[1]`` of ``u_playout3``              206.7   Metal5
=============================  ===========================================  ======  =========

An SRAM's gate is named by the macro pin that its net reaches, traced in the
layout. The first version of this ECO took the macro's nearest pin instead and put
the fifth diode on ``B_CLK``, a different net, which left the ratio at 206.7; the
gate is the D input of the macro's address flop, on ``B_ADDR[1]``.

Change
------

``diodes.tcl`` starts from release 1.0's routed and filled top. It removes the
filler, puts an ``sg13g2_antennanp`` on each listed gate's cell (for an SRAM pin,
just outside the macro's edge beside the pin), locks every other cell while the
diodes are legalized, routes again only the nets whose pins changed and fills again.
The partition, its views and every start cell are unchanged. The sign-off
configuration ``signoff/fhg_top_antenna.toml`` holds the result to release 1.0's
ports, logic, placement, pins, pin order and outline. Its frozen check counts
neither the filler nor the diodes as cells (no cell added, removed, resized or
moved) and reports the nets routed again (6 on run 21's build).
