Run 41: clock repeaters on single loads, and the partition balancing's first cell
=================================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of
commit 885e77e: run 40's CPRI budget in shift (commit 9ee9f02), and a ``sg13g2_buf_8``
half way along every clock net whose single load puts it over its driver's largest
load, at both levels.

The repeaters
-------------

In run 37 the splitting left 13 top nets over their load, each with one load at the
end of a long wire, which a clone of the driver cannot halve. The worst was
``net18275`` (406 fF), from ``wire18298`` to ``far_clock_sink_10``: the tree builder's
long-wire repair (``clock_tree_synthesis -repair_clock_nets``) had put that
``sg13g2_buf_16`` on the 1.2 mm wire to ``g_link_reset[0].retimed``, and the far-sink
step then put a ``sg13g2_buf_8`` beside that register. The net is typed as a clock;
earlier records that said otherwise were wrong. On run 37's placement the tree stage
with repeaters left none over its load, and its figures before and after hold repair
were unchanged::

    cts: round 4, 0 clock nets over their load
    cts: 35 clock buffers cloned, 26 placed in the lanes and 22 repeaters on single loads for their load

The partition
-------------

The partition's one such net (``clock_clone_12_net``, 139 fF estimated, under the
RMS stand-in once routed in run 39) took a repeater, and sign-off failed ``clocks``::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.51942 ns (at most 0.5), u_mbist.state[7]$_DFF_P_/CLK at 2.468, mean 1.949; 1 of 373 port registers over

Run 39 read the same register 0.405 ns from the mean. Every other check of the
partition passed (setup +0.125 ns, hold +0.087 ns). The repeaters are kept at the top
only (commit 125ac88).

The top's tree stage
--------------------

With that partition's views, the top's balancing put one delay cell ahead of every
partition's clock mux, and the tree stage's hold repair then inserted 1,211 buffers
(19,775 um2, 4.1%) against 626 in run 37::

    cts: u_link0 registers 0.206 ns ahead of the top's mean
    cts: u_link0 gets 1 delay cells, -0.400 ns from the top's mean
    [INFO RSZ-0046] Found 1167 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1211 hold buffers.

The balancing adds cells while the gap exceeds half the last cell's step, and the
first step was counted as 0, so any gap took a 0.6 ns cell: 0.11 to 0.22 ns here, and
2 ps at ``u_link3`` in run 37, which left that partition 0.597 ns behind the mean.
The first step is now taken as one cell's 0.6 ns (commit c646235). The run was stopped
in the top's global route, and run 42 builds release 2.0 with both changes.
