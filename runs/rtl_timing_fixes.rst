RTL changes for the placed timing of both levels
=================================================

The placed timing of the engine (strip_engine_place.rst) and of the top
(tsf_top_first_place.rst, tsf_top_spine.rst) left six paths with little or no
margin. Each is answered in the RTL below. The function at the ports is
unchanged, and so are the port lists of `strip_engine` and `tsf_top`. The FIFO
write and the FIFO read each gained a register, so a record reaches the
candidate port one clk_core and one clk_host cycle later, and img_ready
reopens after a tile one cycle later. vote_cycles went from 16,439 to 16,442.

No placement was run for this record. The figures are from synthesis with
flow/common/synth.tcl and a placement-free estimate in build/rtl_fix.

Changes
-------

==== ===================================== ============================================ =====================
Item File                                  Path answered                                Slack before (ns)
==== ===================================== ============================================ =====================
1    strip_engine/hit_queue.v              pend to pend (pick), idx_q to hit_data       -0.04, +0.30
2    strip_engine/vote_seq.v               iy and ixb to dy1 (p1) and shift (p5)        -1.24 (first run)
3    tsf_top/cand_merge.v, cand_fifo.v     hit_buffer pointers to A_DIN, A_ADDR, A_MEN  +0.80
4    tsf_top/out_framer.v                  B_DOUT to cand_data                          +0.79
5    tsf_top/mbist.v                       BIST state to the link error counter         +0.95
6    tsf_top/link_rx.v                     img_ready pin flop with internal loads       none given
==== ===================================== ============================================ =====================

Slack before is the placed figure at the slow corner with ideal clocks, from
strip_engine_place.rst for items 1 and 2 and from tsf_top_spine.rst for items 3
to 5. With the committed RTL the engine's p1 and p5 paths had +2.8 and +1.4 ns,
so the first run's miss came mostly from placement.

Hit queue
~~~~~~~~~

The pick stage encoded the lowest pending flag into a 7-bit index and compared
that index with all 96 slot numbers to clear the flag, in one cycle. The read
stage then selected 11 bits from 96 slots with the registered index, so each of
its bits drove about 530 mux inputs. The stage now forms the lowest flag as a
one-hot mask (the first flag of each group of 8, ANDed with the first group
that has one) and clears it with `pend & ~mask`. The mask is registered in
place of idx_q (`mask_q`, 96 flops on the same gate), the read stage selects
the slot by an AND-OR over the 96 slots, and the 7-bit column of hit_data is
ORed from the registered mask.

Vote sequencer
~~~~~~~~~~~~~~

The slope pick and its magnitude and sign now sit one stage earlier. For dy
they are taken from the next value of the iy counter into `dy_mag` and
`dy_neg`, and for dx from ixb3 into p4 (`dx_mag4`, `dx_neg4`). p1 and p5 hold
only the shift table and the signed result, and the +8 of the lane shift is
part of the table (`shift_biased`). The counters count as before, and every
pipeline register loads in the same cycle as before.

The early registers read slope_x and slope_y one cycle sooner than p1 and p5
did. This makes no difference because the shadow registers change only between
tiles. Synthesis now proves 6 of the 40 shift bits constant (bit 4 of
macros 0 to 2 in each lane), where the adder after the negation hid them.

Candidate merger and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The round robin, the record multiplexer and the tile-column adder ran from the
hit_buffer pointers straight into A_DIN, A_ADDR and A_MEN of both FIFO macros.
cand_merge now registers `fifo_write` and `fifo_data`, and cand_fifo reports
full from 511 records on, which leaves room for the write in flight. The FIFO
still holds 512 records. eot_written now follows the macro write of the end
record, so tile_busy, img_ready and the BIST start still wait until that record
is in the FIFO. A record that is in the write register when the write side
sees the host reset is dropped. Before the change the same record would have
been written and then discarded with the FIFO contents.

Output framer
~~~~~~~~~~~~~

B_DOUT has 6.9 ns of clock to output at the slow corner and then about 1 mm of
wire to the framer. The framer now loads a read register (`read_word`) from
B_DOUT with no logic in front, one cycle after the read, and takes the record
from there into the skid and output registers. With two reads in flight the
framer needs three places, so a read is issued while fewer than three records
are held or one is taken. One record per clk_host cycle is sustained, and the
withdrawal at a core reset clears the read register with the others. The
register sits in out_framer, because mbist_portb compares B_DOUT in the cycle
after its read and must keep seeing it unregistered.

BIST hold and ready copy
~~~~~~~~~~~~~~~~~~~~~~~~

`bist_hold` is now a flop loaded with the next value of `pending | ~idle`
(`pending | (idle ? bist_start : ~leave_end)`). It is high in exactly the same
cycles as the old decode, so the receiver still closes before a BIST can start
and BIST starts only between packets with img_ready already low.

Synthesis had merged ready_copy into the img_ready flop, which then drove the
input register's clock gate, ready_seen and the rx_idle logic as well as the
pin. Both flops are now written in one always block with a `(* keep *)`
attribute, which Yosys passes to the two flops. A keep on ready_copy alone is
not enough, because the merge then removes the pin flop instead.

Results
-------

Synthesis at 8.68 ns, flow/common/synth.tcl, with the engine as a black box at
the top:

============================= ============ ============ ============ ============
Figure                        engine       engine       top          top
                              before       after        before       after
