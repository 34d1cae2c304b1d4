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

The routed partition (`runs/strip_engine_final.png`, 1100.16 x 1939.14 um):
the port band at the north, the macro pairs with their register bands, the
datapath band between them, and the side channels beside the macros, which
carry wires only. The routed top, 4558.08 x 2362.50 um with the four
partitions below the spine and the FIFO macros at its east end, is in
`runs/tsf_top_final.png`.

The design is **not signed off**. Both levels are routed to GDS with no
routing rule marker. The last `make signoff` run (at commit d54b3e7, which
rebuilt the top) ran the whole sign-off at both levels and in both modes, and
the project's own checks. DRC and LVS pass at both levels. The partition's
verdict is SIGNOFF OPEN; the top's is SIGNOFF FAIL, because its pending rows
were still those of the build before: one row had nothing left under it, and
a new fanout miss had no row. With the rows brought up to date, sign-off run
again on the same layout gives SIGNOFF OPEN at the top too
(runs/tsf_top_signoff.rst). The misses are setup, hold, clock slew and port skew, slew,
capacitance and one fanout at some drivers, and one antenna net in the
partition. Each stands in `signoff/pending` with its figure. The RTL is frozen
(`runs/rtl_freeze.rst`).

## Targets and results

Figures are from the `make signoff` run at commit d54b3e7 (build/signoff,
build/signoff_logs), and the own checks' from its own-check step
(runs/own_checks.rst), unless the last column names another run. That run
rebuilt the top; the partition's databases were those of its second route,
built at commit d25be32. Timing is at the
slow corner for setup and the fast corner for hold, from sign-off's own
extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup | 8.68 ns, slow corner, 5% OCV, 3% uncertainty | strip_engine -0.664 ns (13 endpoints); tsf_top -2.387 ns (53 endpoints, u_cand_merge.marker_seen[2] to fifo_data[42] through five hold buffers) | runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst |
| clk_host setup | 10.0 ns | within the top's figure above; no clk_host path in the worst list | runs/tsf_top_signoff.rst |
| Hold | 50 ps uncertainty, fast corner | strip_engine -0.096 ns (7 endpoints); tsf_top -0.128 ns (30 endpoints), -0.167 ns at slow | runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst |
| Port budgets | image link 65%, candidate link 45%, test pins 40% | SDC held to them by sign-off (sdc passes at both levels); every port budget met at both levels | runs/tsf_top_signoff.rst |
| Port register skew | 0.3 ns at the top, 0.5 ns at the partition (with macros) | top: sign-off's port skew passes, the own boundary check reads 0.93 to 1.29 ns at slow; partition: u_rst.stage2 0.985 ns from the mean at slow | runs/strip_engine_signoff.rst, runs/own_checks.rst |
| Clock-pin slew | 150 ps at typical | strip_engine 156.0 ps (2 pins), tsf_top 189.1 ps (6 pins) | runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst |
| Tile load | at most 6,144 cycles | 6,144 | bench workload (signoff bench) |
| Vote time x lanes | at most 40,000 | 16,442 x 2 = 32,884 | bench workload (signoff bench) |
| Cells | about 18,000 per engine, 14,000 at the top | 30,053 per engine at synthesis (43,865 routed with scan, tree and repair), 5,137 at the top at synthesis | runs/rtl_timing_fixes.rst |
| Utilization | 53% in routed partitions | 48.4% | runs/strip_engine_groute.rst, own utilization check |
| Channels between partitions | at most 40 um | 39.36 um | own channels check |
| Die aspect | about 2:1 | 4558.08 x 2362.50 um, 1.93:1 | own aspect check |
| Static IR drop | at most 24 mV per rail at 1.25x peak | VDD 5.37 mV, VSS 6.59 mV, both levels together | own supply check |
| Strap and via current density | under 70% of the LEF DC limit at 1.25x peak | worst 28.1% (tsf_top, VDD) | own supply check |
| DRC and LVS | no error, no waiver | both pass at both levels; the top's first full DRC found 29 NW.b1 markers at the low FIFO macro, fixed by wider row halos | build/signoff, runs/tsf_top_signoff.rst |
| Scan | chains of at most 500 flops | 72 chains, longest 337, shift passes through every chain on the final netlists | own scan shift check |
| Memory BIST | passes on the final netlists | the bist run passes in gate-level simulation at both levels (signoff gatesim) | build/signoff |
| Coverage | 90% of lines and branches | strip_engine 100% / 99.2%, tsf_top 98.1% / 96.9% | runs/rtl_freeze.rst |
| Mutants | 26 of 30, 14 of 20 in control | strip_engine 27 of 30 and 20 of 20, tsf_top 28 of 30 and 18 of 20 | doc/verification.rst |

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and
generated cases, the twelve testbench runs at both levels, coverage and
mutants (both in CI), the RTL of both levels (frozen), the constraints of both
levels in `func` and `shift`, the flow of both levels to GDS with hand-off
views, the partition's global route at zero overflow, the whole sign-off of
both levels with DRC and LVS passing at both.

Open: setup and hold closure at both levels, the partition's port skew at its
reset synchronizer and the top's balance to the partitions, clock-pin slew,
slew and capacitance at some drivers, one fanout at the top's tree, one
antenna net in the partition, utilization (48.4% against 53%), and the
project's own checks listed in `signoff/pending`. A repair on the routed
partition database stopped in the router (runs/strip_engine_signoff.rst), so
every repair now runs before detailed routing. The flow's timing differs from
sign-off's: it reads the kit's cell Liberty and nominal capacitance, where
sign-off reads the platform's Liberty and scales capacitance by 1.12 at slow
and 0.88 at fast (runs/flow_correlation.rst). Closure trials that take the
flow to sign-off's timing and buffer the top's clock trunks are recorded
there with their changes (runs/closure_trials.patch), which are not in the
flow yet: a whole run of them on a copy read setup -0.274 ns in the partition
and -0.311 ns at the top, with the partition's hold at -0.249 ns.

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
| `make signoff` | rebuilds every level to GDS, then runs `signoff run` on the partition and the top and `make own-checks`; logs in `build/signoff_logs` |
| `make strip_engine-gds` | the partition from RTL to GDS |
| `make tsf_top-gds` | the top from RTL to GDS, on the partition's views in `build/strip_engine/abstract` |
| `make own-checks` | the project's own checks of what the sign-off command does not measure (scan shift through every chain, a four-state reset simulation, flat timing, routed utilization, channels, IR drop and current density at 1.25x peak, TopMetal2 spacing, taps, die aspect, port-register skew, clock-pin slew) |
| `bash tb/run_bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Build results go to `build/`, which is not committed.
