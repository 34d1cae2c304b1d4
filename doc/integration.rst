Integration notes
=================

`tsf_top` is the track-segment finder of the emulsion-scanning ASIC, a hard
block in IHP SG13G2. It takes tiles from the image link on clk_core at its
west edge and sends candidate records on the candidate link on clk_host at its
east edge. It contains four copies `u_strip0` to `u_strip3` of the hardened
partition `strip_engine`, with four single-port SRAM macros in each, and two
two-port FIFO macros in the spine along its north edge. Ports, registers and
formats are given in the Interfaces note, and behaviour in the Track-segment
finder specification.

================================ ============================================ =====
Item                             Value                                        Run
================================ ============================================ =====
block outline                    4558.08 x 2230.20 um, 10,165,430 um2         T
spine height                     400.68 um along the north edge               T
partition outline                1100.16 x 1806.84 um                         A
placed cells                     13,784 at the top, 44,373 in each partition  T, A
logic cells at synthesis         125,224 over both levels                     T
================================ ============================================ =====

Figures
-------

Every measured figure in these notes stands once, in a table of its section,
with the run that made it. The runs are listed below. A new build replaces the figures
in place. The top was built on the views of partition build A, so the
partition's figures are build A's unless build B is named.

====== ========================================================================= ======================================
Run    What ran                                                                  Results
====== ========================================================================= ======================================
A      whole sign-off of partition build A (flow of commit 8ca7e5a)              build/signoff/strip_engine
B      whole sign-off of partition build B (commit f7a5fef)                      /var/cache/tsf-S2
T      whole sign-off of the top built on build A's views                        build/signoff/tsf_top
OC     the project's own checks on the final views of A and T                    build/signoff_logs/own_checks.log
TB     the testbench runs inside T's sign-off, on RTL                            build/signoff/tsf_top/bench
T-pin  terminals listed from T's routed database with OpenROAD                   build/tsf_top/final.odb
T-ir   tap currents summed from T's IR results (Power)                           build/signoff/tsf_top/ir
W      sign-off's power check on the trial layouts over the whole workload run   /var/cache/pw-out/tsf_top_whole
====== ========================================================================= ======================================

Timing is sign-off's at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with its extraction. Power, IR drop and
currents are at the typical corner (1.2 V, 25 C) in mode func. Neither A nor T
passed sign-off, and the misses are listed under Open items.

Clocks
------

========= ========= ===== =====================================================
Port      Frequency Edge  Source
========= ========= ===== =====================================================
clk_core  115.2 MHz west  the image link's word clock, which also clocks the deserializer's link flops
clk_host  100 MHz   east  the host link's clock
========= ========= ===== =====================================================

The insertion delay below runs from the clock pin to the mean clock arrival
at the block's registers of that clock, which is also the reference of every
port budget. The spread is the largest distance of a port register from that
mean.

========= ============ ============ ============ ================================= =====
Clock     Slow         Typical      Fast         Spread at slow                    Run
========= ============ ============ ============ ================================= =====
clk_core  5.658 ns     3.585 ns     2.469 ns     0.407 ns over 83 port registers   T
clk_host  1.578 ns     0.998 ns     0.676 ns     0.090 ns over 107 port registers  T
========= ============ ============ ============ ================================= =====

- Every register uses the rising edge. The two clocks are asynchronous to
  each other, and the block needs no phase relation between them.
- The chip's tree must bring clk_core to the deserializer's link flops at the
  block's pin arrival plus the insertion of the table, at each corner and
  within the chip's own skew allowance. The host's flops need the same on
  clk_host.
- Most of clk_core's insertion is a chain of sg13g2_buf_16 delay buffers
  behind the input buffer. The tree builder added it to bring the top's
  registers level with the partitions' port registers, whose own tree starts
  at the partition pin.
- In scan shift both clock ports carry the 25 MHz scan clock, from one
  source.
- Both clocks must run during a reset and during BIST.

Resets
------

============ ====== ============ ===================================================
Port         Active Minimum      Release
============ ====== ============ ===================================================
rst_core_n   low    100 ns       synchronized on clk_core, and again in each partition
rst_host_n   low    100 ns       synchronized on clk_host
============ ====== ============ ===================================================

- Both resets are asserted asynchronously. Either may be asserted alone or
  with the other, at any time, and either may be released first. Each side
  resumes once it sees the other side alive.
