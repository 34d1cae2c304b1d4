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

![routed strip_engine](runs/strip_engine_final.png)

The routed partition (`runs/strip_engine_final.png`, 1100.16 x 1723.68 um):
the port band at the north, `u_mem2` facing it and back to back with
`u_mem0`, the datapath band, `u_mem1`, the register band and `u_mem3`. The
side channels beside the macros take cells at a third of their rows, except
beside `u_mem1`. The routed top (`runs/tsf_top_final.png`) is 4558.08 x
2181.06 um, with the four partitions below a spine of 434.70 um and the FIFO
macros at its east end.

## Release 1.3

Release 1.3 is commit 130d509. It mends `link_rx`, which lost a word taken
at the edge that samples a BIST request between packets (Interfaces, Memory
BIST and Requests that meet), and bounds the three crossings into clk_core
at one clk_core period, 8.68 ns, as the specification states (Crossings).
The top was laid out again by the same flow; the partition's RTL and
scripts are release 1.2's. Its release build is run R20
(runs/release_1_3.rst): one `make -j2 signoff` from a clean checkout of
5fcec79, whose RTL, constraints and layout scripts are 130d509's, with an
empty build folder (/var/cache/tsf-R20), 3 hours 4 minutes from RTL to the
last own check.

- `strip_engine`: SIGNOFF PASS in R20's `make signoff` (30 passed), and
  SIGNOFF PASS (30 passed) with `--release`. Every figure equals release
  1.2's recorded one.
- `tsf_top`: in R20's `make signoff` every check passed but the record
  check, as the sum of max-delay bounds fell with the crossings' (158.39
  against 168.26 ns); `--record` then passed (30 passed) and renewed
  runs/signoff.csv, and SIGNOFF PASS (31 passed) with `--release`.
- Own checks: OWN CHECKS PASS, the boundary register pairs and flat timing
  in both modes among them.
- `make handoff` on R20 wrote every hand-off view of both levels, the top's
  pin list among them, and `make top-views-check` passed within 0.010 ns.

**Release 1.3 is signed off** on R20: the sign-off command passes with
`--release` at both levels, every own check passes, and every target below
is met.

