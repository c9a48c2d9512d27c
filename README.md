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

The design is signed off. Release 1.0 (`doc/release_notes.rst`) is run 20: one
`make -j3 signoff` from an empty `build/` on a clean clone of commit 43ca6a0, which
gave `SIGNOFF PASS fhg_link: 30 passed` and `SIGNOFF PASS fhg_top: 31 passed` and
passed every one of the project's own checks. At commit e610a32, which records run
20, `signoff run signoff/fhg_link.toml --release` gave `SIGNOFF PASS fhg_link: 30
passed` and `signoff run signoff/fhg_top.toml --release` gave `SIGNOFF PASS fhg_top:
31 passed` on run 20's build. The figures are recorded in the sign-off record (`runs/signoff.csv`),
and `signoff/pending` is empty.

The project's own checks pass on run 20: reset, scan shift on all 20 chains,
stagger (6.648 ns slow, 7.361 ns fast at the least, every term within its share of
the specification), hold buffers, shift IR, utilization and flat timing across the
hierarchy in every mode at both corners (least hold +0.006 ns, fast; least setup
+0.026 ns, slow). Run 20 built the same layout as run 19, from the same flow, with the
same figures at every stage that both printed.

Flat timing failed on run 19 by 13 ps and 4 ps of hold, and that was a fault of the
check, not of the design: it read the partitions' parasitics before the top's, and
OpenSTA then left every net across a partition's edge without wire (631 of 1,132),
the partitions' clock nets among them. The check now reads the top first, and fails
if any net across the edge carries no wire. What flat timing and the top's sign-off
still read differently on the top's own paths (0.035 ns of hold on the worst one,
fast) is the Liberty: sign-off reads revision 0.1.3 of the kit's standard-cell
Liberty from the flow platform, the flow and the project's checks revision 0.1.4 from
the kit. The run 20 record gives both findings with the tools' lines.

The deframer drops sync on one missing, errored or misplaced K28.5 and takes it
again only at the next one, a known limitation that keeps a link out of the uplink
sum for 257 basic frames (66.9 us) after a single line error on its hyperframe's
K28.5 (integration manual, section Known limitations).

A weakness of the testbench, found by a probe, is settled and fixed after the
release (commit f6b295e). With the whole core's reset one cycle later (a change that
was tried and withdrawn; see the record of runs 18 and 19), the framer sent one K28.5
before its reset took effect, the radio model looped it back, and the deframer took
sync on it, lost sync at the true K28.5 and measured no round trip for a
hyperframe, as the specification requires. The bench counted K28.5 words put on the
line rather than received in sync, and so expected a delay where none was measured.
The current RTL resets the partitions one cycle earlier and does not send that word
(2,000 random starts passed), but a core reset while a K28.5 of the old timing is
still on the line gives the same sequence. The delay check now waits for a K28.5
received in sync and fails if a link never gets one. Checks for five surviving
mutants followed (e45e899); the survivors left are equivalent or not observable at
the ports, each listed with its reason in the run 20 record. Still open: the check of
`ALIGN_STATUS` under traffic assumes that every link is in sync, so the same
sequence would fail it falsely. Release 1.0 was signed off with the earlier bench;
the run 20 record gives the trace and the sign-off runs of the new bench.

The RTL is frozen at the RTL of commit 6831f29, merged in 0c04152. Two changes came
after, each with its reason from a report. The SRAM wrapper's check of the `BIST_EN`
rule is armed by a reset held two cycles (the top's gate-level runs of run 09; see
the record of run 11); the check's registers are read only by the
assertion, so neither synthesized netlist holds them. The partition's boundary reset
register moved to the top, one copy beside each partition's `rst_n` pin, because
flat timing read -0.158 ns of setup on the synchronized reset that crossed the top
and the partition's input delay in one cycle (run 17; see the record of runs 18 and 19).
Every register leaves reset on the same cycle as before. Both outlines are fixed: the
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
| testbench on RTL | every run passes | 15 of 15 | `signoff --only bench` |
| gate-level runs, mbist on the final netlist | every run passes | partition 22 of 22, top 22 of 22 | 20 |
| coverage | 90% of lines and branches | partition 97.0% and 95.2%, top 98.96% and 97.37% | 20 |
| mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 90.0%, top 93.3% and 90.0% with the bench of e45e899 (75.0% and 80.0% in control with the release's bench) | 20 |

## Documents

- `doc/specification.rst`: the plan, with data rates, clocks, resets, modes, floorplan,
  power, scan and BIST, and the derived sizes and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/integration.rst`: what chip integration must provide and may assume
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/release_notes.rst`: release 1.0, its run, verdicts and open items
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only SIGNOFF PASS from it counts as signed off. The flow uses Yosys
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
`make check-reset`, `check-scan`, `check-stagger`, `check-hold-buffers`,
`check-flat-timing`, `check-shift-ir` and `check-utilization` run the project's own
checks, which cover what `signoff` does not. `make -j3 signoff` builds both levels,
runs `signoff run signoff/fhg_link.toml` beside the top's flow, then
`signoff run signoff/fhg_top.toml` beside the own checks, and flat timing last. Run
20 took 1 h 47 min on 15 cores; it runs outside CI.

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
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, `LEVEL_bist.sdc`, and `fhg_top_capture.sdc` |
