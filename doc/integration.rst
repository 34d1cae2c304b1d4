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
block outline                    4558.08 x 2181.06 um, 9,941,446 um2          R3
spine height                     434.70 um along the north edge               R3
partition outline                1100.16 x 1723.68 um                         R3
placed cells                     14,351 at the top, 41,991 in each partition  R3
logic cells at synthesis         125,239 over both levels                     R3
================================ ============================================ =====

Figures
-------

Every measured figure in these notes stands once, in a table of its section,
with the run that made it. The runs are listed below. A new build replaces
the figures in place.

Release 1.3 (run R3) is the release that these notes describe: its
release build, run R20, one `make -j2 signoff` from a clean checkout of
5fcec79 with an empty build folder, and the `--record` and `--release` runs
from clean checkouts of ba47b7e and 130d509 on the same build
(runs/release_1_3.rst). Release 1.3 mends the image link receiver at a BIST
request and bounds the crossings into clk_core at 8.68 ns; the top was laid
out again, and the partition is release 1.2's design. Both levels pass
sign-off with `--release`, and every own check passed. Figures marked R1
are release 1.1's (a clean checkout of 845116a, runs/release_1_1.rst) and
were not measured again: the port timing table and the scan chains'
lengths, which the own scan check confirmed (72 chains,
the longest 337). Figures still marked E, TE or R are release 1.0's
(runs/release_1_0.rst): the tap currents.

Interface changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The image link: a word taken at the edge that samples a BIST request
  between packets is parsed, and a packet that it opens completes before
  the receiver closes (Interfaces, Memory BIST and Requests that meet). On
  release 1.2 such a word could be lost.
- The clock insertion of the Clocks section moved with the new top layout,
  by +0.020 ns at slow and +0.008 ns at fast for clk_core and +0.043 /
  +0.023 ns for clk_host. The outline, spine, supply taps and pins are
  release 1.2's.

The chip clocks the deserializer's link flops to the block's clk_core
insertion (Clocks). The insertion is sign-off's mean clock arrival at the
block's clk_core registers, with the late derate; the top's Liberty gives
3.599 to 3.978 ns at slow and 1.522 to 1.683 ns at fast as the min and max
clock tree path (V-R3), and the own measure without derate reads 3.978 /
1.683 ns to the mean of the top's 1,571 clk_core registers
(runs/clock_breakdown_release_1_3_tsf_top.txt).

====== ========================================================================= ======================================
Run    What ran                                                                  Results
====== ========================================================================= ======================================
E      whole sign-off of partition build E, after its third ECO round            /var/cache/tsf-E/signoff/strip_engine
TE     whole sign-off of the top built on build E's views, after two ECO rounds  /var/cache/tsf-E/signoff/tsf_top
TB     the testbench runs inside TE's sign-off, on RTL                           /var/cache/tsf-E/signoff/tsf_top/bench
P-R3   every signal pin of R3's final top database, by flow/common/pin_list.tcl  /var/cache/tsf-R20/handoff/tsf_top/pins.txt
       and pin_table.py (make handoff)
TE-ir  tap currents summed from TE's IR results (Power)                          /var/cache/tsf-E/signoff/tsf_top/ir
W      sign-off's power check on the trial layouts over the whole workload run   /var/cache/pw-out/tsf_top_whole
R      make -j2 signoff from a clean checkout of 0fab129 (release 1.0)           /var/cache/tsf-release/signoff
R1     make -j2 signoff from a clean checkout of 845116a (release 1.1)           /var/cache/tsf-R14/signoff
R3     make -j2 signoff from a clean checkout of 5fcec79 (release 1.3, run R20,  /var/cache/tsf-R20/signoff
       runs/release_1_3.rst), and the --record and --release runs of both levels
OC-R3  the project's own checks inside R20, and make boundary-pairs              /var/cache/tsf-R20/signoff_logs
V-R3   make top-views-check on R3's routed top                                   /var/cache/tsf-R20/tsf_top/views_check
H-R3   make handoff on R3's build: views, BIST and shift power, density, strict  /var/cache/tsf-R20/handoff
       antenna, pin list
OC-R1  the project's own checks inside R1                                        /var/cache/tsf-R14/signoff_logs
PT-R1  flow/common/corner_timing.tcl with PORT_TIMING on R1's top, each corner   /var/cache/tsf-R14/port_timing
       and mode in a session of its own
