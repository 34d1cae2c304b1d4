Interfaces
==========

This note gives every port and programmer-visible register of `tsf_top` and of
the partition `strip_engine`, the formats of the link words and candidate
records, and the outcome wherever two requests can meet on one resource. Bit
fields are written high bit first. Reserved bits are written as 0 by the block
and ignored on input. The runs named under Run are the testbench runs of the
Verification note, section Runs.

Top level ports
---------------

========================== ===== ===== ========= ===== =============================================
Port                       Dir   Width Clock     Edge  Function
========================== ===== ===== ========= ===== =============================================
clk_core                   in    1               west  core clock, 115.2 MHz
rst_core_n                 in    1               west  core reset, active low, asynchronous assertion
img_data                   in    64    clk_core  west  image link word
img_valid                  in    1     clk_core  west  img_data holds a word
img_ready                  out   1     clk_core  west  the block accepts a word in this cycle
clk_host                   in    1               east  host clock, 100 MHz
rst_host_n                 in    1               east  host reset, active low, asynchronous assertion
cand_data                  out   64    clk_host  east  candidate record
cand_valid                 out   1     clk_host  east  cand_data holds a record
cand_last                  out   1     clk_host  east  the record is an end-of-tile record
cand_ready                 in    1     clk_host  east  the host takes the record in this cycle
bist_start                 in    1     clk_core  north memory BIST request
bist_done                  out   1     clk_core  north the last requested BIST has ended
bist_fail                  out   1     clk_core  north the last BIST found a fault (valid with bist_done)
scan_en                    in    1     scan      north scan shift enable
test_mode                  in    1     static    north test mode
scan_in                    in    72    scan      north scan chain inputs
scan_out                   out   72    scan      north scan chain outputs
========================== ===== ===== ========= ===== =============================================

Both links use valid/ready. A word moves at a rising clock edge where valid
and ready are both 1. A sender never withdraws a word once valid is 1, except
through a reset. The block withdraws a record on cand_data only at a reset
(see Requests that meet). img_ready, cand_valid, cand_last and cand_data come
straight from flip-flops. cand_data[63] is the same register as cand_last.
cand_data and cand_last mean nothing while cand_valid is 0. They keep the
last record then, except at a core reset.

Scan chain numbering. `scan_in[16*s+c]` and `scan_out[16*s+c]` are chain c
(0 to 15) of `u_strip<s>`. Bits 64 to 70 are the top's clk_core chains and bit
71 is its clk_host chain. In function scan_en and test_mode are 0, and
scan_out follows the last register of each chain.

Outputs at a reset
~~~~~~~~~~~~~~~~~~

=================== ======================================================= =====================================================
Output              While its reset is asserted                             After the release
=================== ======================================================= =====================================================
img_ready           0 from the assertion of rst_core_n, without a clock     1 from the third clk_core edge after the release
cand_valid          0 from the assertion of rst_host_n, without a clock,    rises with the first record written after both sides
                    and within 4 clk_host cycles of the assertion of        are seen alive
                    rst_core_n
cand_last           0 from the assertion of rst_host_n                      set with the next end-of-tile record
cand_data[62:0]     unchanged, and unknown until the first record           loaded with the next record
bist_done           0 from the assertion of rst_core_n                      0 until a BIST ends
bist_fail           0 from the assertion of rst_core_n                      0 until a BIST ends
=================== ======================================================= =====================================================

A reset asserted while test_mode is 1 does not reach the logic, because
test_mode holds every reset synchronizer released. The runs reset_core,
reset_host and reset_both check the img_ready and cand_valid rows, with 3 to
8 edges accepted for the rise of img_ready.

Image link
----------

A link word is either a header or a payload word. Every packet is one header
and the number of payload words that the header gives.

Header word:

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
63:56   marker      8'hA5
55:52   type        4'h1 tile, 4'h2 configuration
51:48   reserved
47:32   tile        tile number (tile packets), copied into every record
31:16   reserved
15:0    length      payload words that follow
======= =========== ===========================================================

A tile packet carries `96 * rows` pixel words, where rows is the value in the
GEOMETRY register when the header is parsed, which is the height the tile is
voted with (64 by default, so 6,144 words). Words arrive layer by layer, row by
row, six words a row, column 0 first. Word w of a row holds columns 64w to
64w+63, bit i being column 64w+i, and a 1 is a hit pixel. Pixels at columns at
or beyond the configured width are ignored.

A configuration packet carries register words:

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
63:56   address     register address
55:40   reserved
39:0    value       register value
======= =========== ===========================================================

