Track-segment finder specification
==================================

The track-segment finder takes binarized 16-layer tomographic tiles from the
image link, votes every pixel over a grid of track angles, and sends the pixels
that pass a threshold and are peaks along their row to the host link as 64-bit
candidate records. It is one block of the emulsion-scanning ASIC, in IHP SG13G2
at 115.2 MHz. The top level `tsf_top` holds the link receiver, the write
steering, the merger, the candidate FIFO, the output framer and the memory
BIST, and four copies `u_strip0` to `u_strip3` of the hardened partition
`strip_engine`. Ports, registers and formats are in the Interfaces note, and
this specification does not repeat them.

Data organisation
-----------------

- A tile is `columns` x `rows` pixels in 16 layers, at most 384 x 64 and by
  default exactly that. Layer l (0 to 15) lies at depth l.
- The order of the pixel words in a tile packet is given in the Interfaces
  note, section Image link.
- Strip s (0 to 3) owns tile columns 96s to 96s+95 and stores columns 96s-16 to
  96s+111, its 128 strip columns. Strip column c is tile column 96s-16+c.
- Every stored column outside 0 to columns-1 is written as 0 on every load, so
  a strip never votes on an earlier tile's pixels. Rows at or beyond `rows` are
  not written, and the sequencer reads none of them.
- In each engine, macro m (`u_mem0` to `u_mem3`) holds layers 4m to 4m+3. The
  address is {layer[1:0], row[5:0], half}, where half 0 holds strip columns 0 to
  63 and data bit i of half h is strip column 64h+i.

Strip windows
~~~~~~~~~~~~~

With shifts of up to 8 columns, slots 0 to 97 read strip columns 7 to 120,
which the 128 stored columns cover.

===== ============ ============== ========== ===============================
Strip Owns         Stores         Link words Slots outside a 384-column tile
===== ============ ============== ========== ===============================
0     0 to 95      -16 to 111     0, 1       slot 0 (column -1)
1     96 to 191    80 to 207      1, 2, 3    none
2     192 to 287   176 to 303     2, 3, 4    none
3     288 to 383   272 to 399     4, 5       slot 97 (column 384)
===== ============ ============== ========== ===============================

Engine slot j (0 to 97) is tile column 96s-1+j, that is strip column 15+j. The
engine computes best values for its 96 columns and one column on each side,
and reports only slots 1 to 96.

The four engines are identical, so each learns s from its static `strip_id`
port, which the top ties to the instance number. Before the peak test every
slot whose column lies outside 0 to columns-1 is forced to height 0. This
covers the tile's left and right edges, where the engine would otherwise use a
height that it computed for column -1 or 384 from shifted-in pixels (DR-5), and
a configured width below 384, where no slot at or beyond the width can be a
candidate or suppress one.

Voting
------

An angle is (ix, iy) with ix < nx and iy < ny. Its shift of layer l is

    dx(ix, l) = round(slope_x[ix] * l / 15),  dy(iy, l) = round(slope_y[iy] * l / 15)

rounded half away from zero. With 15 in the divisor an exact half cannot occur,
so the rule never binds, but the model applies it. For example, slope +7 gives
dx = 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7 for layers 0 to 15, and
slope -7 gives the same values negated. The pulse height of pixel (x, y) at an
angle is

    height(x, y) = sum over l of pixel(l, x + dx, y + dy)

where a pixel outside the tile (x or y below 0, x >= columns, y >= rows) counts
as 0. Heights run from 0 to 16.

The best pulse height of a pixel is the maximum over all angles. Angles are
taken in the order iy, then ix (iy outer), and a later angle replaces the best
only with a strictly greater height, so on a tie the first angle is kept. The
best starts at height 0 with angle (0, 0).

A pixel is a candidate when its best height is at least the threshold, greater
than its left neighbour's best and at least its right neighbour's best. A
neighbour outside the tile counts as 0.

Engine pipeline
---------------

Voting is row-major, so the best-angle state is one row of 98 slots and is
held in flip-flops.

===== ============ ==============================================================
Stage Unit         Work
===== ============ ==============================================================
S0    `vote_seq`   row, pass, layer and half counters, read addresses, shift of each lane and macro
S1    `layer_mem`  SRAM read into the `rd_word` registers at the macro pins, with no logic in front
S2    `row_fetch`  one copy of each macro word per lane, so no net fans out to all lanes
S3    `lane_shift` per lane and macro, a 17-position shifter from the word into the 98 slots
S4    `lane_accum` per slot, the count of its four layer bits added into a 5-bit sum
S5    `best_track` at the end of a pass, the lanes' sums against the running best
S6    `peak_find`  at the end of a row, the best into a second buffer and the candidate flags
S7    `hit_queue`  one flagged slot a cycle to the `hit_` port
===== ============ ==============================================================

Pass schedule
~~~~~~~~~~~~~

For each output row y below `rows`, the sequencer runs ny * P passes, with
P = ceil(nx / LANES). Passes go iy = 0 .. ny-1 and, within one iy, p = 0 .. P-1.
In pass (iy, p), lane k takes ix = p * LANES + k, and is idle when that is nx or
more. The lanes of a pass share iy, and so share every read.