============================= ============ ============ ============ ============
cells                         32,051       30,053       5,080        5,137
flip-flops                    5,285        5,383        1,781        1,895
clock gates                   32           32           33           35
standard-cell area (um2)      496,085      487,152      115,400      121,153
============================= ============ ============ ============ ============

The engine gains 96 mask flops, 5 for dy and 10 for dx, and loses 7 index flops
and 6 constant shift bits. The top gains 64 read-register flops, 46 write
register flops (the 18 reserved bits are constant), fifo_write, read_valid,
bist_hold and ready_copy.

The estimate below reads the synthesized netlist in OpenROAD at the slow
corner with the sign-off SDC, runs repair_design without placement and reports
setup with no wire load. Logic levels exclude buffers and the launching flop.

========================================= ================= =================
Path                                      Before (ns)       After (ns)
========================================= ================= =================
pend to pend                              +3.50, 18 levels  +5.10, 15 levels
idx_q or mask_q to hit_data               +1.18, 9 levels   +6.60, 7 levels
to dy1 (p1)                               +4.71, 18 levels  +6.63, 10 levels
to the shift registers (p5)               +4.54, 13 levels  +6.22, 10 levels
to dy_mag (new)                                             +5.25, 15 levels
to dx_mag4 (new)                                            +6.14, 11 levels
to A_DIN                                  +5.58, 15 levels  +8.94, 0 levels
to A_MEN                                  +4.69, 15 levels  +7.37, 1 level
to fifo_data (new)                                          +4.58, 15 levels
to the framer's output register           +2.35, 2 levels   +6.93, 1 level
B_DOUT to read_word (new)                                   +2.58, 0 levels
BIST hold to the receiver                 +5.51, 9 levels   +5.89, 10 levels
img_ready to its pin                      +2.41             +2.44
========================================= ================= =================

Without placement the index fan-out already shows in the old read stage::

    u_hits.idx_q[0]$_DFF_P_/Q (sg13g2_dfrbpq_2)   fanout 418  1.29 pF  3.20
    _34063_/Y (sg13g2_inv_16)                     fanout 640  2.07 pF  2.35
    hit_data[10]$_DFF_P_/D   arrival 7.03   slack 1.18

In the new read stage mask_q[95] drives 13 loads and hit_data arrives at
1.59 ns. The BIST hold and the img_ready flop gain little here (+0.38 and
+0.03 ns), because what they remove is mostly wire. The hold no longer runs
through the state decode and the wire from mbist in the same cycle as the
receiver, and img_ready now drives only its pin, where it drove the pin and
three receiver loads before.

The worst slack of the engine after the change (+1.15 ns) is accum_first to
the lane sums, a net of 588 loads that repair_design does not buffer without
placement. Its delay moves with the gate sizes that ABC picks (+1.58 ns
before), and the placed runs buffer it. The worst slack of the top (+1.33 ns
in both) is A_DOUT to the BIST capture register.

Verification
------------

- tb/run_bench.sh passed all twelve runs after each change on its own and with
  all six together.
- hit_queue and vote_seq were compared with their previous versions in a
  scratch testbench (build/rtl_fix/equiv) over 400,000 random cycles at 2, 3
  and 4 lanes, with slopes over the whole 5-bit range, changed only while the
  sequencer is idle. No output differed in any cycle. Slopes changed during a
  vote do give differences, as expected from the earlier registers.
- A probe in a copy of the testbench showed the FIFO full with the host alive
  in the backpressure and reset_core runs, and the framer holding three records in
  every run, so both new limits are exercised.

Sign-off with `--only lock,design,bench,coverage,mutants`:

============== ======================= =======================
Check          strip_engine            tsf_top
============== ======================= =======================
lock, design   pass                    pass
bench          pass, 15 items          pass, 16 items
lines          336 of 336              806 of 822
branches       119 of 120              312 of 322
mutants, all   27 of 30 (bar 26)       28 of 30 (bar 26)
control        20 of 20 (bar 14)       18 of 20 (bar 14)
============== ======================= =======================

No new survivor appeared. The engine's three were there before the change
(v1 stuck at 1 in the read enable of vote_seq, u_rst.stage1 never reset, and
bit 5 of a slot index in lane_shift). So were the top's four (credit_q of
hit_queue, columns of cfg_shadow and v2 of vote_seq never reset, and
core_alive_seen stuck at 1 in the empty flag of cand_fifo). The uncovered lines and branches of the top are the
same BIST error branches as before.

Not done or not checked
-----------------------

- Neither level was placed again, so the placed slack of these paths is not
  measured. The next runs of the placement flows will give it.
- read_word and fifo_data only help if they are placed next to the FIFO macro
  pins (B_DOUT and A_DIN), as the engine's rd_word registers are. The flow of
  the top has no such rule yet. In the netlist the write register appears as
  fifo_data and fifo_write, and the read register as u_out_framer.read_word.
- dy_mag now carries the iy counter's next-state logic, the slope pick and the
  absolute value, 15 levels. It stays inside vote_seq, but slope_y comes from
  the shadow registers in the port band.
- The row counter y, which also missed in the first engine run, is not changed.
  Its path from rows is 15 levels with +5.60 ns in the estimate (+5.80 before).
- Gate-level simulation and the equivalence checks of sign-off were not run.