- The minimum of 100 ns (11 clk_core or 10 clk_host cycles) applies with both
  clocks running. At power-up both resets must be held for at least that long
  after both clocks are stable.
- test_mode must be 0 while a reset is applied, because test_mode holds every
  reset synchronizer released.
- Scan leaves every register in an arbitrary state, so both resets must be
  applied after scan and before function.
- While a domain is in reset its link accepts nothing (img_ready low,
  cand_valid low). What each reset clears and what the other domain sees is
  given in the specification, section Clocks and resets.

Image source at a core reset. The image source must abandon the packet that it
is sending when rst_core_n is asserted, and start again with a header.
img_ready falls at the assertion without waiting for a clock edge, so a word
offered then is not taken, and it rises a few cycles after the release
(Interfaces, section Outputs at a reset). The first word that the block
accepts after the release is parsed as a header, because the link has no
start-of-packet signal and the receiver cannot find a header in the middle of
a packet. A tile whose packet was cut short is lost without its end-of-tile
record.

Host after a reset. A core reset withdraws a record that waits on cand_data
and discards the records in the FIFO. Records of the tile in progress already
delivered stay without an end-of-tile record. A host reset discards the
records in the FIFO, and the tile in progress then continues. Its end-of-tile
record gives the tile's candidate count, so the host can tell from the records
that it received that the tile is incomplete.

Links
-----

Both links use valid/ready as defined in the Interfaces note, section Top
level ports.

Image link (west, clk_core, 64 bits):

- img_ready comes straight from a flip-flop. It can still be 1 in the cycle
  after the last word of a packet, and a word accepted there is held and
  parsed later, so the source may go straight on.
- The block holds img_ready low from a tile's last pixel word until that
  tile's end-of-tile record is in the FIFO, and from the first packet
  boundary after a BIST request until the BIST ends.
- During a packet img_ready stays high, so a full tile loads in 6,144 cycles
  when the source sends one word a cycle.
- The source must complete every packet that it starts, except at a core
  reset. A truncated packet cannot be seen on the link.

Candidate link (east, clk_host, 64 bits):

- cand_valid comes straight from a flip-flop. cand_last marks the end-of-tile
  record.
- The host may hold cand_ready low for as long as it likes. The block then
  holds its records and stops taking tiles, and loses nothing.
- To reach the stated vote time the host must take one record in every
  cycle.

Port timing
-----------

Budgets count from the mean clock arrival of the Clocks section. Every port
is timed with an sg13g2_buf_2 driver and a 20 fF load. Inputs are checked for
hold with an outside delay of 0, so the hold slack is how much earlier than
the reference edge the neighbour's data may change.

================================ ======== ================ ================ =========== =========== =====
Ports                            Clock    Input delay      Output delay     Setup slack Hold slack  Run
================================ ======== ================ ================ =========== =========== =====
img_data, img_valid              clk_core 5.64 ns (65%)                     0.656 ns    0.191 ns    T
img_ready                        clk_core                  5.64 ns (65%)    1.947 ns    0.285 ns    T
bist_start                       clk_core 3.47 ns (40%)                     2.859 ns    0.144 ns    T
bist_done, bist_fail             clk_core                  3.47 ns (40%)    4.044 ns    0.222 ns    T
cand_ready                       clk_host 4.5 ns (45%)                      1.075 ns    0.246 ns    T
cand_data, cand_valid, cand_last clk_host                  4.5 ns (45%)     3.734 ns    0.153 ns    T
scan_in, scan_en, test_mode      scan     16.0 ns (40%)                     18.963 ns   0.152 ns    T
scan_out                         scan                      16.0 ns (40%)    19.399 ns   0.262 ns    T
rst_core_n                       clk_core 8.68 ns bound                     2.894 ns                T
rst_host_n                       clk_host 10.0 ns bound                     5.344 ns                T
================================ ======== ================ ================ =========== =========== =====

- The scan rows are mode shift, with both clocks at 40 ns. In mode func the
  scan and test inputs take 40% of their clock's period and are held static.
- Each reset's release is a set_max_delay of one period of its own clock
  from the mean arrival to its synchronizer, with no hold check, because the
  assertion has no clock relation.
- The image link registers sit within 100 um of their pins, with at most a
  buffer in between.

Pins
----