A pass is 8 read cycles. In cycle 2i+h of a pass (i = 0 to 3), macro m reads
layer 4m+i, row y + dy(iy, 4m+i), half h. When that row is outside 0 to rows-1
there is no read and the word is 0.

========== ======== ======== ======== ========
Cycles     u_mem0   u_mem1   u_mem2   u_mem3
========== ======== ======== ======== ========
0 and 1    layer 0  layer 4  layer 8  layer 12
2 and 3    layer 1  layer 5  layer 9  layer 13
4 and 5    layer 2  layer 6  layer 10 layer 14
6 and 7    layer 3  layer 7  layer 11 layer 15
========== ======== ======== ======== ========

Per lane and macro, the shifter places the 64 bits of the word into the 98
slots. Slot j takes strip column 15 + j + dx(ix, layer) when it lies in the half
that was read, and 0 otherwise. Per slot, the four macros' bits of one cycle are
counted and added into a 5-bit sum. After 8 cycles the sum is the pulse height
of that lane's angle. At the end of each pass the lanes' sums are compared with
the running best of each slot, lanes in order of ix.

At the end of a row the row's best moves to a second buffer, and the threshold
and neighbour tests flag the candidates. The hit queue sends one flagged slot a
cycle, lowest column first, while the next row is voted. If the next row's best
is ready before the scan of the previous row ends, the sequencer waits. After
the last row's scan the engine sends the end-of-tile marker (`hit_last`).

`LANES` is 2, 3 or 4, set in the RTL default of `strip_engine` and never
overridden at the instance. A row takes ny * P * 8 cycles, so an 8 x 8 grid
takes 128 cycles a row and 8,192 a tile at 4 lanes, 192 and 12,288 at 3, and
256 and 16,384 at 2. Rows of a single pass (ny * P = 1) alternate between 8
and 9 cycles. Five or six lanes would still need 16 passes a row on an
8-wide grid (DR-7). The plan is 4, and the first synthesis confirms the value.

Fixed write latency
-------------------

A tile word accepted at clock edge E0 moves as follows.

===== =========================================================================
Edge  Where the word is
===== =========================================================================
E0    `link_rx` input registers at the west pins
E1    `link_rx` parse register: header, pixel word or register word
E2    `write_steer` register above each strip (strip window and column range)
E3    the engine's `wr_port` register at its north pins
E4    the macro write
E5    the macro write of a held part written alone
===== =========================================================================

Every pixel word is therefore in the SRAMs of all four partitions within 5
cycles of its arrival.

Each strip's window starts 16 or 48 bits into a link word, so a word can fall
across two halves. The part of a word in the half that the next word completes
is held in `write_steer`. When the word accepted in the next cycle completes
that half, the held part is merged into its write, with the same address and a
disjoint, adjacent column range. Otherwise (a link stall, or a half that no
later word of the row reaches) the held part is written alone one cycle later,
at E5. A macro therefore never gets two writes in one cycle (DR-11). Columns of
the window outside the tile are written as 0 within the same writes.

With a link that does not stall, one row of one layer is written as below
(strip columns).

===== ==== ================================== ===================================
Strip Word Write at E4                        Held
===== ==== ================================== ===================================
0     0    half 0, columns 0 to 63 (0 to 15   half 1, columns 64 to 79
           as 0)
0     1    half 1, columns 64 to 127, merged
1     1                                       half 0, columns 0 to 47
1     2    half 0, columns 0 to 63, merged    half 1, columns 64 to 111
1     3    half 1, columns 64 to 127, merged
2     2                                       half 0, columns 0 to 15
2     3    half 0, columns 0 to 63, merged    half 1, columns 64 to 79
2     4    half 1, columns 64 to 127, merged
3     4                                       half 0, columns 0 to 47
3     5    half 0, columns 0 to 63, merged    half 1, columns 64 to 127 (112 to 127
                                              as 0), written alone at E5
===== ==== ================================== ===================================

`tile_ctrl` drives `seq_start` from a register at E6 of the tile's last pixel
word, one cycle after the last possible write. The engines take it at E7.

Throughput
----------

A tile loads in 96 * rows cycles, 6,144 for a full tile, when the link sends
without a gap. The candidate link takes one record per clk_host cycle, which is
0.868 records per clk_core cycle. At 4 lanes on an 8 x 8 grid the end-of-tile
record enters the FIFO within 10,000 cycles of the last pixel word for tiles of
up to 6,000 candidates with no row holding more than 128 candidates across the
four strips, when the host takes a record in every cycle. Beyond that voting
stalls on the FIFO and the merger (DR-9). Nothing is lost, repeated or hung at
any density.

Density bound
~~~~~~~~~~~~~

The count is of clk_core cycles from the last pixel word. The pipeline fill is an
estimate until the RTL is measured.

- The engines take `seq_start` at E7 and vote for 8,192 cycles. The pipeline
  from S0 to the FIFO write adds about 20.
- The records of row y leave while row y+1 is voted, one a cycle through the
  merger. A row of at most 128 candidates across the four strips therefore
  leaves within the next row's 128 cycles, and the first records reach the
  FIFO near cycle 155.
