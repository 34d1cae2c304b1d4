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

The design is **not signed off**. No `make signoff` run from a clean
checkout has been made on the present flow. The figures below come from two
builds of the partition on the 53% floorplan, each through two timing ECO
rounds, and one build of the top on the first partition's views:

- Partition build A (flow of commit 8ca7e5a, build/signoff/strip_engine):
  setup, antenna and clock-pin slew pass, hold misses by 12 ps on two scan
  data pins, and port skew reads 0.613 ns against 0.5. Its DRC found 80 NW.b1
  markers at the macros' west edges, where rows came 1.92 um from a macro
  once the side channels held cells.
- Partition build B (flow of commit f7a5fef, rows 3.84 um from the macros'
  sides, build /var/cache/tsf-S2): setup -0.581 ns on four far-macro paths,
  hold -0.086 ns, and port skew 1.834 ns at the reset synchronizer. The ECO
  rounds' full routes moved the far macro's long nets by up to 0.6 ns between
  the two builds.
- Top (flow of commit 8ca7e5a, on build A's views, build/signoff/tsf_top):
  hold, clock-pin slew, fanout and antenna pass, and setup misses by 7 ps on
  one endpoint.

Each miss stands in `signoff/pending` with its figure (build B's for the
partition). The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Timing is sign-off's own at the slow corner for setup and the fast corner
for hold, on its extraction. "A", "B" and "top" name the builds above; the
own checks ran on build A and the top (build/signoff_logs/own_checks.log).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup | 8.68 ns, slow corner, 5% OCV, 3% uncertainty | partition A +0.111 ns, B -0.581 ns (4 endpoints); top -0.007 ns (1 endpoint, e1_valid to g_steer[0] wr_addr[10]) | runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst |
| clk_host setup | 10.0 ns | within the top's figure above | runs/tsf_top_signoff.rst |
| Hold | 50 ps uncertainty, fast corner | partition A -0.012 ns (2), B -0.086 ns (11); top passes at every corner | runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | held by sign-off's sdc check at both levels | build/signoff |
| Port register skew | 0.5 ns in the partition, 0.3 ns across the boundary | partition A 0.613 ns (u_mem.u_collar3.fail), B 1.834 ns (u_rst.stage1); boundary 0.72 to 1.05 ns at slow, 0.36 to 0.44 ns at fast | sign-off clocks check (partition), own port-skew check (boundary) |
| Clock-pin slew | 150 ps at typical | partition A 128.2 ps, B pass; top pass | build/signoff |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | estimated about 18,000 per engine, 14,000 at the top | planned about 30,000 per engine and 5,100 at the top at synthesis, 44,000 per engine routed (doc/spec.rst, Cell count); 30,049 and 44,373 placed cells in partition A | build/signoff/strip_engine |
| Utilization | 53% +/- 1 in the routed partition | A 52.33% (own check), B 52.7% (finish stage) | own utilization check |
| Partition outline | die-area goal 2,005,000 um2 | 1100.16 x 1806.84 um, 1,987,813 um2 | sign-off goals |
| Top outline | die-area goal 10,250,000 um2, about 2:1 | 4558.08 x 2230.20 um, 10,165,430 um2, 2.044:1 | own aspect check |
| Channels between partitions | at most 40 um | 39.36 um | own channels check |
| Static IR drop | at most 24 mV per rail at 1.25x peak | VDD 6.20 mV, VSS 6.59 mV, both levels together, over the peak window | own supply check |
| Strap and via current density | under 70% of the LEF DC limit at 1.25x peak | worst 31.8% (partition, VDD) | own supply check |
| Power at peak | the sustained voting window | partition A 73.75 mW over the 138,080 ns window (100% of pins annotated); top 306.7 mW (100% of 36,067 pins annotated; 295.5 mW of it in the macros and the four engines), IR 3.0 mV | build/signoff, runs/power_peak.rst |
| DRC and LVS | no error, no waiver | partition B: both pass; partition A: LVS passes, DRC 80 NW.b1 (the floorplan fault fixed in B); top: LVS of its own cells passes (104,881 instances), its check inside the partition waits on a clean partition run, and its DRC run was killed (klayout exited with -9, the machine then also running build B's DRC); a DRC-only rerun was under way at landing | build/signoff |
| Scan | chains of at most 500 flops | 72 chains, longest 337, shift passes through every chain on the final netlists | own scan shift check |
| Memory BIST | passes on the final netlists | the bist run passes in gate-level simulation at both levels | signoff gatesim |
| Flat timing | no negative slack across the hierarchy | setup -0.262 ns at slow (1 endpoint), hold -0.071 ns at fast (62) | own flat-timing check |
| Coverage | 90% of lines and branches | strip_engine 100% / 99.2%, tsf_top 98.1% / 96.9% | runs/rtl_freeze.rst |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 18 of 20 | doc/verification.rst |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the testbench runs at both levels, coverage and mutants
(both in CI), the RTL (frozen), the constraints by mode, the flow of both
levels to GDS with two timing ECO rounds after routing, the flow's timing
equal to sign-off's at every corner (runs/flow_correlation.rst), the
partition floorplan at 53% within its die-area goal with the top following
(runs/strip_engine_floorplan.rst), power and IR over the peak window
(runs/power_peak.rst), and at the top hold, clock-pin slew, fanout and
antennas.

Open: setup and hold on the partition's far-macro and scan paths, which move
between builds with the ECO rounds' full routes; slew and capacitance on the
far macro's nets; port skew in the partition and across the boundary; the
partition's DRC on the layout that the top uses (build A), and the top's DRC,
whose run did not finish; the top's last setup endpoint (7 ps) and its slew
and capacitance pins; a top built on build B's views; flat timing; and a whole
`make signoff` from a clean checkout. Everything open stands in
`signoff/pending`.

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
| `make` | both levels to GDS, and the hand-off views in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC) |
| `make signoff` | rebuilds every level to GDS (through both timing ECO rounds), then runs `signoff run` on the partition and the top and `make own-checks`; logs in `build/signoff_logs` |
| `make strip_engine-gds` | the partition from RTL to GDS |
| `make strip_engine-eco` | the partition's two timing ECO rounds on its routed database |
| `make tsf_top-gds` | the top from RTL to GDS, on the partition's views in `build/strip_engine/abstract` |
| `make tsf_top-eco` | the top's two timing ECO rounds on its routed database |
| `make own-checks` | the project's own checks of what the sign-off command does not measure (scan shift through every chain, a four-state reset simulation, flat timing, routed utilization, channels, IR drop and current density at 1.25x peak, TopMetal2 spacing, taps, die aspect, port-register skew, clock-pin slew) |
| `bash tb/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