Every signal pin is 0.26 um wide and reaches 0.78 um into the block from its
edge. Positions are pin centres in block coordinates, with the origin at the
south-west corner.

================= ===== ================== ============================= ========= =====
Edge              Pins  Layers             Centres                       Pitch     Run
================= ===== ================== ============================= ========= =====
west, x 0.39      68    Metal3, Metal5     y 1913.52 to 2138.64 um       3.36 um   T-pin
east, x 4557.69   69    Metal3, Metal5     y 1911.84 to 2140.32 um       3.36 um   T-pin
north, y 2229.81  149   Metal2, Metal4     x 525.60 to 3045.60 um        2.88 um   T-pin
south             none
================= ===== ================== ============================= ========= =====

West edge, from south to north:

==================== ================================ ============================ =====
Pins                 Layer                            Centre y                     Run
==================== ================================ ============================ =====
rst_core_n           Metal3                           1913.52 um                   T-pin
img_ready            Metal5                           1916.88 um                   T-pin
img_valid            Metal3                           1920.24 um                   T-pin
img_data[i], i < 32  Metal5 for even i, else Metal3   1923.60 + 3.36 i um          T-pin
clk_core             Metal5                           2031.12 um                   T-pin
img_data[i], i > 31  Metal3 for even i, else Metal5   2034.48 + 3.36 (i - 32) um   T-pin
==================== ================================ ============================ =====

East edge, from south to north:

==================== ================================ ============================ =====
Pins                 Layer                            Centre y                     Run
==================== ================================ ============================ =====
rst_host_n           Metal3                           1911.84 um                   T-pin
cand_ready           Metal5                           1915.20 um                   T-pin
cand_valid           Metal3                           1918.56 um                   T-pin
cand_last            Metal5                           1921.92 um                   T-pin
cand_data[i], i < 32 Metal3 for even i, else Metal5   1925.28 + 3.36 i um          T-pin
clk_host             Metal3                           2032.80 um                   T-pin
cand_data[i], i > 31 Metal5 for even i, else Metal3   2036.16 + 3.36 (i - 32) um   T-pin
==================== ================================ ============================ =====

North edge, from west to east. Each engine's chains sit above the engine
where the FIFO macros leave the edge free, and the controls and the top's own
chains above the middle channel. In a chain group scan_out[c] stands 2.88 um
east of scan_in[c], and chain c + 1 follows 5.76 um east of chain c. The
controls stand in the order scan_en, test_mode, bist_start, bist_done and
bist_fail.

========================== ====================== ============================ =====
Pins                       Layers                 First and last centre x      Run
========================== ====================== ============================ =====
scan_in, scan_out [15:0]   in Metal2, out Metal4  525.60 to 614.88 um          T-pin
scan_in, scan_out [31:16]  in Metal2, out Metal4  1666.08 to 1755.36 um        T-pin
controls                   Metal2 and Metal4 in   2249.28 to 2260.80 um        T-pin
                           turn, from Metal2
scan_in, scan_out [71:64]  in Metal4, out Metal2  2263.68 to 2306.88 um        T-pin
scan_in, scan_out [47:32]  in Metal2, out Metal4  2803.68 to 2892.96 um        T-pin
scan_in, scan_out [63:48]  in Metal2, out Metal4  2956.32 to 3045.60 um        T-pin
========================== ====================== ============================ =====

The block's signals use Metal1 to Metal5 and its grid TopMetal1 and
TopMetal2, so the chip must route nothing over the block.

Power
-----

The supplies are VDD and VSS, 1.2 V nominal. Each rail enters through six
taps on TopMetal2, at 25, 50 and 75% of the north and south edges, on the
block's 18 um edge straps, and the chip's pad ring must deliver each rail to
them.

Peak power is taken over the workload run's peak window, in which all four
engines vote the densest tile while its records stream out (specification,
section IR drop).

================================== =============================================== =====
Mode and part                      Power                                           Run
================================== =============================================== =====
length of the peak window          138,080 ns (15,908 clk_core cycles)             TB
func peak window, whole block      306.7 mW, with 100% of 36,067 pins annotated    T
func peak window, each engine      73.75 mW, of it 30.59 mW in its SRAM macros     A
func peak window, top's own cells  11.74 mW                                        T
func peak window, FIFO macros      0.51 mW                                         T
func whole workload run, block     212.6 mW on the trial layouts                   W
shift, capture, BIST and idle      not measured
================================== =============================================== =====