- While the FIFO has room, the end-of-tile record follows the last row's
  records, at most 128 cycles after the vote, near cycle 8,350 whatever the
  count.
- The merger writes up to one record a cycle and the host takes 0.868, so at
  full rate the FIFO gains 0.132 a cycle and its 512 entries fill after about
  3,900 cycles. Rows of at most 111 candidates never fill it.
- Once the FIFO is full the merger writes at the host's rate. For N records
  that start at cycle t0 and keep the FIFO from running empty, the end-of-tile
  record enters at about t0 + (N + 1 - 512) / 0.868.

For a given count the latest case packs the records at 128 a row into the last
rows of the tile.

================================== ============ ===================
Tile                               Candidates   End record in FIFO
================================== ============ ===================
at most 111 in every row           up to 7,104  about 8,350
128 a row in the last 47 rows      6,000        about 8,660
128 in every row                   8,192        about 9,000
48 per strip in every row (DR-9)   12,288       about 13,700
================================== ============ ===================

At the stated density the bound holds with about 1,300 cycles to spare. The
row limit is what binds, because even 8,192 candidates at 128 a row end near
cycle 9,000. The stated density stays at 6,000 so that the margin also covers
the fill, the credit loop and the pointer synchronizers until their lengths are
measured.

Figures
~~~~~~~

The sustained workload uses tiles within the stated density. Its run of `tsf_tb`
prints these figures:

- `FIGURE vote_cycles N`, the cycles from the last pixel word to the
  end-of-tile record entering the FIFO, for the worst tile on an 8 x 8 grid
- `FIGURE load_cycles N`, the cycles from the first to the last pixel word of a
  tile, both included
- `FIGURE lanes N`, the value of `LANES`

Sign-off holds load_cycles to at most 6,144 and vote_cycles x lanes to at most
40,000.

Candidate path
--------------

- `hit_` is credit based. An engine starts with four credits, spends one on
  every transfer, marker included, and gets one back for every entry that
  `cand_merge` takes from its buffer (DR-1). Four credits cover the registers
  on both sides of the boundary, which put four records in flight.
- `cand_merge` keeps a four-entry buffer per engine, takes one record a cycle
  from the buffers in round robin while the FIFO is not full, and adds the
  strip and the tile number. When the markers of all four engines have been
  taken it writes the end-of-tile record with the tile's candidate count and
  link error count.
- `cand_fifo` holds 512 records of 64 bits in the two-port macros
  `u_fifo_mem_lo` and `u_fifo_mem_hi`. It is written on clk_core and read on
  clk_host, with Gray pointers.
- `tile_ctrl` latches the tile number at `seq_start`. It holds img_ready low
  from the tile's last pixel word until the end-of-tile record has been written
  into the FIFO, so the next tile cannot load while the previous tile's records
  still wait in the merger for a stalled host.
- `out_framer` drives the candidate link on clk_host and marks the end-of-tile
  record with cand_last.

The record formats are given in the Interfaces note, section Candidate records.

Packets and the receiver
------------------------

The header, tile and configuration packet formats, the link error cases and
the configuration registers are given in the Interfaces note, sections Image
link and Configuration registers.

img_ready comes from a flip-flop that cannot see img_valid in the same cycle.
When the receiver must stop at the end of a packet, one more word may
therefore be accepted in the cycle after the packet's last word. It goes to a
one-word skid register and is parsed, as the first word of the next packet,
when the receiver reopens (DR-6). During a packet img_ready stays high, so a
sender that never pauses loads a full tile in 6,144 cycles.

The receiver stops at the end of a tile packet until the end-of-tile record is
in the FIFO, and at the end of any packet while a BIST request is pending.
While img_ready's copy is 1 the input register loads at the next edge, so the
word in it is parsed then, also under a BIST request that has just arrived.

Clocks and resets
-----------------

========== ============ ======================================================
Clock      Period       Domain
========== ============ ======================================================
clk_core   8.680 ns     link, steering, engines, merger, FIFO write side, BIST
clk_host   10.0 ns      FIFO read side, framer, the FIFO's port-B BIST check
========== ============ ======================================================

Every register uses the rising edge. clk_core enters at the west pins with the
image link and clk_host at the east pins with the candidate link.

Clock trees
~~~~~~~~~~~

- Each partition builds its own clk_core tree from its pin. The top's tree
  reaches each partition's clk_core pin early by the partition's insertion
  delay, taken from its timing view, so the boundary registers on both sides
  lie within 0.3 ns of each other.
- A macro's clock must not arrive later than the clock of its `rd_word`
  registers.
- The macros' BIST clock pins share the functional clock net of their port,
  because the Liberty times data out from the functional clock only.
- clk_host clocks only the east end of the spine, which holds the FIFO read
  side, the port-B pins and BIST check of the FIFO macros, and the framer.
- Clock-pin slew is held by sign-off's clocks check, 150 ps at the typical
  corner. No SDC limits the slew on clock paths (set_max_transition
  -clock_path): such a limit would be a second target, at the slow corner,
  that this specification does not set, and the repair steps of every stage
  would bind to it. The project therefore has no clock-slew check of its
  own; one that measured only under such a limit could not fail.

