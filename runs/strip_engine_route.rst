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
400 um spine, so a 1000.32 um partition gave a die of 1.68 to 1. The partition was
widened, keeping the height rule of the floorplan stage (cell area over 43%,
plus the macros).

================== ================= =================
Item               Before            Now
================== ================= =================
partition          1000.32 x 2052.54 1100.16 x 1852.20
side channels      103.2 um          153.1 um
register bands     43.0 um           111.1 um
datapath band      1127.9 um         791.5 um
TopMetal1 straps   26 of each net    29 of each net
top die (estimate) 4.16 x 2.48 mm    4.56 x 2.27 mm
================== ================= =================

The straps keep their width, pitch and spacing and are centred on the new
width (first VDD strap at 8.43 um), so that no rail runs more than 23 um past
its last strap. The pins sit over the mouths of the two side channels, as
described below.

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
The next fixes, in the order in which they would be tried:

- Keep logic out of the inner 60 um of each channel beside the macros with a
  hard placement blockage, so that Metal2 there is free for the buses.
- Move the band-2 repeaters 50 to 150 um down the channel into the datapath
  band, so that the turn into the band is spread over more rows.
- Ask the RTL owner for one register stage on u_mem2's rd_word at the channel
  mouth (in place of the two copies that cross now), with the read pipeline in
  vote_seq one cycle longer.

Corridors, word copies and pins
-------------------------------

The congestion report of the last database above showed where the overflow
came from. The west channel beside u_mem0 was full over its whole width, with
15 to 17 tracks a gcell and 16 to 19 in use, while the east channel beside it
had 4 overflow in all. 127 nets ran straight over u_mem0 instead, one per
gcell column, which is the 1,972 of vertical overflow
over the macro::

    Vertical congestion  capacity:17 usage:19 overflow:2  (21.6, 1260.0)  west channel, u_mem0
    Vertical congestion  capacity:0  usage:1  overflow:1  u_mem0, 26 gcells for each of 127 nets
    over u_mem0 V 1,972   west channel u_mem0 V 331   datapath mouth V 248   east channel u_mem0 V 4

In those databases 430 nets had pins both above and below u_mem0's rows, 302
of them with their pins' centre on the west half. The channel held 438 cells
beside u_mem0 on the west, among them 87 of the lanes' word copies
(g_lane[*].u_fetch.word). Each lane copies all four macros' words, and the
placer puts the copies of u_mem2 and u_mem3 half way between the rd_word
registers and the shifters, which is in a channel. Their inputs and outputs then both ran along the channel, and
the cells' own pins and local nets took its tracks.

Three changes were made, each tried at global route with 10 congestion
iterations:

- The side channels beside the macros are hard placement blockages from the
  floorplan on, and stay through legalization. They carry wires only. The
  register bands keep their partial blockage (30%), which place.tcl still
  removes before legalization.
- The 128 word copies of each far macro are placed at the datapath band's
  mouth by the floorplan stage, in the channel nearer the bit's DOUT pin, from
  the seventh row off the near macro, and held there (FIRM) like the rd_word
  registers. One rd_word net a bit then runs down the corridor, and the copies
  fan out inside the band.
- All 218 pins sit over the two corridor mouths at a pitch of 1.44 um (2.88 um
  on each layer): BIST and the write port over the west corridor, and the
  configuration, sequencer, hit link and scan groups over the east one. The
  clock, reset and strip_id stay at the middle of the edge.

With the first two changes the overflow over u_mem0 went away (19 left), and
it moved to the port band. The band is 64 um tall and holds about 200
east-west tracks, and every pin net must reach a corridor through it, because
u_mem2 faces its pins south. The report showed the configuration registers at
x = 800 um, with cfg_data and u_cfg.data_q in most of the overflowing gcells,
and u_seq.addr_next and rd_addr going straight over u_mem2::

    port band H 618 (422 between x = 800 and 900)   over u_mem2 V 878   over u_mem2 H 366

With the pins over the corridors the nets drop straight down, and the total
fell to 169 on the placed database, in 29 s of routing.

A trial that raised Metal2 in the corridors (an adjustment of 0.15 there and
0.6 by region elsewhere) was dropped. set_global_routing_region_adjustment
gave Metal2 42,082,698 resources in place of about 126,000, so its result
(1,979) means nothing.

The pins at the mouths crowd the port band's corners, and hold repair adds
about 160 buffers at the input registers there. In the clock tree stage the
legalizer then moved cells up to 268 um out of a corner's channel column into
the band beside it, and each pass of the channel repeaters found a new net
that crossed u_mem2. The pass ran out of its five rounds and stopped the
stage. A pin in a band within 40 um of a corridor now counts as a channel pin,
since the router reaches the corridor from there in a few gcells, and a pass
that does not converge leaves a warning and the listed nets to global route,
which stops on any overflow.

