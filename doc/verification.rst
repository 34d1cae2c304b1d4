Verification
============

The testbench `tb/tsf_tb.sv` drives `tsf_top` through its ports alone. Each
run reads a stimulus and the expected records from `tests/cases/<run>`, which
`model/gen_cases.py` writes from the reference model in `model/tsf_model.py`.
The stimulus is a list of link words and bench commands: idle cycles, host
behaviour, BIST requests, resets and the level of test_mode. The bench sends
the words on the image link, takes the records from the candidate link and
compares each one with the model. The generator is deterministic, so the
cases are rebuilt with `python3 model/gen_cases.py` and `tb/run_bench.sh` runs
them all.

Checks
------

Every run checks the following:

- each candidate record, field for field, in row and column order within its
  strip, and each end-of-tile record with its count and link error count
- cand_last on end-of-tile records only, and no record withdrawn or changed on
  cand_data before the host takes it
- img_ready high throughout a tile packet, and low during a core reset and
  while a BIST runs
- after a core reset, img_ready back 3 to 8 cycles after release, and
  cand_valid low within 4 clk_host cycles of assertion
- no tile header accepted while more records of earlier tiles wait than the
  FIFO and the framer can hold (516)
- bist_done and bist_fail against the expected result of each BIST, and a
  passing BIST no shorter than the march and both port-B passes
- a watchdog of 60,000 clk_core cycles without progress

The workload run also checks the vote time of each measured tile. Empty
calibration tiles of 8 and 16 rows give the time of an empty tile of any
height. Because the records of a row leave while the next row is voted, a tile
at the stated density may end later than that only by its last row's 128
records at the host's rate, plus 16 cycles for the clock crossing.

A run passes when its last line is BENCH PASS.

Runs
----

The times are those of `tb/run_bench.sh` at RTL on the RTL of the freeze.
The twelve runs then took about 8.4 s of simulation together in sign-off. The
eight BISTs that release 1.3 adds to the bist run took it from 1.72 s to
2.68 s in `tb/run_bench.sh bist` on the machine of release 1.3's build.

============ ===== ==============================================================
Run          Time  Covers
============ ===== ==============================================================
smoke        0.5 s one full tile on the reset configuration
workload     2.1 s four full tiles at the stated density with a host that is always
                   ready, and 8- and 16-row tiles that measure the lanes
config       0.3 s small grids and extreme slopes, every field out of range,
                   reserved bits, thresholds 1 and 16, idle lanes, widths and
                   heights with junk beyond the width, random configurations, and a
                   dropped header that must not apply a new configuration
backpressure 1.3 s a host at 50%, alternating and in bursts, a 9,000-cycle host
                   stall, and the densest full tile (192 candidates a row)
bist         1.1 s BIST requested when idle, behind queued records, during a load
                   and while running, a load with test_mode high, four BISTs
                   with test_mode high that must fail, and eight BISTs requested
                   at the edge that takes a word between packets (below)
edges        0.4 s the DR-5 grains at both tile edges and every strip boundary,
                   tracks across the boundaries, a sweep of 86 widths with a peak
                   on the last column, and dense pixels on a full grid with slopes
                   of -8 and 8 in every lane
back2back    0.1 s tiles without gaps, a bad word and a short tile header between
                   tiles, and 1- and 2-row tiles
stalls       0.3 s link gaps that split every part that `write_steer` holds, and
                   random stalls on random grids with a pausing host
malformed    0.2 s bad markers and types, wrong tile lengths with headers hidden in
                   the dropped words, bad registers, and the error count
                   saturating at 255
reset_core   0.8 s core resets in each phase of a record transfer, during a load,
                   during a vote, with the FIFO full, at the end-of-tile record,
                   after a BIST, and with every engine out of credits at a width
                   of 190, and full tiles on the reset values after them
reset_host   0.3 s host resets while records stream, with a whole tile in the FIFO
                   and at the end-of-tile record, and a BIST with the host side
                   down, which must fail
reset_both   0.1 s both resets with offsets of either sign, a host reset much
                   longer than the core's, and the host side released first
============ ===== ==============================================================

Memory enables in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

test_mode holds every memory enable low. The bist run raises it during one
load and during four BISTs, each time with the host link idle and the FIFO
empty.

- During a load, test_mode is high for layers 3 to 12, with 10 idle cycles
  before each change so that the last write of the word before it (E5) is
  done. The macros keep the previous tile's pixels for those layers, and the
  model votes on that mix. The generator checks that the records change if the
  layers of any one macro were written.
- Each collar must then report a fault, shown on macro m of strip m. A core
  reset 600 cycles after a BIST request falls early in up(r0, w1), the second
  march element, which starts after the 512 cycles of up(w0). All 18 macros
  then hold zeros above their first 40 words, and the FIFO holds no port-B
  checkerboard.
- An 8-row tile writes ones in layers 4m+1 and 4m+2 of columns that only strip
  m stores (0 to 79, 112 to 175, 208 to 271 and 304 to 383). These are words
  128 to 143 and 256 to 271 of that macro, and the tile yields no candidate.
- In the next BIST, test_mode is high from 100 to 400 cycles after the
  request, inside up(w0). The skipped words of that macro keep their ones,
  up(r0, w1) reads them, and bist_fail must be 1. Every other macro reads back
  zeros, so a collar that never reports, a macro enabled in test mode, or a
  march that never reads stored data ends with bist_fail = 0.

BIST requests at a packet boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of the bist run (`bist_boundary` in model/gen_cases.py) drives
bist_start at the edge that takes a word while the receiver is open between
packets, with no BIST pending, the FIFO drained and the host taking every
record, on one-row tiles:

- a tile header, whose tile must load, vote and send its records before the
  BIST starts;
