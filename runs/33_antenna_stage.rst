Run 33: antenna areas in the partition's abstract, and the antenna diode stage
==============================================================================

Run 33 tried the two antenna changes of release 2.0 on release 1.0's databases, copied
from run 30's build into an empty build folder. The partition's abstract now carries
each pin's gate and diffusion area (commit 63e6085), and a diode stage runs after
routing at both levels (commit 5807ee4). Neither level was built again from its
sources, and no sign-off run was made beyond the antenna check named below.

Antenna areas in the abstract
-----------------------------

``flow/abstract_antenna.py`` reads the routed partition and adds the areas to the
view that ``write_abstract_lef`` writes. An input pin gets the gate area of every
cell input on its net inside the partition, and an output pin the diffusion area of
its driver, both from the kit's pin models and on the pin's own layer. Diodes inside
the partition are left out, because the view cannot say on which layer they join.
Its first version failed on the partition's three ``cpri_rx_k`` inputs, which no cell
reads. Such a pin now carries no area and is listed. On release 1.0's partition the
session printed::

    abstract: antenna areas on 283 pins, inputs 0.1092 to 4.3524 um2 of gate, outputs 0.2992 to 0.7086 um2 of diffusion; inputs read by no cell: cpri_rx_k[1] cpri_rx_k[2] cpri_rx_k[3]

===================  =========  ==========  ===================
pin                  direction  area (um2)  keyword
===================  =========  ==========  ===================
``clk``              input      4.3524      ``ANTENNAGATEAREA``
``cfg_delay_clear``  input      0.1807      ``ANTENNAGATEAREA``
``cpri_rx_data[0]``  input      0.1092      ``ANTENNAGATEAREA``
``mbist_en``         input      0.1092      ``ANTENNAGATEAREA``
``cpri_tx_data[0]``  output     0.7086      ``ANTENNADIFFAREA``
``ul_rd_data[0]``    output     0.7086      ``ANTENNADIFFAREA``
===================  =========  ==========  ===================

Release 1.0's top was read again from its DEF with the new view and given to
``check_antennas -verbose``. It judged 492 of the 504 connected partition inputs
(the other 12 are the three unread ``cpri_rx_k`` bits of each instance), where the
old view gave it none, and found 0 net violations. The highest partition input is
``u_link3/dl_sample[2]`` at 131.2 of 200.

Sign-off's antenna check (``--only antenna``, on a copy of ``signoff/fhg_top.toml``
in the build folder) was run twice. With only the configuration's ``lef`` pointed at
the new view it passed and kept its note, because it reads the partition's abstract
from the top's database::

    PASS  antenna      1 of 1 items passed, 38 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of fhg_link

With the top's database also rebuilt from the DEF with the new view, it passed with
no note (``"notes": []``). A release 2.0 top reads the new view at its floorplan, so
its database carries the areas. The ``antenna_partition_edges`` row of
``signoff/pending`` is kept until a release 2.0 top shows the same.

Diode stage
-----------

``flow/antenna_diodes.sh`` streams the routed level, runs ``checks/antenna.sh`` on it
and takes the gates that the check names. ``flow/antenna_diodes.tcl`` places an
``sg13g2_antennanp`` beside each gate, with every other cell locked, routes only the
changed nets again and writes ``9_antenna.odb``. A gate inside an SRAM or a partition
gets its diode just outside the macro's edge beside the pin that reaches it. The level
is then streamed and checked again, and the stage fails if any net is left. A level
that passes at first is copied through unchanged.

On release 1.0's top (``9_eco.odb``) the stage found the five nets of release 1.0.1
and placed diodes on the same six gates::

    antenna: fhg_top FAIL 5 nets break the rule (60 report items)
    antenna: 6 diodes, 0 routing violations
    antenna: fhg_top PASS no net breaks the rule
    antenna: fhg_top stage 944 s, 5 nets mended

=============================  =================================================  ============  ======  =====
net                            gate                                               ratio before  from    after
=============================  =================================================  ============  ======  =====
``u_ecpri_tx.input_frame[2]``  ``hold18844/A``                                    202.5         Metal2  pass
``net17509``                   ``place17508/A``                                   200.0         Metal2  pass
``net14278``                   ``_13783_/A2``                                     200.5         Metal4  pass
``net19306``                   ``A_DIN[4]`` of ``u_playout0`` and ``u_playout1``  217.0         Metal4  pass
``net18189``                   ``B_ADDR[1]`` of ``g_playout3``                    206.7         Metal5  pass
=============================  =================================================  ============  ======  =====

The 944 s were 7 min for the first deck, 2 min for the diodes and the route of the
five nets, and 6 min for the second deck. The same stage run again through ``make``
placed the same six diodes and took 1016 s. ``check_antennas`` read 0 violations after
the route. Release 1.0's partition (``9_route.odb``) passed the first deck, and the
stage took 66 s through ``make``.

Planted violation
-----------------

``tests/antenna_stub.tcl`` added a Metal4 plate of 57.0 um2 (0.75 by 76 um, in the
die's east margin below the pin) to the partition input net ``ul_rd_addr[0]`` of a
copy of the partition's ``9_route.odb``::

    DB=build/fhg_link/9_route.odb NET='ul_rd_addr[0]' LAYER=Metal4 BOX="1209.43 418.0 1210.18 494.02" \
      OUT_DB=COPY/9_route.odb openroad -no_init -threads 4 -exit tests/antenna_stub.tcl

The plate joins the net at its Metal4 jog beside the pin. A Metal3 stub on the pin
itself was tried first and passed, because the pin's Metal3 reaches the gate only
through Metal4. ``make check-antenna`` on the plate's GDS failed::

    antenna: fhg_link net ul_rd_addr[0] gate input4113/A from Metal4 (Ant.b_Metal4) ratio 278.7, limit 200, at (1191.79, 505.51)
    antenna: fhg_link FAIL 1 nets break the rule (8 report items)
    make: *** [checks/checks.mk:132: check-antenna] Error 1

The diode stage on that copy put one diode beside ``input4113/A`` and passed (183 s).
Routing the net again also took the plate away, so the plate was added once more to
the repaired database, and the deck passed with it in place, since the diode now
joins the gate below the layer on which the plate joins it.

``make check-antenna`` took 432 s to fail on the planted copy. On the repaired copy it
passed in 544 s. In both runs the top's part read the top's ``9_antenna`` layout::

    antenna: fhg_link PASS no net breaks the rule
    antenna: fhg_top PASS no net breaks the rule

Both levels were then finished from ``9_antenna`` by ``make``, and a plain ``make
check-antenna`` on their final layouts passed at both levels in 914 s.

Make rules
----------

``9_antenna`` is a stage of ``level_rules`` between ``9_route`` and ``10_finish``. It
starts from ``9_route`` for the partition and from ``9_eco`` for the top, and
``FINISH_IN`` of both levels is now ``9_antenna``. Its stamp holds the stage's
scripts, the antenna check's four files, ``flow/stream.py``, the level's views and
partition GDS, and for the top the partition's database, which names the gates inside
it. The log line ``antenna: LEVEL stage N s`` is printed by ``make``.

Not checked
-----------

- Timing, slew and load after the diodes were not checked at either level, and no
  extraction or sign-off was run on the stage's output.
- The stage was not run on a release 2.0 database, nor from an empty build.
- ``make`` was run with ``-o`` on each level's input database, so that the copied
  stamps of release 1.0 did not start the levels again from synthesis.
- The abstract has no ``ANTENNAPARTIALMETALAREA``, so the partition's own wiring
  behind a pin is not in the top's figures.
