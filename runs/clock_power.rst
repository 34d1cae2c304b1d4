Clock trees of release 1.1: insertion and power
===============================================

Release 1.1's clk_core trees are long and costly, and the release 1.2 trees
are built from what this breakdown shows. Every figure comes from run R14, the
release build of 845116a, with no stage rebuilt:

- insertion and drivers from `flow/common/clock_breakdown.tcl` on each
  level's final database, extracted as the finish stage does, one corner a
  session (`make clock-breakdown`, here with OWN_STRIP_DB, OWN_TOP_DB and
  OWN_SIGNOFF pointed at R14; run M1),
- power from sign-off's own instance report of R14 (its power/instances.tsv
  and the clock group of power/clocks.log), typical corner, over the peak
  window of the workload run, summed by `flow/common/clock_breakdown.py`.

The measure starts at the pin with no driving cell on the clock port, as the
partition's views do. It gives the views' insertion exactly (3.775 ns at slow
and 1.747 ns at fast, the mean of 190 port registers). At the top it gives the
mean of the 1,571 clk_core flip-flops, 6.673 ns at slow and 2.933 ns at fast.
Sign-off's clock arrival figure of the same build is 6.451 and 2.828 ns. Its
total clock group power is 21.675 mW at the partition and 11.097 mW at the top,
and the sums below add up to exactly those figures. The plan's table quotes
22.5 and 9.3 mW, taken from the CTS stage of another rebuild, which we did not
read.

Partition
---------

Every clock path splits at the gate into five stages. The means over the
5,383 flip-flops at slow are in the first table, and the per-tree figures in
the second.

============================== ========
Stage, mean at slow            Delay
============================== ========
pin buffer                     0.120 ns
tree above the gate            1.978 ns
gate                           0.227 ns
tree below the gate            1.072 ns
leaf buffer and its net        0.161 ns
============================== ========

A register sits 16 to 25 cells below the pin, most of them 17 to 20.

============================= ===== ========= ========= ========= ========= ===========
Tree                          Regs  Earliest  Latest    Above     Gate      Below, e/l
============================= ===== ========= ========= ========= ========= ===========
u_best                        1,066 3.388 ns  3.631 ns  1.908 ns  0.224 ns  0.966/1.202
u_peak buffer                 1,056 3.269 ns  3.508 ns  1.771 ns  0.241 ns  0.975/1.187
lane 0 accumulator            490   3.267 ns  3.768 ns  1.578 ns  0.217 ns  1.219/1.690
lane 1 accumulator            490   3.292 ns  3.738 ns  1.578 ns  0.217 ns  1.229/1.669
lane 0 shifter                392   3.299 ns  3.717 ns  1.635 ns  0.276 ns  1.115/1.525
lane 1 shifter                392   3.338 ns  3.801 ns  1.828 ns  0.233 ns  0.973/1.466
lane 0 fetch                  256   3.262 ns  3.522 ns  2.021 ns  0.204 ns  0.739/0.968
lane 1 fetch                  256   3.253 ns  3.799 ns  2.005 ns  0.222 ns  0.715/1.305
u_hits pending                96    3.752 ns  3.849 ns  2.600 ns  0.211 ns  0.690/0.724
u_wr write port               87    3.784 ns  3.796 ns  2.995 ns  0.203 ns  0.331/0.338
u_collar0 read word           64    4.358 ns  4.387 ns  3.277 ns  0.259 ns  0.587/0.608
u_cfg pins                    43    3.727 ns  3.739 ns  2.959 ns  0.226 ns  0.304/0.307
ungated register tree         58    3.353 ns  4.200 ns  3.119 ns  none      none
port tree (clk_core_ports)    17    3.810 ns  3.866 ns  3.502 ns  none      none
============================= ===== ========= ========= ========= ========= ===========

- The lanes' trees are the deepest below their gates, up to 1.69 ns. Their
  registers lie in every band: of lane 0's 490 accumulator registers, 426 are
  in the datapath band, 40 in the register band and beside `u_mem3`, 22 in
  the side channels beside `u_mem0` and 2 in the port band (placement of R14).
  The few far ones make each lane tree span about 1,700 um.
- Placement leaves the gates in the east side channel at y = 1,200 to
  1,640 um, and the tree builder moves each one next to its registers'
  centroid. Lane 0's accumulator gate stands at (975, 1224) um in R14's
  placement and at (553, 862) um from the CTS stage on, beside its
  registers' centroid at (532, 812) um.