- a bad marker, a tile header of length 0 and an empty configuration header,
  each followed at the next edge by a tile header, and each followed by idle
  cycles instead;
- a tile header of a wrong length, whose 192 words must be dropped.

The model's records of each tile, its end-of-tile record and error count
included, are compared. On release 1.2's `link_rx` the run fails at the first
of these requests (img_ready low in the middle of a tile packet). Run alone on
that RTL, each request shows the fault except the empty configuration header
followed by a tile header and the three followed by idle cycles. While
img_valid is 0 the bench keeps img_data at the last word, so the word that
the input register loads again is the word already there, and these four
cannot show a word overwritten by another value.

Figures
-------

The workload run prints the figures below. vote_cycles is taken when the
end-of-tile record moves on the candidate port, since the bench sees no
internal signal, so it is a few cycles above the FIFO entry.

=================== ======= ==========================
Figure              Value   Limit
=================== ======= ==========================
vote_cycles         16,439  vote_cycles x lanes 40,000
load_cycles         6,144   6,144
lanes               2
=================== ======= ==========================

With 2 lanes, vote_cycles x lanes is 32,878. Each run also prints, per tile,
the candidate count and the load and vote cycles.

Coverage and gate-level runs
----------------------------

CI runs coverage at both levels with the mutants. On release 1.3's RTL and
cases, all twelve runs together reach 100% of lines and 99.2% of branches in
strip_engine, and 98.1% and 96.9% in tsf_top, as on the RTL of the freeze
(runs/rtl_freeze.rst). What is left is in the BIST
logic: the mismatch branches, which need a macro defect that the kit's model
cannot take, and default arms of state cases.

The whole sign-off run also simulates every run on the final netlist of each
level (gatesim), the bist run included, so memory BIST passes on the final
netlists there. The scan shift through every chain on the final netlists is
the own check in checks/scan_shift.py. In releases 1.0 and 1.1 both passed
at both levels: the bist run's seven BISTs ended as their cases expect, and
all 72 chains shifted, the longest of 337 flops (runs/release_1_0.rst and
runs/release_1_1.rst, Test on the final netlists).

Mutants
-------

Results of `signoff run CONFIG --only lock,design,bench,mutants,coverage`
(the function checks of `make ci`) with the default draw, on release 1.3's
RTL and cases:

============== ================== ======================
Level          All (26 of 30)     Control (14 of 20)
============== ================== ======================
strip_engine   27 of 30           20 of 20
tsf_top        28 of 30           17 of 20
============== ================== ======================

On release 1.2's RTL and cases the same draw gives tsf_top 28 of 30 and 18
of 20. The one control mutant more that survives is `mbist.v:89`, pass never
reset (below): the command's equivalence proof set it aside on release 1.2's
RTL and stops without a proof on release 1.3's, in two runs. No test can
catch it, since nothing reads pass before the start of a BIST clears it.

At the strip_engine level, edges catches the slot mask in `peak_find` at a
width of 78 and bist catches `u_mem1` enabled in test mode. At the tsf_top
level, bist catches `u_strip1.u_mem.u_mem1` enabled in test mode for BIST and
the march read strobe inverted in `mbist`.

Another draw (`--seed 2`) at the strip_engine level gives 28 of 30 and 19 of
20. Its survivors are the one in `reset_sync` above and two that remove the
blanking of a collar's memory enables around a change of BIST enable. The
blanking is a timing rule of the macro, which the simulation model does not
check.

Survivors
~~~~~~~~~

No input sequence at the ports shows any of the survivors below in RTL
simulation.

strip_engine:

- `vote_seq.v:273`, v1 stuck at 1 in `men_next`. The mutant also reads the
  macros while the sequencer is idle. Such a read only reloads `rd_word`, and
  the next vote read reloads it before its word moves on. A vote read that is
  skipped for a row outside the tile is zeroed by its live flag whatever
  `rd_word` holds, and a read that meets a write is a write-through, so the
  write lands.
- `reset_sync.v:12`, stage1 never reset. The engines leave reset one cycle
  earlier after a core reset. The top leaves reset two cycles before the
  engines, and no write, register copy or BIST enable reaches an engine that
  soon. img_ready rises at the same edge either way.
- `lane_shift.v:50`, bit 5 of `{2'b00, sh} + JJ` stuck at 1 in lane 1, macro
  0, slot 14. Macro 0 holds layers 0 to 3, where a slope of 8 shifts by at
  most round(8 x 3 / 15) = 2 columns. Then sh is at most 10 and the sum at most
  24, so with bit 5 set it stays at or below 56 and the slot never changes
  half.

tsf_top:

- `hit_queue.v:89`, credit_q never reset in `u_strip2`. credit_q is the pin
  register of hit_credit and is still clocked in reset. The merger holds
  hit_credit low from the assertion of the reset, so credit_q is 0 after the
  first edge. reset_core resets with every engine out of credits and then
  checks a full tile.
- `cfg_shadow.v:109`, columns never reset in `u_strip1`. The top copies all
  five registers into the shadow registers at every accepted tile header, so
  an engine never votes on a reset value. reset_core resets at a width of 190
  and then checks a tile at the reset width of 384.
- `mbist.v:89`, pass never reset. The start of a BIST clears pass, which
  nothing reads before that.
- `vote_seq.v:455`, v2 never reset in `u_strip2`. v2 copies v1 at every edge,
  and v1 is held at 0 in reset, so v2 is 0 from the first edge of the reset.
- `cand_fifo.v:142`, core_alive_seen stuck at 1 in empty. When the host side
  sees the core side go down, the read pointer and the synchronized write
  pointer differ for one more clk_host cycle, so one extra word is read. The
  framer drops every read while the core side is not seen alive, and the read
  pointer is cleared at the same edge, so the word reaches no port.
