Runs
====

Each row is one run of the flow or of sign-off. Slack is the worst setup slack at the
slow corner in ``func`` (``bist`` gave the same figure in every run so far), with the
5% derate and 0.22 ns uncertainty. Hold is the worst hold slack over the slow and fast
corners with ideal clocks, before any clock tree or hold repair, so it is expected to
be negative until the clock tree stage. Area is standard-cell area (buffers, ties and
port buffers included, SRAMs and partitions left out): after synthesis in the rows of
run 01, and of the placed database otherwise.

=====  =======  =========  ==============  =========  =========  =========  ========  =====  ==========
run    commit   level      stage reached   WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (um2)
=====  =======  =========  ==============  =========  =========  =========  ========  =====  ==========
01     dcc269f  fhg_link   synthesis       n/a        n/a        n/a        n/a       n/a    79,720
01     dcc269f  fhg_top    synthesis       n/a        n/a        n/a        n/a       n/a    288,654
02     dcc269f  fhg_link   placement       +0.834     0          -0.451     n/a       n/a    114,766
02     dcc269f  fhg_top    placement       -0.548     -2.846     -0.427     n/a       n/a    not kept
03     00f3718  fhg_top    placement       -0.234     -4.738     -0.574     n/a       n/a    409,815
05     efbfa5b  fhg_link   sign-off        -0.547     -5.34      +0.049     0         0      133,654
05     efbfa5b  fhg_top    clock tree      -0.240     -4.59      +0.040     n/a       n/a    455,828
05     efbfa5b  fhg_top    global route    -1.204     -11.2      -0.180     0         n/a    475,652
07     e3fc0df  fhg_top    detailed route  -3.070     -78.8      -0.306     0         0      not kept
08     e26a86e  fhg_link   sign-off        -0.219     -0.566     +0.029     0         0      128,650
08     e26a86e  fhg_top    global route    -1.727     -15.2      -0.173     0         n/a    482,023
09     7951ff2  fhg_link   sign-off        +0.994     0          +0.092     0         0      134,803
09     7951ff2  fhg_top    sign-off        +0.095     0          -0.751     0         0      475,410
10     3e5ba8a  fhg_link   sign-off        +0.444     0          +0.071     0         0      135,929
10     3e5ba8a  fhg_top    global route    +0.004     0          +0.026     0         n/a    483,576
11     394bd59  fhg_link   sign-off        -0.515     -1.30      +0.048     0         0      132,549
11     1ed78d4  fhg_link   sign-off        +0.738     0          +0.039     0         0      132,529
11     1ed78d4  fhg_top    detailed route  n/a        n/a        n/a        0         63     not kept
12     ad7a82c  fhg_link   sign-off        +0.692     0          +0.041     0         0      132,660
12     6d0cff1  fhg_top    detailed route  n/a        n/a        n/a        0         20     not kept
13     a43bd59  fhg_top    sign-off        -0.839     -1.01      -0.115     0         0      490,008
14     9631c1c  fhg_top    sign-off        +0.362     0          -0.079     0         0      487,126
15     246a999  fhg_top    clock tree      -0.420     -1.13      +0.075     n/a       n/a    not kept
16     b5326e9  fhg_link   sign-off        +0.692     0          +0.041     0         0      132,660
16     b5326e9  fhg_top    sign-off        -1.246     -10.7      -0.199     0         0      488,981
17     3a20d4b  fhg_link   sign-off        +0.692     0          +0.041     0         0      132,660
17     3a20d4b  fhg_top    sign-off        +0.312     0          +0.005     0         10     483,204
18     6171876  fhg_link   sign-off        +0.020     0          +0.030     0         0      132,054
18     1f30f57  fhg_top    sign-off        +0.166     0          +0.028     0         0      489,883
19     83fc5e3  fhg_top    sign-off        +0.169     0          +0.020     0         0      489,959
20     43ca6a0  fhg_link   sign-off        +0.020     0          +0.030     0         0      132,054
20     43ca6a0  fhg_top    sign-off        +0.169     0          +0.020     0         0      489,959
21     718a335  fhg_link   sign-off        +0.020     0          +0.030     0         0      132,054
21     718a335  fhg_top    sign-off        +0.169     0          +0.020     0         0      489,959
21     1404dec  fhg_top    ECO sign-off    +0.169     0          +0.020     0         0      489,991
22     fdefa35  fhg_link   sign-off        +0.020     0          +0.030     0         0      132,054
22     fdefa35  fhg_top    ECO sign-off    +0.169     0          +0.020     0         0      489,991
23     5122233  fhg_link   ECO sign-off    -0.160     -0.314     +0.027     0         0      137,025
24     1bc083b  fhg_link   ECO sign-off    -0.194     -0.456     +0.028     0         0      136,878
25     5499792  fhg_link   ECO sign-off    +0.106     0          +0.033     0         0      136,884
27     5499792  fhg_link   ECO sign-off    +0.106     0          +0.033     0         0      136,884
27     5499792  fhg_top    ECO sign-off    +0.169     0          +0.017     0         0      489,991
28     b1c9f64  fhg_link   ECO sign-off    +0.151     0          +0.029     0         0      137,080
28     b1c9f64  fhg_top    ECO sign-off    +0.169     0          +0.019     0         0      489,991
33     5807ee4  fhg_link   antenna stage   n/a        n/a        n/a        n/a       0      n/a
33     5807ee4  fhg_top    antenna stage   n/a        n/a        n/a        n/a       0      n/a
34     b123440  fhg_link   sign-off        +0.119     0          +0.025     0         0      135,365
34     b123440  fhg_top    sign-off        +0.143     0          +0.029     0         0      489,873
35     50874b5  fhg_link   sign-off        +0.201     0          +0.025     0         0      138,430
35     50874b5  fhg_top    clock tree      n/a        n/a        n/a        n/a       n/a    n/a
37     1818150  fhg_link   sign-off        +0.034     0          +0.025     0         0      138,424
37     1818150  fhg_top    sign-off        +0.108     0          -0.917     0         0      492,956
38     63c214b  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
38     63c214b  fhg_top    antenna stage   n/a        n/a        n/a        n/a       0      n/a
39     ce0ab79  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
39     ce0ab79  fhg_top    global route    n/a        n/a        n/a        10        n/a    n/a
40     02cdf55  fhg_link   sign-off        -0.389     -0.656     +0.056     0         0      140,304
40     02cdf55  fhg_top    clock tree      n/a        n/a        n/a        n/a       n/a    n/a
41     885e77e  fhg_link   sign-off        +0.125     0          +0.087     0         0      138,335
41     885e77e  fhg_top    clock tree      n/a        n/a        n/a        n/a       n/a    n/a
42     c646235  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
42     c646235  fhg_top    sign-off        +0.081     0          +0.033     0         0      489,385
43     ca50381  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
43     ca50381  fhg_top    sign-off        +0.182     0          +0.033     0         0      489,442
44     70a7e3d  fhg_top    ECO sign-off    +0.182     0          +0.033     0         0      489,442
46     3121b2a  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
46     3121b2a  fhg_top    ECO sign-off    +0.182     0          +0.006     0         0      489,442
48     12a2d0c  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
48     12a2d0c  fhg_top    ECO sign-off    +0.182     0          +0.003     0         0      489,442
49     0f16095  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
49     0f16095  fhg_top    sign-off        +0.334     0          -0.015     0         0      485,729
51     bf726c4  fhg_top    placement       -0.416     -8.690     -0.448     n/a       n/a    not kept
51     16c1c61  fhg_link   sign-off        +0.152     0          +0.023     0         0      138,480
51     16c1c61  fhg_top    sign-off        +0.196     0          +0.029     0         0      494,116
=====  =======  =========  ==============  =========  =========  =========  ========  =====  ==========

