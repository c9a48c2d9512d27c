Run 52: a lost reset of the partition's BIST mode register
=========================================================

A hand-made fault takes the reset from the partition's boundary register of
``mbist_en`` (``bist_mode`` in ``fhg_link``). With it, release 2.3's CI
passed, since no bench case applied a core reset in BIST mode, and the
four-state reset simulation ran only at sign-off. This run added a bench case
and put the reset simulation into CI, and ran both on the sources and on the
fault, at commit c62b334. The RTL is release 2.3's and was not changed.

Cause
-----

The top clears ``mbist_en`` at the same edge as the partition's reset, so the
register without its reset keeps the mode from before the reset for as long as
the reset lasts. In the first cycle after the release the partition's engine
reads that mode, enters its drain state, leaves it in the next cycle, and
pulses its exit restart. The restart clears the partition's datapath at the
seventh edge after ``core_rst_n`` rises, which is two words into the first basic
frame that the framer sends. At power-up the same register starts unknown, and
the engine's state follows it.

Tests
-----

``bist_core_reset``, in run ``test=resets``, starts a march, waits for a span
without a K28.5 on any receive line, and asserts ``core_rst_n`` for 12 cycles
about 2,000 cycles into the march. After the release it reads ``BIST_CTRL``,
``BIST_DONE`` and ``BIST_FAIL`` as 0, starts the uplink and the downlink again,
and compares every counter with the models. The bench's transmit monitor checks
every word and strobe from the first K28.5 after the release.

``make ci`` now runs ``check-reset`` on ``build/fhg_top/synth.v`` and
``build/fhg_link/synth.v``, which CI already builds. It takes 13 s.

Results
-------

The bench was run with ``signoff run signoff/fhg_top.toml --only bench``, and
the reset simulation with ``checks/reset_xprop.sh`` on the top's synthesized
netlist and the partition's, synthesized from each source.

=============================  ==============================  =====================================
check                          sources (c62b334)               with the fault
=============================  ==============================  =====================================
bench                          16 of 16 passed                 15 of 16, ``test=resets`` fails
four-state reset simulation    PASS, 24 cycles in reset, 400   FAIL, 116 unknown output samples
                               after release
=============================  ==============================  =====================================

The first lines of the failing bench run::

    BENCH FAIL 25862: transmit strobe gap after 2 words
    BENCH FAIL 25868: transmit strobe gap after 5 words
    BENCH FAIL 26114: transmit control word 1 of frame 7 is 8f081ff3/0, expected 00000000/0

and of the failing reset simulation::

    reset_xprop: FAIL cpri0_tx_valid is x after reset, cycle 31
    reset_xprop: FAIL cpri0_tx_data is 000000000000000000000000xxxxxxxx after reset, cycle 33

The reset is released at cycle 24. ``.ci/run`` on a clean clone of c62b334 with an
empty HOME passed, and on the same clone with the fault it failed at
``check-reset``.

What was not run
----------------

The new case has run on the RTL only. Sign-off's gate-level bench and the rest of
sign-off were not run again, since no design file changed; run 51's results stand
for release 2.3 and predate the case.
