# Lapwing-FHG

Lapwing-FHG is the CPRI-to-eCPRI uplink combiner and downlink broadcast block of a
fronthaul hub, implemented on IHP SG13G2 at 138.24 MHz. Four remote radio units on
4.9152 Gbit/s CPRI links feed a link partition each (`fhg_link`, hardened once and
placed four times), which deframes the link and writes its IQ samples into skew
buffers. The top (`fhg_top`) reads the four links at one common address, sums them
with saturation and sends eCPRI IQ-data messages on a 64-bit AXI4-Stream. In the
downlink it plays eCPRI messages out of a playout buffer to all four CPRI framers in
lockstep. Registers are on AXI4-Lite. The design has 20 two-port 256x32 SRAMs, full
scan with five staggered shift clocks, and a March C- memory BIST.

![fhg_top of release 2.3 after routing](doc/images/fhg_top_final.png)

The picture shows release 2.3's routed top (run 51) with the filler, the grid's via
stacks and the top's own wires left out, and its 30 spare clusters framed in red. The
four partitions stand in a column on the west edge, with 30 um channels between them
and the CPRI buffer strip along their west side. The playout SRAM column is at
mid-height in the east, and the top's cells fill the region east of the column and
north of it. The routed partition, with its 12 spare clusters framed, is in
`doc/images/fhg_link_final.png`.

Both outlines are fixed. The partition's core is 1190.88 x 808.92 um and the top's
2107.20 x 4214.70 um, each derived in its floorplan script and in the specification.

## Release 2.3

Release 2.3 mends the downlink frame step. `make` builds both levels from the
sources and applies no ECO. The partition's RTL, constraints and flow are release
2.0's, so its layout is the same, and the top is placed and routed again. Ports,
register map and outlines are unchanged.

| change | release 2.3 |
|---|---|
| downlink frame step | Every check of the depacketizer reads P and the page table as a frame step in the same cycle leaves them, and the frame step reads a page committed in its own cycle for the start, the prefill count and the page it plays, the acquiring message's page included. A message whose SEQ_ID beat is taken 8 or fewer cycles before word 0 of frame F is judged against P = F, with page (F - 1) mod 32 free, and an acquiring message whose last beat is taken 9 or more cycles before word 0 of its frame starts playout in it. |

The testbench case `dl_step_case` (run `test=playout`) fails on release 2.2's sources
in each of the three places that the change mends and passes on release 2.3's
(release notes, Release 2.3). The changes of release 2.2, whose top was signed off in
run 50, are in the release notes.

### Status