From run 05 on, slack is at the slow corner with extracted parasitics scaled as
sign-off scales them, and hold is with propagated clocks after hold repair. Sign-off
rows give the worst hold over every mode and corner; in run 09 the top's is in shift.
Rows 11 and 12 of the top stopped in post-route routing, and their DRC column gives
the router's count when they were stopped. The DRC column of sign-off rows counts router violations, and for the tops of
runs 17 to 20 the sign-off DRC count (run 17: Slt.c.TM2 on the supply bars); the top of run 09 also
breaks NWell and pSD rules at three clock muxes (see its record). The top's
detailed routing was stopped at 46 violations in run 05 and reached 0 in run 07.
Run 33 ran the antenna stage alone on release 1.0's routed databases, so its rows
give only the router's count after the stage. Rows 34 to 39 give the routed cell
area that sign-off reports, and the overflow of run 39's top is its global route's.

Records:

- ``01_synthesis.rst``: first cell counts and the choice of ``AXC_PER_LINK``
- ``02_placement.rst``: both levels placed, and the register-file read path
- ``03_bench.rst``: testbench, coverage and mutant figures on the RTL
- ``04_checks.rst``: the project's own checks, each seen to fail once, and CI
- ``05_partition_signoff.rst``: the partition from clock tree to a whole sign-off run
- ``06_gatesim.rst``: gate-level simulation from a random start and the assertion fix
- ``07_top_route.rst``: routing the top, and the shift clock trees
- ``08_sram_clock.rst``: both levels from the frozen RTL, the SRAM clocks, and the
  top stopped at its global-route gate
