strip_engine: clk_core tree for release 1.2
============================================

Release 1.1's partition tree had 2,605 clock drivers and an insertion of
3.775 ns at slow (runs/clock_power.rst). Most of it came from the tree
builder: a binary H-tree with a buffer every 100 um above and below each
gate, delay buffers that brought every shallow tree to the deepest one, and
dummy loads. We rebuilt the tree in the CTS stage (flow/strip_engine/cts.tcl
with flow/common/clock_tree.tcl) to the structure in doc/spec.rst, Clock
trees. Every run below starts from release 1.1's placed partition (run R14).

Tree builder settings first
---------------------------

We first kept the tree builder and changed its settings, judged on the CTS
stage's database with the own insertion measure on the placement estimate
(builds /var/cache/tsf-C1 to tsf-C7).

========================================== ============== ======== =========
Build                                      Port regs, ns  Drivers  Clock mW
========================================== ============== ======== =========
R14, release 1.1's CTS stage               3.394 / 1.602  1,855    20.86
C1: buffer distance 300, sg13g2_buf_4      2.999 / 1.417  1,580
leaves, no dummy loads
C7: gated nets built apart (-clk_nets),    3.049 / 1.444  1,685
gates balanced by the flow
========================================== ============== ======== =========

Slow and fast are separated by a slash, and clock power is the typical
estimate of flow/common/clock_power.tcl. The lane 0 accumulator's path in C7
shows why the settings cannot reach 2.5 ns. Above its gate the tree builder
left five cells for 1.39 ns, with nets of 987, 1,209 and 1,019 um on
sg13g2_buf_8 and sg13g2_buf_4 drivers::

    clk_core_port_buf14855   sg13g2_buf_16  (546,1799)  0.196 ns  fanout 2  987 um
    channel_buf_518          sg13g2_buf_8   (1021,1281) 0.658 ns  fanout 2  599 um
    clkbuf_0_clk_core        sg13g2_buf_16  (661,1130)  0.951 ns  fanout 2  503 um
    clkbuf_1_0__f_clk_core   sg13g2_buf_16  (643,888)   1.140 ns  fanout 4  1209 um
    clkbuf_leaf_6_clk_core   sg13g2_buf_4   (546,585)   1.568 ns  fanout 5  1019 um
    g_lane[0].u_accum...     sg13g2_slgcp_1 (553,850)   1.909 ns

Below the gate, the binary tree took four more levels before the leaf. A
tree that splits in two at each level needs twice the levels of one that
splits in eight, and the kit's fanout limit of 8 allows the latter.

Own tree (run W20)
------------------

The pin buffer drives sg13g2_buf_16 repeaters east along the port band and
down the east side channel to a centre point at (1021, 900) um. Three
branches end in taps at the centre of each band's loads: the datapath band's
at (648, 997), the port band's at (814, 1693) and the register band's at
(554, 204) um. Below each tap and each gate, the loads are bisected into
groups of at most 8, level by level, and each buffer is sized for its load.
The gates keep the flow's balance, now with sg13g2_buf_4. W20 is a
``make strip_engine-finish`` from the CTS stage on, in a build seeded with
R14's placed partition, at commit 8f82e02.

=================================== ============== ============== =========
Figure                              R14            W20            Measured on
=================================== ============== ============== =========
insertion, slow / fast, CTS stage   3.394 / 1.602  2.536 / 1.248  estimate
insertion, slow / fast, trim stage  3.775 / 1.747  2.329 / 1.010  extracted
clock drivers                       2,605          972
cells from pin to a register        16 to 25       10 to 15
clock group power, typical          21.675 mW      10.305 mW      extracted
stage means at slow: above the      1.978 / 1.072  1.211 / 0.557  extracted
gates / below the gates
=================================== ============== ============== =========

R14's extracted figures are from its final database (run M1), W20's from the
trim stage's database. The power is flow/common/clock_power.tcl with R14's
peak-window activity at typical, which gives R14's sign-off figure exactly.
The trim's own extraction reads the port registers' mean at 2.305 ns at slow
and 0.997 ns at fast in its first round.

