strip_engine: floorplan and first placement at 8.68 ns
======================================================

The partition now goes from RTL to a legal placement in one make run
(`make ci-strip_engine`, 2 min 28 s on 8 threads, of which synthesis takes 70 s
and placement 60 s, and 4 min 23 s for `make` with the abstract views and the
picture). A second run from the same power grid database wrote an
identical place.odb. Timing below is at the slow corner with ideal clocks, scan
flops and clock gates in, 5% derates and 0.26 ns of setup uncertainty. Hold is
read at the fast corner.

Outline
-------

The width is fixed by the macros and their side channels, and the height is
derived from the netlist at the floorplan stage.

- Width 1000.32 um: the 784.48 um macros centred at x = 108.0 (on the site
  grid), which leaves side channels of 103.2 um west and 103.0 um east of every
  macro inside the 4.8 um core margin.
- Height: the cell area after scan replacement and tie cells (611,963 um2)
  over 43%, plus the four macros, gives 541 rows and a die of 2052.54 um.
  Repair adds about two points, so the placement lands near 45%.
- North to south: a port band of 17 rows (64.26 um), u_mem2 (R0), a register
  band of 43.02 um, u_mem0 (R0), the datapath band (1127.88 um), u_mem1 (MX), a
  register band of 43.02 um and u_mem3 (MX) on the core's south edge. The band
  height makes the two macros of a pair 62 rows apart, so every macro's lower
  edge is on the row grid.
- Keep-outs: rows are cut 3.78 um from a macro's pin edge and 1.92 um from its
  other edges, and Metal2 and Metal4 are blocked over the macros.
- Each macro's 64 rd_word registers are placed under its DOUT pins, in the two
  rows outside the halo, and held through global placement.
- All 218 signal pins are on the north edge at a 2.88 um pitch, alternately on
  Metal2 and Metal4, grouped west to east as BIST, write port, clock and reset
  (the clock at the middle of the edge), sequencer, hit link, configuration and
  scan.

At 45% the outline is 2.05 mm tall rather than the planned 1.85 mm, because
the engine has 636,000 um2 of cells after placement, against the 551,000 um2
that 45% of the planned outline holds.

Runs
----

========================================== ========== ======== ========= ===== =========== ==========
Run                                        Worst (ns) TNS (ns) Hold (ns) Util  GR overflow Wire (um)
========================================== ========== ======== ========= ===== =========== ==========
first RTL, 45% outline, density 0.60       -1.24      -19.43   -0.39     47.0% not run     not run
committed RTL, 43% outline, density 0.60   +0.30      0        -0.41     45.2% 10,705      4,499,856
channel and band blockages, density 0.72   -0.04      -0.04    -0.38     44.6% 6,047       3,090,103
same, with channel repeaters (trial only)  -0.09      -0.28    -0.35     46.0% 2,972       3,255,350
========================================== ========== ======== ========= ===== =========== ==========

Global routing was run only on the side, on the placed database with the flow's
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). It is not part
of the flow yet.

First run
~~~~~~~~~

The first RTL missed by 1.24 ns on 39 endpoints, all in vote_seq: the p1 dy
registers, the p5 shift registers and the row counter y. These paths run from
the iy or ixb counters through the slope pick, the absolute value, the shift
table, the negation and the +8 offset in one cycle, about 20 gates. The
placement had spread the sequencer's pipeline registers over 750 um, so the
same gates drove 0.1 to 0.3 pF::

    place14870/X (sg13g2_buf_1)   fanout 6  0.28 pF  slew 1.74  delay 1.47
    _24687_/Y    (sg13g2_nand2_1) fanout 4  0.18 pF  slew 1.68  delay 1.26
    u_seq.dy1[17]$_DFF_P_/D  arrival 9.28  required 8.05  slack -1.24

With the committed RTL the same paths have 2.8 ns of slack (dy1) and 1.4 ns
(shift), so the miss came from placement, not from the logic alone.

Routing congestion
~~~~~~~~~~~~~~~~~~

In the second run the placer filled the side channels and register bands with
datapath logic (the peak buffer buf_ix and buf_iy ended up under u_mem1), and
334 nets crossed u_mem1 from one side to the other. Global routing left 88% of
its overflow in cells over the macros, where the capacity is zero. Partial
blockages were added that let global placement fill only 30% of the side channels
and of the register bands, raised the density to 0.72 to match, and removed the
blockages before legalization, because the legalizer treats them as hard and
would empty those rows. That cut the wire length by 31% and the overflow by
44%. The worst slack moved from +0.30 to -0.04 ns, on another path.