- ``09_first_pass.rst``: both levels to GDS and a whole sign-off run of each
- ``10_second_pass.rst``: the fixes from the top's first whole sign-off run
- ``11_partition_outline.rst``: the partition at 51% after synthesis, the wire
  estimate after routing, and the top's route at ``g_playout3``
- ``12_signoff_pass.rst``: the SRAM pin stage and the partition's first SIGNOFF PASS
- ``13_top_signoff.rst``: the top routed clean, and the post-route repair that broke it
- ``14_top_without_repair.rst``: the top's post-route repair only where timing misses
- ``15_top_grid_and_tree.rst``: the new top grid at placement, a tree balance that
  misread the clock, and why the top's analysis and flat timing disagreed
- ``16_clean_make.rst``: both levels from an empty build, the new grid's drop, and the
  top's post-route repair taken out
- ``17_signoff_run.rst``: the routed ECO stage, the top meeting timing and the IR
  share in sign-off, and the slit rule on the supply bars
- ``17_shift_handoff.rst``: shift-mode timing by group pair, stagger, shift power and
  shift IR of run 17, for chip integration
- ``17_bist.rst``: the ``mbist`` gate-level runs of run 17 at both levels
- ``18_closure.rst``: runs 18 and 19, the partitions' reset register at the top, the
  shift balance of the AXI4-Lite tree, setup sizing and the stagger step in the
  routed ECO stage, and the top's first SIGNOFF PASS
- ``20_clean_signoff.rst``: one ``make signoff`` from an empty build (release 1.0),
  the flat checks' unstitched partition nets, and the stagger shares
- ``21_release_1_0_1.rst``: release 1.0 rebuilt, the plain hand-off SDC, the
  stricter antenna deck and the antenna ECO on the routed top, and electromigration
- ``22_release_1_0_1_clean.rst``: release 1.0.1 from an empty build, the antenna
  check's report path, the ``--release`` runs and the hand-off
- ``23_sync_partition_eco.rst``: release 1.1's functional ECO of the partition on
  run 21's build, the top timed with its views, and the own checks on both
- ``24_sync_closure.rst``: runs 24 to 26, the cause of release 1.1's setup miss (the
  reset term routed round the SRAM stack), the trials, and the change that closes it
