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

![strip_engine after its clock tree](runs/strip_engine_cts.png)

The partition after its clock tree (`runs/strip_engine_cts.png`, 1100 x
1852 um): the macro pairs at the north and south with their register bands,
the datapath between them, and the side channels. The placed top, on the
first partition outline, is in `runs/tsf_top_place.png`.

The design is **not signed off**. Both levels are placed at 8.68 ns, and the
partition has its scan chains and a repaired clock tree, but its global route
still overflows. The top is routed to GDS on the partition's placed-stage
abstract (`runs/tsf_top_final.png`, 4558.08 x 2268.00 um), and its first whole
sign-off run fails. `signoff/pending` lists every open check of both levels
with its figure.

## Targets and results

The partition's figures are from its flow at commits 8f9f4f1 and d140d33, the
top's routed figures from commit b96a124, and the bench and mutant figures
from the RTL of commit 3fe886a. Timing before a clock tree
uses ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 8.68 ns, slow corner, 5% OCV, 3% setup uncertainty | strip_engine: placed WNS -0.04 ns (CI run at 386b98f), after the clock tree and repair 0.00 ns (placement parasitics); tsf_top: routed, sign-off's extraction, WNS -0.471 ns on one endpoint | runs/strip_engine_route.rst, runs/tsf_top_route.rst |
| clk_host | 10.0 ns | placed WNS +0.791 ns; routed within the top's -0.471 ns above | runs/tsf_top_spine.rst, runs/tsf_top_route.rst |
| Hold | 50 ps uncertainty, fast corner | strip_engine 0.00 ns after the clock tree and repair; tsf_top routed -0.205 ns at fast (70 endpoints, no repair after routing yet) | runs/strip_engine_route.rst, runs/tsf_top_route.rst |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | SDC held to them by `signoff --early`: PARTIAL, sdc passes at both levels | make ci |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | about 18,000 per engine, 14,000 at the top | 30,053 per engine, 5,137 at the top (32,051 and 5,080 at the first synthesis) | runs/rtl_timing_fixes.rst, runs/strip_engine_lanes.rst |
| Utilization | 53% in routed partitions | 45.6% placed, 50.0% after the clock tree, not routed | runs/strip_engine_route.rst |
| Channels between partitions | at most 40 um | 39.36 um | runs/tsf_top_spine.rst |
| Die aspect | about 2:1 | 4558.08 x 2268.00 um (2.01:1), routed on the 1100.16 x 1844.64 um placed-stage partition abstract | runs/tsf_top_route.rst |
| Static IR drop | at most 24 mV per rail at 1.25x peak | estimates only (2.1 / 2.8 mV top, 2.1 / 1.1 mV partition, at assumed power) | runs/tsf_top_grid.rst, runs/strip_engine_grid.rst (open) |
| Strap and via current density | under 70% of the LEF DC limit | hand estimate only | runs/tsf_top_grid.rst (open) |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 18 of 20 | runs/rtl_timing_fixes.rst, doc/verification.rst |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the twelve runs of `tsf_tb` at both levels, mutants at both
levels, the RTL of both levels at full size, the constraints of both levels in
`func` and `shift`, the flow of both levels through placement on their
designed floorplans within 5% of the period, and the partition's scan chains
and clock tree.

Open: the partition's global route (2,005 overflow after the clock tree, in
the port band and over u_mem2), detailed routing and GDS of both levels, the top's scan
connection of the engine chains and its clock tree, abstract views from a
routed partition, the whole sign-off runs (`signoff/pending`), the top placed
on the 1100 um partition for a 2:1 die, IR drop and current density on a
routed top, and the project's own sign-off scripts.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, KLayout,
Python 3, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the flow
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff lock`, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with its stage checks and the floorplan check, and `signoff run --early` on each level |
| `make strip_engine-cts` | the partition from RTL through scan stitching and its clock tree |
| `make tsf_top-place` | the top from RTL to placement |
| `make own-checks` | the project's own checks of what the sign-off command does not measure (scan shift through every chain, a four-state reset simulation, flat timing, routed utilization, channels, IR drop and current density at 1.25x peak, TopMetal2 spacing, taps, die aspect, port-register skew, clock-pin slew); results so far in `runs/own_checks.rst` |
| `bash tb/run_bench.sh` | the twelve bench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
