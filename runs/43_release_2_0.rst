Run 43: release 2.0 signed off
==============================

``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of
commit ca50381 (run 42's sources, with the routed repair's 0.15 ns of setup margin at
the top's registers that capture a partition output, the shift hold row out of the
pending list, and the signal-net list written from run 42). It ran from 06:12 to
08:02, beside a sign-off run of run 42's top. Every part exited 0::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fhg_top: 31 passed; not applicable: rebuilt, faults, record
    signoff: fhg_link exit status 0
    signoff: fhg_top exit status 0
    signoff: checks exit status 0
    signoff: flat exit status 0
    signoff: em exit status 0

The partition is run 39's and run 42's (setup +0.152 ns, hold +0.023 ns, 20.8 mW,
IR drop 0.139%). The top's routed repair stage took the margin at 196 registers and
sized 64 nets in bist and 5 in func::

    eco: bist 196 registers capture a partition output
    eco: bist setup -0.759 ns before sizing
    eco: bist setup -0.049 ns after sizing
    eco: func     slow  setup   -0.608    0.066   hold    0.101    0.101

Sign-off read the top at +0.182 ns of setup and +0.033 ns of hold (fast), with
130.4 mW and 0.709% of IR drop. ``frozen`` passed 4 of 4 items at both levels.

Own checks
----------

- reset: ``reset_xprop: PASS, 24 cycles in reset, 400 after release``
- scan: 4 chains in the partition and 20 at the top flushed, spare flops listed off
  the chains
- spares: both levels
- stagger: least gaps 6.194 ns (slow, ``scan_clk_link0`` to ``scan_clk_link1``) and
  7.247 ns (fast)
- hold buffers: 3.47% and 3.19%
- shift IR: 0.072% and 0.342% at 1.25 times the shift power
- utilization: 54.35% and 54.79%
- antenna: clean at both levels (the top's stage mended 6 nets in one round)
- flat timing: every mode at both corners, least setup +0.066 ns (func and bist,
  slow), least hold +0.003 ns (fast); run 42 read -0.015 ns
- ``check-em``: worst 0.58 at 125 C; two top ``VSS`` Metal1 parts at 1.16 at the bound,
  as in run 42
- ``check-em-signal``: every average under the 125 C limit, 3 top clock nets over the
  RMS stand-in, each listed (worst ``clknet_5_8_0_clk_regs``, 1.366)

Release and hand-off
--------------------

On the same build, ``signoff run signoff/fhg_link.toml --release`` gave ``SIGNOFF PASS
fhg_link: 31 passed``, and ``signoff run signoff/fhg_top.toml --release``
``SIGNOFF PASS fhg_top: 32 passed``, each with an ``--out`` of its own. ``make -j2
handoff`` then wrote both levels' views and read them back::

    handoff: 53 views read back, 53 files name no path outside the hand-off folder, 33 SDC timings equal their sources, 0 failed

The integration manual's tables and the README's pictures are written from this build
(``make doc-tables``, ``make doc-images``). The tables' generator first failed on it,
since it counted the 30 spare flops as scan flops and did not read the stagger check's
line on spare flops; both are mended.

Clock buffers, counted on the final databases (cells other than registers and macros
that drive a clock net): 366 (8,793 um2) in the partition and 1,342 (32,060 um2) at
the top.
