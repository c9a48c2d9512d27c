Run 17: shift timing and IR drop for the hand-off
=================================================

Commit 3a20d4b. Run 17 built both levels and routed the top, and these are its
figures for shift mode, in which the five stagger groups shift on their own copies of
the 25 MHz shift clock, with rising edges 8 ns apart at the ports. They are taken
from three sources. The project's flat timing check reads the netlists and
parasitics that sign-off wrote for both levels, with the partition's in each of the
four instances. The top's sign-off times each partition through its Liberty view.
The stagger and shift IR checks read the final databases.

Timing between the stagger groups
---------------------------------

The flat check prints the worst setup and hold slack for every launching and
capturing group in shift. The twelve pairs that run from one partition to another
have no timed path at either corner.

======================  =========  =========  =========  =========
launch to capture       slow       slow       fast       fast
                        setup      hold       setup      hold
======================  =========  =========  =========  =========
top to top              6.582 ns   0.133 ns   6.994 ns   0.009 ns
top to u_link0          0.988 ns   34.376 ns  5.285 ns   32.786 ns
top to u_link1          9.558 ns   25.906 ns  13.462 ns  24.644 ns
top to u_link2          19.240 ns  17.434 ns  22.095 ns  16.456 ns
top to u_link3          26.512 ns  9.735 ns   29.833 ns  8.601 ns
u_link0 to top          25.902 ns  9.349 ns   29.760 ns  8.357 ns
u_link1 to top          19.584 ns  16.201 ns  22.288 ns  16.024 ns
u_link2 to top          11.907 ns  24.102 ns  14.322 ns  23.972 ns
u_link3 to top          3.874 ns   31.282 ns  6.467 ns   31.648 ns
u_link0 to u_link0      20.332 ns  0.193 ns   22.400 ns  -0.002 ns
u_link1 to u_link1      20.129 ns  0.193 ns   22.350 ns  -0.002 ns
u_link2 to u_link2      19.961 ns  0.193 ns   22.368 ns  -0.002 ns
u_link3 to u_link3      18.690 ns  0.193 ns   21.926 ns  -0.002 ns
between partitions      no path    no path    no path    no path
======================  =========  =========  =========  =========

::

    flat_pair: shift slow scan_clk_top to scan_clk_link0 setup 0.988 hold 34.376
    flat_pair: shift slow scan_clk_link0 to scan_clk_link1 setup none hold none
    flat_pair: shift fast scan_clk_link0 to scan_clk_link0 setup 22.4 hold -0.002
    flat_timing: PASS shift slow setup 0.988 ns, hold 0.133 ns
    flat_timing: FAIL shift fast setup 5.285 ns, hold -0.002 ns

The tightest setup is from the top to ``u_link0``, whose edge comes 8 ns after the
top's. The path runs from ``tx_enable[0]`` through five buffers in the top and a
hold buffer in the partition to ``u_link0/tx_enable``, and arrives at 9.393 ns
against 10.381 ns required at the slow corner. The tightest hold between two groups
is 8.357 ns (fast, ``u_link0`` to the top), so no path between groups comes near a
hold miss.

The fast-corner hold of -0.002 ns lies inside every partition, from
``g_skew[3].sram_word[1]`` to ``ul_rd_data[1]``, with both flops on the partition's
own clock. The flat check found the same path at -0.002 ns in run 16. The
partition's own sign-off reads no hold slack below 0.041 ns (fast corner, every
mode).

Sign-off of the top in shift
----------------------------

=========  ==========  ==========
corner     setup       hold
=========  ==========  ==========
slow       1.560 ns    0.182 ns
typical    4.094 ns    0.111 ns
fast       5.512 ns    0.005 ns
=========  ==========  ==========

The worst setup path runs from ``dl_hfn[3]`` into ``u_link0`` at the slow corner
and from ``tx_enable[0]`` to ``u_link0/cfg_tx_enable`` at the typical and fast
corners. The worst hold is at the scan input of ``combined_frame[2]`` at the slow
and typical corners, and from ``scan_in[13]`` to ``u_link2/scan_in[1]`` at the fast
corner.

::

    setup/shift/slow_1p08V_125C  1.5599 ns (at least 0), dl_hfn[3]$_SDFFE_PN0P_/Q to u_link0/dl_hfn[3]
    hold/shift/fast_1p32V_m40C   0.005342 ns (at least 0), scan_in[13] to u_link2/scan_in[1]
    port_skew/shift/slow_1p08V_125C/scan_clk_top  1.402 ns (at most 1.2), s_axil_rdata[9]$_SDFFCE_PN0P_/CLK at 2.215, mean 3.617; 88 of 250 port registers over