Partition tree. The clock pin feeds an sg13g2_buf_16 8 um inside the pin,
and a trunk of about 1,370 um runs from it east along the port band and down
the east side channel (x = 1021 um) to a centre point at y = 900 um, beside
the datapath band. From the centre, three branches run to taps at the centre of their
loads in the port band, the datapath band and the register band. Each tap
drives a fanout-8 tree to the clock pins of the gates in its band. The root
of `clk_core_regs`, the subtree of the ungated registers, hangs on the tree
of its own band, and the root of `clk_core_ports`, that of the ungated port
registers, on the port band's.

=================== =============== ================ ================
Tap                 Branch length   Planned, slow    Planned, fast
=================== =============== ================ ================
datapath band       476 um          0.94 ns          0.43 ns
register band       1,161 um        1.07 ns          0.50 ns
port band           921 um          1.09 ns          0.51 ns
=================== =============== ================ ================

The planned delays are the CTS stage's wire estimate at the tap buffer's
output (run W20). The branches are not of equal length. The datapath band
holds the deepest gated trees (the lanes, `u_best` and `u_peak`, four levels
below the gate), while the port and register bands hold only trees of one or
two levels. The shortest branch therefore feeds the deepest trees. Equal
branches would make the datapath band about 0.2 ns later (one more repeater
and 700 um of wire) and raise every other tree with it. The spread that
remains comes from the trees' depths, 1.50 to 2.26 ns at the gated registers
before balance in run W20, and the balance buffers take it.

- Trunk and branch repeaters are sg13g2_buf_16 at most 640 um apart. The
  wire is Metal4 and Metal5 at double width and double spacing (0.40 um and
  0.42 um, rule `clk_trunk`). At slow it has about 0.34 ohm/um and
  0.24 fF/um (release 1.1's sign-off extraction, runs/clock_power.rst,
  with the width doubled), and the cell gives 0.31 kohm from its Liberty
  delay slope and 16.2 fF of input. A stretch of 640 um then takes about
  0.17 ns, with a slew of about 0.09 ns at slow at its far end. The delay
  per millimetre would keep falling up to about 1.8 mm, but near 1 mm the
  slew reaches 150 ps at slow. The spacing keeps a third of that in hand,
  because the centre buffer drives three stretches at once.
- Every gate stands at the centroid of its registers and drives one buffer
  beside it, the root of its own fanout-8 tree (DR-32). No gate has copies.
  The lanes' gates clock registers in three bands (for the accumulator of
  lane 0, 426 of 490 in the datapath band and its side channels, 40 in and
  beside the register band, 24 beside `u_mem0` and `u_mem2`), so their trees
  are the latest. The gate balance absorbs that spread.
- Below each gate or tap the loads are split into groups of at most 8 by
  recursive bisection, each group gets a buffer at its centre, and the
  buffers are grouped again until at most 8 remain. 1,066 registers take
  134 leaves, 17 and 3 branch buffers and the root.
- Each buffer is sized for its estimated load, the pins' capacitance plus
  0.21 fF/um on 1.3 times the half perimeter. A leaf is an sg13g2_buf_4 up
  to 90 fF (slew 0.16 ns at slow, 0.10 ns at typical) and an sg13g2_buf_8
  up to 180 fF. A buffer above the leaves is an sg13g2_buf_8 up to 60 fF and
  an sg13g2_buf_16 beyond.
- Balance comes from the structure first. Each gate's clock pin is then
  delayed with sg13g2_buf_4 until its registers' mean meets the latest
  gated tree's mean, the ungated subtrees are delayed to the gated
  registers, and the trim on the extracted design follows as before.
- A register sits 10 to 15 cells below the pin, against 16 to 25 in release
  1.1. The tree has about 970 drivers, against 1,855 after release 1.1's CTS
  stage and 2,605 on its final database, where the later stages' trims and
  the tree builder's dummy loads count too.

Top tree. The clock input buffer feeds two branches that run along the spine
side by side on the same rule, with sg13g2_buf_8 repeaters at most 640 um
apart. The partitions' branch splits at the centre between the middle clock
pins and again halfway between each pair, so the four pins see the same wire
and the same cells. The register branch first takes one shared delay of
sg13g2_dlygate4sd3_1 cells, then runs beside it and ends in one tree for each
quarter of the spine and one below each gate. Its delay is sized from the
partitions' timing views, so that the latest register group arrives at the
partitions' mean pin arrival plus their insertion: new views change the
delay and not the script. The shared delay is common to every top register,
so pessimism removal cancels its derate on the top's own paths (DR-29).
sg13g2_dlygate4sd3_1 scales from fast to slow by 2.32, close to the
partition's 2.16, so the register branch tracks the partitions at both
corners to about 0.07 ns per ns of delay.

===================================== ================ ================
Insertion                             Slow             Fast
===================================== ================ ================
partition, target                     at most 2.5 ns   at most 1.2 ns
partition, finish stage, extracted    2.29 ns          1.01 ns
top, target                           at most 4.5 ns   at most 2.0 ns
top, expected                         about 4.2 ns     about 1.9 ns
top, release build, extracted         3.96 ns          1.68 ns
===================================== ================ ================