================================================ ======= ===== ===== ===== ===== ==============================
Database (global route, 10 iterations)           Total   M2    M3    M4    M5    Where
================================================ ======= ===== ===== ===== ===== ==============================
before: channels at 30%, pins spread, cts        3,526   617   472   2,121 316   over u_mem0, west channel
corridors, word copies at the mouths, cts        2,005   126   613   786   480   over u_mem2, port band
pins over the corridors, placed                  169     2     63    14    90    port band
same with the 40 um reach, cts                   9,314   958   3,413 3,147 1,796 port band corners, over u_mem2
================================================ ======= ===== ===== ===== ===== ==============================

The placed database with the pins at the mouths routed well, but the one
after the clock tree did not. Its overflow sits in the two port band corners
and over both ends of u_mem2, in rows where each corner's 153 x 64 um holds
about 107 input buffers, their 107 diodes, the input registers and the hold
buffers that repair put on the input paths. The corners leave too few tracks
for the pin nets, so they go over u_mem2. The flow's groute stage on that
database had not ended its first round of 50 iterations after 11 minutes and
was stopped.

The scripts were therefore left with the corridors, the word copies and the
40 um reach, and with the previous pin plan (groups spread over the edge).
That combination is the second row above apart from the reach. Its placement
(make ci-strip_engine, 2 min 18 s, floorplan check passed) took 615 crossing
nets and 646 repeaters and reads -0.06 ns of setup and -0.33 ns of hold before
the tree. Its clock tree and global route were not run. Timing in the runs:

================================================ ========= ========= =========
Database                                         WNS (ns)  TNS (ns)  Hold (ns)
================================================ ========= ========= =========
corridors and copies, placed                     -0.04     -0.04     -0.26
corridors and copies, after tree and repair      0.00      0.00      0.00
pins over the corridors, placed                  -1.29     -4.70     -0.30
pins over the corridors, after tree and repair   0.00      0.00      0.00
================================================ ========= ========= =========

The -1.29 ns at placement ran from the configuration register columns to
u_peak.n_in through five channel repeaters, and setup repair in the clock tree
stage took it to +0.07 ns. The corridors take about 70,000 um2 from global
placement, which now reads a minimum density of 0.80 and packs the datapath
band to it.

With the word copies at the mouths, u_mem2's read word passes u_mem0's rows
once a bit, and u_mem0 carried 19 overflow in the second run. The register
stage for u_mem2's rd_word at the channel mouth is therefore not needed, and
no RTL change is proposed.

What is left, in the order in which it would be tried:

- Spread each pin span over its corridor and about 150 um of the port band
  beside it, so that the input buffers, diodes, registers and hold buffers
  have room, and route the placed and the clock tree databases again.
- With pins spread over the edge as now, the overflow is in the port band at
  the configuration group (cfg_data, u_cfg.data_q near x = 800 um) and over
  u_mem2 from u_seq.addr_next and rd_addr. Moving only the configuration and
  hit link groups over the east corridor is a smaller step than moving all
  pins.
- Detailed routing (route.tcl) has not run.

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

On 8 threads: synthesis about 70 s, floorplan and power grid about 10 s,
placement with the channel passes about 3 min 30 s and the clock tree stage
with repair 2 to 4 min. A global route at 10 congestion iterations took
7 min 30 s before the corridors, 4 min 25 s with them, 29 s for the placed
database with the pins at the mouths and 5 min 46 s for the same after the
tree. The groute stage at the default 50 iterations has not yet ended on any
database (45 minutes before, 11 minutes on the last one). Two place runs from
the same power grid database wrote identical place.odb files.

Not done or not checked
-----------------------

- Global route of the final scripts after the clock tree. The cts.odb in the
  build folder is from the run with the pins over the corridors, and make
  rebuilds it from the new place.odb.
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

Channel repeater chains
-----------------------

A net whose pins lie in two bands keeps its driver and gets one repeater at
the far band's mouth, in the nearer side channel. From the port band to the
register band that left the driver with a 1.4 mm run down the channel: on
partition build C one sg13g2_buf_1 of a later repair drove channel_buf_489
from the port band at 5.34 ns of slew after the first ECO round. A run of
more than 450 um along a channel now gets repeaters from the mouth of the
driver's band on, spaced evenly, and one that would fall beside u_mem1, whose
channel takes no cells, moves to the end of that stretch nearer the driver.
On build D the place stage's pass chained the two nets from the port band to
the register band with four repeaters each (518 repeaters for 510 crossing
nets). With the ECO rounds' macro input drivers and 25% margins as well
(runs/strip_engine_eco.rst), the partition's slew and capacitance misses at
slow went from 12 and 4 (build B) and 8 and 4 (build C) to none on build D.
