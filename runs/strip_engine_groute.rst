strip_engine: port band, register bands and global route to zero overflow
=========================================================================

The partition's global route after the clock tree now ends with no overflow,
on a die of 1100.16 x 1939.14 um (87 um taller than before). Four trials led
there, each run through placement, the clock tree and global route in a build
folder of its own on 8 threads. The figures are from those runs' logs and
reports.

Trials
------

========================================= ========= ========= ======== ====== ====== ====== ====== ======= =============================
Trial                                     Crossing  Hold      GR iter. Total  M2     M3     M4     M5      Where
                                          nets      buffers
========================================= ========= ========= ======== ====== ====== ====== ====== ======= =============================
before (17-row port band, pins spread)    615       about 160 10       2,005  126    613    786    480     port band, over u_mem2
A: 40-row port band, pins at channels     882       455       10       7,954  892    612    6,128  322     over u_mem2 and u_mem0 (V)
B: A with 30% blockage on the port band   650       432       10       108    1      44     6      57      register band corners
B: same                                   650       432       30       85
B: same, Metal3 at 0.4                    650       432       30       17
C: 32-row port band, 126 um reg. bands    576       1,091     10       19     0      8      2      9       datapath mouth
C: same, Metal3 at 0.4 (the flow)         576       1,091     30       0      0      0      0      0
========================================= ========= ========= ======== ====== ====== ====== ====== ======= =============================

"Crossing nets" are the nets that the place stage found with pins on both
sides of a macro and sent through a side channel, each with a repeater.

Trial A gave the port band 40 rows (151 um) and put every pin over a side
channel and the 60 um of band beside it: BIST and the write port on the west,
scan, configuration, sequencer and hit link on the east, and the clock, reset
and strip_id at the middle. The port band itself was then clear, but the
placer filled its free rows with datapath logic, whose nets cross u_mem2 and
u_mem0 to reach the datapath band. The congestion report showed vertical
overflow over both macros, about 250 a 100 um column::

    rows y (um): H/V overflow per 100 um column
    1300    0/95    82/197   7/256   0/252   0/252   0/322   0/280   0/252  20/262 100/119
    nets: g_lane[*].u_accum.sum, best_h, slot_bits, u_fetch.word, clknet_*_u_peak.gclk_buf

In trial B the port band takes the same 30% partial blockage as the register
bands, lifted before legalization. Only the port logic stays there, and the
overflow fell to 108, all of it horizontal at the corners where the side
channels meet the register band between u_mem2 and u_mem0::

    violation type: Horizontal congestion
        comment: capacity:20 usage:22 overflow:2
        bbox = (180.0000, 1512.0000) - (187.2000, 1519.2000)

That band carries u_mem2's read word to the channels, its write and BIST
buses from them, and the channel repeaters turning in. Trial C gave both
register bands 4 more rows of pitch (126 um) and took 8 rows from the port
band, which had no overflow left at 40 rows. What remained was 19 at the
datapath band's mouth below u_mem0, where the lanes' word copies sit. Global
routing with 60% of Metal3's tracks, in place of half, cleared that.

Trial A also built the tree with -balance_levels. It added delay buffers and
did not improve the arrivals (setup skew 3.25 ns against 2.74 ns without), so
it was dropped.

Router rounds that never end
----------------------------

The first groute stage of trial A had not ended after 10 minutes. Its log
showed the router dropping the tree's non-default rule from one clock net
after each round of congestion iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core
    [INFO GRT-0102] Start extra iteration 1/10
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_cfg.g_we\[3\].u_cg.gated_clk

With 2,030 clock nets that never ends while any overflow is left, and this is
why the 50-iteration stage never finished in the earlier runs. The groute
stage now takes the rule off every clock net before it routes (132 nets in
trial C), and runs 30 congestion iterations.

Timing and area of trial C
--------------------------

======================================== ========= ========= ========= ===========
Stage                                    WNS (ns)  TNS (ns)  Hold (ns) Utilization
======================================== ========= ========= ========= ===========
place                                    0.00      0.00      -0.30     42.8%
tree built and repaired                  0.00      0.00      0.00
global route, before repair              -0.48     -0.96     -0.12
global route, after repair and antennas  0.00      0.00      -0.07     48.1%
======================================== ========= ========= ========= ===========

Setup is at the slow corner and hold at the fast one, with global route
parasitics. Utilization is cell area over the core less the macros, from
checks/utilization.tcl on groute.odb, which fails it against the 53% target.
The side channels beside the macros hold no cells and are 16% of that area,
and the taller bands added about 95,000 um2, so the partition cannot reach 53%
with this floorplan at this cell count. The miss stays listed rather than
the bands that the route needs being shrunk.

The 1,091 hold buffers of trial C (432 in trial B, from the same scripts on
a slightly different floorplan) sit mostly on scan paths between registers
of different clock gates, which the flow repairs with scan enable free. The
register tree is balanced by the tree builder's latency balancing (78 delay
buffers). report_clock_skew reads 2.75 ns, but it compares a register at
3.90 ns with a clock gate's clock pin at 1.42 ns, which is not a skew between
registers.

Not checked here
----------------

- Only comments of floorplan.tcl and groute.tcl changed after trial C ran,
  so its databases went on to detailed routing in place of a rebuild.
  A clean build repeats them at 8 threads.
- The port register arrivals that sign-off's clocks check judges were not
  measured in this session's trials.
