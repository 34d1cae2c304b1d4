strip_engine: wider outline, side channel repeaters, scan and clock tree
========================================================================

The partition now goes from RTL through scan stitching and the clock tree to a
timed database (cts.odb) in one make run, and global routing is a flow stage
of its own (groute.odb). Global routing does not yet reach zero overflow, so
detailed routing, fill, the GDS and the final views were not run. The RTL with
the new hit_queue pick stage and vote_seq shift stages landed during this work
and the flow rebuilt from it without changes.

Outline
-------

The top places four partitions in a row with three 39.36 um channels and a
400 um spine, so a 1000.32 um partition gave a die of 1.68 to 1. We widened the
partition and kept the height rule of the floorplan stage (cell area over 43%,
plus the macros).

==================== ================ ================
Item                 Before           Now
==================== ================ ================
partition            1000.32 x 2052.54 1100.16 x 1852.20
side channels        103.2 um          153.1 um
register bands       43.0 um           111.1 um
datapath band        1127.9 um         791.5 um
TopMetal1 straps     26 of each net    29 of each net
top die (estimate)   4.16 x 2.48 mm    4.56 x 2.27 mm
==================== ================ ================

The straps keep their width, pitch and spacing and are centred on the new
width (first VDD strap at 8.43 um), so that no rail runs more than 23 um past
its last strap. The pins are spread over the whole north edge, with the scan
and BIST groups at the west end and the sequencer and hit link groups at the
east end, because their logic lies south of the macros.

Side channels
-------------

Nothing below TopMetal1 runs north to south over a macro. The global router
does not take the 200 to 400 um detour through a channel for a net whose pins
lie on both sides of a macro, so its guides crossed the macros where the
vertical capacity is zero.

After repair_design, the place stage now finds every net whose pins (outside
the side channels) lie in more than one band between macros. The pins in the
driver's band stay, and those of each other band move behind a sg13g2_buf_4 at
that band's mouth in the nearer channel. The pass repeats on the legal
placement, because repair buffers and legalization can put a pin back on the
far side. The first pass takes 667 nets and places 689 repeaters, the second
4, the third none. The clock tree stage does the same for tree nets that cross
a macro (43 nets, 45 sg13g2_buf_8).

================================================== =========== ===============================
Database                                           GR overflow Where
================================================== =========== ===============================
1000 um, no repeaters (previous record)            6,047       over the macros
1100 um, 43 um bands, repeaters, placed            2,699       u_mem2's register band, pins over u_mem0 and u_mem2
1100 um, 111 um bands, after tree and repair       3,290       over u_mem0 and the channel mouths below it
same, repeaters spread, channel pass after repair  3,526       the same places
================================================== =========== ===============================

The last two rows are global routes with the flow's layer adjustments (0.65
on Metal2, 0.5 on Metal3, 0.15 above), the last one with 10 congestion
iterations. The 43 um register band carried u_mem2's write bus, BIST bus and
read word between the macro and the channels, about 330 east-west nets on some
140 tracks, so the router went east-west in the gcells over the macro pins::

    channel_net_448: channel_buf_448/X (140.1, 1580.7) | u_mem2/A_DIN[17] (352.3, 1591.4)
    Horizontal congestion  capacity:0 usage:1 overflow:1  (338.4, 1504.8) over u_mem0

With 111 um bands the band itself is clear, and what is left lies in the rows
over u_mem0 and at the channel mouths just south of it::

    Metal2  747   Metal3  466   Metal4  1,795   Metal5  282   total 3,290
    vertical, y 1200 to 1500 over the macro span   1,954
    vertical, same rows in the channels              456
    by net: repair buffers 4,724, logic 2,591, rd_word copies 1,650, repeaters 1,408

The repeaters of one mouth sat in a clump of eight sites at the channel's
corner, and the tree and timing repair added buffers to nets after the channel
pass (20 nets crossed again). A trial spread the repeaters over the channel's
width and three rows and repeated the channel pass after timing repair. It
left no crossing net, but the overflow stayed in the same rows (3,526, Metal4
2,121), so the clump was not the cause. Both changes are in the flow.

