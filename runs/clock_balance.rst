Clock tree balance at both levels
=================================

The tree builder balances the gated trees of clk_core against each other
coarsely, and at both levels its latency chains took the wrong way round the
macros. Each group of sinks is now delayed to its peers after the build, in
`flow/strip_engine/cts.tcl` and `flow/tsf_top/cts.tcl`, and the partition's
clock port has a buffer at its pin. The figures below are the flow's
timing on sign-off's extraction (runs/flow_correlation.rst) unless a sign-off
run is named.

Partition register tree
-----------------------

The tree builder gives the 75 ungated registers of `strip_engine` a tree of
their own (clk_core_regs) and delays its root to the gated trees' latency by
a chain of buffers from the clock port. On partition build B the chain held
16 buffers, and legalization had put them north and south of the macro stack
by turns, so that the channel repeaters followed each turn:

::

    delaybuf_70_clk_core            540.5   1689.7    port band
    channel_buf_529                 138.7   1277.6    west channel, below u_mem0
    delaybuf_71_clk_core            542.4   1281.4
    channel_buf_530                 963.8   1693.4    east channel, port band
    delaybuf_76_clk_core            553.4   1685.9
    channel_buf_531                 970.1   1277.6    east channel, below u_mem0
    clkbuf_regs_0_clk_core          544.3   1262.5    register tree root

Its registers were clocked 1.75 ns after the rest. That one fault gave build
B its setup miss (u_mem0.wen launches late), its hold misses at the collars'
fail registers (they capture late) and its port skew (u_rst.stage1 at
1.834 ns after the mean of the port registers).

The CTS stage now removes the chain, hangs the root on the net above it, and
adds sg13g2_buf_8 delay buffers beside the root until the register tree's
mean arrival is within 50 ps of the other registers', on the placement's wire
estimate. Twelve buffers were needed on build C:

::

    CLOCK register tree root on clk_core after removing 16 delay buffers
    CLOCK register tree 75 registers at 1.801 ns, other registers 3.018 ns, 0 delay buffers
    CLOCK register tree 75 registers at 2.983 ns, other registers 3.018 ns, 12 delay buffers

The clock port reached the repeaters and the tree's first buffers across the
port band, 531 fF that the input's driving cell took 1.41 ns to charge at
slow. A sg13g2_buf_16 at the pin now takes that load (0.05 ns on the port's
own net, 0.16 ns through the buffer).

==================================== ============= ============= =================
Routed partition, slow               Build B       Build C       Run
==================================== ============= ============= =================
register tree, mean arrival          6.336 ns      3.479 ns      flow extraction
other registers, mean arrival        4.579 ns      3.499 ns      flow extraction
all registers, range                 2.73-7.27 ns  3.19-4.35 ns  flow extraction
port register skew (sign-off)        1.834 ns      pass          sign-off clocks
hold at fast (sign-off)              -0.086 ns     pass          sign-off slack
port registers' mean (abstract)      3.118 ns (A)  3.530 ns      abstract log
==================================== ============= ============= =================

Top trees
---------

On the top built on partition build A, the boundary registers' clock arrived
between 5.24 and 6.75 ns at slow, one gated tree to the next, and each
partition's pin plus its insertion delay came 0.3 to 0.7 ns ahead of the
mean of its boundary registers. The CTS stage now takes each clock gate's
registers, the ungated register tree and each partition's clock pin as one
group. The latest group at the start sets the target, and every other group
gets sg13g2_buf_8 buffers at its clock input until its mean arrival is within
50 ps of it. The target is held to that group, because each buffer also loads
the net above it: with a target that followed the latest group, a first
version added 323 buffers and drifted from 6.42 to 6.90 ns.

The table is the CTS stage's own balance report at slow, on the placement's
wire estimate (build/tsf_top/reports/cts_balance.txt).

================================== ================== ==================== =====================
Top, CTS stage, slow               Build A views,     Build A views,       Build C views,
                                   before             balanced (trial)     balanced
================================== ================== ==================== =====================
balance buffers                    none               146                  160
clk_core registers, range          4.83-6.39 ns       6.27-6.77 ns         6.08-6.70 ns
u_strip1 registers, mean           6.056 ns           6.391 ns             6.235 ns
u_strip1 pin + insertion           5.330 ns           6.458 ns             6.232 ns
worst partition offset             1.006 ns           0.369 ns             0.456 ns
setup WNS after the stage's repair +0.520 ns          -0.071 ns            +0.108 ns
================================== ================== ==================== =====================

The worst partition offset is the distance of the partition's pin plus
insertion from its earliest or latest boundary register, so the spread of
the top's registers still stands in it. On the routed top built on build C,
sign-off's clocks group passed at every corner and mode (clock-pin slew and
the link registers' port skew).

On the builds that passed sign-off
----------------------------------

Partition build E and the top on its views (runs/strip_engine_signoff.rst,
runs/tsf_top_signoff.rst) read port register skew of 0.244 ns in the
partition and 0.224 ns at the top's link registers, and clock-pin slew of
136.96 and 106.97 ps at typical. The port registers' mean arrival, which the
partition's views carry as its insertion delay, is 3.290 ns at slow (abstract
log). Across the boundary the own port-skew check finds the top's side and the
partition's side of each copy 0.015 to 0.077 ns apart in their means at slow,
but single pairs of registers still 0.49 to 0.76 ns apart (runs/own_checks.rst).
