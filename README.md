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

![fhg_top of release 1.2 after routing](doc/images/fhg_top_em_final.png)

The picture shows release 1.2's routed top (run 30) with the filler, the grid's via
stacks and the top's own wires left out. The four partitions stand in a column on the
west edge, with 30 um channels between them and the CPRI buffer strip along their west
side. The playout SRAM column is at mid-height in the east, and the top's cells fill
the region east of the column and north of it. The routed partition of release 1.1 is
in `doc/images/fhg_link_sync_final.png`, and release 1.0's top and partition in
`doc/images/fhg_top_final.png` and `doc/images/fhg_link_final.png`.

Both outlines are fixed. The partition's core is 1190.88 x 808.92 um and the top's
2107.20 x 4214.70 um, each derived in its floorplan script and in the specification.

## Release 1.2

Release 1.2 shows the supply grid's electromigration margin at the operating
temperature of 125 C and changes nothing but metal of the top's supply grid. The
process specification rates its DC current limits at 105 C. The project's rule takes
0.50 of them at 125 C, by Black's equation with a current exponent of 2 and an
activation energy of 0.9 eV, an engineering estimate that is not the kit's, and every
result is also given at the bound of 0.25 that an exponent of 1 would give
(integration manual, section Electromigration). `make check-em` judges every tap,
bar, strap, rail, pin and via of both levels' grids at 1.25 times full-load and shift
power, and `make check-em-signal` judges every clock net and the data nets of largest
switched charge, wire by wire and via by via, with the driver's pin and first via.

Release 1.1's worst grid part, the top's `VSS` Metal1 rail at (25.4, 3409.6) um, stood
at 1.58 of the 125 C rule. The CPRI strip's `VSS` strap was drawn in one piece beside
each partition, and its top end met the north region's grid only through that rail.
Release 1.2 makes the strap whole over the column and joins its top to the north
region's first `VSS` TopMetal2 strap, with TopMetal1, TopMetal2 and one TopVia2 array
on release 1.1's routed top (`eco/em_1_2/notes.rst`). No signal net lay within
spacing of the new shapes, so none was routed again, and no cell was added, removed,
resized or moved. The function, the partition, every cell of the top and every wire
below TopMetal1 are release 1.1's.

### Status

