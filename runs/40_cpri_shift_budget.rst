Run 40: the CPRI inputs' hold in shift, closed inside the partition, and the budget that replaced it
==================================================================================================

Cause
-----

Run 37's top missed hold in shift only, at 105 CPRI inputs of ``u_link0`` to
``u_link2`` (-0.917 ns, slow). The shift constraints counted each partition's CPRI
inputs from its ``clk`` pin, and sign-off's ``sdc`` check takes that pin for the
registers behind a timing view. The view holds those inputs up to 1.03 ns after the
pin at the slow corner (``cpri_rx_valid``, falling), as release 1.2's view did
(``cpri_rx_data[6]``, 1.047 ns). Earlier records gave release 1.1's 0.005 ns at
``cpri_rx_valid``: that is its rising arc alone, and its worst input stood at
1.047 ns too.

Release 1.2's top met that hold with two delay cells at each input, which the shift
clock stage put in. In run 37 the same stage put 388 cells in (hold +0.105 ns), and
global routing's setup repair then took 297 of them out again, because the BIST
setup at those inputs read -1.406 ns on its estimate::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.406 |     -155.1 |     -144.7 |    235 | u_link1/cpri_rx_data[14]
    [INFO RSZ-0059] Removed 297 buffers.

Read on run 37's signed-off database, each failing pin's functional setup slack and
shift hold slack at the slow corner leave little room: a delay that meets hold with
0.1 ns to spare, at 1.1 times its own delay on the setup side (the 5% derates), leaves
+0.13 ns of setup at ``u_link1/cpri_rx_valid`` (setup +1.042 ns, hold -0.729 ns), so
about one delay cell's step between the two.

Trials on run 37's database
---------------------------

Each is ``signoff run signoff/fhg_top.toml --only timing`` with an ``--out`` of its
own, in run 37's clone, with one constraint file changed and not committed.

- Budgets of each partition group counted from its ``clk`` pin plus the partitions'
  mean register latency from the views (2.099 ns slow): every slack item passed, and
  ``sdc`` failed, because sign-off counts those budgets from the pin::

      fail input_delay/shift: cpri0_rx_data[0], ... [2.099, 5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.9)

- The CPRI ports on ``scan_clk_top``, as the stream and AXI4-Lite ports already were:
  every timing item passed but hold in shift at the fast corner, at two scan inputs
  that the CPRI misses had hidden::

      fail hold/shift/fast_1p32V_m40C: -0.027512 ns (at least 0), scan_in[14] to u_link2/scan_in[2]; 2 of 9231 endpoints miss, by 0.03748 ns in all

A Liberty view that holds the CPRI inputs' arcs only outside shift was also tried, from
a second characterization with ``scan_en`` and ``test_mode`` at 1. That view kept the
same arcs at every CPRI input, since the kit's scan flops check hold at ``D`` whatever
``SCE`` selects, so it was dropped.

Run 40
------

``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of
commit 02cdf55. The partition's flow also closed the hold of its CPRI and scan inputs
for data 0.1 ns ahead of its ``clk`` edge, so that its view would hold them before
that pin. Hold buffers rose from 3.5% to 4.7% of cell area:

    cts: hold buffers 4703 um2 of 134705 um2 cell area (3.5%)
    route: hold buffers 6566 um2 of 139769 um2 cell area (4.7%)

The delay cells came in steps of about 0.6 ns (slow), and the fast corner, where they
are relatively faster than the tree, wanted three of them at most inputs. The view's
hold at those inputs went from up to 1.03 ns to between -0.81 and -1.76 ns (slow),
and its setup from between -0.60 and -0.85 ns to between +0.93 and +1.89 ns, so the
top would have lost 1.6 to 2.5 ns of functional setup at pins that had about 1 ns.
The partition itself failed setup::

    fail setup/func/slow_1p08V_125C: -0.38949 ns (at least 0), scan_in[2] to g_skew[2].u_buffer.wr_addr[1]$_SDFF_PN1_/SCD; 2 of 2701 endpoints miss

The run was stopped in the top's global route, and the change taken out again.

Decision
--------

The CPRI ports move to ``scan_clk_top`` in the top's shift constraints (commit
9ee9f02), beside the other functional ports. Scan ports stay on their group's copy, as
the specification's budgets give them. Cross-group paths from the CPRI ports into the
partitions are timed across the 8 ns stagger, as the stream ports' paths into the top's
registers are, and the chip's logic that drives or samples the CPRI ports in shift must
do so on the top group's copy (integration manual, section Shift clocks). Runs 41 and 42
build release 2.0 with it.
