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

![fhg_top after routing](doc/images/fhg_top_final.png)

The picture shows the routed top of run 20 (the same layout as run 19's): the four
partitions in a column on the west edge and the playout SRAM column at mid-height in
the east, with the top's cells and fill around them. The routed partition is in
`doc/images/fhg_link_final.png`.

## Status

Release 1.1 (`doc/release_notes.rst`) is run 28 and is signed off: one `make -j3
signoff SIGNOFF_FLAGS=--record` and `make -j2 handoff` from an empty `build/` on a
clean checkout of commit b1c9f64 gave `SIGNOFF PASS fhg_link_sync: 29 passed` and
`SIGNOFF PASS fhg_top_sync: 30 passed`, every own check passed on the ECO databases
(four-state reset, scan shift through all 20 chains, stagger, hold buffers, shift
IR, utilization, antenna at both levels, flat timing in 16 of 16 sessions and
electromigration), and the hand-off read back clean (`handoff: 53 views read back,
53 files name no path outside the hand-off folder, 33 SDC timings equal their
sources, 0 failed`). The `--release` runs of `signoff/fhg_link_sync.toml` and
`signoff/fhg_top_sync.toml` on that build, with the recorded rows, gave `SIGNOFF
PASS fhg_link_sync: 31 passed` and `SIGNOFF PASS fhg_top_sync: 32 passed`
(`runs/28_release_1_1.rst`). The partition reads setup +0.151 ns and hold +0.029
ns, the top +0.169 ns and +0.019 ns; the flat check's least setup is +0.026 ns and
least hold +0.006 ns.

Release 1.0.1 is run 22 and is signed off: one `make -j3
signoff` and `make -j2 handoff` from an empty `build/` on a clean checkout of commit
fdefa35 gave `SIGNOFF PASS fhg_link: 30 passed` and `SIGNOFF PASS fhg_top_antenna:
32 passed`, flat timing and electromigration passed, and the hand-off read back
clean (`handoff: 53 views read back, 53 files name no path outside the hand-off
folder, 33 SDC timings equal their sources, 0 failed`). The `--release` runs of
`signoff/fhg_link.toml`, `signoff/fhg_top.toml` and `signoff/fhg_top_antenna.toml`
on that build each gave `SIGNOFF PASS`. The antenna check of that `make signoff`
failed on its own script (a relative report path that KLayout read from the
layout's folder); commit 8748de8 fixes the path, and the check then passed at both
levels on the same build. Release 1.0 is run 20 (commit 43ca6a0).

Release 1.0.1 corrects the hand-off of release 1.0 and changes no function:

- The hand-off SDC is plain SDC written from the final databases, one file for each
  mode and corner, and the read-back fails any hand-off file that names a path
  outside the hand-off folder. Each file times the final database as its source
  constraints do (the same worst setup, worst hold and unconstrained endpoints).
- The project's antenna check (`make check-antenna`) runs the kit's deck made
  stricter on both GDS. The partition is clean. Release 1.0's top broke the rule on
  five of its own nets (ratios 200.0 to 217.0), and the release 1.0.1 ECO
  (`eco/antenna_1_0_1`) puts a diode beside each of their gates on the routed top
  and routes only those nets again, after which the check reports nothing. Its own
  sign-off configuration (`signoff/fhg_top_antenna.toml`) keeps release 1.0's
  ports, logic, placement, pins, pin order and outline (0 cells added, removed,
  resized or moved, 6 nets routed again).
- The electromigration check (`make check-em`) passes at both levels at the process
  specification's limits, with 0.76 of the limit at the worst, on a Metal1 rail.
- The integration manual's tables come from run 22's build by script (`make
  doc-tables`).

Two items stand in `signoff/pending`. `antenna_partition_edges` is a `tool:` row:
sign-off's antenna check reads the partition's abstract, which has no gate area, so
the project's antenna check stands in for it at the partitions' edges.
`em_125C` says that the process specification gives its current limits for 105 C
only, so the electromigration check judges at those, and an estimate that is not the kit's for
125 C would put the worst Metal1 rail over the limit.

Findings that no check fails on: with the hand-off views (the flow's SPEF, whose
slow corner is its extraction with capacitance times 1.12, and the kit's Liberty
revision 0.1.4) the partition reads -0.052 ns of setup at the slow corner, where its
sign-off, with its own extraction and the flow platform's Liberty revision 0.1.3,
reads +0.020 ns. Flat timing of run 20 read +0.006 ns of hold on the top's worst
path, against +0.041 ns in sign-off, and that difference is the Liberty revision
alone. The records of runs 21 and 22 give the checks' lines.

Release 1.1's deframer rides through two bad expected K28.5 in a row and confirms
each new position one hyperframe later, so a single line error on a K28.5 costs no
samples. What remains still keeps a link out of the uplink sum: acquisition takes
one hyperframe longer (up to 133.6 us after the words start), a false K28.5 in sync
still costs the rest of its hyperframe, a word slip still costs one hyperframe to
reacquire, and the third bad K28.5 in a row costs 513 basic frames (integration
manual, section Known limitations). Its testbench checks `ALIGN_STATUS` against the
models' sync and join state. Releases 1.0 and 1.0.1 behave as before: the deframer
drops sync on one missing, errored or misplaced K28.5 and takes it again only at the
next one, which keeps a link out of the uplink sum for 257 basic frames (66.9 us)
after a single line error on its hyperframe's K28.5, and their testbench's check of
`ALIGN_STATUS` under traffic assumes that every link is in sync.

Release 1.1's change of function, the deframer's hyperframe sync with hysteresis,
is a patch that make applies to a copy (`eco/sync_1_1`, `make eco-sync`), with its
reference model and testbench cases; each new case passes on the patched RTL and
fails on release 1.0's (`make eco-sync-compare`). Its layout is a functional ECO on
release 1.0.1's routed partition (`make eco-sync-link`): the patched RTL is
synthesized by the release's script, the changed cones are found by comparing the
two netlists (`eco/cone_patch.py`), and only those cones are replaced, with the new
registers in a scan chain and on clean clock leaves. The top keeps release 1.0.1's
layout and is timed with the new partition views (`make eco-sync-top`). `make
signoff` builds and signs off release 1.1 (`signoff/fhg_link_sync.toml`,
`signoff/fhg_top_sync.toml`); release 1.0's and 1.0.1's configurations stay in
`signoff/` for their records. Run 27, the first such run from an empty build, failed
two own checks that run 28 passes: the antenna check on one partition net (ratio
200.5 against 200) and flat timing on patch buffers left without loads
(`eco/sync_1_1/notes.rst`, section Antenna margin and unloaded patch buffers). The partition's setup
miss of run 23 (-0.160 ns) came from the SRAM stack: no signal layer crosses it
upright, and the reset term went round it to the deframer's channel and back; the
gates that join the term to a register's next state now stand beside the gate they
feed (`eco/sync_1_1/notes.rst`, section Closing setup, and `runs/24_sync_closure.rst`).
The routed ECO partition of run 28 is in `doc/images/fhg_link_sync_final.png`.

The RTL is frozen at the RTL of commit 6831f29, merged in 0c04152, with the two later
changes that the records of runs 11 and 18 give. Both outlines are fixed: the
partition's core is 1190.88 x 808.92 um and the top's 2107.20 x 4214.70 um, each
derived in its floorplan script and in the specification.

Every figure in the table below that names run 20 comes from its `make -j3 signoff`
(commit 43ca6a0, with the flow of 83fc5e3): the sign-off runs of both levels and the
own checks that it ran.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | no negative slack | partition +0.020 ns, top +0.169 ns (func and bist) | 20 |
| hold, slow and fast corners, every mode | no negative slack | partition +0.030 ns, top +0.020 ns (shift, fast) | 20 |
| flat timing across the hierarchy | no negative slack | setup +0.026 ns (func, slow); hold +0.006 ns (fast), +0.037 ns at `m_axis_ul_tready`, +0.052 ns inside the partitions | 20, own check |
| uplink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| downlink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| uplink latency | at most 9 cycles | 8 cycles, held by an assertion in `fhg_top` | bench, every run |
| cells | partition 15,000 and top 13,000 planned, corrected to the first synthesis | partition 4,298 and top 13,243 at the first synthesis (4,283 and 13,259 in run 18) | 01, 18 |
| utilization | partition 53%, top 52% | partition 53.68%, top 54.80% routed (own check allows 3 points) | 20, own check |
| outline | partition about 1.5:1 wide, top about 2:1 tall | 1.47:1 and 2.00:1, dies 997,945 and 9,030,516 um2 | 20 |
| static IR drop, full load | 0.4% partition, 1.2% top at the measured power | partition 0.118% at 19.7 mW; top 0.63% VDD, 0.75% VSS at 125.2 mW | 20 |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.083%, top 0.269% (VSS) at 1.25 times the 30.2 mW shift power | 20, own check |
| supply taps | three a rail north and three south | six a rail on slotted TopMetal2 bars, held by the CI check | 20 |
| hold buffers | under 10% of cell area | partition 2.30%, top 3.96% | 20, own check |
| shift stagger | at least 6 ns between groups, both corners | 6.648 ns slow, 7.361 ns fast on the routed clocks, every term within its share | 20, own check |
| scan shift | every chain flushed | 20 chains on the final netlists of both levels | 20, own check |
| reset | no control output unknown after reset | pass on the final netlists | 20, own check |
| DRC and LVS | clean | clean at both levels | 20 |
| antennas across the partitions' edges | no violation of the kit's rule | partition clean; release 1.0's top five nets at 200.0 to 217.0, repaired by the release 1.0.1 ECO (see Status) | 21, 22, own check |
| electromigration, taps and grid | under the process specification's DC limits at 1.25 times full-load and shift power | 0.76 of the limit (a top Metal1 rail), 0.11 on taps, bars, straps and via arrays, at the specification's 105 C figures; release 1.1: 0.79 and 0.11 | 21, 22, 28, own check |
| testbench on RTL | every run passes | 15 of 15 | `signoff --only bench` |
| gate-level runs, mbist on the final netlist | every run passes | partition 22 of 22, top 22 of 22 | 20 |
| coverage | 90% of lines and branches | partition 97.0% and 95.2%, top 98.96% and 97.37% | 20 |
| mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90.0%, top 93.3% and 90.0% with the bench of e45e899 (75.0% and 80.0% in control with the release's bench) | 20 |

Release 1.1's figures where they differ from release 1.0's, from run 28 (commit
b1c9f64): its `make -j3 signoff` with the sign-off runs of both sync configurations
and the own checks on the ECO databases.

| target | limit | measured in release 1.1 | run |
|---|---|---|---|
| core clock, setup at the slow corner | no negative slack | partition +0.151 ns, top +0.169 ns | 28 |
| hold, slow and fast corners, every mode | no negative slack | partition +0.029 ns, top +0.019 ns | 28 |
| flat timing across the hierarchy | no negative slack | setup +0.026 ns (func, slow); hold +0.006 ns (fast), +0.048 ns in a partition group's capture | 28, own check |
| cells | as release 1.0 | partition 4,436 at synthesis of the patched RTL; 456 cells added and 114 removed by the layout ECO | 28 |
| utilization | partition 53%, top 52% | partition 54.20%, top 54.80% (own check allows 3 points) | 28, own check |
| static IR drop, full load | 0.4% partition, 1.2% top at the measured power | partition 0.118% at 20.5 mW; top 0.648% VDD, 0.770% VSS at 129.1 mW | 28 |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.080%, top 0.271% (VSS) at 1.25 times the 30.5 mW shift power | 28, own check |
| hold buffers | under 10% of cell area | partition 2.22%, top 3.96% | 28, own check |
| shift stagger | at least 6 ns between groups, both corners | 6.612 ns slow, 7.349 ns fast, every term within its share | 28, own check |
| scan shift | every chain flushed | 20 chains; 283 flops on each partition's chain that holds the deframer | 28, own check |
| reset | no control output unknown after reset | pass on the final netlists | 28, own check |
| DRC and LVS | clean | clean at both levels | 28 |
| antennas across the partitions' edges | no violation of the kit's rule | clean at both levels with the stricter deck | 28, own check |
| frozen layout | ports, pins, pin order and outline kept; the top's layout kept | partition 0 changes of each; top 22 of 22 items with 0 changes | 28 |

## Documents

- `doc/specification.rst`: the plan, with data rates, clocks, resets, modes, floorplan,
  power, scan and BIST, and the derived sizes and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: what chip integration must provide and may assume
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: releases 1.0, 1.0.1 and 1.1, their runs, verdicts and open items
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

`make link` and `make top` build each level under `build/` through clock tree,
routing, the top's routed ECO stage, fill, GDS and, for the partition, its timing
views and abstract. A stage is rebuilt when the content of its inputs changes.
`make eco-antenna` applies the release 1.0.1 ECO to the routed top under
`build/eco/antenna_1_0_1/fhg_top/`. `make check-reset`, `check-scan`,
`check-stagger`, `check-hold-buffers`, `check-flat-timing`, `check-shift-ir`,
`check-utilization`, `check-antenna` and `check-em` run the project's own checks,
which cover what `signoff` does not. `make -j3 signoff` builds both levels and the
ECO, runs `signoff run signoff/fhg_link.toml` beside the top's flow, then
`signoff run signoff/fhg_top_antenna.toml` on the top's last database beside the own
checks, and flat timing and electromigration last, which read both sign-off runs.
Run 20 took 1 h 47 min on 15 cores without the antenna and electromigration checks;
it runs outside CI. `make doc-tables` writes the integration manual's tables from a
build.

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
unconstrained endpoints agree (`build/handoff/readback.log`). The top's views come
from its last database, after the release 1.0.1 ECO.
