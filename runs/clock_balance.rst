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

Boundary pairs at release 1.0
-----------------------------

The three attempts above balanced groups of registers by their mean. The own
port-skew check still found single pairs 0.49 to 0.76 ns apart at slow, so the
release build's pairs were listed one by one (``make boundary-pairs``, which
runs ``flow/common/boundary_pairs.tcl`` on sign-off's netlists and extraction,
the same flat design as the check). The worst pair of each copy:

======== ======= ======= ===================================================================================
Copy     slow    fast    Pair (launch to capture)
======== ======= ======= ===================================================================================
u_strip0 +0.755  +0.331  u_strip0/hit_valid to u_cand_merge.g_buffer[0].u_buffer.write_ptr[2]
u_strip1 -0.665  -0.270  hit_credit[1] to u_strip1/u_hits.credit_q
u_strip2 -0.610  -0.265  hit_credit[2] to u_strip2/u_hits.credit_q
u_strip3 -0.487  -0.213  g_steer[3].u_write_steer.wr_valid to u_strip3/u_mem.u_mem0.wen
======== ======= ======= ===================================================================================

Each boundary register was then traced up its clock tree to its clock gate,
or to the clock input where it has none. Sorted by that cause, the arrivals at
slow relative to each side's mean for u_strip0 (the other copies alike):

======================================================== ==== ================ ==============
Group                                                    regs spread (ns)      where
======================================================== ==== ================ ==============
partition, ungated (register tree, depth 23 to 24)         15 -0.376 to +0.007 x 27 to 1025
partition, u_mem.u_cg_b                                    10 -0.052           west port band
partition, u_hits.u_cg_out                                 24 -0.017 to -0.010 east port band
partition, u_wr.u_cg                                       78 +0.006 to +0.019 west port band
partition, u_cfg.u_cg_pin                                  43 +0.081 to +0.093 east
top, u_cfg_regs.u_copy_gate                                43 -0.066 to -0.056 spine
top, g_steer[0] write gate                                 77 +0.005 to +0.016 above u_strip0
top, merger entry gates (4)                               100 -0.029 to +0.037 east spine
top, ungated (register tree, depth 40)                     21 -0.059 to +0.610 x 110 to 3407
======================================================== ==== ================ ==============

Every gated group is tight, within 0.015 ns, because each gate's tree is
small. The worst pairs all have an ungated register on one side or both: in
the partition the 15 ungated port registers (``u_hits.credit_q``,
``u_cfg.valid_q``, ``u_mem.u_mem0.wen``, the collars' ``fail`` registers,
``hit_valid``, ``seq_busy``) hang on the register tree of all 75 ungated
registers, which spans the partition and came out 0.25 ns early on
the mean; at the top the ungated boundary registers (``hit_credit``,
``wr_valid``, ``seq_start``, ``cfg_valid``, the merger's ``write_ptr``, the
BIST broadcast) hang on the leaves of a register tree along the whole spine,
whose repeaters (``max_length5649``, ``wire5648``) and long leaf wires put
them from 0.06 ns early to 0.61 ns late. ``write_ptr[2]`` of u_strip0 is the
latest. ``u_mem.u_mem0.wen`` sits beside its
macro at the west edge, 1000 um from the port band's east end, but its arrival
(-0.25 ns) is that of the register tree, not of its place. The four
partitions' pins, balanced at the CTS stage to 0.076 ns, ended 0.145 ns apart
on the routed top (pins at 2.484 to 2.629 ns at slow), and the shared
broadcast registers serve all four.

Fourth attempt: a tree of their own for the ungated boundary registers
----------------------------------------------------------------------

The fourth attempt attacks the spread itself. It is a trial, not part of the
flow: the patch ``runs/clock_balance_attempt4.patch`` (branch skew, commits
d5d3454 and d1e1033) changes the CTS stages of both levels
(``flow/strip_engine/cts.tcl``, ``flow/tsf_top/cts.tcl``) and the partition's
views (``flow/strip_engine/abstract.tcl``), with the procedures of a new
``flow/common/register_subtree.tcl``:

- Before the tree builder runs, each level's ungated boundary registers move
  to a net of their own behind a root buffer whose input stays open, so that
  the builder leaves them alone: in the partition the 17 ungated port
  registers (clk_core_ports), at the top the 37 ungated registers on paths
  into or out of the partitions (clk_core_boundary). Port registers are the
  flip-flops on paths through the data pins; the scan pins, whose chains
  begin and end anywhere in the core, and the clock gates' enables no longer
  count, in the CTS stage and in the partition's views alike.
- Once the main tree stands, the root hangs on the level's clock input net,
  and each cluster of at most 8 registers within 100 um gets a leaf buffer at
  its centre; the top's 14 leaves get two branch buffers between them and the
  root.
