Interfaces
==========

This note gives every port and programmer-visible register of `tsf_top` and of
the partition `strip_engine`, the formats of the link words and candidate
records, and the outcome wherever two requests can meet on one resource. Bit
fields are written high bit first. Reserved bits are written as 0 by the block
and ignored on input.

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

Both links use valid/ready: a word moves at a rising clock edge where valid
and ready are both 1. A sender never withdraws a word once valid is 1, except
through a reset. The block withdraws a record on cand_data only at a core reset
(see "Requests that meet"). The block's img_ready and cand_valid come straight
from flip-flops.

Scan chain numbering: `scan_in[16*s+c]` and `scan_out[16*s+c]` are chain c
(0 to 15) of `u_strip<s>`; bits 64 to 70 are the top's clk_core chains and bit
71 its clk_host chain. In `func` mode scan_en and test_mode are 0.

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

A tile packet carries `96 * rows` pixel words, where rows is the GEOMETRY
register's value when the header is accepted, which is the height the tile is
voted with (64 by default, so 6,144 words). Words arrive layer by layer, row by row,
six words a row, column 0 first. Word w of a row holds columns 64w to 64w+63,
bit i being column 64w+i; a 1 is a hit pixel. Pixels at columns at or beyond
the configured width are ignored.

A configuration packet carries register words:

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
63:56   address     register address
55:40   reserved
39:0    value       register value
======= =========== ===========================================================

Link errors
~~~~~~~~~~~

Each case below counts one link error. The counter saturates at 255, is
reported in the next end-of-tile record, and restarts from 0 when a tile header
is accepted.

========================================== ===============================================
Case                                       Outcome
========================================== ===============================================
marker is not 8'hA5, or type is unknown    the word is dropped; the next word is taken as a header
tile header with length not 96 * rows      the header and `length` following words are dropped
register word with an unknown address      the word is dropped
register word with a value out of range    the word is dropped; the register keeps its value
========================================== ===============================================

A truncated packet cannot be seen on the link, which has no start-of-packet
signal: its sender must complete it. A tile header whose length is shorter than
the tile is the detectable form and is dropped as above.

Configuration registers
-----------------------

The registers take effect at the next accepted tile header, when they are
copied to the engines' shadow registers.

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

All fields of a register word are checked, the unused slope fields too. A word
with one field out of range is dropped whole.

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
31:24   errors      link errors counted up to this tile's header
23:0    reserved
======= =========== ===========================================================

Within one strip, candidates leave in row order and, within a row, in column
order. The order between strips is free. The end-of-tile record follows every
candidate record of its tile.

Memory BIST
-----------

A 1 on bist_start in any clk_core cycle raises a request. The request waits
until the block is between packets with no tile loaded or voting, the merger
buffers are empty and the FIFO has been read out. It then starts, img_ready is
held low until it ends, and bist_done falls. At the end bist_done rises and
bist_fail gives the result, both held until the next BIST starts. Both are 0
after a core reset. A request raised while one is pending or running is taken
into it.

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
seq_start    in    1     one-cycle pulse: vote the loaded tile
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

`clk_core`, `rst_core_n`, `strip_id`, `scan_en`, `test_mode`, `scan_in` and
`scan_out` are not registered at the pin. Each engine starts with four credits
after reset and sends on `hit_` only while it holds one. The checkerboard
background sets bit i of the word at address a to (i + a) mod 2, and the
inverse checkerboard is its complement.

Requests that meet
------------------

==================================================== ==========================================================
Case                                                 Outcome
==================================================== ==========================================================
records from several engines in one cycle            taken round robin, one a cycle; order between strips is free
FIFO full                                            the merger holds its records; engines stop on credits; nothing is lost
word after a tile's last pixel word                  accepted and held unparsed until the tile's end-of-tile record is in the FIFO
configuration packet while a tile votes              cannot happen: img_ready is low while a tile votes
configuration packet between tiles                   takes effect at the next tile header
bist_start during a packet or a vote                 waits as a request; the packet and vote complete first
word after any packet's last word, BIST pending      accepted and held unparsed until the BIST has ended
bist_start with records queued                       waits until the host has read every record, end-of-tile record included
host holds cand_ready low past a tile load           the next tile header waits until the end-of-tile record is in the FIFO
rst_core_n alone                                     core logic clears; the FIFO is emptied; a record held on cand_data is withdrawn
rst_host_n alone                                     host logic clears; the FIFO is emptied; the merger holds its records
both resets                                          everything clears; each side resumes when both are released
==================================================== ==========================================================

The resets, their minimum length and what the other domain sees are given in
the specification's section on clocks and resets.