The partition's figures are from run W21c (runs/strip_engine_clock_tree.rst),
whose databases the release build repeats byte for byte, and the top's from
the release build (runs/release_1_2.rst).
The top's insertion is the partitions' pin arrival, about 1.9 ns at slow and
0.9 ns at fast, plus the partition's insertion, so the top's fast figure has
little room under its target. The shared delay is sized at slow, and one
sg13g2_dlygate4sd3_1 is about 0.58 ns there, so the trims take up to 0.3 ns
of residue. The clock group's power at typical over the
peak window is 10.83 mW at the partition by sign-off's power check (run W21c),
against 21.68 mW on release 1.1, and the top's is about 5.5 mW by
flow/common/clock_power.tcl (runs/top_clock_tree.rst).

Crossings
~~~~~~~~~

The two clocks are asynchronous. The only crossings are the FIFO pointers, the
reset state of each side, and the port-B BIST handshake.

======================================= ============ ================
Signal                                  Direction    Synchronizer
======================================= ============ ================
FIFO write pointer, Gray                core to host 3 stages
FIFO read pointer, Gray                 host to core 3 stages
`alive` of the write side               core to host 2 stages
`alive` of the read side                host to core 2 stages
port-B BIST request                     core to host 2 stages
port-B BIST acknowledge and result      host to core 2 stages
======================================= ============ ================

Each crossing is constrained by set_max_delay -ignore_clock_latency of one
clk_core period with set_false_path -hold, so that no bit of a Gray pointer
reaches its synchronizer a whole sampling period after another. No clock
groups are used.

Resets
~~~~~~

Each reset is asserted asynchronously and released through `reset_sync` in its
own domain. The top passes its released core reset to each engine, which
synchronizes it again.

FIFO reset across the domains. Each side's FIFO logic is reset only by its own
domain's reset, so no flip-flop changes asynchronously under logic that is
still running. Each side keeps an `alive` flip-flop that its own reset clears.
The other side synchronizes it in two stages and synchronizes the Gray pointer
in three, so a fall of `alive` is seen no later than any pointer change that
the same reset causes. While the other side is not seen alive, a side stops
its transfers (the write side reports full, the read side empty) and clears
its own pointer synchronously. It resumes once the other side is seen alive
again, when both pointers are 0.

Minimum reset length. Each of rst_core_n and rst_host_n must be held low for
at least 100 ns (11 clk_core and 10 clk_host cycles) with both clocks running.
This covers the two-stage synchronizers of `alive`, the synchronous clear of
the other side's pointer, and the three-stage pointer synchronizers, which must
hold 0 before the reset's own side is released.

The 100 ns follows from the longest chain that a reset of one side starts in
the other. For rst_core_n alone:

- the host side sees `alive` fall through its two-stage synchronizer within 3
  clk_host periods, when the fall just misses an edge (30 ns)
- it clears its read pointer at the next clk_host edge (10 ns)
- the core side's three-stage synchronizer of that pointer holds 0 within 4
  clk_core periods (34.7 ns)

That is 74.7 ns. A host reset alone runs the same chain with the clocks
exchanged, 3 + 1 clk_core periods and 4 clk_host periods, which is 74.7 ns
as well.
One more period of each clock, for a first stage that resolves late, gives
93.4 ns, rounded up to 100 ns. The release through `reset_sync` then adds
two edges of the reset's own clock, which only adds margin.

================ ==================================================================================
Reset            What is seen
================ ==================================================================================
rst_core_n alone img_ready is low from assertion until the third clk_core edge after release. Engines, merger
                 and configuration return to their reset values, and a tile in progress is lost
                 with no end-of-tile record. On the host side, cand_valid falls within 4 clk_host
                 cycles of assertion and records in the FIFO are discarded.
rst_host_n alone cand_valid is low from assertion. Records in the FIFO are discarded, and so are
                 records written in the 4 clk_core cycles before the write side sees the host
                 down. The merger then holds its records and voting stalls on credits. Writes
                 resume 2 to 4 clk_core cycles after the host side is released.
both             Everything clears. Each side resumes when both sides are seen alive.
================ ==================================================================================

After a core reset the image source must abandon its current packet, so the
first word accepted after release is a header. The receiver has no way to find
a header in the middle of a packet, so this is a rule of integration with the
deserializer.

BIST sequence
-------------

`mbist` runs a March C- over all 18 macros in parallel, through the 16 engine
macros' BIST collars and the FIFO macros' A-side BIST pins:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each collar expands the background, compares read data and keeps a sticky fail
bit. The collars hold the memory enables low in the cycle before and the cycle
after BIST enable changes, as the macros require.

Then the FIFO's port B is tested, since functional reads use it and the march
does not. Port A writes a checkerboard background. The core side raises a
request that the host side synchronizes. The host side reads every word through
the B-side BIST pins on clk_host, compares it and answers with its result
through a synchronized acknowledge. The same is done with the inverse
background, so every B data bit is read as 0 and as 1. If the host side is not
alive, or is reset during this pass, the BIST ends with bist_fail = 1.

bist_fail reports a fault from any collar, from the FIFO march or from either
port-B pass. The march takes 10 accesses a word, 5,120 clk_core cycles on the
512-word macros, and each port-B pass takes 512 writes on clk_core and 512
reads on clk_host, so a BIST lasts about 65 us with its handshakes (estimate).