The receiver parses a word in the cycle after it is accepted. img_ready comes
from a flip-flop that cannot see the word, so when the receiver must stop at
the end of a packet it can still accept one more word there. That word stays
in the input register, which the closed receiver does not reload, and is
parsed as the first word of the next packet when the receiver reopens. While
a packet is in progress img_ready stays 1.

Link errors
~~~~~~~~~~~

Each case below counts one link error. The counter saturates at 255 and
restarts from 0 when a tile header is accepted and at a core reset. An
end-of-tile record reports the errors counted between the previous accepted
tile header and its own tile's header.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Case
     - Outcome
     - Run
   * - marker is not 8'hA5, or type is neither 4'h1 nor 4'h2
     - The word is dropped, and the next word is taken as a header.
     - malformed
   * - tile header whose length is neither 0 nor 96 * rows
     - The header and the `length` words after it are dropped, headers
       among them included.
     - malformed, config, back2back
   * - tile header with length 0
     - The header alone is dropped.
     - malformed
   * - register word with an unknown address
     - The word is dropped.
     - malformed
   * - register word with a field out of range
     - The word is dropped whole, and the register keeps its value.
     - config, malformed

A configuration header with length 0 is taken as an empty packet and counts
no error (run config). A truncated packet cannot be seen on the link, which
has no start-of-packet signal, so its sender must complete it. A tile header
whose length is shorter than the tile is the detectable form and is dropped
as above.

Configuration registers
-----------------------

======= ========= =========================================== =========== ==========================
Address Name      Fields                                      Range       Reset value
======= ========= =========================================== =========== ==========================
8'h00   THRESHOLD [4:0] threshold                             1 to 16     10
8'h01   GRID      [3:0] nx, [11:8] ny                         1 to 8 each nx = 8, ny = 8
8'h02   SLOPE_X   [5i+4:5i] slope of ix = i, two's complement -8 to +8    -7, -5, -3, -1, 1, 3, 5, 7
8'h03   SLOPE_Y   [5i+4:5i] slope of iy = i, two's complement -8 to +8    -7, -5, -3, -1, 1, 3, 5, 7
8'h04   GEOMETRY  [8:0] columns, [22:16] rows                 1 to 384,   384, 64
                                                              1 to 64
======= ========= =========================================== =========== ==========================

- All fields of a register word are checked, the unused slope fields too. A
  word with one field out of range is dropped whole. Value bits outside the
  fields are reserved.
- A register word is written into the top's register in the cycle after it
  is accepted. When a packet writes one register twice, the later word wins.
- At every accepted tile header the top copies all five registers into every
  engine's shadow registers, and the tile is voted with the values copied
  then. The width and height that the receiver uses for that tile's pixel
  words are taken at the same header.
- The length of a tile header is checked against the rows field that the
  GEOMETRY register holds when the header is parsed, so a GEOMETRY word sets
  the length of the next tile header at once.
- Every register returns to its reset value at a core reset.

Candidate records
-----------------

A candidate record:

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
63:62   kind        2'b01
61:46   tile        tile number from the header
45:40   row         0 to rows-1
39:31   column      tile column, 0 to columns-1
30:28   ix          angle index in x of the best pulse height
27:25   iy          angle index in y of the best pulse height
24:20   height      best pulse height, threshold to 16
19:18   strip       strip that found it
17:0    reserved
======= =========== ===========================================================

An end-of-tile record, sent with cand_last = 1:

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
63:62   kind        2'b10
61:46   tile        tile number
45:32   count       candidate records of the tile
31:24   errors      link errors, as given under Link errors
23:0    reserved
======= =========== ===========================================================

Within one strip, candidates leave in row order and, within a row, in column
order. The order between strips is free. The end-of-tile record follows every
candidate record of its tile.

Memory BIST
-----------

bist_start is sampled from the third clk_core edge after the release of
rst_core_n. A 1 while no BIST runs raises a request, and a 1 while a BIST runs
is ignored. A BIST runs up to and including the edge at which bist_done rises.
A request raised while one is pending is taken into it.

- From the request the receiver closes at the next packet boundary. A word
  taken at the edge that samples the request is parsed, and a packet that it
  opens completes with img_ready at 1. After the last word of the packet in
  progress or so opened, or after the request's edge when no packet is open,
  one more word is taken if img_valid is 1 at the next edge. That word is
  held unparsed until the BIST ends. img_ready is 0 from the edge after it
  and stays 0 until one cycle after bist_done rises.
- The BIST starts when the receiver is between packets with img_ready
  already 0, no tile is loaded or voting, and every record written into the
  FIFO has been taken by the host. bist_done falls as it starts.