H-R1   make handoff on R1's build: BIST and shift power, density, strict antenna /var/cache/tsf-R14/handoff
V-R1   the block views' rules of make handoff and make top-views-check on R1's   /var/cache/h_abs/tsf_top/views_check
       routed top (runs/top_views.rst)
====== ========================================================================= ======================================

Timing is sign-off's at the slow corner (1.08 V, 125 C) for setup and at the
fast corner (1.32 V, -40 C) for hold, with its extraction. Power, IR drop and
currents are at the typical corner (1.2 V, 25 C) in mode func. Both levels of
R3 pass sign-off, and what stays open is listed under Open items.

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
clk_core  3.890 ns     2.449 ns     1.639 ns     0.086 ns over 83 port registers   R3
clk_host  1.623 ns     1.023 ns     0.690 ns     0.137 ns over 107 port registers  R3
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
  at the partition pin, and the trim stage set it on the extracted design.
- clk_host's widest port register is cand_last, 0.252 ns after the mean at
  slow and 0.118 ns at fast.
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
img_data, img_valid              clk_core 5.64 ns (65%)                     0.255 ns    0.284 ns    PT-R1
img_ready                        clk_core                  5.64 ns (65%)    1.548 ns    0.386 ns    PT-R1
bist_start                       clk_core 3.47 ns (40%)                     2.075 ns    0.214 ns    PT-R1
bist_done, bist_fail             clk_core                  3.47 ns (40%)    3.812 ns    0.260 ns    PT-R1
cand_ready                       clk_host 4.5 ns (45%)                      1.242 ns    0.156 ns    PT-R1
cand_data, cand_valid, cand_last clk_host                  4.5 ns (45%)     3.757 ns    0.156 ns    PT-R1
scan_in, scan_en, test_mode      scan     16.0 ns (40%)                     19.062 ns   0.165 ns    PT-R1
scan_out                         scan                      16.0 ns (40%)    19.188 ns   0.227 ns    PT-R1
rst_core_n                       clk_core 8.68 ns bound                     3.167 ns                PT-R1
rst_host_n                       clk_host 10.0 ns bound                     5.320 ns                PT-R1
================================ ======== ================ ================ =========== =========== =====

- The scan rows are mode shift, with both clocks at 40 ns. In mode func the
  scan and test inputs take 40% of their clock's period and are held static.
- Each reset's release is a set_max_delay of one period of its own clock
  from the mean arrival to its synchronizer, with no hold check, because the
  assertion has no clock relation.
- The image link registers sit within 25 um of their pins. Between pin and
  register stand the input buffer and one or two hold delay cells
  (sg13g2_dlygate4sd3_1), where the plan allows only a buffer (Open items).

Pins
----

Every signal pin is 0.26 um wide and reaches 0.78 um into the block from its
edge. Positions are pin centres in block coordinates, with the origin at the
south-west corner.

================= ===== ================== ============================= ========= ======
Edge              Pins  Layers             Centres                       Pitch     Run
================= ===== ================== ============================= ========= ======
west, x 0.39      68    Metal3, Metal5     y 1847.58 to 2072.70 um       3.36 um   P-R3
east, x 4557.69   69    Metal3, Metal5     y 1845.90 to 2074.38 um       3.36 um   P-R3
north, y 2180.67  149   Metal2, Metal4     x 525.60 to 3045.60 um        2.88 um   P-R3
south             none
================= ===== ================== ============================= ========= ======

West edge, from south to north:

==================== ================================ ============================ ======
Pins                 Layer                            Centre y                     Run
==================== ================================ ============================ ======
rst_core_n           Metal3                           1847.58 um                   P-R3
img_ready            Metal5                           1850.94 um                   P-R3
img_valid            Metal3                           1854.30 um                   P-R3
img_data[i], i < 32  Metal5 for even i, else Metal3   1857.66 + 3.36 i um          P-R3
clk_core             Metal5                           1965.18 um                   P-R3
img_data[i], i > 31  Metal3 for even i, else Metal5   1968.54 + 3.36 (i - 32) um   P-R3
==================== ================================ ============================ ======

East edge, from south to north:

