# fulu-TSF: track-segment finder

The track-segment finder is one block of an emulsion-scanning ASIC in IHP
SG13G2. It takes binarized 16-layer tomographic tiles of 384 x 64 pixels from
the image link at 115.2 MHz, votes every pixel over a grid of up to 8 x 8 track
angles, and sends the pixels that pass a threshold and are peaks along their
row to the host link as 64-bit candidate records on a 100 MHz clock. The top
level `tsf_top` holds the link receiver, write steering, candidate merger, a
512-record asynchronous FIFO on two SRAM macros, the output framer and the
memory BIST. Four copies (`u_strip0` to `u_strip3`) of the hardened partition
`strip_engine` each store one strip of the tile in four single-port SRAM
macros and vote it with `LANES` = 2 angle lanes.

![strip_engine placed](runs/strip_engine_place.png)

The partition placed (`runs/strip_engine_place.png`, 1000 x 2053 um): the
macro pairs at the north and south, the datapath between them. The placed top
is in `runs/tsf_top_place.png`.

The design is **not signed off**. Both levels are placed at 8.68 ns; clock
trees, routing, GDS and the sign-off runs of layout and timing are not done
yet.

## Targets and results

Placed figures are from the runs recorded in `runs/` at commit 63a511a; the
bench and mutant figures are from the RTL of commit 3fe886a, whose timing
changes have not been placed yet. Timing before a clock tree uses ideal
clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 8.68 ns, slow corner, 5% OCV, 3% setup uncertainty | placed WNS -0.04 ns (strip_engine), +0.791 ns (tsf_top) | runs/strip_engine_place.rst, runs/tsf_top_spine.rst |
| clk_host | 10.0 ns | placed WNS +0.791 ns | runs/tsf_top_spine.rst |
| Hold | 50 ps uncertainty, fast corner | not repaired (no clock tree yet) | open |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | SDC held to them by `signoff --early`: PARTIAL, sdc passes at both levels | make ci |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | about 18,000 per engine, 14,000 at the top | 32,051 per engine, 5,080 at the top (first synthesis) | runs/strip_engine_lanes.rst, runs/tsf_top_first_place.rst |
| Utilization | 53% in routed partitions | 44.6% placed, not routed | runs/strip_engine_place.rst |
| Channels between partitions | at most 40 um | 39.36 um | runs/tsf_top_spine.rst |
| Die aspect | about 2:1 | 4158.72 x 2475.90 um, 1.68:1 | runs/tsf_top_spine.rst (open) |
| Static IR drop | at most 24 mV per rail at 1.25x peak | estimates only (2.1 / 2.8 mV top, 2.1 / 1.1 mV partition, at assumed power) | runs/tsf_top_grid.rst, runs/strip_engine_grid.rst (open) |
| Strap and via current density | under 70% of the LEF DC limit | hand estimate only | runs/tsf_top_grid.rst (open) |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 18 of 20 | runs/rtl_timing_fixes.rst, doc/verification.rst |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the twelve runs of `tsf_tb` at both levels, mutants at both
levels, the RTL of both levels at full size, the constraints of both levels in
`func` and `shift`, and the flow of both levels through placement on their
designed floorplans within 5% of the period.

Open: clock trees, hold repair, routing (the partition's global route still
overflows over its macros), GDS, abstract views from a routed partition, the
whole sign-off runs, the die aspect (1.68:1 against about 2:1), and IR drop and
current density on a routed top.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, KLayout,
Python 3, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the flow
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff lock`, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with its stage checks and the floorplan check, and `signoff run --early` on each level |
| `make strip_engine` | the partition from RTL to placement, its abstract views and picture |
| `make tsf_top-place` | the top from RTL to placement |
| `bash tb/run_bench.sh` | the twelve bench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