- ``27_release_1_1_clean.rst``: release 1.1 from an empty build, both sync
  configurations signed off and recorded, the partition's ``--release``, and the own
  checks that fail (antenna, flat timing)
- ``28_release_1_1.rst``: release 1.1 from an empty build with every own check
  passing, the ``--release`` runs of both sync configurations, the hand-off and the
  integration manual's tables
- ``29_release_1_1_rebuild.rst``: release 1.1 rebuilt from an empty build as the start
  of release 1.2, and the grid check's 125 C rule failing on its top
- ``30_release_1_2.rst``: release 1.2 from an empty build, the grid ECO of the top,
  the signal-net check, the ``--release`` runs of ``fhg_link_sync`` and ``fhg_top_em``
  and the hand-off
- ``31_spare_trial.rst``: release 2.0's spare clusters, the trial with one cluster at
  each level, the decisions it gave, and the counts, reach and area of each level
- ``32_partition_clock_trial.rst``: the partition's clock tree built within each
  driver's rms load, its trials against release 1.1's tree, and the top's first
  clock tree run with it
- ``33_antenna_stage.rst``: antenna areas in the partition's abstract, the antenna
  diode stage after routing on release 1.0's databases, and the antenna check seen
  to fail on a planted plate
- ``34_release_2_0_first_pass.rst``: release 2.0's sources through the flow of release
  1.0, the partition's routed repair stage, and a make rule for the partition's views
- ``35_release_2_0_integrated.rst``: spares, load-limited trees and the antenna stage
  together, an SRAM pin at 64.43 fF, and the spare flops' arrival of -inf
- ``37_release_2_0_second_pass.rst``: runs 37 and 38, the partition signed off, the
  top's shift hold at the partitions' CPRI and scan inputs, and the antenna stage's
  second round
- ``39_release_2_0_cpri_hold.rst``: those inputs repaired before routing, and the
  top's global route congestion that stopped it
- ``40_cpri_shift_budget.rst``: the CPRI inputs' hold in shift closed inside the
  partition, which cost their setup, and their budget moved to the top's shift clock
- ``41_clock_repeaters.rst``: repeaters on single-load clock nets, a partition port
  register past the skew limit, and the partition balancing's first delay cell
- ``42_release_2_0_shift_budget.rst``: release 2.0 with the CPRI shift budget on the
  top's shift clock, a stale pending row, and a flat setup miss at a partition output
- ``43_release_2_0.rst``: release 2.0 signed off from an empty build, with every own
  check, ``--release`` and the hand-off
- ``44_saturation_eco_trial.rst``: the saturation status ECO tried on release 2.0's
  routed top, the join chosen from the routed slack, and the checks seen to fail
- ``45_partition_views.rst``: the partition's views against flat timing at every
  crossing endpoint on run 43's databases, their causes, and release 2.1's views
- ``46_release_2_1.rst``: release 2.1 built from an empty build, release 2.0 and the
  ECO, with sign-off, every own check and the hand-off
- ``47_views_residue.rst``: the partition views' output hold residue taken apart on
  run 46's databases, the flat check's dropped port coupling, and the views' guard
- ``48_release_2_1_views.rst``: release 2.1 built again from an empty build, with the
  views within flat timing at every crossing endpoint
- ``49_release_2_2.rst``: release 2.2 from its sources, the faults on release 2.1's
  sources, the shift activity with 0101, and the top's one hold miss against the
  final views
- ``50_release_2_2_hold.rst``: release 2.2's top after its hold stage, on run 49's
  build, signed off with every own check, and the flat check's misses of run 49
- ``51_release_2_3.rst``: release 2.3, the downlink frame step mended, its first
  placement's slow path into the SRAM write enables, and the top built again and
  signed off with every own check
- ``52_bist_mode_reset.rst``: a lost reset of the partition's BIST mode register,
  the bench case of a core reset in BIST mode and the four-state reset simulation
  in CI, each on the sources and on the fault