==================== ================================ ============================ ======
Pins                 Layer                            Centre y                     Run
==================== ================================ ============================ ======
rst_host_n           Metal3                           1845.90 um                   P-R3
cand_ready           Metal5                           1849.26 um                   P-R3
cand_valid           Metal3                           1852.62 um                   P-R3
cand_last            Metal5                           1855.98 um                   P-R3
cand_data[i], i < 32 Metal3 for even i, else Metal5   1859.34 + 3.36 i um          P-R3
clk_host             Metal3                           1966.86 um                   P-R3
cand_data[i], i > 31 Metal5 for even i, else Metal3   1970.22 + 3.36 (i - 32) um   P-R3
==================== ================================ ============================ ======

North edge, from west to east. Each engine's chains sit above the engine
where the FIFO macros leave the edge free, and the controls and the top's own
chains above the middle channel. In a chain group scan_out[c] stands 2.88 um
east of scan_in[c], and chain c + 1 follows 5.76 um east of chain c. The
controls stand in the order scan_en, test_mode, bist_start, bist_done and
bist_fail.

========================== ====================== ============================ ======
Pins                       Layers                 First and last centre x      Run
========================== ====================== ============================ ======
scan_in, scan_out [15:0]   in Metal2, out Metal4  525.60 to 614.88 um          P-R3
scan_in, scan_out [31:16]  in Metal2, out Metal4  1666.08 to 1755.36 um        P-R3
controls                   Metal2 and Metal4 in   2249.28 to 2260.80 um        P-R3
                           turn, from Metal2
scan_in, scan_out [71:64]  in Metal4, out Metal2  2263.68 to 2306.88 um        P-R3
scan_in, scan_out [47:32]  in Metal2, out Metal4  2803.68 to 2892.96 um        P-R3
scan_in, scan_out [63:48]  in Metal2, out Metal4  2956.32 to 3045.60 um        P-R3
========================== ====================== ============================ ======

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
func peak window, whole block      261.2 mW, with 100% of 37,071 pins annotated    R3
func peak window, each engine      63.13 mW, of it 30.59 mW in its SRAM macros     R3
func peak window, top's own cells  8.14 mW                                         R3
func peak window, FIFO macros      0.51 mW                                         R3
func whole workload run, block     212.6 mW on the trial layouts                   W
BIST, whole block                  96.59 mW over 64,000 ns of the second BIST run  H-R3
BIST, each engine                  20.51 mW                                        H-R3
shift at 25 MHz, whole block       about 51.8 mW (estimate)                        H-R3
shift at 25 MHz, each engine       about 12.07 mW (estimate)                       H-R3
shift at 25 MHz, top's own cells   about 3.50 mW (estimate)                        H-R3
capture and idle                   not measured
================================== =============================================== =====

