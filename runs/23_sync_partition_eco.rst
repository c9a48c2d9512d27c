Run 23: release 1.1's partition ECO on run 21's build
=====================================================

Run 23 developed the functional ECO of release 1.1 (``eco/sync_1_1``) on run 21's
build, whose routed partition is release 1.0.1's, running its stages one by one
with four threads. The method, the tool faults met on the way and the setup figures
of each attempt are in the ECO notes of release 1.1 (section Layout ECO of the
partition).

The first attempt repaired the patch on placement estimates alone and read
-4.663 ns once routed: the patch's reset term of ``sync_lost`` reaches the four
skew buffers' write enables and the output registers, and one inverter drove
0.27 pF with 1.75 ns of slew. Repair on the global route with every unchanged net
held took the routed figure to -0.407 ns, and sizing to +0.038 ns on the flow's
extraction, where sign-off read -0.339 ns: one new net, ``eco_sync_net_3``, had no
wires. The incremental global route had given it no guide. With a plain global route
for such nets and 0.5 ns of margin on the global route, the last attempt gave::

    eco: bist     slow  setup   -0.259   -0.227   hold    0.151    0.151
    FAIL  slack        43 of 45 items passed
        fail setup/func/slow_1p08V_125C: -0.16036 ns (at least 0), rst_n to ul_wr_frame[4]$_SDFFE_PN0P_/D; 7 of 2701 endpoints miss, by 0.3142 ns in all

Every other check of ``signoff/fhg_link_sync.toml`` passed on it but ``record``,
which waits for a pass. Release 1.0.1's routed top, timed with the partition's new
views and streamed with its GDS, is signed off by ``signoff/fhg_top_sync.toml``:

``signoff run signoff/fhg_top_sync.toml`` (1 h 3 min, most of it DRC)::

    ERROR frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed
        fail fhg_link: build/signoff/fhg_link_sync/report.json says FAIL
    SIGNOFF FAIL fhg_top_sync (not signed off): 29 passed; failed: frozen, levels, record; not applicable: rebuilt, faults

Setup and hold pass in every mode at both corners with the new views (+0.169 ns and
+0.015 ns; release 1.0.1's top read +0.169 ns and +0.020 ns), and DRC, LVS,
``equiv`` and the gate-level runs pass. Sign-off refuses a start database that is
the final layout, and release 1.1's top is release 1.0.1's unchanged (byte for
byte, checked by ``make eco-sync-top``), so ``frozen`` stands in
``signoff/pending`` as a ``tool:`` row. ``levels`` follows the partition's setup
miss, and ``record`` waits for a pass.

The own checks on the ECO's databases:

=====================  ==========================================================
check                  result
=====================  ==========================================================
reset                  PASS, 24 cycles in reset, 400 after release
scan shift             PASS, 20 chains; the partition's chain 3 has 283 flops
                       (u_link0 to u_link3: top chains 7, 11, 15 and 19)
stagger                PASS, 6.614 ns at slow and 7.348 ns at fast at the least
hold buffers           PASS, partition 2.22%, top 3.96%
shift IR               PASS, partition 0.080% and 0.026%, top 0.182% and 0.271%
utilization            PASS, partition 54.20%, top 54.80%
antenna                PASS at both levels, no report item
electromigration       PASS, 0.64 of the limit at the worst (top VSS Metal1 rail)
flat timing            FAIL, func and bist at slow: -0.042 ns inside u_link2 from
                       rx_valid to ul_wr_frame[4]; the other 14 sessions pass
                       (least hold +0.006 ns, fast)
=====================  ==========================================================

The flat check read the top's netlist and parasitics from the sign-off of
``fhg_top_antenna`` on the same build, since the top's database is byte for byte
that one and the sign-off of ``fhg_top_sync`` kept no parasitics of its own. The
electromigration figure is lower than release 1.0.1's 0.76 because the sign-off
power of the partition is 15.9 mW against 19.7 mW. The patched bench's workload run
is 20,875 cycles against 11,659, since acquisition takes one hyperframe longer, and
the average most likely takes in that longer time before the links publish (not yet
confirmed with a power window of its own). The partition's
power, IR drop and electromigration of release 1.1 therefore do not yet stand for
full load; the power window of the sync configurations has to start after
acquisition. This is listed in the ECO notes of release 1.1.

Not done in run 23: ``make signoff`` of release 1.1 from an empty build, the
``--release`` and ``--record`` runs of the sync configurations, and ``make
handoff`` of release 1.1.
