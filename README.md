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

The picture shows the routed top of run 14: the four partitions in a column on the
west edge and the playout SRAM column at mid-height in the east, with the top's cells
and fill around them. The routed partition is in `doc/images/fhg_link_final.png`.

## Status

The design is not signed off. The partition is: `signoff run signoff/fhg_link.toml`
gives SIGNOFF PASS on the partition of run 12 (commit ad7a82c), and its figures are
recorded in `runs/signoff.csv`. The same partition serves the top of run 14.

The top of run 14 (commit 9631c1c) meets setup and hold in func and bist at every
corner, and passes DRC, LVS, routing, grid, antennas, macros, electrical, equivalence,
structure, crossings, the bench, coverage, mutants, power and the gate-level runs,
`mbist` on the final netlist with all 20 SRAMs included. It misses shift hold by
0.079 ns at six partition scan inputs, the clock slew limit at one register, and the
IR drop share (2.89% against 1.0% at the measured power, in the CPRI strip at the
west edge). Of the project's own checks on the routed databases, flat timing across
the hierarchy fails (func setup -0.527 ns, hold -0.136 ns) and the others pass. Every
miss stands in `signoff/pending` with its figure, and the runs that made each figure
are in `runs/`. The post-route stages of run 14's top were run by hand with the
Makefile's commands, on the detailed route of run 13 (see its record).

The deframer drops sync on one missing, errored or misplaced K28.5 and takes it
again only at the next one, a known limitation that keeps a link out of the uplink
sum for 257 basic frames (66.9 us) after a single line error on its hyperframe's
K28.5 (integration manual, section Known limitations).

The RTL is frozen at the RTL of commit 6831f29, merged in 0c04152. One change came
after, with its reason from a report: the SRAM wrapper's check of the `BIST_EN` rule
is armed by a reset held two cycles (the top's gate-level runs of run 09, see
`runs/11_partition_outline.rst`). The check's registers are read only by the
assertion, so neither synthesized netlist holds them. The top outline is
fixed at that point from the measured areas at 52% and 2:1: a core of 2107.20 x
4214.70 um (run 03 and `flow/floorplan_top.tcl`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | no negative slack | partition +0.692 ns, top +0.362 ns (func and bist) | 12, 14 |
| hold, slow and fast corners | no negative slack | partition +0.041 ns; top +0.051 ns in func and bist, shift -0.079 ns (fast) | 12, 14 |
| flat timing across the hierarchy | no negative slack | func setup -0.527 ns, hold -0.136 ns (slow) | 14, own check |
| uplink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| downlink throughput | at least 888 samples per 1000 cycles | 888.9 | bench `test=workload` |
| uplink latency | at most 9 cycles | 8 cycles, held by an assertion in `fhg_top` | bench, every run |
| cells | partition 15,000, top 13,000 (planned) | partition 4,262, top 13,030 after synthesis | 12, 14 |
| utilization | partition 53%, top 52% | partition 53.74%, top 54.77% routed (own check allows 3 points) | 12, 14, own check |
| top aspect | about 2:1 tall | 2.00:1 (2107.20 x 4214.70 um core) | 03 |
| static IR drop, full load | 0.6% partition, 1.0% top at measured power | partition 0.122%; top 2.890% | 12, 14 |
| static IR drop, shift | the same shares at 1.25 times shift power | partition 0.091%, top 0.677% (VDD) at 1.25 times shift power (30.1 mW) | 14, own check |
| hold buffers | under 10% of cell area | partition 2.63%, top 4.42% | 14, own check |
| shift stagger | at least 6 ns between groups, both corners | 6.404 ns slow, 7.232 ns fast on the routed clocks | 14, own check |
| scan shift | every chain flushed | 20 chains on the final netlists of both levels | 14, own check |
| reset | no control output unknown after reset | pass on the final netlists | 14, own check |
| DRC and LVS | clean | clean at both levels | 12, 14 |
| testbench on RTL | every run passes | 15 of 15 | `signoff --only bench` |
| gate-level runs, mbist on the final netlist | every run passes | partition 22 of 22, top 22 of 22 | 12, 14 |
| coverage | 90% of lines and branches | 97.0% and 95.2% | 12 |
| mutants | 26 of 30, 14 of 20 in control | partition 93.3% and 70.0%; top passed | 12, 14 |

## Documents

- `doc/specification.rst`: the plan, with data rates, clocks, resets, modes, floorplan,
  power, scan and BIST, and the derived sizes and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the `signoff` command installed on the machine: it is the project's
sign-off, and only SIGNOFF PASS from it counts as signed off. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It takes the partition through
placement and checks its constraints in every mode (no unconstrained endpoint, no
constraint that matches nothing, legal macros, connected supplies), holds the placed
partition to the floorplan and scan targets, flushes its scan chains, runs
`signoff --early` on both levels, and runs the testbench and its mutants through
`signoff run signoff/fhg_top.toml --only lock,design,bench,mutants,coverage`.

`make link` and `make top` build each level under `build/` through clock tree,
routing, fill, GDS and, for the partition, its timing views and abstract. A stage is
rebuilt when the content of its inputs changes. `make check-reset`, `check-scan`,
`check-stagger`, `check-hold-buffers`, `check-flat-timing`, `check-shift-ir` and
`check-utilization` run the project's own checks, which cover what `signoff` does
not. `make signoff` builds both levels, runs `signoff run signoff/fhg_link.toml` and
`signoff run signoff/fhg_top.toml`, and then the own checks on the final databases.
It takes about three hours on 15 cores and runs outside CI.
