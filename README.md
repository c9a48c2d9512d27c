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

The picture shows the routed top of run 17: the four partitions in a column on the
west edge and the playout SRAM column at mid-height in the east, with the top's cells
and fill around them. The routed partition is in `doc/images/fhg_link_final.png`.

## Status

The design is not signed off. The partition is: `signoff run signoff/fhg_link.toml`
gives SIGNOFF PASS on the partition of run 17 (commit 3a20d4b), also with
`--release`, and its figures are recorded in `runs/signoff.csv`. That partition is
byte for byte the partition of run 12.

The top of run 17 (commit 3a20d4b) meets setup and hold in every mode at every
corner in sign-off, and passes LVS, routing, grid, antennas, macros, electrical, IR drop (0.59% on VDD and
0.71% on VSS at 123 mW, against 1.2%), power, equivalence, structure, crossings,
the bench, coverage, mutants and the gate-level runs (`mbist` on the final netlist
with all 20 SRAMs). It misses two checks. DRC finds the slit rule Slt.c.TM2 broken at
ten places on the 50 um TopMetal2 supply bars, which commit 4cbb324 draws as two
slotted strips (not yet run through routing and sign-off). In shift, the AXI4-Lite
registers of the top group are clocked 1.402 ns ahead of the group's mean at the slow
corner, against 1.2 ns (the port skew item of `clocks`). The top's
record row waits for a pass. Of the project's own checks, flat timing across the hierarchy fails (func setup
-0.158 ns on the core reset into `u_link0`, and hold -0.002 ns inside each
partition), and the others pass. Every miss stands
in `signoff/pending` with its figure and cause, and the runs that made each figure
are in `runs/`.

Release 1.0 (`doc/release_notes.rst`) hands over run 17 with its open items.
Run 17 ran `make -j3 signoff` in a copy of run 16's build, which had started empty
at commit b5326e9. Make reran every stage whose inputs had changed: the partition's
post-route stages and finish (the same database by checksum) and the top from its
clock tree on. After 3a20d4b only the documents, the grid model and the slotted bars
of 4cbb324 changed, so `make` at the head rebuilds the top from its power grid.

The deframer drops sync on one missing, errored or misplaced K28.5 and takes it
again only at the next one, a known limitation that keeps a link out of the uplink
sum for 257 basic frames (66.9 us) after a single line error on its hyperframe's
K28.5 (integration manual, section Known limitations).

The RTL is frozen at the RTL of commit 6831f29, merged in 0c04152. Two changes came
after, each with its reason from a report. The SRAM wrapper's check of the `BIST_EN`
rule is armed by a reset held two cycles (the top's gate-level runs of run 09, see
`runs/11_partition_outline.rst`); the check's registers are read only by the
assertion, so neither synthesized netlist holds them. The partition's boundary reset
register moved to the top, one copy beside each partition's `rst_n` pin, because
flat timing read -0.158 ns of setup on the synchronized reset that crossed the top
and the partition's input delay in one cycle (run 17; see `runs/18_closure.rst`).
Every register leaves reset on the same cycle as before. Both outlines are fixed: the
partition's core is 1190.88 x 808.92 um and the top's 2107.20 x 4214.70 um, each
derived in its floorplan script and in the specification.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | no negative slack | partition +0.692 ns, top +0.312 ns (func and bist) | 17 |
| hold, slow and fast corners, every mode | no negative slack | partition +0.041 ns, top +0.005 ns (shift, fast), +0.052 ns in func and bist | 17 |
| flat timing across the hierarchy | no negative slack | func setup -0.158 ns (slow), hold -0.002 ns (fast) inside the partitions | 17, own check |
| uplink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| downlink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| uplink latency | at most 9 cycles | 8 cycles, held by an assertion in `fhg_top` | bench, every run |
| cells | partition 15,000 and top 13,000 planned, corrected to the first synthesis | partition 4,298 and top 13,243 at the first synthesis (4,262 and 13,030 in run 17) | 01, 17 |
| utilization | partition 53%, top 52% | partition 53.74%, top 54.72% routed (own check allows 3 points) | 17, own check |
| outline | partition about 1.5:1 wide, top about 2:1 tall | 1.47:1 and 2.00:1, dies 997,945 and 9,030,541 um2 | 17 |
| static IR drop, full load | 0.4% partition, 1.2% top at the measured power | partition 0.122%; top 0.59% VDD, 0.71% VSS at 123 mW | 17 |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.091%, top 0.286% (VSS) at 1.25 times the 30.1 mW shift power | 17, own check |
| supply taps | three a rail north and three south | six a rail on TopMetal2 bars, held by the CI check | 17 |
| hold buffers | under 10% of cell area | partition 2.63%, top 3.52% | 17, own check |
| shift stagger | at least 6 ns between groups, both corners | 6.351 ns slow, 7.234 ns fast on the routed clocks | 17, own check |
| scan shift | every chain flushed | 20 chains on the final netlists of both levels | 17, own check |
| reset | no control output unknown after reset | pass on the final netlists | 17, own check |
| DRC and LVS | clean | partition clean; top LVS clean, DRC 10 Slt.c.TM2 on the supply bars | 17 |
| testbench on RTL | every run passes | 15 of 15 | `signoff --only bench` |
| gate-level runs, mbist on the final netlist | every run passes | partition 22 of 22, top 22 of 22 | 17 |
| coverage | 90% of lines and branches | 97.0% and 95.2% | 17 |
| mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 70.0%; top passed | 17 |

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
`signoff run signoff/fhg_top.toml` beside the own checks, and flat timing last. It
takes about four hours on 15 cores and runs outside CI.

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
