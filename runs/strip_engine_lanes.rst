strip_engine: first synthesis and the lane count
================================================

The lane count of `strip_engine` is set from its first synthesis, as the value
whose cell count lies nearest to 18,000 cells per engine. The first
lint-clean RTL was synthesized three times, with the default of `LANES` changed to 2, 3
and 4 in copies of the RTL under build/flow_scratch. The committed RTL was not
changed for this. Synthesis was the project's own script (flow/common/synth.tcl)
at the slow corner and 8.68 ns, with the macros and the gating cell kept as
library cells.

Results
-------

Cell counts include the four macros. Area is standard-cell area before scan
replacement, without the macros. The ABC script inserts no buffers.

===== ====== ====== ==========
LANES Cells  Flops  Area (um2)
===== ====== ====== ==========
2     31,585  5,285    494,492
3     44,370  6,449    659,580
4     54,636  7,604    794,638
===== ====== ====== ==========

Each lane adds about 11,500 cells and 1,160 flops (the row_fetch copy, the
shifter outputs and the accumulator sums). The rest of the engine is about
8,500 cells.

- `LANES` = 2 is the value nearest 18,000 cells, and the RTL default now holds
  it. The committed RTL gives 32,051 cells and 5,285 flops at that value.
- At 2 lanes an 8 x 8 grid takes 256 cycles a row and 16,384 a tile, so the
  figure `bench_vote_cycles * bench_lanes` is 32,768 before pipeline fill, under
  the limit of 40,000.

ABC buffering
-------------

The first run used the same delay-oriented ABC script with its `buffer -c`
step. At 4 lanes it gave 113,996 cells, of which 59,297 were buffers (2,033 of
them sg13g2_buf_16), and 2.11 mm2 with the macros. That step was dropped, so
that the netlist carries logic only and repair_design buffers from placed
wire loads. The counts above are from the script without it.

Not checked
-----------

Only the 2-lane netlist was placed (see the placement record). All three
counts come from RTL that has since changed in best_track, hit_queue and
peak_find.