- The root is delayed by a chain of sg13g2_buf_8 until its latest leaf
  reaches the target, and each earlier leaf by buffers at its input. Where
  the last buffer overshoots, it takes the size (sg13g2_buf_1 to _16) that
  lands nearest. Each chain is placed in rows of 8 and legalized before it is
  measured again, since a chain of 46 buffers stacked on one spot came out
  0.18 ns later once legalization had spread it.
- The partition's target is the latest of its gated port groups; the other
  port gates are delayed at their clock pins to it. The top's target is the
  latest group at the start of its balance; the four partitions' clock pins
  and every gated group that holds a boundary register are delayed to within
  35 ps of it, and the boundary tree to the partitions' mean pin arrival plus
  insertion.
- The gated port registers keep their gates on the main tree. The subtree
  and the gates meet at one arrival because both are delayed to the same
  target, measured at their registers.

The top's boundary registers are not placed as a cluster above each copy's
pins: most of the ungated ones serve all four copies at once (the
configuration, BIST and sequencer broadcasts), and the merger's write
pointers belong to their buffers at the east end. The subtree makes their
arrival independent of their place.

At the CTS stage, on the placement's wire estimate (the stages' own logs and
``reports/cts_balance.txt``; release 1.0's build and trial T, below, on its
own partition views):

==================================================== ================= =================
CTS stage, slow                                      release 1.0       trial T
==================================================== ================= =================
partition port registers about their mean            not logged        -0.029 to +0.036 ns
partition port tree and trim buffers                 none              33
top boundary registers, offset from pin + insertion  0.309 to 0.581 ns 0.090 to 0.144 ns
top boundary registers, range                        5.864 to 6.487 ns 6.573 to 6.768 ns
top balance buffers (coarse and fine)                148               118 and 78
top setup WNS after the stage's repair, slow         +0.061 ns         +0.109 ns
top hold WNS after the stage's repair, fast          +0.025 ns         +0.005 ns
==================================================== ================= =================

The offset is the distance from a partition's pin plus insertion to its
earliest or latest boundary register on the top, so it holds the top's
spread as well. At the fast corner the stage's report puts the partitions'
pins 0.23 to 0.26 ns after the top's boundary registers' mean (release 1.0:
0.15 to 0.18 ns). That report adds the partition view's insertion, a late
arrival, to the top's early arrivals, and the two derates differ by 10%,
about 0.17 ns on the view's 1.74 ns (reasoned from the SDC's derates, not
measured). The fast corner is judged on the routed design below.

The routed trial
~~~~~~~~~~~~~~~~

Trial T is ``make -j2 signoff`` from a clean checkout of d5d3454 with an
empty build folder (/var/cache/tsf-T). Its partition databases up to
placement are the release build's, byte for byte. Sign-off's netlist reader
refused its netlists, because the new trees' leaf buffers and their nets
shared names (``clk_core_ports_leaf0``), so its rtl, equivalence, power and
gate-level checks did not run, and the extraction left those nets without
parasitics: 3 leaf nets in the partition, and at the top the boundary tree's
branch and leaf nets. Trial T's run was stopped during the top's sign-off,
after the top's final database; the top has no sign-off verdict, and the
flow's own final report, which reads its extraction back through a SPEF
file, lost the same nets and is not quoted. Trial U
repeated the run from d1e1033, which only gives those nets names of their
own (/var/cache/tsf-U), but the command that stopped trial T's run stopped
U's too, after its partition's first ECO round, so U has no figures.

The own port-skew check, unchanged, on trial T's routed databases: a copy of
each level's final database with the colliding nets renamed (6 in the
partition, 18 at the top, by appending ``_clk``; wiring untouched), written
as a netlist and extracted at slow and fast by the hand-off's
``flow/common/write_spef.tcl``, the platform's rules that sign-off also uses:

======== ============================ ============================ ==============================================================================
Copy     release 1.0, slow / fast     trial T, slow / fast         trial T's worst pair (slow, then fast where it misses)
======== ============================ ============================ ==============================================================================
u_strip0 +0.755 / +0.331              +0.414 / -0.319              u_strip0/hit_last to u_cand_merge.g_buffer[0].u_buffer.entry[0][24];
                                                                   at fast g_steer[0].u_write_steer.wr_valid to u_strip0/u_mem.u_mem0.wen
u_strip1 -0.665 / -0.270              +0.514 / -0.260              u_strip1/hit_last to u_cand_merge.g_buffer[1].u_buffer.entry[0][24]
u_strip2 -0.610 / -0.265              +0.434 / -0.258              u_strip2/hit_last to u_cand_merge.g_buffer[2].u_buffer.entry[3][24]
u_strip3 -0.487 / -0.213              +0.524 / -0.263              u_strip3/hit_last to u_cand_merge.g_buffer[3].u_buffer.entry[1][24]
======== ============================ ============================ ==============================================================================

The check fails on 4 of 6 groups at slow and 1 at fast (release 1.0: 4 and
1). The image link's registers lie within 0.079 ns of their mean and the
candidate link's within 0.239 ns at slow (release 1.0: 0.101 and 0.093 ns).
Sorted by cause as above (``flow/common/boundary_pairs.tcl`` on the same
files), u_strip1 at slow and u_strip0 at fast:

======================================================== ==== ================ ================
Group                                                    regs slow, u_strip1   fast, u_strip0
======================================================== ==== ================ ================
partition, port tree (clk_core_ports)                    14   -0.486 to -0.431 -0.324 to -0.276
partition, u_hits.u_cg_out                               24   +0.007 to +0.011 +0.014 to +0.017
partition, u_cfg.u_cg_pin                                43   +0.007 to +0.017 +0.013 to +0.020
partition, u_wr.u_cg                                     78   +0.055 to +0.064 +0.032 to +0.037
partition, u_mem.u_cg_b                                  10   +0.080 to +0.081 +0.047 to +0.049
top, boundary tree (clk_core_boundary)                   21   -0.129 to -0.077 +0.008 to +0.122
top, u_cfg_regs.u_copy_gate                              43   -0.042 to -0.033 -0.011 to -0.005
top, write gate of the copy                              77   -0.006 to +0.010 -0.006 to +0.013
top, merger entry gates of the copy's buffer             100  -0.012 to +0.065 -0.011 to +0.002
======================================================== ==== ================ ================

Each side's figures are about its own mean. The top's side and the
partition's side of each copy have means within 0.04 ns at slow and 0.09 ns
at fast.

The gated groups of both levels lie within 0.09 ns of their side's mean, as
on release 1.0, and the top's new tree within 0.13 ns. The partition's port
tree is tight in itself (0.06 ns) but arrives 0.44 ns early at slow and
0.28 ns early at fast, earlier than release 1.0's ungated port registers
(-0.25 ns on their mean), and every worst pair has a register of the port
tree on its partition side. The trial's gain at slow is the top's side. At the CTS stage the port tree stood at the gated port groups'
arrival on the placement's estimate. On the extracted routed partition the
gated groups are about 0.57 ns later than that estimate and the port tree
only about 0.06 ns later (the port registers' mean at slow is 3.745 ns in
the partition's views against 3.235 ns in the CTS stage's log, and the flat
check puts the port tree 0.44 ns below the gated groups). The tree
builder's trees in the partition have long wires on several layers, which
the stage's estimate with one clock layer's resistance (``set_wire_rc
-clock -layer Metal4``) reads short; the port tree's delay is in a compact
chain of buffers, whose short wires the estimate reads right. Trimming to a
target on the estimate therefore leaves the port tree early by the
estimate's error on the main tree. At the top the same error is smaller,
because the top's chains and the partitions' clock pins share more of the
top's own tree. The release flow's register trees were also delayed on the
estimate, and their early arrival on release 1.0 (-0.25 ns in the
partition) fits the same cause; that was reasoned from these figures, not
measured on its own.

The trial's partition passed sign-off's slack and clocks checks, on an
extraction that left its 3 colliding leaf nets without parasitics: setup
+0.137 ns (release 1.0: +0.151 ns), hold +0.027 ns (+0.033 ns), port
register skew 0.320 ns (0.244 ns; the partition's limit with macros is
0.5 ns) and clock-pin slew 121.3 ps (136.96 ps). Setup is 0.014 ns lower and
hold 0.006 ns lower. The first ECO round started from setup -0.71 ns and
hold -0.23 ns (release 1.0: -0.20 and -0.01 ns), and the rounds repaired it
to these figures. The worse start was not traced path by path; the likely
cause is the clock arrivals that the trial changed, the port gates delayed
by 0.1 to 0.2 ns and the ungated port registers moved to a tree of their
own.

What remains, and what was not tried: the trim would have to be measured
on the extracted routed database, for example as a clock round in the first
timing ECO with buffers at each new tree's root and leaves, or the CTS
stage's clock wire model calibrated against extraction. No fifth variant was
tried. The flow stays at release 1.0's, and the miss stays in
signoff/pending.

Fifth attempt: the trim on the extracted routed database
--------------------------------------------------------