What is left is north-south demand beside u_mem0 that the channels do not
hold: u_mem2's read word into both lanes' row_fetch, the write and BIST buses
of the three lower macros, the configuration and hit link buses and the scan
and repair nets, all turning into the datapath band at the same two mouths.
The next fixes, in the order we would try them:

- Keep logic out of the inner 60 um of each channel beside the macros with a
  hard placement blockage, so that Metal2 there is free for the buses.
- Move the band-2 repeaters 50 to 150 um down the channel into the datapath
  band, so that the turn into the band is spread over more rows.
- Ask the RTL owner for one register stage on u_mem2's rd_word at the channel
  mouth (in place of the two copies that cross now), with the read pipeline in
  vote_seq one cycle longer.

Scan
----

The floorplan stage makes every flop a scan flop, and the place stage stitches
them after global placement by an odb script: 16 chains of at most 337
(5,383 flops), ordered in 20 um strips from north to south, alternating west
to east and back. The reset synchronizer's first stage is placed right before
its second, so that it never ends a chain and its output reaches only the
second stage. The tie and buffer that held each scan_out low now take the last
Q of its chain. The flow leaves scan_en and test_mode free, with only their
hold checks, so that shift paths get hold repair. Chain lengths are in
reports/scan_chains.rpt.

Clock tree
----------

clock_tree_synthesis runs with leaf clusters of 8, buf_4 and buf_8 in the tree,
a buf_16 root and 100 um between buffers. The macros' A_CLK and A_BIST_CLK pins
leave the clock net before the tree is built. After it, each macro gets its
own sg13g2_buf_8 on the ungated net that feeds its rd_word clock gate (or on
the net above it if that net has 8 pins already), so the macro is clocked one
gate and one leaf earlier than its rd_word registers. The SDC is then read
again with the tree built, and repair_timing runs for setup (0.05 ns margin)
and hold (0.03 ns) with both corners loaded. A diode (sg13g2_antennanp) stands
beside the first gate of each of the 171 inputs.

=================================== ========= ========= ========= ===========
Stage                               WNS (ns)  TNS (ns)  Hold (ns) Utilization
=================================== ========= ========= ========= ===========
place, ideal clocks                 0.00      0.00      -0.25     45.6%
tree built, before repair           -0.20     -0.20     -0.62
after setup and hold repair         0.00      0.00      0.00      50.0%
=================================== ========= ========= ========= ===========

Setup is read at the slow corner and hold at the fast one, with placement
parasitics. Utilization is cell area over the core less the macros. The tree
puts the 32 clock gates at about 1.3 ns and the registers behind them at up to
3.8 ns (report_clock_skew reads 2.7 ns between a register and a gate).

Run times
---------

On 8 threads: synthesis about 70 s, floorplan and power grid about 40 s,
placement with the channel passes about 3 min and the clock tree stage with
repair about 1 min. A global route of the post-tree database took 7 min 30 s
to 7 min 46 s at 10 congestion iterations, and the groute stage at the default
50 had not ended after 45 minutes, when we stopped it.

Not done or not checked
-----------------------

- Detailed routing, antenna repair, fill, final.odb, the DEF, the GDS and its
  check, and the abstract LEF and Liberty from the final database. The scripts
  exist (route.tcl, finish.tcl, flow/common/stream_gds.py, abstract.tcl) but
  have not run.
- The sign-off run (build/signoff_se_full) passed design, size, bench, coverage
  and mutants, and every check that reads the layout failed because
  final.odb does not exist. All of them are in signoff/pending.
- The register latency spread of about 2.5 ns between gated and ungated
  branches has not been judged against the port register window of the
  clocks check.
- flow/check_floorplan.tcl now follows a chain through buffers, since port
  buffers and channel repeaters stand between some links.
