Integration notes
=================

`tsf_top` is the track-segment finder of the emulsion-scanning ASIC, a hard
block in IHP SG13G2 of about 4.2 x 2.2 mm. It takes tiles from the image link
on clk_core at its west edge and sends candidate records on the candidate link
on clk_host at its east edge. It contains four `strip_engine` partitions and
18 SRAM macros, and about 86,000 cells (estimate). Ports, registers and formats
are given in the Interfaces note, and behaviour in the Track-segment finder
specification.

Clocks
------

========= ========= ===== =====================================================
Port      Frequency Edge  Source
========= ========= ===== =====================================================
clk_core  115.2 MHz west  the image link's word clock, which also clocks the deserializer's link flops
clk_host  100 MHz   east  the host link's clock
========= ========= ===== =====================================================

- Every register in the block uses the rising edge.
- The two clocks are asynchronous to each other, and the block needs no phase
  relation between them.
- The image link budget counts from the mean clock arrival at the block's port
  registers. The chip's tree must therefore bring clk_core to the
  deserializer's link flops at the same time as to those registers, within
  the chip's own skew allowance. The block's insertion delay comes with its
  Liberty view (not yet measured, about 3 ns estimated).
- In scan shift both clock ports carry the 25 MHz scan clock, from one source.
- Both clocks must run during a reset and during BIST.

Resets
------

============ ====== ============ =============================================
Port         Active Minimum      Release
============ ====== ============ =============================================
rst_core_n   low    100 ns       synchronized inside on clk_core
rst_host_n   low    100 ns       synchronized inside on clk_host
============ ====== ============ =============================================

- Both resets are asserted asynchronously and may be asserted alone or
  together, at any time.
- The minimum of 100 ns (11 clk_core or 10 clk_host cycles) applies with
  both clocks running.
- While a domain is in reset its link accepts nothing (img_ready low,
  cand_valid low).
- What each reset clears and what the other domain sees is given in the
  specification, section Clocks and resets.

Image source after a core reset. The image source must abandon the packet that
it is sending when rst_core_n is asserted, so that the first word accepted
after release is a header. The image link has no start-of-packet signal, and
the receiver cannot find a header in the middle of a packet.

Host after a reset. A core reset loses the tile in progress without its
end-of-tile record, and records of that tile already delivered stay without
one. A host reset discards the records in the FIFO, and the tile in progress
then continues. Its end-of-tile record gives the tile's candidate count, so
the host can tell from the records that it received that the tile is
incomplete.

Links
-----

Both links use valid/ready as defined in the Interfaces note, section Top level
ports.

Image link (west, clk_core, 64 bits):

- img_ready comes straight from a flip-flop. It can still be 1 in the cycle
  after the last word of a packet, and a word accepted there is held and
  parsed later, so the source may go straight on.
- The block holds img_ready low from a tile's last pixel word until that
  tile's end-of-tile record is in the FIFO, and while BIST runs.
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

Budgets count from the mean clock arrival at the block's port registers, at
slow (1.08 V, 125 C) and at fast.

================================= ========= ================ ================
Ports                             Clock     Input delay      Output delay
================================= ========= ================ ================
img_data, img_valid               clk_core  5.64 ns (65%)
img_ready                         clk_core                   5.64 ns (65%)
cand_ready                        clk_host  4.5 ns (45%)
cand_data, cand_valid, cand_last  clk_host                   4.5 ns (45%)
bist_start                        clk_core  3.47 ns (40%)
bist_done, bist_fail              clk_core                   3.47 ns (40%)
scan_in, scan_en, test_mode       scan      16.0 ns (40%)
scan_out                          scan                       16.0 ns (40%)
================================= ========= ================ ================

- Every port is timed with an sg13g2_buf_2 driver and a 20 fF load.
- Inputs are checked for hold with an outside delay of 0, so the neighbour's
  clock to output must cover the skew between its clock and the block's.