The four attempts above balanced on the CTS stage's placement estimate. The
fifth measures and trims on the routed, extracted database, as a post-route
clock ECO does. It keeps the fourth attempt's trees (the port tree
clk_core_ports in the partition, the boundary tree clk_core_boundary at the
top) and adds a trim stage to each level between the detailed route and the
first timing ECO round. Its flow is the patch
``runs/clock_balance_attempt5.patch``, now the ``git diff`` of the release
1.0 flow and e736f69. Build V ran the attempt's branch trim at 60f2093, which
the repository does not keep, and e736f69 adds the release runs' fixes to it
(Release runs of the fifth attempt's flow, below). The patch holds the
fourth attempt's changes, ``flow/common/clock_trim.tcl``,
``flow/strip_engine/trim.tcl``, ``flow/tsf_top/trim.tcl``, and a third ECO
round at the top (below). The patch went onto main at 845116a, and that
commit's release run passed (Release 1.1, below).

The trim stage:

- The stage extracts the routed level at slow and fast as the timing ECO
  does and reads both corners at once. It measures nominal arrivals: the
  constraints' derates come off while it measures, as the own port-skew
  check's midway between early and late cancels them, and the latest
  arrival is then the slow corner's and the earliest the fast corner's.
- First it upsizes the clock buffers whose registers see more than 0.17 ns
  of slew at slow, which the first ECO round did before (14 in the
  partition, none at the top), so that the trim sees the final clock cells.
- In the partition it measures the 17 registers of the port tree against
  the 173 gated port registers. At the top it measures each copy's port
  registers, at the clock pin's extracted arrival plus the views'
  port-register mean (without the views' late derate), against the top's
  gated boundary registers of that copy, then the boundary tree's 37
  registers against the four copies' mean.
- The trim is made at the tree root's input or the partition's clock pin,
  one step at a time on the session's parasitics: where the larger of the
  two corners' offsets says the group is early, a sg13g2_buf_8 goes in
  beside the input; where it says late, the buffer that drives the input
  comes out if the CTS stage or an earlier trim put it there. A step stands
  only if it lowers the larger offset. The buffer that then drives the
  input and the root itself take the size, sg13g2_buf_1 to _16, that leaves
  the larger offset smallest.
- Then the level is legalized and routed again as the timing ECO routes it,
  written, extracted and measured. The stage stops when both corners are
  within 0.05 ns, when no step lowers the larger offset, or after three
  trims.
- The timing ECO rounds follow on the trimmed clocks, and the partition's
  views are written from their result, so that the top's CTS stage and its
  trim read the trimmed arrivals.

A buffer chain does not scale between the corners as the main trees do. On
the routed partition, the five buffers of the first trim added 0.504 ns at
slow and 0.219 ns at fast on the session's parasitics, a ratio of 2.3,
where the offset that they had to close was 0.446 and 0.296 ns, a ratio of
1.5: the main trees' delay is more in their wires, whose extracted delay
changes with the corner's capacitance factor alone. No count of buffers
meets both corners. The rule above therefore trims until the two corners'
offsets have opposite signs and about equal size, and states both.

Build V
~~~~~~~

Build V is the working build of the fifth attempt (/var/cache/tsf-V). Its
partition starts from trial U's routed database (the fourth attempt's flow
at d1e1033 with the leaf nets named apart, the same file as a clean
checkout's route gives, md5sum of both), and every later stage of both
levels ran with this attempt's flow; the top's third ECO round (below) and
its finish and GDS were run by hand with the stage scripts, since the
changed mode check would have rebuilt the top from synthesis. A clean
checkout of the flow's first commit (/var/cache/tsf-R11) gave the same
partition, byte for byte, to its final database and views, and its partition
sign-off is quoted below; that run was stopped at the top, which lacked the
third ECO round.

No instance and net share a name in build V's netlists (the fourth
attempt's trial T broke sign-off's netlist reader that way): sign-off's rtl,
equivalence, power and gate-level checks read both levels' netlists and
pass, its parasitics check passes at both levels, and the own checks' flat
loads find no loaded net without parasitics. The CTS stage's clock wire
model was not calibrated against the extraction; the trim alone closes the
offset.

The partition's trim stage (``build/strip_engine/reports/trim.rpt``), at
the port tree's root, against the 173 gated port registers:

===== ============ ============ ============ ============ ============ ============ ========
Round gated, slow  tree, slow   offset, slow gated, fast  tree, fast   offset, fast buffers
===== ============ ============ ============ ============ ============ ============ ========
1     3.658        3.212        +0.446       1.695        1.399        +0.296       +5
2     3.658        3.743        -0.085       1.695        1.622        +0.073       0
===== ============ ============ ============ ============ ============ ============ ========

In round 1 the five buffers, the last an sg13g2_buf_2, were to leave
-0.058 ns at slow and +0.077 ns at fast on the session's parasitics; the
routed result was -0.085 and +0.073 ns, the chain's new wires adding
0.027 ns at slow. In round 2 the larger offset, late at slow, called for a
buffer to come out; without the chain's last buffer the larger offset was
no smaller on the session's parasitics, nor with another size of that
buffer or of the root, so the stage stopped there: the port tree is
0.085 ns late at slow and 0.073 ns early at fast, against 0.446 and
0.296 ns early before.

The top's trim stage (``build/tsf_top/reports/trim.rpt``), built on those
views. Each copy's port registers are measured against the top's gated
boundary registers of the copy, and the boundary tree against the four
copies' mean; a positive offset means that the group is early. The boundary
tree's row of round 1 is measured after that round's trims of the pins, on
the session's parasitics (before them it read +0.073 and +0.067 ns):

===== ================== ======== ======== ========
Round Group              slow     fast     buffers
===== ================== ======== ======== ========
1     u_strip0/clk_core  +0.043   -0.058   0
1     u_strip1/clk_core  +0.026   -0.068   0
1     u_strip2/clk_core  +0.121   -0.033   +1
1     u_strip3/clk_core  +0.112   -0.025   +1
1     clk_core_boundary  +0.119   +0.087   +1
2     u_strip0/clk_core  +0.031   -0.063   0
2     u_strip1/clk_core  +0.033   -0.066   0
2     u_strip2/clk_core  +0.021   -0.079   0
2     u_strip3/clk_core  +0.012   -0.068   0
2     clk_core_boundary  -0.044   +0.019   0
===== ================== ======== ======== ========

The partitions' pins stay 0.06 to 0.08 ns late at fast against 0.01 to
0.03 ns early at slow, the same pull between the corners, and the stage
stopped after one trim.

Top third ECO round
~~~~~~~~~~~~~~~~~~~

Build V's top first finished with setup -0.059 ns at slow, at the clock
gate of ``g_steer[3].u_write_steer.u_write_gate``: the path from
``e1_valid`` passes a hold cell that the global route stage's hold repair put
on ``e1_valid``'s output (``hold6990``, 0.64 ns), and the second round's
repair read
+0.190 ns where its route left -0.059 ns, as the partition's second round
did on build D. The top now has a third round that only resizes cells, as
the partition's (``flow/tsf_top/eco3.tcl``): one cell upsized gave
+0.107 ns on the extracted wires, and the hold repair added seven buffers
in function mode and none in shift mode. The top's final report then reads setup +0.158 ns and hold
+0.080 ns (release 1.0's top: +0.181 and +0.074 ns at sign-off).

Boundary pairs before and after the trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-pairs`` on each build's final databases, written as
netlists with every cell and extracted at slow and fast by
``flow/common/write_spef.tcl``: before the trim, trial T (the same trees
without the trim stages, on its renamed copy); after it, build V. The full
tables, with every clock group, are ``runs/boundary_pairs_trial_T.txt`` and
``runs/boundary_pairs_build_V.txt``.

======== ================ ================ ========================================================================
Copy     trial T          build V          build V's worst pair at slow (launch to capture)
         slow / fast      slow / fast
======== ================ ================ ========================================================================
u_strip0 +0.414 / -0.319  -0.163 / -0.124  cfg_data[3] to u_strip0/u_cfg.data_q[3]
u_strip1 +0.514 / -0.260  -0.145 / -0.105  cfg_data[3] to u_strip1/u_cfg.data_q[3]
u_strip2 +0.434 / -0.258  -0.188 / -0.114  u_strip2/hit_last to u_cand_merge.g_buffer[2].u_buffer.entry[2][24]
u_strip3 +0.524 / -0.263  +0.168 / +0.110  bist_check to u_strip3/u_mem.b_read
======== ================ ================ ========================================================================

The own port-skew check passes at both corners on build V: every boundary
pair within 0.188 ns at slow and 0.124 ns at fast against 0.3 ns, the image
link's registers within 0.106 ns of their mean and the candidate link's
within 0.120 ns. By clock group, about each side's mean over the four
copies:

======================================================== ==== ================ ================ ================ ================
Group                                                    regs trial T, slow    trial T, fast    build V, slow    build V, fast
======================================================== ==== ================ ================ ================ ================
partition, port tree (clk_core_ports)                    15   -0.486 to -0.428 -0.326 to -0.276 +0.052 to +0.101 -0.090 to -0.051
partition, u_cfg.u_cg_pin                                43   +0.007 to +0.019 +0.011 to +0.020 -0.033 to -0.019 -0.006 to +0.003
partition, u_wr.u_cg                                     79   +0.055 to +0.067 +0.030 to +0.037 -0.001 to +0.009 +0.008 to +0.013
top, boundary tree (clk_core_boundary)                   36   -0.139 to +0.019 -0.011 to +0.122 -0.065 to +0.087 -0.016 to +0.131
top, u_cfg_regs.u_copy_gate                              43   -0.042 to -0.001 -0.030 to -0.005 +0.077 to +0.103 +0.016 to +0.035
======================================================== ==== ================ ================ ================ ================

What remains is the pull between the corners: the port tree and the top's
boundary tree each sit late at one corner and early at the other by up to
0.13 ns, and the worst pairs put one of them against the opposite side's
gated groups.

The ECO rounds' start
~~~~~~~~~~~~~~~~~~~~~

The fourth attempt's partition started its first ECO round at setup
-0.71 ns and hold -0.22 ns (trial U; release 1.0: -0.20 and -0.01 ns). Both
were read again on the routed databases, extracted as the round extracts
them, with the worst paths in full (/var/cache/tsf-trace):

- Hold: the worst paths are scan shift paths from the port tree's registers
  into gated registers, ``hit_last`` to ``u_cfg.data_q[38]``'s SCD at
  -0.22 ns among them. At fast the port tree clocked ``hit_last`` at
  1.33 ns against 1.76 ns at the gated register. The cause is the port
  tree's early arrival. Build V, trimmed, starts at hold -0.01 ns
  (TNS -0.02 ns), as release 1.0 did.
- Setup: the worst endpoint is release 1.0's, ``g_lane[0].u_accum.sum[229]``
  from ``accum_first``, 0.51 ns worse. Its data path is 0.37 ns longer: the
  same cells in the same places, but the net that ``place12641`` drives to
  its channel buffer 860 um away carries 0.49 pF against 0.22 pF, and the
  trial upsized that buffer to sg13g2_buf_2. The other 0.14 ns is clock:
  the launch clock is 0.41 ns later and the capture clock 0.27 ns later.
  Most of both is one common change: the port tree's root chain hangs on
  the clock port buffer's net, which grew from 0.32 to 0.45 pF, and the
  wire from it to the tree's first buffer (``channel_buf_518``) became
  0.30 ns slower at slow. That part is common to launch and capture. The
  net's longer route was not traced further. Build V, trimmed, starts at
  setup -0.81 ns at the same endpoint, whose data path its route made
  0.09 ns longer again. The trim does not touch that path, and the rounds
  repair it.

Sign-off of build V
~~~~~~~~~~~~~~~~~~~

``signoff run`` at each level on build V's final databases
(/var/cache/tsf-V/signoff, logs in /var/cache/tsf-V/signoff_logs):

- ``strip_engine``: SIGNOFF PASS, 30 passed; not applicable: frozen,
  rebuilt, levels, faults. The clean checkout's partition (/var/cache/tsf-R11,
  the same final database and views) gave the same figures, with the lock
  check not applicable there, since that checkout had no locked limits beside
  it.
- ``tsf_top``: SIGNOFF FAIL on one check, the record: the top's standard-cell
  area is 252,777 um2 against the 247,323 um2 recorded from release 1.0, and
  the record allows 4,950 um2 (2%). Every other check passes (30 passed;
  not applicable: frozen, rebuilt, faults). The area is that of the trees'
  and the trim's buffers and of more hold repair (13,874 placed cells
  against 13,666). A release run's ``--record`` rewrites the record with the
  new figures; build V's run was not a release run, and runs/signoff.csv
  keeps release 1.0's.