| Figure | Release 1.2 | Target | Release 1.3 | Measured by |
|---|---|---|---|---|
| crossings into clk_core, worst slack at slow | against 10.0 ns | bound 8.68 ns | 7.867 ns (port-B acknowledge), 7.890 (release pointer), 7.931 (host alive) | sign-off timing |
| partition insertion, slow / fast (views' port-register mean) | 2.293 / 1.005 ns | at most 2.5 / 1.2 ns | 2.293 / 1.005 ns | `make clock-breakdown`, extracted |
| top clk_core insertion, slow / fast | 3.964 / 1.677 ns | at most 4.5 / 2.0 ns | 3.978 / 1.683 ns | `make clock-breakdown`, extracted |
| partition clock group power, peak window | 10.827 mW | at most 16.9 mW | 10.827 mW | sign-off power |
| top clock group power, peak window | 5.237 mW | at most 6.5 mW | 5.644 mW | sign-off power |
| utilization in the partition | 52.83% | 53% | 52.83% | own utilization check |
| partition outline | 1100.16 x 1723.68 um, 1,896,324 um2 | within the goal of 2,005,000 um2 | the same | sign-off goals |
| die outline | 4558.08 x 2181.06 um, 9,941,446 um2, 2.090:1 | within 10,250,000 um2, about 2:1 | the same | sign-off goals, own aspect check |
| channels | 39.36 um | at most 40 um | 39.36 um | own channels check |
| boundary register pairs, slow / fast | within 0.277 / 0.191 ns | within 0.3 ns | within 0.281 / 0.188 ns | own port-skew check, `make boundary-pairs` |
| partition setup / hold | +0.339 / +0.032 ns | no lower than release 1.1's +0.285 / +0.031 ns | +0.339 / +0.032 ns | sign-off timing |
| top setup / hold | +0.555 / +0.082 ns | setup at least +0.181 ns, hold no lower than release 1.1's +0.062 ns | +0.710 / +0.080 ns | sign-off timing |
| power over the peak window | partition 63.131 mW, top 260.756 mW | | partition 63.131 mW, top 261.170 mW | sign-off power |
| placed cells | partition 41,991, top 14,349 | | partition 41,991, top 14,351 | sign-off placement |
| clock drivers on clk_core | partition 968, top 877 | | partition 968, top 872 | `make clock-breakdown` |
| static IR drop, both levels at 1.25x | VDD 4.39 mV, VSS 5.28 mV | at most 24 mV | VDD 4.39 mV, VSS 5.28 mV | own supply check |
| strap and via current density at 1.25x | worst 33.5% | under 70% | worst 33.5% (partition, VSS) | own supply check |

Release 1.2 (commit e081430, run R19, runs/release_1_2.rst) was the last
release before this one: it rebuilt the clock trees of both levels for
insertion delay and clock power.

Release 1.1 (commit 845116a, run R14, runs/release_1_1.rst) came before
it: `make -j2 signoff` from a clean checkout of it passed
sign-off at both levels and every own check, the boundary register skew of
release 1.0 among them (runs/clock_balance.rst). Release 1.0 is commit
0fab129 (runs/release_1_0.rst).

The RTL was frozen for release 1.0 (`runs/rtl_freeze.rst`). Release 1.3
changes one line of `link_rx`, and the top was laid out again by the same
flow rather than changed by an ECO.

## Targets and results

Every figure is from the release build of release 1.3, run R20
(runs/release_1_3.rst): "partition" is `strip_engine` and "top" is `tsf_top`
as that build made them, and the own checks are the ones that ran inside
R20's `make signoff` (log /var/cache/tsf-R20/signoff_logs/own_checks.log).
Timing is sign-off's own at the slow corner for setup and the fast corner for
hold, on its extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup | 8.68 ns, slow corner, 5% OCV, 3% uncertainty | partition +0.339 ns; top +0.710 ns | runs/release_1_3.rst |
| clk_host setup | 10.0 ns | within the top's figure above | runs/release_1_3.rst |
| Crossings | set_max_delay -ignore_clock_latency of one clk_core period (8.68 ns) | worst slack 7.691 ns (into clk_host), 7.867 ns (into clk_core), at slow | sign-off timing, runs/release_1_3.rst |
| Hold | 50 ps uncertainty, every corner | partition +0.032 ns at fast; top +0.080 ns at fast | runs/release_1_3.rst |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | held by sign-off's sdc check at both levels | sign-off sdc |
| Port register skew | 0.5 ns in the partition, 0.3 ns across the boundary | partition 0.186 ns, top 0.137 ns (sign-off); boundary pairs within 0.281 ns at slow and 0.188 ns at fast | sign-off clocks check, own port-skew check |
| Clock-pin slew | 150 ps at typical | partition 127.24 ps, top 100.04 ps | sign-off clocks check |
| Clock insertion (release 1.2) | partition at most 2.5 / 1.2 ns, top at most 4.5 / 2.0 ns, slow / fast | partition 2.293 / 1.005 ns, top 3.978 / 1.683 ns | `make clock-breakdown` |
| Clock group power (release 1.2) | partition at most 16.9 mW, top at most 6.5 mW | partition 10.827 mW, top 5.644 mW | sign-off power |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | estimated about 18,000 per engine, 14,000 at the top | planned about 30,000 per engine and 5,100 at the top at synthesis (doc/spec.rst, Cell count); partition 30,049 at synthesis and 41,991 placed, top 5,146 and 14,351 | sign-off size and placement |
| Utilization | 53% +/- 1 in the routed partition | partition 52.83% | own utilization check |
| Partition outline | die-area goal 2,005,000 um2 | 1100.16 x 1723.68 um, 1,896,324 um2 | sign-off goals |
| Top outline | die-area goal 10,250,000 um2, about 2:1 | 4558.08 x 2181.06 um, 9,941,446 um2, 2.090:1 | sign-off goals, own aspect check |
| Channels between partitions | at most 40 um | 39.36 um | own channels check |
| Static IR drop | at most 24 mV per rail at 1.25x peak | VDD 4.39 mV, VSS 5.28 mV, both levels together, over the peak window | own supply check |
| Strap and via current density | under 70% of the LEF DC limit at 1.25x peak | worst 33.5% (partition, VSS) | own supply check |
| Power at peak | the sustained voting window | partition 63.13 mW over the 138,080 ns window; top 261.17 mW (253.03 mW of it in the macros and the four engines); sign-off IR drop 2.007 mV (partition) and 2.217 mV (top) | sign-off power and ir |
| DRC and LVS | no error, no waiver | pass at both levels | sign-off drc and lvs |
| Scan | chains of at most 500 flops | 72 chains, longest 337, shift passes through every chain on the final netlists | own scan shift check |
| Memory BIST | passes on the final netlists | the bist run passes in gate-level simulation at both levels: fifteen BISTs, eleven without a fault and four with the fault that each must report | sign-off gatesim, runs/release_1_3.rst |
| Reset | no control output unknown after reset | 0 of 773 samples unknown, on the RTL and on both final netlists | own reset check |
| Flat timing | no negative slack across the hierarchy | setup +0.582 ns at slow and hold +0.032 ns at fast (func); setup +18.643 ns and hold +0.032 ns (shift) | own flat-timing check |
| Coverage | 90% of lines and branches | strip_engine 100% / 99.2%, tsf_top 98.1% / 96.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 17 of 20 (runs/release_1_3.rst) | sign-off mutants |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the testbench runs at both levels, coverage and mutants
(both in CI), the RTL (frozen), the constraints by mode, the flow of both
levels to GDS with its clock trim stages and timing ECO rounds after
routing, the flow's timing equal to sign-off's at every corner
(runs/flow_correlation.rst), the partition floorplan at 53% within its
die-area goal with the top following (runs/strip_engine_floorplan.rst), the
clock trees of both levels balanced to the partition's insertion delay and
the boundary register skew (runs/clock_balance.rst), the clock trees rebuilt
for insertion and power in release 1.2 (runs/clock_power.rst,
runs/strip_engine_clock_tree.rst, runs/top_clock_tree.rst), power and IR over
the peak window (runs/power_peak.rst), the BIST request at a packet
boundary and the crossing bounds of release 1.3, sign-off at both levels and
every own check on release 1.3's build (runs/release_1_3.rst), flat timing,
and the hand-off views (`make handoff` and `make top-views-check` on release
1.3's build R20).

Open:

- At the top, the trim and ECO rounds route every clock net on the clk_trunk
  rule again whole, because the installed router read back the kept ones
  broken (DRT-0206) after an incremental round. The partitions' pins then
  move by up to 0.135 ns from one trim round to the next, and the top's trim
  stopped after its fourth measure at 0.111 ns, over its 0.05 ns aim
  (runs/top_clock_tree.rst); on release 1.3 it stopped at 0.103 ns. The
  boundary pairs stay within 0.3 ns, but close to it (0.281 ns at slow).
- Clock-tree buffer inputs over 0.15 ns of slew at slow remain in both
  levels (DR-34): 86 in the partition (worst 0.366 ns, at a lane
  accumulator's branch) and 50 at the top (worst 0.529 ns, at
  `clk_core_boundary_leaf0`). Sign-off's clocks check, which reads register
  clock pins, passes; the worst register clock pin sees 0.168 ns at slow.
- The partition's trim stage still runs its rounds in one session. It needed
  one round on this build; a second round with changes could meet the
  router fault that the top's stage now avoids.
- The trim leaves up to 0.11 ns of pull between the corners in the
  partition's port tree, judges its steps on the session's parasitics, and
  the CTS stage's clock wire model is not calibrated against the extraction
  (runs/clock_balance.rst, Fifth attempt).
- Between each image link pin and its register stand the input buffer and
  one or two hold delay cells, where the plan allows only a buffer. Sign-off
  passes the link's port budget with them, and no check of the project
  judges that rule.
- Neither GDS carries fill. On release 1.3 the density reports of both
  levels find the same 11 minimum rules as release 1.2's. The strict antenna
  deck marks the partition's 7 gate shapes at the input of one buffer,
  `channel_buf_234` (up to 211.3 against 200; 9 shapes up to 214.0 in the
  top's report), and at the top 2 gate shapes inside the FIFO macro
  `u_fifo_mem_hi` at 205.2, whose net was not traced (the kit's deck and
  sign-off pass; runs/release_1_3.rst, Hand-off).
- The top's control mutant `mbist.v:89` (pass never reset) counts as a
  survivor on release 1.3's cases, 17 of 20 against 18 of 20; no test can
  reach it (doc/verification.rst, Mutants). Four of the eight new BIST
  requests of the bist run cannot show the fault that they target, as the
  bench keeps img_data while img_valid is 0 (doc/verification.rst).
- Power in capture mode and at the slow and fast corners is not measured,
  and shift power is an estimate without a simulated workload.

No item stands in a pending list: every target is met on the release
build.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5, Icarus
Verilog (the four-state reset check), KLayout with its Python module, Python 3,
GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the flow platform files
in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its stage checks and the floorplan check, and `signoff run --early` on each level |
| `make` | both levels to GDS, and the hand-off views in `build/handoff` (below) |
| `make -j2 signoff` | rebuilds every level to GDS (through the clock trim and the timing ECO rounds), runs `signoff run` on the partition while the top is built, then on the top, and `make own-checks`; logs in `build/signoff_logs` |
| `make strip_engine-gds` | the partition from RTL to GDS |
| `make strip_engine-trim` | the partition's clock trim on its routed, extracted database: the port tree's root delayed to the gated port registers' mean at slow and fast (`build/strip_engine/reports/trim.rpt`) |
| `make strip_engine-eco` | the partition's three timing ECO rounds on its trimmed database (the third resizes loaded buffers, macro pin drivers and cells on setup paths, and repairs hold) |
| `make tsf_top-gds` | the top from RTL to GDS, on the partition's views in `build/strip_engine/abstract` |
| `make tsf_top-trim` | the top's clock trim: each partition's clock pin and the boundary tree's root delayed on the extracted design against the views' port-register mean (`build/tsf_top/reports/trim.rpt`) |
| `make tsf_top-eco` | the top's three timing ECO rounds on its trimmed database (the third as the partition's) |
| `make handoff` | the hand-off views (below) |
| `make own-checks` | the project's own checks of what the sign-off command does not measure (scan shift through every chain, a four-state reset simulation on the RTL and on both final netlists, flat timing, routed utilization, channels, IR drop and current density at 1.25x peak, TopMetal2 spacing, taps, die aspect, port-register skew); clock-pin slew is sign-off's clocks check at typical |
| `make boundary-pairs` | a report beside the port-skew check: every register pair across the partitions' pins with both clock arrivals, and each boundary register with the clock cells above it, at slow and fast (`build/own_checks/logs/pairs_*.rpt`), then the worst pair of each copy and each clock group's spread (`pairs_table.txt`, flow/common/pair_table.py) |
| `make eco` | the functional ECO flow (below); no ECO has been applied |
| `bash tb/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.

## Hand-off views

`make handoff` (also part of `make`) collects the views below in
`build/handoff/strip_engine` and `build/handoff/tsf_top`. Each file is also a
make target of its own, for example `make build/handoff/tsf_top/ir_VDD_drop.png`.
The maps, the IR results and the activity note come from a power and IR run of
the sign-off command on the final layout (`signoff run --only power,ir`, in
`build/handoff/signoff`), and their rules stop if that run checked another
database than the one handed off. None of these files is committed.

| View | File in `build/handoff` | Made from |
|---|---|---|
| GDS | `strip_engine/final.gds`, `tsf_top/final.gds` (partitions merged) | each level's streamed layout |
| Abstract | `strip_engine/strip_engine.lef` | the partition's routed abstract, with its TopMetal1 supply pins |
| Liberty | `strip_engine/strip_engine_slow.lib`, `_typ.lib`, `_fast.lib` | the abstract's timing views, one corner a session |
| SDC | `LEVEL/LEVEL.func.sdc`, `LEVEL/LEVEL.shift.sdc` | the mode constraints |
| SPEF | `LEVEL/LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | extraction of the final database, one corner a session |
| Netlist with physical cells | `LEVEL/final_physical.v` | every instance, fill and antenna diodes included |
| Netlist without physical cells | `LEVEL/final_logical.v` | without fill, decap, tap and antenna cells |
| IR-drop maps | `LEVEL/ir_VDD_drop.png`, `LEVEL/ir_VSS_drop.png` | sign-off's static drop, scaled to 1.25x peak |
| Current-density maps | `LEVEL/ir_VDD_density.png`, `LEVEL/ir_VSS_density.png` | sign-off's currents at 1.25x peak, as a share of the LEF DC limit |
| IR results | `LEVEL/ir/VDD.voltage.csv`, `VDD.current.csv`, `VSS.voltage.csv`, `VSS.current.csv` | the sign-off command's CSVs |
| Activity | `LEVEL/ir_activity.txt` | the power window, total power, annotated pins and the commands of the run |
| Power in BIST | `LEVEL/power_bist.txt` | sign-off's power check (`signoff run --only power`) on the bench's BIST test, over its second BIST run, from a configuration that `flow/common/mode_power.py` writes to `build/handoff/modes` |
| Power in shift | `LEVEL/power_shift.txt`, `power_shift_total.txt` | an estimate at the typical corner in mode shift, with every scan input toggling in half of the cycles (`flow/common/shift_power.tcl`) |
| Density | `LEVEL/density.txt` | the kit's density deck on the level's GDS (`flow/common/deck_report.py`); neither GDS carries fill |
| Antenna ratios | `LEVEL/antenna.txt` | a stricter copy of the kit's antenna deck on the level's GDS, which counts a diode only on the layers that already join it (`flow/common/deck_report.py`) |
| Pin places | `tsf_top/pins.txt`, `tsf_top/pin_list.txt` | every signal pin of the top's final database, with its layer and centre, and a summary by edge (flow/common/pin_list.tcl, flow/common/pin_table.py) |

## Functional ECO

No ECO has been applied. The frozen design is the last release's, and the
outputs of `make eco` are its layout unchanged at both levels.

The frozen RTL, testbench and flow scripts are never edited, so that make
rebuilds the frozen databases. A functional ECO is made on a copy of the
sources and on the frozen routed database:

1. Each RTL or testbench change is a patch in `eco/`, written from the
   project's root (`git diff`). The patches are applied in the order of their
   names.
2. `make eco LEVEL=strip_engine` copies `design.json`, `designs/`, `rtl/`,
   `tb/` and `tests/` to `build/eco/src`, applies every patch with `git apply`
   and stops on one that does not apply. It then synthesizes the copy with the
   frozen synthesis script. `LEVEL=tsf_top` also makes the partition's ECO,
   because the top is built on its views. Without `LEVEL` both levels are made.
3. The database edits of a level are in `eco/LEVEL.tcl`. They copy the changed
   registers' fan-in cones from the new netlist (`build/eco/LEVEL/synth.v`),
   where register names match and gate and net names do not, or they connect
   spare cells. The ECO stage reads the frozen `final.odb`, sources the edits,
   removes the gates left without loads, legalizes with every unchanged cell
   locked and routes again only the nets whose pins changed or moved. Antennas
   are repaired and the rows are filled. The database, DEF, netlist and GDS,
   and the partition's abstract, are written to `build/eco/LEVEL`.
4. `make eco-signoff` runs `signoff/LEVEL_eco.toml`, which has the frozen
   design's limits and compares the ECO layout with the frozen database. A
   cell that the edits remove and a flop that they add must be listed under
   the `except` key of its `[frozen]` table.

Without edits the frozen check of sign-off cannot run, because the ECO
database is then the frozen one byte for byte. The testbench reads its cases
from `tests/cases` in the project's root, so a patch that changes the cases
must also change those paths in the testbench.