Release 1.2 is run 30 and is signed off. One `make -j3 signoff
SIGNOFF_FLAGS=--record` from an empty `build/` on a clean checkout of commit b1fb090
(17:52 to 19:16) gave `SIGNOFF PASS fhg_link_sync: 29 passed` and `SIGNOFF PASS
fhg_top_em: 30 passed`, and all five parts of the make ended with exit status 0, so
every own check passed on the release 1.2 databases. The `--release` runs of
`signoff/fhg_link_sync.toml` and `signoff/fhg_top_em.toml` on that build, with the lock
in reach and the recorded rows committed (74b5c6c), gave `SIGNOFF PASS fhg_link_sync:
31 passed` and `SIGNOFF PASS fhg_top_em: 32 passed`, and `make -j2 handoff` read
release 1.2's views back clean (`handoff: 53 views read back, 53 files name no path
outside the hand-off folder, 33 SDC timings equal their sources, 0 failed`). The
integration manual's tables are run 30's (`runs/30_release_1_2.rst`).

### Figures

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | no negative slack | partition +0.151 ns, top +0.169 ns | 30 |
| hold, slow and fast corners, every mode | no negative slack | partition +0.029 ns, top +0.019 ns | 30 |
| flat timing across the hierarchy | no negative slack | setup +0.026 ns (func and bist, slow), hold +0.006 ns (fast, the top's own paths) and +0.048 ns in a partition group's capture, 16 of 16 sessions | 30, own check |
| uplink and downlink throughput | at least 888 samples per 1000 cycles | 888.9 each (bench `test=workload`) | 30 |
| uplink latency | at most 9 cycles | 8 cycles, held by an assertion in `fhg_top` in every bench run | 30 |
| cells | partition 15,000 and top 13,000 planned, corrected to the first synthesis (4,298 and 13,243) | partition 4,432 and top 13,259 at synthesis; release 1.2 adds no cell | 01, 30 |
| utilization | partition 53%, top 52% | partition 54.20%, top 54.80% routed (own check allows 3 points) | 30, own check |
| outline | partition about 1.5:1 wide, top about 2:1 tall | 1.47:1 and 2.00:1, dies 997,945 and 9,030,516 um2 | 20, 30 |
| static IR drop, full load | 0.4% partition, 1.2% top at the measured power | partition 0.118% (`VSS`) at 20.5 mW, top 0.648% `VDD` and 0.704% `VSS` at 129.1 mW | 30 |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.112% (`VDD`), top 0.329% (`VSS`) at 1.25 times the 37.7 mW shift power, with the wire parasitics that the check read back from its extraction after run 30 (run 30's make read 0.080% and 0.249% without them) | 30, own check |
| supply taps | three a rail north and three south | six a rail on slotted TopMetal2 bars, held by the CI check | 20 |
| electromigration, grid | every part under 1 at the 125 C rule at 1.25 times full-load and shift power | worst 0.51 at 125 C (partition `VSS` Metal1, 0.25 of the 105 C figure), top 0.46; at the bound one partition rail part at 1.02 | 30, own check |
| electromigration, signal nets | average under 1 at the 125 C rule; RMS against the 105 C figure as a stand-in | worst average 0.40 at 125 C (a top clock driver's pin); RMS over the stand-in on 36 clock nets, worst 2.03, each listed | 30, own check |
| hold buffers | under 10% of cell area | partition 2.22%, top 3.96% | 30, own check |
| shift stagger | at least 6 ns between groups, both corners | 6.612 ns slow, 7.349 ns fast | 30, own check |
| scan shift | every chain flushed | 20 chains, 283 flops on each partition's chain that holds the deframer | 30, own check |
| reset | no control output unknown after reset | pass on the final netlists | 30, own check |
| DRC and LVS | clean | clean at both levels | 30 |
| frozen layout | the top's ports, netlist, placement, clock tree, pins, pin order, outline and base layers kept, and every layer below TopMetal1 | 19 of 19 items with 0 changes, one net routed again (`VSS`); partition's ports, pins, pin order and outline kept | 30 |
| antennas across the partitions' edges | no violation of the kit's rule | clean at both levels with the stricter deck | 30, own check |
| testbench on RTL | every run passes | 12 of 12 runs at both levels | 30 |
| gate-level runs | every run passes | the 12 runs on the synthesized and on the final netlist, 24 of 24 at both levels | 30 |
| coverage | 90% of lines and branches | partition 97.2% and 95.5%, top 99.0% and 97.4% | 30 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 at both levels, 18 of 20 in control in the partition and 19 of 20 at the top | 30 |

Run 01 is the first synthesis at commit dcc269f, run 20 the `make -j3 signoff` of
commit 43ca6a0 that built release 1.0, and run 30 the `make -j3 signoff` of commit
b1fb090 that built release 1.2. A figure marked "own check" comes from the project's
check, not from sign-off.

### Open items

Two rows stand in `signoff/pending`:

| row | reason |
|---|---|
| `antenna_partition_edges` | This is a `tool:` row. Sign-off's antenna check reads the partition's abstract, which carries no gate area, so it cannot see the gates across a partition's edge; signoff 1.6d still notes that the inputs of `fhg_link` are not checked for want of gate area in the LEF. The project's check (`make check-antenna`, a stricter copy of the kit's deck on the partition GDS and on the top GDS with the partitions in it) stands in and passes. |
| `em_125C` | The 125 C rule is the project's estimate, not the kit's. Every grid part and every signal net's average current is under 1 at it, but the kit gives no RMS limit, and 36 clock nets exceed the 105 C DC figure that the signal check takes as a stand-in for one (worst 2.03 on the driver pin of `sram_clock_feeder_net` at the top). Their driver pins are cell metal and the partition is kept as release 1.1, so a metal-only change cannot mend them, and they are listed with their figures in `checks/em_signal_listed.csv` and the integration manual. |

Other open items:

- The shift IR check timed the shift power without wire capacitance until after run
  30 (`runs/30_release_1_2.rst`, section Shift IR without wire capacitance). The
  corrected check passes on run 30's build, but `make signoff` has not run with it
  from an empty build.
- At the bound of 0.25, one part of the partition's `VSS` Metal1 rails stands at 1.02
  (integration manual, section Electromigration).
- `fanout4701`, a buffer of release 1.1's repair on the BIST address net, drives
  about 1.3 mm of wire round the SRAM stack as a `sg13g2_buf_1`. It meets its limits,
  but the ECO's estimates see none of the detour (`eco/sync_1_1/notes.rst`, section
  Open).
- With the hand-off views the partition reads +0.082 ns of setup at the slow corner
  and +0.0045 ns of hold at fast, where its sign-off reads +0.151 ns and +0.029 ns,
  and the top +0.026 ns and +0.006 ns. No check fails on this (run 30).

## Older releases

Releases 1.0, 1.0.1 and 1.1, with their runs, figures and findings, are described in
the release notes (`doc/release_notes.rst`).

## Documents

- `doc/specification.rst`: the plan, with data rates, clocks, resets, modes, floorplan,
  power, scan and BIST, and the derived sizes and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: what chip integration must provide and may assume
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: releases 1.2, 1.1, 1.0.1 and 1.0, their runs, verdicts,
  figures and open items
- `eco/antenna_1_0_1/notes.rst`, `eco/sync_1_1/notes.rst` and `eco/em_1_2/notes.rst`:
  the ECOs of releases 1.0.1, 1.1 and 1.2, their method and results
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only SIGNOFF PASS from it counts as signed off. Where it cannot judge an
item (the antenna rule at the partitions' edges), the item stands in
`signoff/pending` as a `tool:` row, and the project's own check stands in. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and the IHP
SG13G2 kit in `$PDK_ROOT`. The grid model `flow/ir_model.py` needs numpy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It takes the partition through
placement and checks its constraints in every mode (no unconstrained endpoint, no
constraint that matches nothing, legal macros, connected supplies), holds the placed
partition to the floorplan and scan targets and the top's supply taps to three a rail
on each edge, flushes its scan chains, runs `signoff --early` on both levels, and
runs the testbench and its mutants through
`signoff run signoff/fhg_top.toml --only lock,design,bench,mutants,coverage`.

`make link` and `make top` build each level under `build/` from the sources through
synthesis with its spare clusters, floorplan, scan, grid, placement, clock tree,
routing, the routed repair stage, the antenna diode stage, fill, GDS and, for the
partition, its timing views and abstract. A stage is rebuilt when the content of its
inputs changes.

`make check-reset`, `check-scan`, `check-spares`, `check-stagger`,
`check-hold-buffers`, `check-flat-timing`, `check-shift-ir`, `check-utilization`,
`check-antenna`, `check-em` and `check-em-signal` run the project's own checks, which
cover what `signoff` does not.

`make -j3 signoff` builds both levels of release 2.0 and release 1.2's floorplans
(below), then runs five parts, and each records its exit status:

| part | what runs |
|---|---|
| `fhg_link` | `signoff run signoff/fhg_link.toml` on the partition |
| `fhg_top` | `signoff run signoff/fhg_top.toml` on the top, after the partition's sign-off, whose power it reads |
| `checks` | `check-reset`, `check-scan`, `check-spares`, `check-stagger`, `check-hold-buffers`, `check-shift-ir`, `check-utilization` and `check-antenna` |
| `flat` | `check-flat-timing` on the netlists and parasitics that both sign-off runs wrote |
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
configurations hold ports, pins, pin order and outline. `eco/` keeps the ECOs of
releases 1.0.1 to 1.2 as the record, and their notes name the commit that runs them.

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