Supply taps and their currents at 1.25x peak:

==== ====== ============ ============ ======================= =====
Rail Edge   x            y            Current at 1.25x peak   Run
==== ====== ============ ============ ======================= =====
VDD  south  1139.52 um   21.78 um     94.5 mA                 T-ir
VDD  south  2279.04 um   21.78 um     86.3 mA                 T-ir
VDD  south  3418.56 um   21.78 um     91.7 mA                 T-ir
VDD  north  1139.52 um   2184.08 um   16.2 mA                 T-ir
VDD  north  2279.04 um   2184.08 um   13.2 mA                 T-ir
VDD  north  3418.56 um   2184.08 um   17.6 mA                 T-ir
VSS  south  1139.52 um   45.78 um     75.4 mA                 T-ir
VSS  south  2279.04 um   45.78 um     69.3 mA                 T-ir
VSS  south  3418.56 um   45.78 um     75.0 mA                 T-ir
VSS  north  1139.52 um   2208.08 um   33.2 mA                 T-ir
VSS  north  2279.04 um   2208.08 um   29.7 mA                 T-ir
VSS  north  3418.56 um   2208.08 um   36.9 mA                 T-ir
==== ====== ============ ============ ======================= =====

The IR analysis feeds each tap as an 18 x 18 um source box at an ideal
supply. A tap's current is the sum over the resistors that join a TopMetal2
node inside its box to any other node, from the current file of that
analysis, times 1.25. The six taps of each rail add up to the block's whole
current. The south taps carry most of it, because the partitions, which draw
nearly all the power, stand along the south edge.

================================== ========================================= ================ =====
Check                              Measured                                  Limit            Run
================================== ========================================= ================ =====
static IR drop, both levels, 1.25x VDD 6.20 mV, VSS 6.59 mV                  24 mV per rail   OC
static IR drop, top alone, 1x      3.0 mV (0.25%)                            1%               T
strap and via current, 1.25x       worst 31.8% (partition Metal1, VDD)       70% of DC limit  OC
TopMetal2 at the taps, 1.25x       2.55 mA/um, 15.9% of 16 mA/um (VDD)       70% of DC limit  OC
================================== ========================================= ================ =====

- The drop is measured from the taps. Drop between the pads and the taps
  belongs to the chip.
- A feed to a tap must stay within 70% of the technology LEF's DC limit on
  TopMetal2, so it needs 1 um of width for every 11.2 mA of its tap's
  current.
- A TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs
  beside it for more than 50 um. The chip's feeds to the taps must keep this
  spacing too.
- Power, IR drop and tap currents rest on the typical views of the cells and
  of the kit's SRAM macros alone, with activity from a run without cell
  delays, so glitch power is left out. They are estimates for a slow or fast
  chip corner.

Test
----

============ ======= ========= ============================================
Mode         scan_en test_mode Use
============ ======= ========= ============================================
func         0       0         operation, BIST
shift        1       1         scan shift at 25 MHz on both clock ports
capture      0       1         scan capture (not a timed mode)
============ ======= ========= ============================================

test_mode holds every reset synchronizer released and every memory enable
low, on the engines' macros and the FIFO macros alike. In function it must
therefore be 0, because with test_mode at 1 the block drops its memory
writes silently.

Scan chains:

========================= ========================================== ========== =====
Chains                    Domain and place                           Flops      Run
========================= ========================================== ========== =====
16 s to 16 s + 14         chains 0 to 14 of `u_strip<s>`, clk_core   337 each   OC
16 s + 15                 chain 15 of `u_strip<s>`, clk_core         328        OC
64 to 70                  the top's own, clk_core                    224 to 225 OC
71                        the top's own, clk_host                    324        OC
all 72                                                               23,427     OC
========================= ========================================== ========== =====

Scan sequence:

1. Raise test_mode to 1 and keep it there through shift and capture. The
   reset pins then have no effect.
2. Raise scan_en to 1 and drive the 25 MHz scan clock on clk_core and
   clk_host from one source.
3. Shift for at least as many cycles as the longest chain has flops, with
   scan_in[c] feeding chain c and scan_out[c] giving its last flop.
4. Drop scan_en to 0 for capture, then raise it again to shift out.
5. Drop test_mode to 0, then apply both resets before function.