The request starts the BIST only when:

- the receiver is between packets with img_ready already low
- the link and write pipelines are empty
- no tile is loaded or voting
- the merger buffers are empty
- the FIFO is empty (write pointer equal to the synchronized read pointer)

A request that arrives earlier stays pending. No queued record is overwritten,
and port B never reads a word that the march writes (DR-2). After a BIST the
macros hold test patterns, which the next load overwrites in every stored
column of every row that is voted.

Scan and clock gating
---------------------

- Full scan on sg13g2 scan flip-flops, chains of at most 500 flip-flops, never
  mixing the clock domains and never ending on a synchronizer's first stage.
- Each engine has 16 chains on its `scan_in` and `scan_out`. At the top each
  engine chain has its own port pair, and the top's own chains follow (seven
  on clk_core and one on clk_host).
- About 7,000 flip-flops in an engine (estimate) give 16 chains of about 440.
- test_mode holds every `reset_sync` released and every memory enable low.
- In `shift` both clock ports carry the 25 MHz scan clock and keep their names.
- Register banks with an enable are clocked through `clock_gate`
  (sg13g2_slgcp_1), whose test enable is scan_en.
- The partition's clock, reset, test and `strip_id` ports are not registered
  at its pins (Interfaces, section Partition ports), because a registered test
  control would itself be shifted and case analysis would stop at it (DR-10).

Floorplan
---------

Partition
~~~~~~~~~

A `strip_engine` is 1100.16 x 1723.68 um with every port on its north edge.
The four macros are 784.48 x 191.34 um with every signal pin on one long edge,
so each faces logic. They are stacked from north to south as follows.

==================== ========== ==================================================
Band                 Height     Contents
==================== ========== ==================================================
port band            122.40 um  `wr_port`, `cfg_` shadow registers, `hit_` and `bist_` port registers, `reset_sync`, `rd_word` and write mask expansion of `u_mem2`
`u_mem2`, MX         191.34 um  layers 8 to 11, pins up
gap                  5.22 um    no rows
`u_mem0`, R0         191.34 um  layers 0 to 3, pins down
datapath band        696.96 um  `vote_seq`, `rd_word` and write mask expansion of `u_mem0` and `u_mem1`, `row_fetch`, the lanes, `best_track`, `peak_find`, `hit_queue`
`u_mem1`, MX         191.34 um  layers 4 to 7, pins up
register band        126.18 um  `rd_word` of `u_mem3`, its write mask expansion
`u_mem3`, MX         191.34 um  layers 12 to 15, pins up
==================== ========== ==================================================

The core (1716.12 um of rows) is sized from the netlist for 53% once routed:
the cell area after scan replacement, 605,117 um2, grows by 1.11 through the
clock tree, repair and hold buffers, as it did on the first route of release
1.2's clock tree (run W20, where release 1.1's tree took 1.19), and the core
holds that at 53% plus the four macros. The die is 1,896,324 um2, under the
goal of 2,005,000 um2. The port band and the register band are sized for
routing. `u_mem2` faces the port band, which holds its write and BIST sources,
so it sits back to back with `u_mem0` and needs no register band of its own.

- Every `rd_word` register sits at its macro's pins, and each lane's copy of
  a far macro's word sits at the datapath band's mouth in the nearer side
  channel.
- The side channels beside the macros are 153.12 um wide. Every net between
  the port band, the far macros and the datapath band runs there on Metal2 and
  Metal4, because nothing routes vertically over a macro below TopMetal1. A net
  with pins on both sides of a macro gets a repeater at the band's mouth in the
  nearer channel.
- Global placement fills the side channels to a third of their rows, except
  beside `u_mem1`, where the channels hold no cells. Open there, they let
  datapath registers spread past `u_mem1` into the register band, and their
  nets crossed the macro. The register band takes 20% and the port band 35%.
  At 30% the register band took datapath cells once the datapath band
  shrank to its present height, and their nets overflowed the west channel
  beside `u_mem1` (run W21).
- Rows stop 3.78 um from a macro's pin edge and 3.84 um from its sides, so
  that cell NWell keeps the 1.8 um of NW.b1 from the macro's NWell.
- The pins sit in two groups over the side channels: BIST and the write port
  on the west, scan, configuration, sequencer and hit link on the east. The
  clock, reset and `strip_id` are at the middle of the edge.
- The partition routes signals on Metal1 to Metal5 and its grid on Metal5 and
  TopMetal1.

Top
~~~

`tsf_top` is 4558.08 um wide and 2181.06 um tall (2.090 to 1). A spine 434.70 um tall runs
along the north edge, and the four partitions sit below it in a row,
`u_strip0` at the west, all in R0 with their ports facing the spine.

- From west to east the spine holds `link_rx` at the west pins, `cfg_regs`,
  `tile_ctrl` and `mbist`, then `cand_merge`, `cand_fifo` and `out_framer` at
  the east pins. Each `write_steer` and the top's boundary registers of a
  partition sit above that partition's pins.
