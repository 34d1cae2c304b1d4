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

The routed partition (`runs/strip_engine_final.png`, 1100.16 x 1806.84 um):
the port band at the north, `u_mem2` facing it and back to back with
`u_mem0`, the datapath band, `u_mem1`, the register band and `u_mem3`. The
side channels beside the macros take cells at a third of their rows, except
beside `u_mem1`. The routed top is 4558.08 x 2230.20 um, with the four
partitions below the spine and the FIFO macros at its east end.

Release 1.1 is commit 845116a. `make -j2 signoff` from a clean checkout of
it, with an empty build folder (/var/cache/tsf-R14), rebuilt both levels to
GDS with each level's clock trim stage and three timing ECO rounds, and ran
the sign-off command and the own checks (runs/release_1_1.rst):

- `strip_engine`: SIGNOFF PASS, and SIGNOFF PASS with `--release`.
- `tsf_top`: SIGNOFF PASS, and SIGNOFF PASS with `--release`.
- Own checks: OWN CHECKS PASS, the boundary register skew among them.

**The design is signed off** by that run (R1 in doc/integration.rst): the
sign-off command passes at both levels and every own check passes. The
boundary register skew that release 1.0 missed (pairs up to 0.76 ns apart
against 0.3 ns) is met: every boundary pair is within 0.224 ns at slow and
0.133 ns at fast. It took five attempts (runs/clock_balance.rst); the fifth
gives the ungated boundary registers of each level a clock tree of their own
and trims those trees on the extracted routed design, in a stage of its own
between the detailed route and the timing ECO rounds, with a third ECO
round at the top that resizes cells and repairs hold. Its flow came onto
main from `runs/clock_balance_attempt5.patch`, which stays as the record of
the change from release 1.0's flow.

Release 1.0 (commit 0fab129, runs/release_1_0.rst) passed sign-off at both
levels with the boundary skew missed and listed. Against it, release 1.1's
partition has more setup slack (+0.285 against +0.151 ns) and 0.002 ns less
hold slack, and the top 0.149 ns less setup slack (+0.032 ns) and 0.012 ns
less hold slack; runs/release_1_1.rst gives the paths and why.

The release build repeated the runs before it exactly: every stage's
database of the partition is the same file as run R12f's, and
every database of the top the same as build S14's, byte for byte. Its
sign-off figures are those recorded in `runs/signoff.csv` by `signoff run
--record` on the release build. Since release 1.0, `make own-checks` no longer runs an own
clock-slew check: it measured only under a clock-path slew limit in an SDC,
which neither level sets, so it could not fail, and sign-off's clocks check
holds clock-pin slew at typical (doc/spec.rst, Clock trees).

The RTL is frozen (`runs/rtl_freeze.rst`).

## Release 1.2 in progress

Main carries the work toward release 1.2, which rebuilds the clock trees of
both levels for insertion delay and clock power (doc/spec.rst, Clock trees).
It has not been signed off, so **release 1.1 stands**, and every figure
under "Targets and results" is release 1.1's. Measured so far, on the
partition alone (runs/strip_engine_clock_tree.rst) and on the top with
release 1.1's partition views (runs/top_clock_tree.rst):

| Figure | Release 1.1 | Release 1.2 target | So far | Run |
|---|---|---|---|---|
| partition insertion, slow / fast (own measure) | 3.775 / 1.747 ns | at most 2.5 / 1.2 ns | 2.293 / 1.005 ns on the finish stage, extracted | W21c |
| partition clock group power, peak window | 21.675 mW | at most 16.9 mW | 10.827 mW (sign-off) | W21c |
| partition setup / hold | +0.285 / +0.031 ns | no lower | +0.339 / +0.032 ns (sign-off) | W21c |
| partition clock drivers | 2,605 | | 968 | W21c |
| utilization | 52.64% | 53% | 52.83% on 1100.16 x 1723.68 um | W21c |
| top insertion, slow / fast (own measure) | 6.673 / 2.933 ns | at most 4.5 / 2.0 ns | 5.514 / 2.346 ns, finish stage | runs/top_clock_tree.rst |
| top clock group power | 11.097 mW | at most 6.5 mW | 5.530 mW by flow/common/clock_power.tcl | runs/top_clock_tree.rst |

Sign-off on W21c, a partition build that did not start from a clean checkout,
passed every check but the record check, which compares with release 1.1's
recorded figures (runs/strip_engine_clock_tree.rst).
The top has not yet been built on the new partition's views, and the release
run with sign-off at both levels is still to come. The ECO rounds now route
only the nets they change (runs/eco_incremental_route.rst).

## Targets and results