- The macros take no part in scan, since test_mode holds their enables low.
  ATPG must treat their data outputs as unknown.
- Clock gates follow scan_en, so every gated register shifts.
- In function scan_out follows the last register of its chain and is to be
  ignored.

BIST sequence:

1. Hold scan_en and test_mode at 0, keep both clocks running and both resets
   released.
2. Drive bist_start to 1 for at least one clk_core cycle, and back to 0
   before the BIST ends. A bist_start still high when the BIST ends raises a
   new request, so a level held high repeats the BIST.
3. img_ready falls after the last word of the packet in progress, or two
   cycles after the request between packets, and stays low until the BIST
   ends. The host must keep taking records.
4. The BIST starts once the block is between packets with no tile loaded or
   voting and every record, end-of-tile records included, has been taken by
   the host. bist_done falls as it starts.
5. bist_done rises at the end with bist_fail valid. Both then hold until the
   next BIST starts, and both are 0 after a core reset. img_ready rises one
   cycle after bist_done, and the next tile loads as usual.

================================================= ================================== =====
BIST figure                                       Value                              Run
================================================= ================================== =====
passing BIST, bist_done low to high               7,396 to 7,397 clk_core cycles     TB
                                                  (64.2 us)
================================================= ================================== =====

- bist_fail is 1 when any engine collar, the FIFO march or either port-B pass
  finds a fault. It is also 1 when the host side is not running, or is reset,
  during the port-B passes.
- A request raised while a BIST is pending or running is taken into it and
  starts no second BIST.

Partition views
---------------

The top was built, placed and routed on the views of `strip_engine` below,
and sign-off timed the top with them. The same views come with the hand-off.

================ ===================================================================================== =====
View             Contents                                                                              Run
================ ===================================================================================== =====
LEF              the partition's outline, 218 signal pins on the north edge on Metal2 and Metal4, VDD  A
                 and VSS as TopMetal1 pins, Metal1 to Metal5 blocked over the whole outline
Liberty          one file per corner (slow, typical, fast), written from the routed database with the  A
                 flow's extraction at sign-off's capacitance factors, and with no power
GDS, netlist     the routed partition, merged into the block's GDS and used for flat timing            A
================ ===================================================================================== =====

- The top draws its own TopMetal1 straps exactly on the partition's TopMetal1
  pins and joins them to its TopMetal2 straps through TopVia2.
- The Liberty's clock tree path on clk_core, minimum and maximum alike, is
  replaced by the mean clock arrival of the partition's port registers at
  that corner. The top's registers talk only to those registers, so the top's
  tree builder aims each partition's clock pin earlier by that value and
  lands the top's boundary registers on the partition's port registers.
- Each corner's view times the SRAM macros with the kit's Liberty of that
  corner, so no timing figure rests on a typical SRAM view alone. The kit's
  fast SRAM view is characterized at -55 C, where the cells' fast corner is
  at -40 C. What rests on the typical views alone is power, IR drop and the
  tap currents, which are estimates (Power).
- The Liberty carries no power, so the block's power counts each engine at
  the power of the partition's own run.

The views were checked against flat timing of both routed netlists, each
with sign-off's extraction of its level, the partition's read under every
instance. The views give the port registers' insertion closely, but the flat
run finds setup and hold misses that timing on the views does not show.

============================================= ===================== ============================== =========
Figure                                        Abstract              Flat                           Run
============================================= ===================== ============================== =========
partition insertion, slow                     3.118 ns              3.081 to 3.115 ns (4 copies)   A, OC
partition insertion, typical                  2.033 ns              not measured                   A
partition insertion, fast                     1.411 ns              1.390 to 1.403 ns (4 copies)   A, OC
setup, slow                                   -0.007 ns (1)         -0.262 ns (1)                  T, OC
hold, fast                                    +0.030 ns             -0.071 ns (62)                 T, OC
boundary register pairs, slow                 not seen              0.72 to 1.05 ns apart          OC
boundary register pairs, fast                 not seen              0.36 to 0.44 ns apart          OC
============================================= ===================== ============================== =========

- The worst setup path is the same in both, e1_valid to
  g_steer[0].u_write_steer.wr_addr[10]. The worst flat hold endpoint is the
  D pin of bist_hold.