- The BIST runs the March C- of the specification over all 18 macros, with
  all-0 and all-1 backgrounds, then two port-B passes over the FIFO macros,
  first with the checkerboard and then with its inverse.
- At the end bist_done rises and bist_fail gives the result, both held until
  the next BIST starts.
- bist_fail is 1 when an engine collar, the FIFO march or a port-B pass saw a
  mismatch, when the host side is not seen alive at the port-B request, and
  when it goes down before the port-B answer.
- After a BIST the FIFO's read and write pointers are still equal, so no
  test pattern reaches cand_data. The engines' macros keep test patterns
  until the next load overwrites every stored column of every row that is
  voted.

The length of a passing BIST is given in the Integration notes, section Test.

Partition ports
---------------

Every port is on the north edge and on clk_core. Data and control inputs are
registered next to their pins, and outputs come from registers.

============ ===== ===== ======================================================
Port         Dir   Width Function
============ ===== ===== ======================================================
clk_core     in    1     clock
rst_core_n   in    1     the top's released core reset, synchronized again inside
strip_id     in    2     strip number, tied at the top
wr_valid     in    1     write request
wr_addr      in    11    [10:7] layer, [6:1] row, [0] half
wr_data      in    64    bit i is strip column 64*half+i
wr_first     in    6     first column of the write within the half
wr_last      in    6     last column of the write within the half (wr_first <= wr_last)
cfg_valid    in    1     shadow register write
cfg_addr     in    3     register address (0 to 4, as the top's 8'h00 to 8'h04)
cfg_data     in    40    register value, as at the top
seq_start    in    1     one-cycle pulse: vote the loaded tile; may be taken at the edge that takes the tile's last write
seq_busy     out   1     1 from the cycle after seq_start is taken until hit_last has been sent
hit_valid    out   1     a hit transfer in this cycle, which uses one credit
hit_last     out   1     with hit_valid: the end-of-tile marker, with no candidate
hit_data     out   24    [23:18] row, [17:11] column in the strip (0 to 95), [10:8] ix, [7:5] iy, [4:0] height
hit_credit   in    1     one credit returned in this cycle
bist_enable  in    1     BIST owns the macros
bist_addr    in    9     BIST address
bist_write   in    1     BIST write of the background
bist_read    in    1     BIST read
bist_pattern in    2     data background: 0 all zeros, 1 all ones, 2 checkerboard, 3 inverse checkerboard
bist_check   in    1     with bist_read: compare this read's data with bist_pattern
bist_fail    out   4     sticky fail bit per macro, cleared when bist_enable rises
scan_en      in    1     scan shift enable
test_mode    in    1     test mode
scan_in      in    16    scan chain inputs
scan_out     out   16    scan chain outputs
============ ===== ===== ======================================================

- `clk_core`, `rst_core_n`, `strip_id`, `scan_en`, `test_mode`, `scan_in` and
  `scan_out` are not registered at the pin.
- Each engine starts with four credits after reset, spends one on every
  transfer, marker included, and sends only while it holds one. A transfer
  and a returned credit in one cycle leave the count unchanged.
- hit_data is valid only with hit_valid at 1 and hit_last at 0, and has no
  reset.
- The checkerboard background sets bit i of the word at address a to
  (i + a) mod 2, and the inverse checkerboard is its complement. The top
  drives only the backgrounds 0 and 1, and seq_busy is left open there.
- A read of a macro takes two cycles from the pin registers to the collar's
  read register, and a collar's fail bit follows one cycle after that. A
  write or BIST access taken at the edge that takes a change of bist_enable,
  or at the next edge, is dropped.
- The shadow registers reset to the top's reset values.
- A seq_start while seq_busy is 1 is outside the partition's use. The top
  never sends one, and no run shows it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Case
     - Outcome
     - Run
   * - configuration packet sent behind a tile, while the tile votes
     - The receiver closes after the tile's last pixel word, and the header
       is accepted into the input register or held off by img_ready. It is
       parsed once the tile's end-of-tile record is in the FIFO. The tile
       keeps the configuration copied at its own header, and the new values
       reach the engines at the next accepted tile header.
     - config, back2back, workload, stalls
   * - any word sent right after a tile's last pixel word
     - Accepted into the input register, and held there unparsed until the
       tile's end-of-tile record is in the FIFO, or until the BIST ends when a
       BIST request is pending as the end-of-tile record enters the FIFO. A word sent after the last
       word of any packet while a BIST request is pending is held in the same
       way until the BIST ends.
     - back2back, bist
   * - configuration packet between tiles
     - Parsed at once. The values take effect at the next accepted tile
       header.
     - config
   * - configuration change followed by a tile header that is dropped
     - The top's registers hold the new values, and the engines keep the old
       ones until a tile header is accepted.
     - config
   * - two words for one register in one packet
     - The later word wins.
     - config
   * - tile header while records of the previous tile wait for the host
     - The header waits unparsed until the previous tile's end-of-tile record
       is in the FIFO, so no tile loads while the merger still holds records.
     - backpressure
   * - bist_start during a packet, a load or a vote
     - The request waits. The packet completes, and a tile in progress loads,
       votes and sends every record before the BIST starts. Nothing is lost.
     - bist
   * - bist_start at the edge that takes a word between packets
     - The word is parsed. A header opens its packet, which completes with
       img_ready at 1, and a tile so opened loads, votes and sends every
       record, the end-of-tile record included, before the BIST starts. After
       a one-word packet (a bad marker or type, a tile header of length 0, an
       empty configuration header) a word taken at the next edge is held
       unparsed until the BIST ends. No word is lost, and nothing is taken
       while img_valid is 0.
     - bist_boundary
   * - bist_start with records queued behind a stalled host
     - The BIST waits until the host has taken every record, the end-of-tile
       record included.
     - bist
   * - bist_start while a BIST is pending or running
     - Taken into that BIST, and no second BIST follows.
     - bist
   * - bist_start still 1 when a BIST ends
     - A new request is raised, and a second BIST follows.
     - none
   * - test_mode at 1 during a load
     - Every macro write is dropped, and the macros keep the previous tile's
       pixels. The tile is voted on that mix.
     - bist
   * - test_mode at 1 during a BIST
     - The macros skip every access while test_mode is 1. A skipped word
       that holds other data than the march expects makes bist_fail 1.
     - bist
   * - records from several engines in one cycle
     - Taken round robin, one a cycle. The order between strips is free.
     - backpressure, workload
   * - FIFO full
     - The merger holds its records and the engines stop on credits. An
       engine's end-of-tile marker is still taken from its buffer, and the
       end-of-tile record waits for room. Nothing is lost.
     - backpressure, reset_core
   * - FIFO write and release in the same cycle
     - The write pointer moves on clk_core and the release pointer on
       clk_host, independently. The write side sees a release three or four
       clk_core edges later, and the read side sees a write three or four
       clk_host edges later, so full ends late and a record is never read
       before it is written. Full is reported from 511 records, which leaves
       room for the write in the merger's register, so a write never meets
       an address that the framer reads or holds. No record is lost or
       repeated.
     - workload, backpressure (the clocks drift through every phase, and no
       run aims at one alignment)
   * - engine write and vote read on one macro
     - Cannot happen. A tile votes from E7 after its last write at E5, and
       the next tile header waits for the end-of-tile record.
     - every run
   * - two writes to one macro in one cycle
     - Cannot happen. A held part merges into the next write at the same
       address or is written alone at E5 (specification, section Fixed write
       latency).
     - stalls
   * - BIST and function on one macro
     - Cannot happen. The BIST starts only with the engines idle and the FIFO
       read out, and the receiver stays closed until it ends.
     - bist
   * - rst_core_n while a record waits on cand_data
     - The record is withdrawn (Outputs at a reset), and the records in the
       FIFO are discarded. A record that the host takes
       at the edge where cand_valid falls counts as delivered. The tile in
       progress is lost without its end-of-tile record.
     - reset_core
   * - rst_core_n during a load or a vote
     - The tile is lost without its end-of-tile record. The image source must
       start again with a header.
     - reset_core
   * - rst_core_n during a BIST
     - The BIST stops, bist_done and bist_fail are 0, and a port-B pass in
       progress ends without an answer. The macros keep a partial pattern,
       and the next tile loads as usual. No run resets the core inside a
       port-B pass.
     - bist, reset_core
   * - rst_host_n while records stream
     - cand_valid is 0 at once. The records in the FIFO are discarded, and so
       are those written in the last clk_core cycles before the write side
       sees the host down. The merger then holds its records, and the tile in
       progress continues once the host side is back. Its end-of-tile record
       counts every candidate of the tile.
     - reset_host
   * - rst_host_n during a BIST
     - bist_fail is 1 when the host side is down at the port-B request or
       goes down before its answer. A host reset that ends earlier in the
       march leaves the result alone. The run reset_host holds the host side
       down for the whole BIST, and no run resets it during the march or
       inside a port-B pass.
     - reset_host
   * - both resets, with offsets of either sign
     - Everything clears, and each side resumes once both sides are seen
       alive.
     - reset_both

The reset lengths, and the cycle counts of what each domain sees of the
other's reset, are given in the specification, section Clocks and resets.