- The FIFO macros are 685.49 x 219.77 um and sit in the east end of the spine.
- Plain channels of at most 40 um lie between the partitions, centred at 25,
  50 and 75% of the die width under the supply taps.
- The image link pins are on the west edge of the spine, the candidate link
  pins on its east edge, and the BIST and test pins on the north edge.
- The top routes signals on Metal1 to Metal5 and its grid on TopMetal1 and
  TopMetal2.

::

     north: supply taps at 25, 50 and 75%, BIST and test pins
    +--------------------------------------------------------------+
    | link_rx  cfg_regs  tile_ctrl  mbist  cand_merge  FIFO framer | spine
    | west pins   write_steer above each partition       east pins |
    +-------------+--+-------------+--+-------------+--+-----------+
    | u_strip0    |ch| u_strip1    |ch| u_strip2    |ch| u_strip3  |
    +--------------------------------------------------------------+
     south: supply taps at 25, 50 and 75%

Power grid
----------

Each rail (VDD and VSS) enters through six taps on TopMetal2, at 25, 50 and 75%
of the north and south edges, where the pad ring delivers it. The grid is
sized once for margin and is not thinned to help routing.

Partition:

- Metal1 rails along the rows are joined to the TopMetal1 straps by via
  stacks.
- Metal5 straps run across each macro and join its Metal4 VDD!, VDDARRAY! and
  VSS! pins to TopMetal1. Their pitch is chosen once, with the far-macro buses
  in mind.
- The TopMetal1 straps run the full height of the partition and are its supply
  pins.

Top:

- TopMetal2 straps run east to west over the whole die and are fed from the
  taps.
- TopMetal1 straps run north to south in the three channels, along the west
  and east margins, through the spine, and over every partition, where they are
  drawn exactly on the partition's TopMetal1 pins (same pitch and width at both
  levels). The top's database then carries the north-south current in those
  straps, so the top's IR analysis counts them and the partition's analysis
  starts at its pins.
- Each partition joins the top's grid through TopVia2 between its TopMetal1
  pins and the top's TopMetal2 straps.
- The spine's rows and the FIFO macros are joined as in a partition, with
  Metal5 straps over the macros.
- A TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs beside
  it for more than 50 um, in the straps and at the taps too.

Main sizes and margins
----------------------

The area figures below are measured on the synthesized and placed netlist.
The power figures rest on the workload's activity.

Cell count
~~~~~~~~~~

The requirements estimated about 18,000 cells per engine and 14,000 at the
top. Those estimates assumed the smallest lane count. The planned size is
now about 30,000 cells per engine and 5,100 at the top at synthesis, and
about 44,000 per engine once routed.

================================ ============ ==========================================
Part                             Cells        Where they go
================================ ============ ==========================================
each of the two lanes            about 11,000 `row_fetch` word copy, shifter outputs, accumulator sums
rest of the engine               about 8,000  `best_track`, `peak_find`, `hit_queue`, `vote_seq`, macro collars
engine at synthesis              30,053       with the four macros
engine routed                    43,865       scan ties, clock tree, repair and hold buffers added
top at synthesis                 5,137        `write_steer` x 4, `cand_merge`, `link_rx`, `cfg_regs`, `mbist`, `out_framer`, FIFO wrapper
================================ ============ ==========================================

The per-lane figure is from the lane-count synthesis runs.

Area and outline
~~~~~~~~~~~~~~~~

===================================================== ===============
Item                                                  Value
===================================================== ===============
cell area after scan replacement and tie cells         605,117 um2
expected routed cell area, x 1.11                     671,680 um2
free core at 53% routed utilization                   1,267,321 um2
four macros, 4 x 784.48 x 191.34 um                   600,417 um2
partition core, 454 rows of 3.78 um x 1090.56 um      1,871,532 um2
outline, 1100.16 x 1723.68 um                         1,896,324 um2
first placement, 53% / 1.04                           about 51%
===================================================== ===============

Utilization is standard-cell area (no filler, decap, tap or antenna cells)
over core area less macro area, measured on the routed partition. The clock
tree, repair and hold buffers add about 4% of area after the first placement. A
routed cell area 3% off the expected one moves utilization by 1.6 points,
outside the 53% +/- 1 window, so the growth factor is measured again on each
route and the outline follows it.

The die follows from the partitions. Channels of width c centred at a quarter,
a half and three quarters of the die width W need a partition pitch of W / 4,
so W = 4 x (P + c) for a partition width P, with c / 2 left at the west and
east ends. The 1100.16 um partition with 39.36 um channels gives W = 4558.08 um.
The height is the spine, the 1723.68 um partition and a narrow south margin.
With the 400 um spine that the spine's routing needs, the die would be
2147.04 um tall and 2.12 to 1, outside the own aspect check's 1.9 to 2.1, so
the floorplan stage grows the spine until the die is at least W / 2.09 tall:
434.70 um, a die of 4558.08 x 2181.06 um (2.090 to 1, 9,941,446 um2), under
the goal of 10,250,000 um2. Release 1.1's top, on the 1806.84 um partition,
was 4558.08 x 2230.20 um (2.04 to 1).

The spine (about 1.98 mm2 at 434.70 um) holds the two FIFO macros (150,650 um2 each) and the
top's estimated 14,000 cells, with room left for the broadcast buffers.