- The image link registers sit within 100 um of their pins, with at most a
  buffer in between.

Pins
----

========= ==================================================================
Edge      Pins
========= ==================================================================
west      clk_core, rst_core_n, img_data, img_valid, img_ready (68), on the spine
east      clk_host, rst_host_n, cand_data, cand_valid, cand_last, cand_ready (70), on the spine
north     bist_start, bist_done, bist_fail, scan_en, test_mode, scan_in, scan_out (149)
south     none
========= ==================================================================

The spine is the top 330 um of the block. The pin layers and positions are
set by the block's pin placement and given in its LEF (not yet built).

Power
-----

- The supplies are VDD and VSS, 1.2 V nominal.
- Each rail enters through six taps on TopMetal2, at 25, 50 and 75% of the
  block's north and south edges. The chip's pad ring must deliver each rail
  to those taps.
- The block's static IR drop is measured from the taps and is at most 24 mV
  per rail at 1.25x peak power. Drop between the pads and the taps belongs to
  the chip.
- Inside the block, TopMetal2 runs east to west over the whole area and
  TopMetal1 north to south. The chip must route nothing over the block on
  TopMetal1 or TopMetal2, and the block's signals use Metal1 to Metal5.
- A TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs
  beside it for more than 50 um. The chip's feeds to the taps must keep this
  spacing too.
- A tap carries about 60 mA at 1.25x peak (estimate). The peak power is not
  yet measured. The plan assumes about 80 mW per partition.

Test
----

============ ======= ========= ============================================
Mode         scan_en test_mode Use
============ ======= ========= ============================================
func         0       0         operation, BIST
shift        1       1         scan shift at 25 MHz on both clock ports
capture      0       1         scan capture (not a timed mode)
============ ======= ========= ============================================

- test_mode holds every reset synchronizer released and every memory enable
  low.
- There are 72 chains, each of at most 500 flops and on one clock domain.
  scan_in[16*s+c] and scan_out[16*s+c] are chain c (0 to 15) of `u_strip<s>`,
  bits 64 to 70 are the top's clk_core chains, and bit 71 is its clk_host
  chain. The chain lengths are fixed by stitching (not yet built).
- Clock gates follow scan_en, so every gated register shifts.

BIST:

- Hold scan_en and test_mode at 0, keep both clocks running and both resets
  released.
- Drive bist_start to 1 for at least one clk_core cycle.
- The BIST starts once the block is between packets with no tile loaded or
  voting, the merger empty and the FIFO read out. The host must keep taking
  records for it to start.
- bist_done falls at the start, img_ready is low while the BIST runs, and
  bist_done rises at the end with bist_fail valid. Both hold until the next
  BIST starts and are 0 after a core reset.
- bist_fail is also 1 when the host side is not running, or is reset, during
  the port-B pass.
- A BIST lasts about 65 us (estimate). The next tile then loads as usual.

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
  budget
- a host that keeps the valid/ready rules and, for full throughput, takes one
  record a cycle
- resets of at least 100 ns with both clocks running
- scan_en and test_mode at 0 in operation
- each rail delivered at its six taps

Hand-off views
--------------

`make handoff` builds the views below from the signed-off databases. None of
them has been built yet.

================ ==============================================================
View             Contents
================ ==============================================================
GDS              `tsf_top` with the partitions and macros merged
LEF              abstract of `tsf_top`: outline, pins, supply taps and obstructions
Liberty          timing view of `tsf_top` at slow, typical and fast, one corner a file
netlist          Verilog of the final `tsf_top` and `strip_engine`
SPEF             parasitics of the routed top at each corner
SDC              constraints of the modes func and shift
================ ==============================================================

The abstract of `strip_engine` and the IR-drop and current-density maps at
1.25x peak, with the workload activity behind them, come with the sign-off
reports.

Status
------

The block has not yet been synthesized, placed or signed off. Every size,
power, latency and insertion-delay figure in these notes is an estimate from
the plan.