Every figure is from the release run of 845116a (runs/release_1_1.rst):
"partition" is `strip_engine` and "top" is `tsf_top` as that run built them,
and the own checks are the ones that ran inside it (log
/var/cache/tsf-R14/signoff_logs/own_checks.log). Timing is sign-off's own
at the slow corner for setup and the fast corner for hold, on its extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup | 8.68 ns, slow corner, 5% OCV, 3% uncertainty | partition +0.285 ns; top +0.032 ns | runs/release_1_1.rst |
| clk_host setup | 10.0 ns | within the top's figure above | runs/release_1_1.rst |
| Hold | 50 ps uncertainty, every corner | partition +0.031 ns at fast; top +0.062 ns at fast | runs/release_1_1.rst |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | held by sign-off's sdc check at both levels | sign-off sdc |
| Port register skew | 0.5 ns in the partition, 0.3 ns across the boundary | partition 0.295 ns, top 0.252 ns (sign-off); boundary pairs within 0.224 ns at slow and 0.133 ns at fast | sign-off clocks check, own port-skew check |
| Clock-pin slew | 150 ps at typical | partition 109.02 ps, top 103.48 ps | sign-off clocks check |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | estimated about 18,000 per engine, 14,000 at the top | planned about 30,000 per engine and 5,100 at the top at synthesis, 44,000 per engine routed (doc/spec.rst, Cell count); partition 30,026 at synthesis and 44,274 placed, top 5,120 and 13,905 | sign-off size and placement |
| Utilization | 53% +/- 1 in the routed partition | partition 52.64% | own utilization check |
| Partition outline | die-area goal 2,005,000 um2 | 1100.16 x 1806.84 um, 1,987,813 um2 | sign-off goals |
| Top outline | die-area goal 10,250,000 um2, about 2:1 | 4558.08 x 2230.20 um, 10,165,430 um2, 2.044:1 | sign-off goals, own aspect check |
| Channels between partitions | at most 40 um | 39.36 um | own channels check |
| Static IR drop | at most 24 mV per rail at 1.25x peak | VDD 5.97 mV, VSS 7.49 mV, both levels together, over the peak window | own supply check |
| Strap and via current density | under 70% of the LEF DC limit at 1.25x peak | worst 34.8% (partition, VSS) | own supply check |
| Power at peak | the sustained voting window | partition 74.16 mW over the 138,080 ns window; top 310.7 mW (297.2 mW of it in the macros and the four engines); sign-off IR drop 2.93 mV (partition) and 3.06 mV (top) | sign-off power and ir, runs/power_peak.rst |
| DRC and LVS | no error, no waiver | pass at both levels | sign-off drc and lvs |
| Scan | chains of at most 500 flops | 72 chains, longest 337, shift passes through every chain on the final netlists | own scan shift check |
| Memory BIST | passes on the final netlists | the bist run passes in gate-level simulation at both levels: seven BISTs, three without a fault and four with the fault that each must report | sign-off gatesim, runs/release_1_1.rst |
| Reset | no control output unknown after reset | 0 of 773 samples unknown, on the RTL and on both final netlists | own reset check |
| Flat timing | no negative slack across the hierarchy | setup +0.032 ns at slow and hold +0.031 ns at fast, in both modes | own flat-timing check |
| Coverage | 90% of lines and branches | strip_engine 100% / 99.2%, tsf_top 98.1% / 96.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 18 of 20 | sign-off mutants |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the testbench runs at both levels, coverage and mutants
(both in CI), the RTL (frozen), the constraints by mode, the flow of both
levels to GDS with its clock trim stages and timing ECO rounds after
routing, the flow's timing equal to sign-off's at every corner
(runs/flow_correlation.rst), the partition floorplan at 53% within its
die-area goal with the top following (runs/strip_engine_floorplan.rst), the
clock trees of both levels balanced to the partition's insertion delay and
the boundary register skew (runs/clock_balance.rst), power and IR over the
peak window (runs/power_peak.rst), sign-off at both levels and every own
check in the release run from a clean checkout (runs/release_1_1.rst), flat
timing, and the hand-off views of the release build (`make handoff`), power
in BIST and an estimate in shift among them.

Open:

- The top's setup margin is +0.032 ns at slow, on the path from
  `u_cand_merge.g_buffer[1].u_buffer.read_ptr[0]` to the FIFO write data.
  The top's third ECO round keeps 0.05 ns in hand (the partition's 0.3 ns),
  and its full detailed reroute moved this path from +0.13 to +0.032 ns
  (runs/release_1_1.rst, Slack below release 1.0's).
- The trim leaves up to 0.11 ns of pull between the corners in the
  partition's port tree, judges its steps on the session's parasitics, and
  the CTS stage's clock wire model is not calibrated against the extraction
  (runs/clock_balance.rst, Fifth attempt).
- The ECO rounds now route again in detail only the nets that they change.
  On release 1.1's inputs the top's third round then kept the path to
  `fifo_data[24]` at +0.129 ns, where the full route left +0.032 ns
  (runs/eco_incremental_route.rst).
  The design has not been built or signed off with these rounds, and only
  the third round of each level and the top's trim have been run.
- Between each image link pin and its register stand the input buffer and
  one or two hold delay cells, where the plan allows only a buffer. Sign-off
  passes the link's port budget with them, and no check of the project
  judges that rule.
- Neither GDS carries fill. The kit's density deck finds the partition's
  Activ at 34.1% and its Metal1 to Metal5 at 13.3 to 30.1% against a
  minimum of 35%, and no window over a maximum (`make handoff`, density
  reports). The chip's fill step must add fill over the block.
- A stricter copy of the kit's antenna deck, which counts a diode only on
  the layers that already join it, marks four gate shapes inside the
  partition's `u_mem.u_mem3` (ratios 203.1 and 204.0) against 200, and no
  gate of the top's own and none behind a partition pin (`make handoff`).
  The kit's own deck and sign-off's antenna check pass.
- Power in capture mode and at the slow and fast corners is not measured,
  and shift power is an estimate without a simulated workload.

No item stands in a pending list: sign-off and every own check pass.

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

## Functional ECO

No ECO has been applied. The outputs of `make eco` are the frozen layout
unchanged at both levels.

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