The 972 drivers are 687 leaves (613 sg13g2_buf_4, 62 sg13g2_buf_8, 12
sg13g2_buf_16), 118 tree buffers, 103 balance buffers, 32 gates, 19 channel
repeaters, 8 trunk and branch repeaters, the pin buffer and the 4 macro
clock buffers. There are no dummy loads.

The CTS stage's log balances the gates to 2.260 ns on its own wire model
(Metal4 without the slow corner's 1.12), while the breakdown's placement
estimate reads the port registers 0.22 ns later. The extraction lands
between the two.

The first ECO round found four setup misses on the extraction, the worst
-0.892 ns at the sums of lane 1's accumulator, whose tree spreads the most,
and its repair met them at +0.086 ns with four resized cells. W20 was stopped
in that round to free the machine for W21, so its later rounds and its final
timing were not run.

Outline (run W21)
-----------------

W21 sets the outline again for 53% routed from W20's growth (605,117 um2 after
scan replacement to 667,587 um2 at the trim stage, about 1.11 with the ECO
rounds' buffers), by the floorplan stage's own sizing: the die becomes
1100.16 x 1723.68 um (1,896,324 um2) with a datapath band of 696.96 um, and
the placed partition reads 50.76%. W21 also carries the leaf sizes and the
group split below and the ECO rounds that route only the nets they change.

Global routing after the CTS stage left 919 overflow, 779 of it vertical,
in the west side channel beside `u_mem1` and over the macro, on `rd_word`
nets of `u_mem3` and on repair nets. The register band below `u_mem1` held
27,866 um2 of cells after placement, against 24,418 um2 in release 1.1 (own
count on place.odb), as the smaller datapath band spread its cells past
`u_mem1` (the case runs/strip_engine_floorplan.rst describes), and their nets
took the channel's tracks. The register band is now capped at 20% of its
rows instead of 30%, and the placed band holds 19,352 um2 (run W21b).

W21b builds the partition on that floorplan from the synthesis netlist to
the finish stage in 67 minutes (``make strip_engine-finish`` at 8 threads).
Global routing ends with no overflow, detailed routing with no violation,
and each ECO round routes only its changed nets again (574, 72 and fewer).
R14's clock slew is sign-off's figure, W21b's the breakdown's.

====================================== ============== ==============
Figure, extracted, finish stage        R14            W21b
====================================== ============== ==============
insertion, slow / fast                 3.775 / 1.747  2.566 / 1.113
clock drivers                          2,605          1,127
utilization (own check)                52.64%         53.25%
worst register clock slew, typical     109 ps         86 ps
====================================== ============== ==============

Sign-off on W21b (``make signoff-strip_engine`` in its build, without
``--record``) passed every check but the record check, which compares the
figures with release 1.1's recorded ones and failed on cell area, core and
die area, power and wire length, all of which the new tree and outline
change:

====================================== ============== ==============
Sign-off figure                        R14            W21b
====================================== ============== ==============
setup slack, slow                      +0.285 ns      +0.391 ns
hold slack, fast                       +0.031 ns      +0.035 ns
clock group power, peak window         21.675 mW      12.295 mW
total power, peak window               74.163 mW      64.628 mW
clock arrival, slow / fast             3.476 / 1.595  2.483 / 1.058
port register skew                     0.295 ns       0.116 ns
clock-pin slew, typical                109.02 ps      86.25 ps
IR drop (static, partition alone)      2.93 mV        2.11 mV
cell area                              720,823 um2    680,106 um2
die area                               1,987,813 um2  1,896,324 um2
====================================== ============== ==============

.. image:: strip_engine_w21b.png

W21b's routed partition (runs/strip_engine_w21b.png, written by
``make strip_engine-picture`` from its final database): the port band, `u_mem2`
and `u_mem0`, the datapath band, now 696.96 um tall, `u_mem1` with its empty
side channels, the register band and `u_mem3`.