- Above the gates the tree builder delays every shallow tree to the deepest
  one, so the small trees take up to 3.3 ns above their gate. That delay, 64
  sg13g2_buf_16 and 46 sg13g2_buf_8, sets the port registers' insertion.

============ ======== ========= =========================================
Role         Drivers  Power     Cells
============ ======== ========= =========================================
tree levels  804      10.753 mW 630 sg13g2_buf_8, 174 sg13g2_buf_16
leaves       889      7.028 mW  889 sg13g2_buf_8
delay        110      2.011 mW  64 sg13g2_buf_16, 46 sg13g2_buf_8
dummy loads  714      0.803 mW  inverters and buffers with no load
channel      18       0.453 mW  sg13g2_buf_8 repeaters in the side channels
far pins     28       0.311 mW  sg13g2_buf_8
gates        32       0.142 mW  sg13g2_slgcp_1
pin buffer   1        0.087 mW  sg13g2_buf_16
trim         5        0.046 mW  4 sg13g2_buf_8, 1 sg13g2_buf_2
macro clocks 4        0.040 mW  sg13g2_buf_8
total        2,605    21.675 mW
============ ======== ========= =========================================

The tree builder placed a buffer every 100 um on both H-trees (above and
below each gate), so 804 tree buffers serve 889 leaves, where about 110 would
do for a fanout of 8. The 714 dummy loads balance capacitance and drive
nothing.

The lanes' gated clocks run through the whole peak window, so their trees
take most of the power:

==================================== ======== =========
Part of the tree                     Drivers  Power
==================================== ======== =========
below the two accumulator gates      381      5.907 mW
below the two shifter gates          265      4.286 mW
below the two fetch gates            147      2.539 mW
above the gates                      89       2.098 mW
ungated branches                     99       1.479 mW
below every other gate               910      4.563 mW
dummy loads                          714      0.803 mW
==================================== ======== =========

`u_best` and `u_peak` hold 2,122 registers but take only 0.54 mW and
0.37 mW below their gates, since their enables are seldom high in the window.

Top
---

================================= ================== ==================
Figure                            Slow               Fast
================================= ================== ==================
clk_core insertion, register mean 6.673 ns           2.933 ns
u_strip0 to u_strip3 clock pins   2.867 to 2.943 ns  1.271 to 1.297 ns
cells from the pin to a register  51 to 60
================================= ================== ==================

The top's own registers stand 5.85 ns of tree above their gates at slow. Of
that, a chain of 211 sg13g2_buf_16 delay buffers behind the input buffer
brings them level with the partitions' pins plus the partition's insertion,
and the partitions' branch holds 20 to 22 cells to each pin.

============ ======== ========= =========================================
Role         Drivers  Power     Cells
============ ======== ========= =========================================
delay        401      6.466 mW  222 sg13g2_buf_16, 179 sg13g2_buf_8
tree levels  558      2.465 mW  352 sg13g2_buf_16, 206 sg13g2_buf_8
leaves       62       1.154 mW  61 sg13g2_buf_8, 1 sg13g2_buf_16
repeaters    28       0.522 mW  15 sg13g2_buf_8, 13 sg13g2_buf_16
trim         27       0.306 mW  23 sg13g2_buf_8, 4 sg13g2_buf_16
pin buffers  2        0.080 mW  sg13g2_buf_16 (clk_core, clk_host)
gates        35       0.066 mW  sg13g2_slgcp_1
macro clocks 4        0.037 mW  sg13g2_buf_8
total        1,117    11.097 mW
============ ======== ========= =========================================

What follows for release 1.2
----------------------------

- The delay chains are the top's largest cost (6.5 of 11.1 mW) and most of
  its insertion, so they go, and one shared delay of small cells takes their
  place.
- At the partition the buffer distance, the leaf size and the dummy loads
  account for about 1,600 of the 2,605 clock drivers. A longer buffer
  distance on the wide upper nets, smaller leaves and no dummy loads remove
  them without a change of structure.
- The partition's insertion is set by the deepest gated tree, and the tool's
  balancing then delays every other tree to it. The tool stops balancing the
  gated trees, and the flow's own gate balance delays each gate by the
  residue alone.
- The lanes' trees are the deepest because a few of their registers lie in
  other bands. That is the case the plan names for gate copies per band.

Not read here: power at slow and fast, power in capture and shift, and the
clock-pin slews, which sign-off's clocks check gives for R14 (109.02 ps at
the partition and 103.48 ps at the top, typical).