============================ ============== ============== ==========================================
Figure                       release 1.0    build V        Run
============================ ============== ============== ==========================================
partition setup (slow)       +0.151 ns      +0.092 ns      sign-off slack check
partition hold (fast)        +0.033 ns      +0.035 ns      sign-off slack check
partition port skew          0.244 ns       0.299 ns       sign-off clocks check, at most 0.5 ns
partition clock-pin slew     136.96 ps      111.16 ps      sign-off clocks check
partition power, IR drop     73.80 mW,      74.14 mW,      sign-off power and ir
                             2.92 mV        2.90 mV
top setup (slow)             +0.181 ns      +0.158 ns      sign-off slack check
top hold (fast)              +0.074 ns      +0.080 ns      sign-off slack check
top port skew                0.224 ns       0.124 ns       sign-off clocks check
top clock-pin slew           106.97 ps      104.61 ps      sign-off clocks check
top power, IR drop           307.9 mW,      310.6 mW,      sign-off power and ir
                             3.06 mV        2.88 mV
flat setup / hold            +0.151 /       +0.092 /       own flat-timing check, both modes
                             +0.033 ns      +0.035 ns
============================ ============== ============== ==========================================

``make own-checks`` on build V's sign-off netlists, extractions and IR
results passes every check (/var/cache/tsf-V/signoff_logs/own_checks.log):
the boundary pairs within 0.188 ns at slow and 0.124 ns at fast as above,
flat timing as in the table, scan shift through 72 chains of at most 337
flops, 0 of 773 reset samples unknown, utilization 52.64%, the widest
channel 39.36 um, static IR drop 6.16 mV on VDD and 7.23 mV on VSS with
both levels together at 1.25x, and the top's aspect 2.044:1.

