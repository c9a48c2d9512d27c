Run 17: memory BIST at gate level
=================================

Commit 3a20d4b. Sign-off's gate-level runs of the testbench's ``mbist`` test pass on
the final netlists of both levels of run 17, so all 20 SRAMs pass March C- through
the logic that was built and routed.

Sign-off writes each level's netlist from its final database, flattens it with Yosys
and simulates it in Verilator 5.046 with the kit's Verilog model of
``RM_IHPSG13_2P_256x32_c2_bm_bist``, at a core clock period of 7.2338 ns. The
other level stays at RTL, so between them the two runs take every BIST engine and
the logic around every SRAM at gate level once.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - level
     - in gates
     - at RTL
   * - fhg_link
     - ``u_link0`` to ``u_link3``, their four engines and 16 skew-buffer SRAMs
     - the top, with its engine and four playout SRAMs
   * - fhg_top
     - the top, its engine and the four playout SRAMs
     - the four partitions

The probe that sign-off binds into the netlist module shows where the netlist sits.
In the partition's runs it prints once in each of the four instances, and in the
top's runs once for the top::

    SIGNOFF place fhg_tb.dut.u_link0.signoff_place
    SIGNOFF place fhg_tb.dut.signoff_place

Each level runs from four starts, all ones and random values from seeds 1, 2 and 3.

What the test checks
--------------------

``run_mbist`` runs uplink and downlink traffic first and then calls ``bist_run``.
That task writes 0x1 to ``BIST_CTRL``, waits 40 cycles and writes 0x3. After 10,100
cycles it reads ``BIST_DONE`` and fails if any of bits 4:0 is set, because no engine
can finish a full March C- that soon. It then polls ``BIST_DONE`` every 200 cycles
until it reads 0x1F, and fails if that has not happened after 100 polls. ``BIST_FAIL``
must then read 0 in all 20 bits, one per SRAM. After the write of 0x0,
``BIST_DONE`` must still read 0x1F and ``BIST_FAIL`` 0, and the test waits for 20
more uplink frames and 8 played downlink frames.

The log shows no register values. A failed read prints ``BENCH FAIL`` with the
register and the value read, so ``BENCH PASS`` means that every read above matched.

Results
-------

=========  ======================  ============  ===========  ================
level      starts                  result        cycles       simulated time
=========  ======================  ============  ===========  ================
fhg_link   ones, seeds 1, 2 and 3  BENCH PASS    14,071       102 us
fhg_top    ones, seeds 1, 2 and 3  BENCH PASS    14,071       102 us
=========  ======================  ============  ===========  ================

The cycle count is that of the whole test, traffic before and after BIST included.
All eight runs end the same way. From the top's run with seed 1::

    bench: 46 uplink frames, model 0 (join on every published frame), 0 drops
    bench:   2 frames summed links 0001
    bench:   44 frames summed links 1111
    bench: downlink 68 played, ok 68 format 0 late 0 early 0 duplicate 0 underflow 16
    FIGURE cycles 14071
    BENCH PASS
    SIGNOFF clock core_clk 7.234000 14070
    SIGNOFF clock axil_aclk 14.468000 7035

The partition's runs print the same bench lines and ``SIGNOFF clock clk 7.234000
14070`` in each instance. Sign-off reports the item ``final/test=mbist`` of both
levels as passing from seed1, seed2, seed3 and ones, within 22 of 22 gate-level
items on each level.

Not covered
-----------

No run simulates the netlists of both levels together. The length of the March is
not printed, so the runs show only that no engine had finished at the first read,
10,100 cycles after the start, and that all five had finished within the polling.
The SRAMs are the kit's behavioural model, so the runs test the engines, the entry
and exit sequence and the 20 result bits at gate level, not the macro itself.