The remaining overflow is still over the macros, and no channel overflows::

    over u_mem1  vertical  1950
    over u_mem0  vertical  1793
    over u_mem2  vertical  1522
    by net: repair buffers 3695, g_lane[*].u_fetch.rd_word 1556, hit_data 658

About 70 nets a macro are routed straight across it although the channels
beside it have room (Metal2 is 58% used and Metal4 33%). A Metal2 adjustment of
0.3 brought those to 45% and 18% and left the overflow at 6,224, and blocking
Metal2 and Metal4 over the macros changed nothing either. These are nets whose
ends lie on the two sides of a macro, such as the rd_word registers of u_mem3
and the row_fetch copies above u_mem1, and the global router does not take the
200 to 400 um detour to a channel. Their guides run over the macros, where no
vertical layer below TopMetal1 is free, so the detailed router would fail on
them.

As a trial outside the flow, the far loads of each crossing net were moved
behind a repeater (sg13g2_buf_4) in the nearer side channel, just outside the macro on
the driver's side, after repair_design and again after a second repair_design.
That placed 678 repeaters, cleared u_mem1 (from 1,950 to none) and halved the
total overflow, at 0.05 ns of worst slack. What is left over u_mem0 and u_mem2
comes mostly from nets that end at a port (hit_data), which insert_buffer cannot
take as a load (RSZ-3015), and from repair buffers in the upper band. The
repeaters are not in the flow yet, because they leave those nets and two slew
misses open::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified     (52 times)
    over u_mem0 vertical 1229, over u_mem2 vertical 1040, over u_mem1 vertical 0
    by net: repair buffers 1869, g_lane[*].u_fetch.rd_word 729, hit_data 691

Worst paths now
~~~~~~~~~~~~~~~

==================================================== ======= ============================
Endpoint                                              Slack   Cause
==================================================== ======= ============================
u_hits.pend[36]                                       -0.04   encode and decode of idx in one cycle
hit_data[4]                                           +0.30   idx_q drives about 530 mux selects
==================================================== ======= ============================

Both lie in hit_queue. pend goes through the two-level priority encoder to the
7-bit idx, and idx is compared with every slot number to clear the picked flag,
in the same cycle. A nor3_1 in that cone drives 0.13 pF (2.0 ns). In the read
stage idx_q selects 11 bits out of 96 slots, so each of its bits fans out to
about 530 mux inputs through a buffer tree eight stages deep (4.1 ns before the
mux).

Proposed RTL changes
--------------------

These go to the RTL owner. None was made here.

- rtl/strip_engine/hit_queue.v, pick stage: form the lowest pending flag as a
  one-hot mask (the first flag within each group of 8, ANDed with the first
  group that has one) and clear it with `pend & ~mask`, so that no index is
  encoded and decoded again in the cycle. Register that mask (96 flops, on the
  gclk_idx gate) in place of idx_q. The read stage then selects the slot by an
  AND-OR over the 96 slots, where each mask bit drives 11 gates, and the 7-bit
  column is encoded from the registered mask for hit_data[17:11] only.
- rtl/strip_engine/vote_seq.v, p1 and p5: pick the slope and register its
  magnitude and sign one stage earlier, for dy from the next value of the iy
  counter (its D input) and for each lane's dx from ixb3 into p4. p1 and p5
  then hold only the shift table and the signed result, with the +8 offset of
  sh folded into the table. This halves the depth of the paths that missed by
  1.24 ns in the first run and leaves the pipeline's timing as it is.
- Far-macro buses: if repeaters in the channels do not clear the overflow, the
  rd_word copies of u_mem2 and u_mem3 need one more register stage, placed at
  the channel mouths, with the read pipeline (rd_pend to fetch_valid) one
  cycle longer in vote_seq.

Not done or not checked
-----------------------

- No clock tree, no hold repair and no repair_timing. Hold in the table is the
  worse of the two corners. In the last run it misses at 80 endpoints at the
  slow corner (-0.38 ns, where the macro's DIN hold is 0.89 ns) and 76 at the
  fast corner (-0.14 ns), nearly all at the macros' DIN pins from the wr_port
  registers. Hold repair after the tree is left to fix them.
- Scan chains are not stitched: the SCD and SCE pins of all 5,285 scan flops
  are still open, and the flow's constraint check lets exactly those through.
- The abstract views (LEF from the power grid stage, Liberty for the slow and
  fast corners from the placed database) have ideal clocks, so they are
  estimates until the partition is routed.