- The flat check reads the kit's own cell Liberty (revision 0.1.4) where
  sign-off reads the platform's (revision 0.1.3). The run record Flow timing
  against sign-off's found that revision alone times the partition's worst
  path 0.13 ns slower, so part of the setup gap may be the library.
- Sign-off times the top on the views as given. The chip team should time the
  block flat, with the partition's netlist and SPEF, until the abstract and
  the flat timing agree.

Hand-off views
--------------

`make handoff` collects the views below from the routed databases.

============ ========================================================================
Level        Views
============ ========================================================================
tsf_top      GDS with the partitions and macros merged, netlist, SPEF at slow,
             typical and fast, SDC of the modes func and shift
strip_engine GDS, netlist, LEF, Liberty at slow, typical and fast, SPEF at slow,
             typical and fast, SDC of the modes func and shift
============ ========================================================================

- No LEF or Liberty view of `tsf_top` is made. The chip team times the block
  from its netlist and SPEF with the partition's views or its netlist.
- The IR-drop and current-density results at 1.25x peak, with the workload
  activity behind them, come with the sign-off reports.

Guarantees and needs
--------------------

The block guarantees:

- img_ready and cand_valid come from flip-flops, and no port accepts a
  transfer while the logic behind it is in reset
- no record is lost or repeated at any back-pressure or candidate density
- within one strip, records leave in row order and then column order, and the
  end-of-tile record follows every record of its tile
- a full tile loads in 6,144 cycles, and at 4 lanes on an 8 x 8 grid its
  end-of-tile record enters the FIFO within 10,000 cycles of the last pixel
  word, up to the density stated in the specification, section Throughput

The block needs:

- an image source that keeps the valid/ready rules, completes every packet,
  abandons its packet at a core reset, runs on clk_core and meets the 5.64 ns
  budget from the mean arrival of the Clocks section
- a host that keeps the valid/ready rules, takes every record before a BIST
  can start and, for full throughput, takes one record a cycle
- resets of at least 100 ns with both clocks running and test_mode at 0
- scan_en and test_mode at 0 in operation
- each rail delivered at its six taps, with feeds sized for the tap currents

Open items
----------

The block is not signed off. The sign-off pending list carries the misses
below. Where a partition row names two builds, the top was built on A.

======================================= ============================================================ =========
Item                                    Figure                                                       Run
======================================= ============================================================ =========
partition setup, slow                   B -0.581 ns on 4 far-macro endpoints (u_mem.u_mem0.wen to    B, A
                                        u_mem3 A_ADDR[6]), A +0.111 ns
partition hold, fast                    B -0.086 ns on 11 endpoints, A -0.012 ns on 2 scan data pins B, A
partition slew, slow                    B 12 pins, worst channel_buf_489/A 3.353 ns against 2.507 ns B, A
                                        A 4 pins, worst u_mem3 A_DIN[61] 1.07 ns against 0.60 ns
partition capacitance, slow             B 4 drivers, worst 503 fF against 300 fF, A 2 drivers        B, A
partition port skew, slow               B 1.834 ns at u_rst.stage1, A 0.613 ns at                    B, A
                                        u_mem.u_collar3.fail, against 0.5 ns
partition DRC                           A 80 NW.b1 markers at the macros' west edges, B passes       A, B
top setup, slow                         1 endpoint, figure under Partition views                     T
top slew, slow                          2 pins, FIFO B_BIST_ADDR[1] 0.617 ns against 0.595 ns        T
top capacitance, slow                   2 drivers, worst wire7223/X 367.6 fF against 300 fF          T
top DRC                                 run stopped (KLayout exited with -9), a DRC-only rerun has   T
                                        no result, and the merged GDS holds build A's partition
top LVS inside the partition            waits on a clean partition run                               T
flat timing                             setup and hold, figures under Partition views, and hold      OC
                                        also in mode shift (60 endpoints)
boundary register skew                  figures under Partition views, against 0.3 ns                OC
image link register skew                reg_value[31] 0.377 ns before the mean at slow, against      OC
                                        0.3 ns
======================================= ============================================================ =========

Also open:

- a top built on build B's views, and a partition build that passes both
  setup and DRC
- the sign-off records of both levels, which need a run on a passing layout
- a whole `make signoff` from a clean checkout
- the hand-off views of these builds, because the present hand-off folder
  holds the views of an earlier build
- power in the modes shift and BIST, and at the slow and fast corners