Every shift slack passes. Sign-off times the partitions as Liberty views, so its
worst setup into ``u_link0`` (1.560 ns) is not the flat check's (0.988 ns, on
``tx_enable``). The mean
clock arrival of ``scan_clk_top`` at the top's port registers is 3.617 ns (slow),
2.313 ns (typical) and 1.572 ns (fast). The port skew item fails at the slow corner
only. The earliest port register, ``s_axil_rdata[9]``, is clocked 1.402 ns ahead
of that mean against a limit of 1.2 ns, and 88 of the 250 port registers are over
the limit. The typical and fast corners pass (0.863 ns and 0.570 ns).

Stagger offsets
---------------

The stagger check reads both routed levels flat and takes each group's insertion
delay from its port to its flops. The gap runs from the latest flop of one group to
the earliest flop of the next, with the 8 ns port offsets of the shift constraints,
and must be at least 6 ns.

=================  ===========  ===========  ===========  ===========
group              slow         slow         fast         fast
                   earliest     latest       earliest     latest
=================  ===========  ===========  ===========  ===========
top                2.082 ns     4.172 ns     0.936 ns     1.830 ns
u_link0            2.523 ns     3.564 ns     1.064 ns     1.585 ns
u_link1            2.121 ns     3.120 ns     0.911 ns     1.416 ns
u_link2            2.617 ns     3.671 ns     1.118 ns     1.646 ns
u_link3            2.157 ns     3.159 ns     0.909 ns     1.413 ns
=================  ===========  ===========  ===========  ===========

=====================  ===========  ===========
groups                 slow gap     fast gap
=====================  ===========  ===========
top to u_link0         6.351 ns     7.234 ns
u_link0 to u_link1     6.556 ns     7.327 ns
u_link1 to u_link2     7.498 ns     7.703 ns
u_link2 to u_link3     6.485 ns     7.263 ns
u_link3 to top         6.923 ns     7.523 ns
=====================  ===========  ===========

::

    stagger: slow scan_clk_top    4361 flops, insertion 2.082 to 4.172 ns, mean 3.837, spread 1.491
    stagger: slow scan_clk_link0  1062 flops, insertion 2.523 to 3.564 ns, mean 3.221, spread 0.376
    stagger: PASS slow gap scan_clk_top to scan_clk_link0 6.351 ns (at least 6.0)
    stagger: PASS fast gap scan_clk_top to scan_clk_link0 7.234 ns (at least 6.0)

Both corners pass. The smallest gap, 6.351 ns at the slow corner, leaves 0.351 ns
for the chip's controller and its wiring to the ports.

Shift power and IR drop
-----------------------

The shift IR check shifts a random pattern into all 20 chains of the final netlists
and records 40 cycles once every chain is full (after 1,098 cycles). It takes the
power at the typical corner and loads each level's grid with it. The partition's
grid takes the highest of the four instances (``u_link1``), and the top's takes its
own power and that of the four partitions. The limits are the levels' shares of the
2% at 1.25 times the power.

=========  =========  ========================  ========================  =======
level      power      ``VDD`` at 1.25 times     ``VSS`` at 1.25 times     limit
=========  =========  ========================  ========================  =======
fhg_link   4.137 mW   0.091%                    0.058%                    0.5%
fhg_top    30.088 mW  0.181%                    0.286%                    1.5%
=========  =========  ========================  ========================  =======

::

    shift_ir: fhg_link u_link1 shift power 4.137 mW
    shift_ir: PASS fhg_link VDD drop 0.87 mV, 0.073% at the shift power, 0.091% at 1.25 times (limit 0.50%)
    shift_ir: PASS fhg_link VSS drop 0.56 mV, 0.047% at the shift power, 0.058% at 1.25 times (limit 0.50%)
    shift_ir: fhg_top shift power 13.825 mW own, 16.263 mW in the partitions, 30.088 mW in all
    shift_ir: PASS fhg_top VDD drop 1.74 mV, 0.145% at the shift power, 0.181% at 1.25 times (limit 1.50%)
    shift_ir: PASS fhg_top VSS drop 2.75 mV, 0.229% at the shift power, 0.286% at 1.25 times (limit 1.50%)

The four partitions draw 4.007, 4.137, 4.038 and 4.080 mW in shift.

Open
----

- Flat hold of -0.002 ns at the fast corner inside each partition, as above.
- Sign-off's port skew in shift at the slow corner, 1.402 ns against 1.2 ns.
- The offsets and skew of the five shift clocks at the ports are the chip's, and
  the gaps above assume ideal 8 ns steps.
- The shift IR drop is static, with the grid fed at the level's supply pins.