Setup is lower than release 1.0's at both levels:

- Partition, by 0.059 ns. The worst path is another one:
  ``g_lane[1].u_shift.g_mac[1].sh[0]`` to ``g_lane[1].slot_bits[194]``,
  which had +0.58 ns on release 1.0 (each build's sign-off netlist and
  extraction read by sta, /var/cache/tsf-trace/path_release.rpt and
  path_R11.rpt). Its data path is 0.45 ns longer, most of it at ``_38059_``, an
  sg13g2_nor2_1 whose long net to its channel buffer is 0.28 ns slower, and
  its launch clock is 0.08 ns later against its capture. Both of its clocks
  are gated groups of the main tree; neither is a trimmed tree. The
  difference comes from the placement and routes that the fourth attempt's
  CTS stage and the trim changed, and was not traced further.
- Top, by 0.023 ns. The worst path starts at
  ``u_cand_merge.g_buffer[0].u_buffer.read_ptr[0]`` and ends at the FIFO's
  write data, as release 1.0's fourth path did (+0.225 ns there, to
  ``fifo_data[29]``). On build V (to ``fifo_data[43]``) its data path is
  0.34 ns longer and its capture clock 0.27 ns later against its launch.

Hold is higher at both levels.

Weaknesses of the trim as it stands:

- A buffer chain cannot meet both corners, so up to 0.13 ns of pull between
  slow and fast stays in the trees (above).
- The round's figures between the steps are read on the session's
  parasitics, where the nets that a step adds or changes have none. A step
  that is tried and undone can move the figures of later steps in the same
  round: on a test of the top's stage on trial T's databases, a buffer
  tried and taken out at one partition's pin moved the boundary tree's
  offset by 0.012 ns. Each round's result is measured again on a new
  extraction, which is what the stage judges.
- The top's report gives the boundary tree's round-1 offsets after that
  round's trims of the pins.
- The CTS stage's clock wire model was not calibrated against the
  extraction.

What was left for the target: the release run, a ``make -j2 signoff`` of the
patched flow from a clean checkout, whose ``--record`` run also records the
top's new area.

Release runs of the fifth attempt's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch went into the flow at 0132f8c, and the top's new cell area into
runs/signoff.csv at ee3f268 (``signoff run --only placement --record`` on
build V's layout). Each run below is a ``make -j2 signoff`` in a clean clone
under /work, next to the locked limits.

========== =========================== ===============================================================
Commit     Run (build folder)          Result
========== =========================== ===============================================================
ee3f268    R12, empty, stopped         the partition's clock tree stage wrote another database than
                                       builds R11 and V of the same inputs
6e7cce7    R12, empty                  partition SIGNOFF FAIL on the electrical check alone; the top's
                                       build was stopped
e3fa5f1    R12b, R12's from the        partition SIGNOFF FAIL: antenna, slack, electrical and record
           partition's third round
6fcca31    R12c, the same              partition SIGNOFF FAIL: slack and record
beedd5f    R12e, the same              the same third-round database as R12c, byte for byte
e736f69    R12f, a copy of the same    partition SIGNOFF PASS, 30 passed; the top was not built
========== =========================== ===============================================================

Order of the pin lists. In ee3f268's run the partition's CTS stage delayed
its port groups in another order than builds R11 and V had (the same
``CLOCK port registers behind`` lines, u_peak's group before u_hits'), so
its buffers got other names and places. The flow sorted lists of timer pins
with ``lsort -unique``, which orders their handles, and a handle names the
pin's address. The lists are now sorted on the pins' names
(``pins_by_name`` in flow/common/settings.tcl) at both CTS stages, both trim
stages and the partition's views. After that change a second clean run
(R13, /var/cache/tsf-R13, stopped after the trim stage) wrote the same
synthesis netlist and the same floorplan, grid, placement, clock tree,
global route, detailed route and trim databases as R12, byte for byte, while
another run shared the machine.

The electrical miss of 6e7cce7. Sign-off's electrical check on R12's
partition (/var/cache/tsf-R12-first/strip_engine_report.json)::

    slew/func/slow_1p08V_125C fail 1 pins over; worst u_mem.u_mem2.u_macro/A_BIST_REN 1.267 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C fail 1 pins over; worst fanout15819/X 303.7 fF (at most 300)

``fanout15819`` is an sg13g2_buf_1, whose Liberty limit is 0.3 pF, that the
second ECO round added with nine loads on its wire-load estimate. The third
round's hold repair gave its net a tenth, and with two antenna diodes it
ended 1.2% over the limit. The macro pin behind it then saw 1.27 ns. The
third round had read the slew miss at its start (eco3_before.rpt) but only
resizes cells for timing. Every other check passed, with setup +0.148 ns
and hold +0.027 ns.

Two mends of that round were run on R12's build from the third ECO round:

- e3fa5f1 ran ``repair_design`` with 5% in hand ahead of the round's timing
  repair (after it, repair_design stopped with RSZ-0074 on a net whose
  global route the hold repair had changed). It split two nets, and the
  route that followed left setup at -0.041 ns, an antenna miss on
  ``net15743`` (ratio 222.9) and four macro pins of u_mem2 over their slew
  limit, with fanout15819 at 308.6 fF.
- 6fcca31 resized instead: each buffer over 80% of its limit (0.3 pF for
  sg13g2_buf_1 to 2.4 pF for sg13g2_buf_8, flow/common/eco_loads.tcl) takes
  the next size that brings it under, and macro pin drivers over 0.45 ns
  become sg13g2_buf_8. It resized 7 buffers and 7 drivers, after the
  round's setup repair. Electrical and antenna checks passed, and setup
  failed at -0.048 ns, on ``accum_first`` to ``g_lane[1].u_accum.sum[224]``.
- beedd5f moves the resizing ahead of the setup repair, so that the repair
  times the new sizes. The round wrote the same database as R12c's: its
  setup repair found no endpoint under its 0.05 ns margin, since
  ``sum[224]`` read +0.121 ns in the round.
- e736f69 keeps 0.3 ns in hand in the round's sizing repair. It resized two
  cells on that path (+0.323 ns in the round), and the partition passed
  sign-off (R12f, /var/cache/tsf-R12d/signoff/strip_engine).

Each ECO round routes every signal net again in detail from its guides
(``eco_clear_wires``), because the router refused a database in which the
untouched nets kept their wires. A round that changes a few cells therefore
gives every long net a new route. The ``accum_first`` net, a broadcast to
both lanes through a chain of sg13g2_buf_1 and sg13g2_buf_2 repeaters, is
the partition's most route-sensitive path: +0.148 ns after 6e7cce7's third
round and -0.041 and -0.048 ns after the two mends, with the same cells on
the path. The 0.3 ns margin of e736f69 is sized for that movement.

R12f's partition against release 1.0's and build V's, sign-off's figures:

======================== ============== ============== ==============
Figure                   release 1.0    build V        R12f
======================== ============== ============== ==============
setup (slow)             +0.151 ns      +0.092 ns      +0.285 ns
hold (fast)              +0.033 ns      +0.035 ns      +0.031 ns
port skew                0.244 ns       0.299 ns       0.295 ns
clock-pin slew           136.96 ps      111.16 ps      109.02 ps
power                    73.80 mW       74.14 mW       74.16 mW
static IR drop           2.92 mV        2.90 mV        2.93 mV
placed cells             44,133         44,273         44,274
cell area                718,379 um2    720,847 um2    720,823 um2
======================== ============== ============== ==============

Hold is 0.002 ns below release 1.0's, at
``g_lane[1].u_fetch.word[114]`` to ``g_lane[0].u_fetch.rd_word[65]``'s scan
input (sign-off's slack check), a path of the main tree that the trim does
not touch; the round repairs hold with 0.03 ns in hand, and its own last
endpoint was ``g_lane[0].slot_bits[212]``'s scan input at +0.030 ns.

The top was not built on R12f's partition, and the top's third round now
also resizes loaded buffers (flow/tsf_top/eco3.tcl), so the top with this
flow has no sign-off figures yet. That round alone ran once, with e736f69's
script, on a copy of build V's top from its second round (V's partition
views, /var/cache/tsf-test): it resized no loaded buffer, upsized 7 macro
pin drivers and routed with 0 violations. The corner timing script on its
database read setup +0.177 ns at slow and hold +0.076 ns at fast (build V's
top after its own third round: +0.158 and +0.080 ns at sign-off). No
finish stage or sign-off ran on it. R12f ran from the third ECO round on a copy of
R12's build, not from a clean checkout, and its own checks and boundary
pairs were not run. The flow on main went back to release 1.0's at 49cd1a1,
with the fifth attempt's flow and these fixes kept as
``runs/clock_balance_attempt5.patch`` (a ``git diff`` of release 1.0's flow
and e736f69).

Release 1.1
~~~~~~~~~~~

845116a applies the patch to main again, with the top's recorded cell area
set to build V's 252,777 um2 (the record allows 2%). Its clean-checkout
``make -j2 signoff`` (run R14, /var/cache/tsf-R14) passed: SIGNOFF PASS at
both levels and OWN CHECKS PASS. The run, its figures and its hand-off are
runs/release_1_1.rst; the partition's databases are R12f's byte for byte,
and the top's are those of build S14, the same commit's top built first on a
copy of R12f's partition (/var/cache/tsf-S14).

The boundary pairs of the release build (``runs/boundary_pairs_release_1_1.txt``)
lie within 0.224 ns at slow and 0.133 ns at fast, against 0.414 to 0.524 ns
and 0.258 to 0.319 ns on trial T before the trim, and 0.49 to 0.76 ns and
0.21 to 0.33 ns on release 1.0. The trim stages of the release run stopped
after one trim at both levels, as on build V: the partition's port tree
ended 0.093 ns late at slow and 0.067 ns early at fast (0.447 and 0.296 ns
early before it), and the top's partition pins and boundary tree within
0.09 ns at both corners.

Against build V, the top's worst boundary pairs moved from V's 0.105 to
0.188 ns to 0.111 to 0.224 ns. At slow every copy's worst pair now launches
from the partition's ``hit_last``, a port-tree register, into the merger's
entry gate registers, the two groups that the trim leaves furthest apart at
slow (the port tree +0.033 to +0.087 ns late, the earliest entry gate
0.121 to 0.128 ns early). The top's setup slack is +0.032 ns, 0.149 ns below
release 1.0's: the third round's full reroute moved the merger's read
pointer path to the FIFO write data from +0.13 to +0.032 ns, and the top's
round keeps only 0.05 ns in hand (runs/release_1_1.rst, Slack below release
1.0's).