The slow insertion misses 2.5 ns by 0.066 ns on the own measure (the port
registers' mean, with no driving cell on the clock port). The CTS stage's balance target
was 2.442 ns, against 2.260 ns in W20, because the 500 um group split added a
level below the lanes' gates: lane 0's shifter took 0.866 ns below its gate,
against 0.587 ns in W20 (breakdown on the CTS stage's estimate). A CTS stage
on W21b's placement with the split at 1,000 um (run C9, 4 threads) balanced
to 2.186 ns and put the port registers at 2.238 ns on the stage's own
estimate, against 2.538 ns in W21b. Run W21c builds with it from W21b's
placed database.

Groups split beyond 1 mm (run W21c)
-----------------------------------

W21c is W21b from its placed database on, with groups split only beyond
1,000 um (``make strip_engine-finish`` and ``make signoff-strip_engine`` in its
own build). Sign-off again passed every check but the record check (cell,
core and die area, power and wire length against release 1.1's record).

====================================== ============== ============== ==============
Figure                                 R14            W21b           W21c
====================================== ============== ============== ==============
own insertion, slow / fast, extracted  3.775 / 1.747  2.566 / 1.113  2.293 / 1.005
sign-off clock arrival, slow / fast    3.476 / 1.595  2.483 / 1.058  2.247 / 0.968
setup slack, slow (sign-off)           +0.285 ns      +0.391 ns      +0.339 ns
hold slack, fast (sign-off)            +0.031 ns      +0.035 ns      +0.032 ns
clock group power (sign-off)           21.675 mW      12.295 mW      10.827 mW
total power (sign-off)                 74.163 mW      64.628 mW      63.131 mW
clock drivers                          2,605          1,127          968
port register skew (sign-off)          0.295 ns       0.116 ns       0.186 ns
clock-pin slew, typical (sign-off)     109.02 ps      86.25 ps       127.24 ps
IR drop, partition alone (sign-off)    2.93 mV        2.11 mV        2.01 mV
utilization (own check)                52.64%         53.25%         52.83%
====================================== ============== ============== ==============

W21c meets the partition's release 1.2 targets for insertion (2.5 / 1.2 ns),
clock power (16.9 mW) and utilization, with setup and hold no lower than
release 1.1's. The clock-pin slew rose to 127 ps at typical, and two register
clock pins pass 0.15 ns at slow (g_lane[1].slot_bits[238], 0.168 ns), behind
the longer nets that the coarser split leaves. The 86 tree buffer inputs over
0.15 ns at slow remain (DR-34).

.. image:: strip_engine_w21c.png

Clock slews
-----------

The breakdown also reads the slew at every clock input, since sign-off's
clocks check reads only the registers' clock pins. On W20's trim stage:

========== ====== ======= ============ ===========================================
Inputs     Corner Pins    Worst        Over 0.15 ns
========== ====== ======= ============ ===========================================
registers  slow   5,383   0.206 ns     69
registers  typ    5,383   0.152 ns     1 (g_lane[1].u_shift.g_mac[0].sh[3])
gates      slow   32      0.145 ns     0
buffers    slow   940     0.370 ns     118 (worst g_lane_1__u_accum_u_cg_branch1_2)
buffers    typ    940     0.285 ns     50
========== ====== ======= ============ ===========================================

One register pin passes the 150 ps limit at typical, and the tree's own
inputs see up to 0.37 ns at slow behind the lanes' roots, whose nets reach
the far registers across 1,900 um. The leaf limits were set for 150 ps at
typical, and the load estimate reads the routed wire light. The builder now
sizes leaves for 120 ps at slow (sg13g2_buf_4 up to 60 fF, sg13g2_buf_8 up to
120 fF) and splits again any group wider than 500 um, so a long root net
becomes more, shorter branches. Run W21 builds with both.

What is open
------------

- The partition's routed cell area fell from 716,833 um2 (R14's final) to
  667,587 um2 at W20's trim, so utilization is 49.02% against 53% +/- 1 (own
  utilization check on trim.odb). The outline is set again from the routed
  area (DR-31).
- The lanes' trees spread 0.37 to 0.60 ns from their earliest to their
  latest register at slow, as in release 1.1. No gate copies were made.
- Sign-off was not run on W20. Neither W21b nor W21c was built from a clean
  checkout, and the top was not rebuilt on their views.

Release build
-------------

Run R17, `make -j2 signoff` from a clean checkout of 7a7d646 with an empty
build folder, wrote every partition database from the floorplan to the final
one byte for byte as run W21c did (md5sum), and so did run R18 at e827ebf
and the release build, run R19, a clean checkout of e081430.
The partition's sign-off figures of the release are therefore W21c's, and
its `--release` run passed (runs/release_1_2.rst).