Pins
~~~~

======================== ===== ============== ======================
Edge                     Pins  Length         Average pitch
======================== ===== ============== ======================
partition, north         218   2 x 205 um     1.92 um
top, west (spine)        68    400 um         5.9 um
top, east (spine)        70    400 um         5.7 um
top, north               149   4.56 mm        31 um
======================== ===== ============== ======================

IR drop
~~~~~~~

Static IR drop is at most 24 mV (2% of 1.2 V) per rail at 1.25x peak power.
Peak power is the voting phase of the sustained workload, with every lane
active, reads every cycle and candidates streaming out. Static drop scales
with current, so the limit is 19.2 mV, or 1.6%, at the workload's own power.
The drops of the two levels add, so the two share the limit. Sign-off takes
the power and the drop from the workload run's peak window, from the first
candidate record of the densest tile to the last one sent while its last row
is voted (138,080 ns, 15,908 cycles, all four engines voting throughout).
On the last partition and top builds the own supply check read 6.20 mV (VDD)
and 6.59 mV (VSS) at 1.25x peak for both levels together, and at most 31.8%
of the DC limit in any strap or via.

=========== ==================== =============== ============================
Level       At workload power    At 1.25x peak   Measured from
=========== ==================== =============== ============================
partition   0.6%, 7.2 mV         9.0 mV          its TopMetal1 pins
top         1.0%, 12.0 mV        15.0 mV         the taps (`power.sources`)
both        1.6%, 19.2 mV        24.0 mV
=========== ==================== =============== ============================

The channels alone cannot carry the top's share. A 40 um channel holds two
trunks of about 18 um, one a rail. A trunk 2.1 mm long, fed from both ends
with its load spread along it, drops I x R / 8. At about 105 mA in a trunk at
1.25x peak (estimate) and 0.021 ohm per square on TopMetal1, an 18 um trunk
drops about 32 mV and even a 40 um trunk about 14.5 mV, against the top's
15 mV (DR-4). The straps drawn on the partitions'
pins carry most of that current instead.

Supply straps and vias must stay under 70% of the technology LEF's DC limit at
1.25x peak, which is 10.5 mA/um on TopMetal1 and 11.2 mA/um on TopMetal2. A tap
carries about 60 mA at 1.25x peak (estimate), so a TopMetal2 feed needs more
than 5 um of width and keeps 5 um from its neighbours. A project script reads
the currents of the IR analysis and checks every strap and via.

Timing budgets
~~~~~~~~~~~~~~

Timing is signed off at slow (1.08 V, 125 C) and held at fast, with derates of
5% early and late. Setup uncertainty is 3% of the period (0.26 ns on clk_core,
0.30 ns on clk_host, 1.2 ns in `shift`) and hold uncertainty 50 ps.

============================ ======== ===================== ============================
Path                         Period   Outside, or in macro  Left inside
============================ ======== ===================== ============================
img_data, img_valid in       8.68 ns  5.64 ns (65%)         2.78 ns
img_ready out                8.68 ns  5.64 ns (65%)         2.78 ns
SRAM read to `rd_word`       8.68 ns  6.83 ns (6.5 ns + 5%) about 1.3 ns
E1 to E2 broadcast           8.68 ns                        one cycle for up to 3 mm
partition boundary           8.68 ns                        register, wire and register
cand_* in and out            10.0 ns  4.5 ns (45%)          5.2 ns
bist_* in and out            8.68 ns  3.47 ns (40%)         4.95 ns
scan_*, test_mode in shift   40.0 ns  16.0 ns (40%)         22.8 ns
============================ ======== ===================== ============================

- Image link. The deserializer's flops sit deep behind unregistered ports, so
  65% of the cycle is outside. The input registers and the img_ready register
  sit within 100 um of their pins, and nothing but a buffer may stand between
  pin and register. Port delays count from the mean clock arrival at the top's
  registers, so the tree's insertion delay cancels except for its 5% derate
  (about 0.15 ns at about 3 ns of insertion). The port registers stay within
  0.3 ns of that mean, and no early clock branch serves them (DR-12).
- SRAM read. The macro's 6.5 ns from clock to data out, plus its 5% derate,
  leaves about 1.3 ns after uncertainty, wire and setup. The `rd_word`
  registers therefore sit at the pins with no logic in front, and the clock
  rule for the macros in Clock trees follows from this path. The far macros' words cross the
  side channels in the next cycle, from `rd_word` to `row_fetch`.
- Broadcast. The E1 to E2 path crosses up to 3 mm of spine in one cycle,
  buffered on Metal3 to Metal5. Repeated wire of that length takes about 2 ns
  (estimate), which leaves room for the fanout to the four `write_steer` units.
- Partition boundary. Partition ports are registered on both sides, so a
  boundary path is one register, the wire and one register, with the two
  registers within 0.3 ns of each other (see Clock trees). The port budgets
  between the levels stand in the partition's sign-off configuration.
- Candidate link. 4.5 ns outside leaves 5.2 ns inside, with the framer's
  registers beside the east pins.
- Every top-level port is timed with an sg13g2_buf_2 driver and a 20 fF load.