- BIST power comes from sign-off's own power check (`signoff run --only
  power`) on a copy of each level's configuration whose workload is the
  bench's bist run, from 206,900 to 270,900 ns. In that window the second
  BIST runs (bist_done low from 206,805 to 271,003 ns), which passes without
  a fault; the hand-off checks the window against the run's own log. At the
  top each engine counts with its own BIST power.
- Shift power has no simulated workload, because the bench holds scan_en
  low. The estimate takes mode shift's constraints (both clocks at 40 ns,
  scan_en and test_mode at 1) and lets every scan input toggle in half of the
  cycles, with the other data inputs still; the timer carries that activity
  along the chains. Test data with fewer changes draws less.

Supply taps and their currents at 1.25x peak:

==== ====== ============ ============ ======================= ======
Rail Edge   x            y            Current at 1.25x peak   Run
==== ====== ============ ============ ======================= ======
VDD  south  1139.52 um   21.78 um     94.6 mA                 TE-ir
VDD  south  2279.04 um   21.78 um     86.5 mA                 TE-ir
VDD  south  3418.56 um   21.78 um     91.9 mA                 TE-ir
VDD  north  1139.52 um   2135.08 um   16.5 mA                 TE-ir
VDD  north  2279.04 um   2135.08 um   13.5 mA                 TE-ir
VDD  north  3418.56 um   2135.08 um   17.8 mA                 TE-ir
VSS  south  1139.52 um   45.78 um     75.7 mA                 TE-ir
VSS  south  2279.04 um   45.78 um     69.6 mA                 TE-ir
VSS  south  3418.56 um   45.78 um     75.3 mA                 TE-ir
VSS  north  1139.52 um   2159.08 um   33.4 mA                 TE-ir
VSS  north  2279.04 um   2159.08 um   29.8 mA                 TE-ir
VSS  north  3418.56 um   2159.08 um   37.0 mA                 TE-ir
==== ====== ============ ============ ======================= ======

The tap currents are release 1.0's (TE-ir) and were not summed again on
release 1.1, 1.2 or 1.3. Release 1.3's peak power is 15% lower (261.2
against 307.9 mW), and its north taps lie at the y given here (R3), 49 um
lower than release 1.0's with the lower die. The
IR analysis feeds each tap as an 18 x 18 um source box at an ideal
supply. A tap's current is the sum over the resistors that join a TopMetal2
node inside its box to any other node, from the current file of that
analysis, times 1.25. The six taps of each rail add up to the block's whole
current. The south taps carry most of it, because the partitions, which draw
nearly all the power, stand along the south edge.

================================== ========================================= ================ =====
Check                              Measured                                  Limit            Run
================================== ========================================= ================ =====
static IR drop, both levels, 1.25x VDD 4.39 mV, VSS 5.28 mV                  24 mV per rail   OC-R3
static IR drop, top alone, 1x      2.217 mV (0.18%)                          1%               R3
strap and via current, 1.25x       worst 33.5% (partition, VSS)              70% of DC limit  OC-R3
TopMetal2 at the taps, 1.25x       2.57 mA/um, 16.0% of 16 mA/um (VDD)       70% of DC limit  OC-R1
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
16 s to 16 s + 14         chains 0 to 14 of `u_strip<s>`, clk_core   337 each   OC-R1
16 s + 15                 chain 15 of `u_strip<s>`, clk_core         328        OC-R1
64 to 70                  the top's own, clk_core                    224 to 225 OC-R1
71                        the top's own, clk_host                    324        OC-R1
all 72                                                               23,427     OC-R1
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
   before the BIST ends. bist_start is sampled from the third clk_core edge
   after the release of rst_core_n. A bist_start still high when the BIST ends raises a
   new request, so a level held high repeats the BIST.
3. img_ready falls at the next packet boundary and stays low until the BIST
   ends. The words still taken after the request are given in the Interfaces
   note, section Memory BIST. The host must keep taking records.
4. The BIST starts once the block is between packets with no tile loaded or
   voting and every record, end-of-tile records included, has been taken by
   the host. bist_done falls as it starts.
5. bist_done rises at the end with bist_fail valid. Both then hold until the
   next BIST starts, and both are 0 after a core reset. img_ready rises one
   cycle after bist_done, and the next tile loads as usual.

================================================= ================================== =====
BIST figure                                       Value                              Run
================================================= ================================== =====
passing BIST, bist_done low to high               7,395 to 7,397 clk_core cycles     TB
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
LEF              the partition's outline, 218 signal pins on the north edge on Metal2 and Metal4, VDD  R1
                 and VSS as TopMetal1 pins, Metal1 to Metal5 blocked over the whole outline
Liberty          one file per corner (slow, typical, fast), written from the routed database with the  R1
                 flow's extraction at sign-off's capacitance factors, and with no power
GDS, netlist     the routed partition, merged into the block's GDS and used for flat timing            R1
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
instance. The flat run meets setup and hold as timing on the views does, and
puts the port registers' insertion 0.08 to 0.17 ns below the views', which
carry the late derate. Only the flat run shows how far the top's boundary
registers stand from the partitions' port registers.

============================================= ===================== ============================== =========
Figure                                        Abstract              Flat                           Run
============================================= ===================== ============================== =========
partition insertion, slow                     2.293 ns              2.216 to 2.271 ns (4 copies)   R3, OC-R3
partition insertion, typical                  not read                not measured                   R3
partition insertion, fast                     1.005 ns              0.968 to 0.996 ns (4 copies)   R3, OC-R3
setup, slow                                   +0.710 ns             +0.582 ns                      R3, OC-R3
hold, fast                                    +0.080 ns             +0.032 ns                      R3, OC-R3
boundary register pairs, slow                 not seen              0.144 to 0.281 ns apart        OC-R3
boundary register pairs, fast                 not seen              0.144 to 0.188 ns apart        OC-R3
============================================= ===================== ============================== =========

- On the views the worst setup path runs from a partition pin of u_strip3
  to the port scan_out[50] (R3). Flat, the worst setup path ends inside the
  partitions, at the BIST enable of the macro u_mem.u_mem3, and the worst
  hold path too, at the scan data pin of u_strip2/u_hits.pend[38] (OC-R3).
- The flat check reads the platform's cell Liberty (revision 0.1.3), as
  sign-off does. The run record Flow timing against sign-off's found that the
  kit's own revision 0.1.4 times the partition's worst path 0.13 ns slower.
- Sign-off times the top on the views as given. The chip team should still
  time the block flat, with the partition's netlist and SPEF, because the
  views do not show the skew between the boundary registers.

Hand-off views
--------------

`make handoff` collects the views below from the routed databases.

============ ========================================================================
Level        Views
============ ========================================================================
tsf_top      GDS with the partitions and macros merged, netlists with and without
             physical-only cells, LEF, Liberty at slow, typical and fast, SPEF at
             slow, typical and fast, SDC of the modes func and shift, IR-drop and
             current-density maps and CSVs at 1.25x, power in BIST and shift,
             density and strict antenna reports, pin list
strip_engine GDS, netlists with and without physical-only cells, LEF, Liberty at
             slow, typical and fast, SPEF at slow, typical and fast, SDC of the
             modes func and shift, IR-drop and current-density maps and CSVs,
             power in BIST and shift, density and strict antenna reports
============ ========================================================================

- The LEF of `tsf_top` blocks Metal1 to TopMetal2 over the whole outline and
  keeps the supply pins. Its Liberty gives each clock the early and late
  arrival of the register that the port budgets count from, as the min and
  max clock tree path, and its setup and hold values include the block's
  OCV. Its clock-to-output arcs are nominal, so a chip session must derate
  the block's cell delays but not its timing checks. Timed this way on a
  one-instance netlist, the views give every image and candidate link slack
  within 0.011 ns of flat timing at each corner (V-R1).
- The maps and CSVs come from a power and IR run of the sign-off command on
  the final layout, and each level's `ir_activity.txt` gives the workload
  window, the power, the annotated pins and the commands behind them. For
  release 1.3 they were built by `make handoff` into
  /var/cache/tsf-R20/handoff (runs/release_1_3.rst, H-R3), with the power in
  BIST and shift, the density and antenna reports and the top's pin list
  (Power, Pins, Open items).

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

Both levels pass sign-off in release 1.3 (run R3) with the release bars:
the partition 30 checks and the top 31, and the other checks do not apply.
The project's own checks in the same build pass, the boundary register skew
among them (every boundary pair within 0.281 ns at slow and 0.188 ns at
fast against 0.3 ns, under Partition views), so the design is signed off.

Also open:

- fill: neither GDS carries any, and sign-off's DRC runs leave density out.
  The kit's density deck (H-R3) finds the partition's Activ at 33.8% and its
  Metal1 to Metal5 at 30.2, 19.4, 23.6, 24.8 and 14.0% against a minimum of
  35%, TopMetal2 at 0% against 25%, and some 800 um windows under 25% on
  Metal2 to Metal5. Over the whole block, partitions included, Activ is at
  32.0% and Metal1 to Metal5 at 26.8, 16.5, 20.8, 20.6 and 12.5%, and 204
  windows of 800 um are under 25% on Metal1 to Metal5. No layer is over a
  maximum. The chip's fill step must add fill over the block.
- antenna rules at the partition's inputs, which the top's antenna check
  cannot see because the partition's LEF has no ANTENNAGATEAREA. The top
  places a diode beside each partition input and beside each gate that a
  partition output drives. A stricter copy of the kit's antenna deck, which
  counts a diode only on the layers that already join it, marks no gate
  behind a partition pin and no standard cell of the top (H-R3). It marks
  seven gate shapes in the partition, the input of `channel_buf_234`
  (sg13g2_buf_4) near (1046, 316) um in the partition's coordinates, on a
  net that also runs to the SRAM pin `u_mem.u_mem1` A_BM[57], at ratios up
  to 211.3 against 200 (nine, up to 214.0, in the top's report), and at the
  top two gate shapes inside the FIFO macro `u_cand_fifo.u_fifo_mem_hi` at
  205.2 on Metal3, near its pins A_ADDR[8] and A_BIST_ADDR[8]; their net
  was not traced. The kit's own deck and sign-off's antenna check pass both
  levels.
- the hold delay cells between the image link pins and their registers,
  which the plan's rule of nothing but a buffer does not allow; sign-off
  passes the link's port budget with them
- power in capture mode and at the slow and fast corners, and shift power
  from simulated test data