Release 2.3 is signed off at both levels. Run 51, `make -j3 signoff
SIGNOFF_FLAGS=--record` at commit 16c1c61 (the testbench case of commit da02c69 from
the top's sign-off on), built the top from synthesis on a build folder that held run
49's partition stages, whose inputs are unchanged. It gave `SIGNOFF PASS fhg_link`
(30 passed) and `SIGNOFF PASS fhg_top` (32 passed, `drc`, `lvs`, `equiv`, `frozen`
and `bench` 16 of 16 included). Every own check, the flat timing in every mode and
capture group at both corners, the views against flat timing and `check-em` passed
on its databases. `check-em-signal` first failed on release 2.2's list of nets over
the RMS stand-in, and passed once `checks/em_signal_listed.csv` was written again
from run 51 (run 51's record). `make -j2 handoff` wrote and read back the views of
both levels (53 read back, 0 failed). `signoff run signoff/fhg_top.toml --release` at commit 401bd6f, which holds the renewed rows, passed (33 passed, `record` included); the partition, unchanged, keeps run 49's `--release` pass at commit 40d68e5. The integration manual's tables
are run 51's.

| target | limit | release 2.3 (run 51) |
|---|---|---|
| setup, every mode and corner | no negative slack | partition +0.152 ns, top +0.196 ns (func, slow) |
| hold, every mode and corner | no negative slack | partition +0.023 ns, top +0.029 ns (shift, fast) |
| flat timing, both levels together | no negative slack | setup +0.075 ns, hold +0.003 ns (own check) |
| uplink and downlink throughput | at least 888 samples per 1000 cycles | 888.9 each (bench `test=workload`) |
| testbench, mutants | every run passes | 16 of 16 bench items at the top, 15 of 15 at the partition, mutants 2 of 2 at both |
| utilization | partition 53%, top 52%, 3 points allowed | 54.35% and 54.85% (own check) |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.078%, top 0.417%, with every flop toggling (own check) |
| hold buffers | under 10% of cell area | 3.47% and 3.54% (own check) |
| shift stagger | at least 6 ns, both corners | 6.319 ns slow, 7.293 ns fast (own check) |
| scan shift | every chain flushed | 20 chains (own check) |
| reset | no control output unknown after reset | passed (own check) |

### Open items

One row stands in `signoff/pending`:

| row | reason |
|---|---|
| `em_125C` | The 125 C rule is the project's estimate, not the kit's. In release 2.3 (run 51) every grid part is under 1 at it and at the bound of 0.25 (worst 0.92, the top's `VSS` Metal1 rail), and every average is under 1 at it, but three top clock nets exceed the RMS stand-in at their driver's output pin, which is cell metal (`clknet_5_14_0_clk_regs` 1.275, `clock_lane_23_net` 1.032, `delaynet_35_core_clk` 1.015), listed in `checks/em_signal_listed.csv`. |

Other open items:

- Release 2.3 has not been built from an empty folder: run 51 took the partition's
  stages from run 49's build, whose inputs are the same, and built the top from
  synthesis. A make from an empty build runs the same stages in the same order.
- The final views take the slews that the top drives at the partition's pins from the
  top before its hold stage, so at `u_link0/scan_in[0]`, which now sits behind a delay
  cell, they hold the old driver's slew. The flat check reads the real one and passed.
- The testbench's frame step case compares `DL_RX_OK` and `DL_UNDERFLOW` over each
  part of the case rather than per message, since background messages share the
  windows.
- The hold stage's own timing with the final views read `u_link0/scan_in[0]` 12 ps
  worse than sign-off did on the same files (-0.027 against -0.015 ns, run 50). The
  cause was not traced; the stage repairs against the worse figure.
- The partition's views carry a guard of 8 ps (slow), 5 ps (typical) and 3 ps
  (fast) for the error of their pin model, set from the residue that `make
  check-views` measured on run 46's databases (run 47). No check reads the typical
  views.
- Neither level keeps the planned spare reach of 300 um (specification, section
  Spare cells); this needs base layers.
- Three terms of the saturation status logic cannot change what any port shows, so
  hand-made mutants of them pass the bench: `sum_valid` forced to 1 in the set term
  (the sums are 0 between bursts), and the request term and the hold arm of the bit-17
  read (the slave captures the read data once, in the cycle after the request).
- The bench's BIST exit case watches the uplink from the exit until the bench's model
  sees a link back in sync, not until the link joins, so a frame sent between the two
  would pass it.
- The bench case of a core reset in BIST mode (run 52) has run on the RTL only.
  Sign-off's bench on the netlists last ran in run 51, before the case was added.
- The short core reset case places its pulses at 0 to 35 cycles after
  `m_axis_ul_tvalid` rises, since the bench watches only the ports, so whether each
  pulse cuts a read burst is not observed directly.
- In shift the chip must drive and sample the CPRI ports on the top group's copy of
  the shift clock, or hold them (integration manual, section Shift clocks).

## Releases 2.2, 2.1 and 2.0

Release 2.2 mended four functional faults and one wrong assertion, and measured shift
power with every flop toggling, signed off in runs 49 (partition) and 50 (top, after
its new hold stage). Release 2.1 added the saturation status bit as a metal-only ECO on release 2.0's
routed top, and was signed off in run 48. Release 2.0 is the respin that built every
layer from the block's own sources, with spare clusters at both levels and the
weaknesses of releases 1.0 to 1.2 mended at their cause, signed off in run 43. Their
figures are in the release notes.

## Older releases

Releases 1.0 to 1.2, with their runs, figures and findings and the commits that
rebuild them, are described in the release notes.

## Documents

- `doc/specification.rst`: the plan, with data rates, clocks, resets, modes, floorplan,
  power, scan and BIST, and the derived sizes and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: what chip integration must provide and may assume
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: releases 2.3, 2.2, 2.1, 2.0, 1.2, 1.1, 1.0.1 and 1.0, their runs,
  verdicts, figures and open items, and the commits that rebuild each
- `eco/antenna_1_0_1/notes.rst`, `eco/sync_1_1/notes.rst` and `eco/em_1_2/notes.rst`:
  the ECOs of releases 1.0.1, 1.1 and 1.2, their method and results, kept as the
  record
- `eco/sat_2_1/notes.rst`: release 2.1's ECO, its table and the make targets that
  build it
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only SIGNOFF PASS from it counts as signed off. Where it cannot judge an
item, the item stands in `signoff/pending` as a `tool:` row, and the project's own
check stands in. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and the IHP
SG13G2 kit in `$PDK_ROOT`. The grid model `flow/ir_model.py` needs numpy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It takes the partition through
placement and checks its constraints in every mode (no unconstrained endpoint, no
constraint that matches nothing, legal macros, connected supplies), holds the placed
partition to the floorplan and scan targets and the top's supply taps to three a rail
on each edge, flushes its scan chains, checks the placed partition's spare clusters,
runs the four-state reset simulation on the synthesized netlists of both levels,
runs `signoff --early` on both levels, and
runs the testbench and its mutants through
`signoff run signoff/fhg_top.toml --only lock,design,bench,mutants,coverage`.

`make link` and `make top` build each level under `build/` from the sources through
synthesis with its spare clusters, floorplan, scan, grid, placement, clock tree,
routing, the routed repair stage, the antenna diode stage, fill, GDS and, for the
partition, its abstract and the timing views that the top's flow reads.
`make final-views` writes the partition's timing views again from the partition's
sign-off extraction and the slews that the routed top drives at its pins (sign-off's
extraction of the top, `flow/boundary.tcl`), with a guard for the pin model
(`flow/views.tcl`). `make top-hold` then takes the routed top through its last hold
repair (`flow/hold_eco.tcl`, `flow/hold.mk`): every endpoint that the final views or
the flat design of both levels read under 0.005 ns at the fast corner, in any mode,
gets one delay cell, the smallest whose delay lifts it to 0.03 ns while its setup
slack at the slow corner stays over 0.2 ns; the cells are placed among locked cells,
only the changed nets are routed again, and the stage fails unless both sides then
meet setup and hold in every mode at both corners on its own extraction. The
antenna deck, fill, GDS and extraction follow, in `build/fhg_top/hold`. The top is
signed off, checked and handed off from there, with the final views. The final views
take the top's slews from before this repair, so at the few partition pins behind a
new delay cell they hold the slew of the old driver; the flat check reads the real
one. A stage is rebuilt when the content of its inputs changes.

`make check-reset`, `check-scan`, `check-spares`, `check-stagger`,
`check-hold-buffers`, `check-flat-timing`, `check-shift-ir`, `check-utilization`,
`check-antenna`, `check-em` and `check-em-signal` run the project's own checks, which
cover what `signoff` does not.

`make -j3 signoff` builds both levels, release 1.2's floorplans (below), the
final partition views and the top's hold stage. It then runs five parts, and each records its exit status:

| part | what runs |
|---|---|
| `fhg_link` | `signoff run signoff/fhg_link.toml` on the partition |
| `fhg_top` | `signoff run signoff/fhg_top.toml` on the top after its hold stage, which follows the partition's sign-off, whose power, netlist and extraction it reads |
| `checks` | `check-reset`, `check-scan`, `check-spares`, `check-stagger`, `check-hold-buffers`, `check-shift-ir`, `check-utilization` and `check-antenna` |
| `flat` | `check-flat-timing` and `check-views` on the netlists and parasitics that both sign-off runs wrote |
| `em` | `check-em` on the grid currents of both sign-off runs and of the shift IR check, and `check-em-signal` on the parasitics and activity of both sign-off runs |

The make prints `signoff: PART exit status N` for each part and fails if any of them
is not 0. With `-j3` the partition's sign-off runs beside the top's flow, and the own
checks beside the top's sign-off. `SIGNOFF_FLAGS` passes options to both sign-off
runs, for example `--record` to renew their rows in `runs/signoff.csv`. The make runs
outside CI. `make doc-tables` writes the integration manual's tables from a build, and
`make doc-images` the pictures of both routed levels.

Releases 1.0 to 1.2 are rebuilt from the commits that released them (release notes).
`make release-1.2` checks out commit 5ecd329 in a worktree under
`build/release_1_2/source`, with its own build folder `build/release_1_2/build`, and
runs that commit's make for release 1.2's databases (release 1.0's levels, the
antenna ECO, release 1.1's partition and top, and release 1.2's grid ECO).
`make release-1.2-floorplan` builds only the two floorplans there, against which both
configurations hold ports, pins, pin order and outline.

`eco/` keeps the ECOs of releases 1.0.1 to 2.1 as the record, outside the build and
CI. Each runs at the commit named here, in a checkout of its own:

| ECO | release | commit | make target there |
|---|---|---|---|
| `eco/antenna_1_0_1` | 1.0.1 | 5ecd329 | `make` (the chain of ECOs from release 1.0) |
| `eco/sync_1_1` | 1.1 | 5ecd329 | `make` |
| `eco/em_1_2` | 1.2 | 5ecd329 | `make` |
| `eco/sat_2_1` | 2.1 | cca55b8 | `make -j3 signoff` (release 2.0, the ECO, its views and `signoff/fhg_top_sat.toml`, which now stands in `eco/sat_2_1`) |

`make handoff` writes the hard-macro views of both levels under `build/handoff/`
from the final databases, and reads each back once (OpenROAD for LEF, Liberty,
netlists, SPEF and SDC, KLayout for GDS) into `build/handoff/readback.log`:

| view | files per level |
|---|---|
| layout | `LEVEL.gds` |
| abstract | `LEVEL.lef` (the partition's is the one the top reads) |
| timing | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist | `LEVEL.v`, and `LEVEL_physical.v` with fill and diode cells |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` |
| constraints | `LEVEL_MODE_CORNER.sdc` for `func`, `bist` and `shift` at `slow`, `typ` and `fast`, and `fhg_top_capture_GROUP_CORNER.sdc` for each stagger group, for the flat netlist |

Each SDC is plain SDC written by a session on the final database, with every port
budget's reference register pin and every case value's pin by name. The read-back
sessions source nothing outside `build/handoff/` and fail any hand-off file that
names a path outside it, and `make handoff` also times the final database with each
written SDC and with its source and fails unless worst setup, worst hold and the
unconstrained endpoints agree (`build/handoff/readback.log`).

The partition's views and GDS are the ones that the top is timed and streamed with.
