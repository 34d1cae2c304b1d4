Power and IR drop over the peak window
======================================

The specification (Main sizes and margins, IR drop) takes peak power from the
voting phase of the sustained workload, with every lane active, reads every
cycle and candidates streaming out. Sign-off had counted activity over the
whole workload run. That run also holds the two calibration tiles, four tile
loads and the drain at its end, so it averages loading and voting and
understates the peak. The testbench now prints the start and end of the peak
window as figures, and the power table of both sign-off configurations counts
activity between them (``from_ns = "peak_start_ns"``, ``to_ns =
"peak_end_ns"``).

The runs below are on the trial flow's routed layouts of both levels (build
/var/cache/tsf-next), with sign-off's power and ir checks alone, once with the
window and once without it.

The window
----------

The bench times every candidate record at the candidate port. For each measured
tile it keeps the first record and the last record from a row before the
tile's last row. The records of a row leave while the next row is voted, so
every engine is still voting when that last record leaves. The window is this
span in the densest measured tile. The workload run prints::

    peak window: tile 5bfa, 2487 candidates, 15908 cycles from 285 cycles after its last pixel word
    FIGURE peak_start_ns 325893
    FIGURE peak_end_ns 463973

=================== =========================================
Item                Value
=================== =========================================
start               325,893 ns
end                 463,973 ns
length              138,080 ns, 15,908 clk_core cycles
share of the run    16.0% of 861,451 ns
tile                5bfa, the second of four measured tiles
candidates          2,487 (the others 2,423, 2,426 and 2,394)
=================== =========================================

The bench may not reach inside the design, so a copy of it that probes the
engines was run once on RTL and not kept. In all 15,908 cycles of the window
seq_busy was high at all four engines, and the macros read 249,688 of 254,528
possible words (98.1%). The missing reads are those of shifted rows outside
the tile, which the engine skips near the tile's first and last rows. Counted
from the pass schedule, rows 1 to 62 read 98.0% of their words. The grid is
8 x 8 on two lanes, so both lanes take an angle in every pass.

The workload run already holds a sustained window, and the workload case was
not changed. The twelve runs pass on RTL, and sign-off's design and bench
checks pass at both levels with the new figures (bench_peak_start_ns,
bench_peak_end_ns). The power check's run on the final netlist printed the same
two times::

    note: activity is counted from 325893 to 463973 ns of the run's 861451

Power
-----

All figures are sign-off's, at the typical corner in mode func, in mW.

======================== ============ ============ ============ ============
Figure                   strip_engine strip_engine tsf_top      tsf_top
                         whole run    window       whole run    window
======================== ============ ============ ============ ============
power_mw                 49.855       74.677       212.60       311.00
internal                 39.245       60.393       9.462        8.964
switching                10.599       14.273       3.720        3.321
leakage                  0.011        0.011        0.004        0.004
clock                    17.319       22.518       9.784        9.286
sequential               12.094       16.675       2.817        2.326
combinational            3.431        4.891        0.367        0.168
macro                    17.010       30.594       199.64       299.22
annotated pins           100%         100%         100%         100%
======================== ============ ============ ============ ============

The partition counts 136,709 pins and the top 36,015. At the top, internal,
switching and leakage are those of the top's own cells, and the engines are in
macro with the two FIFO macros. The partition rises by half in the window. Its
SRAMs read nearly every cycle (macro 17.0 to 30.6 mW), and its clock power
rises from 17.3 to 22.5 mW. The top's own cells fall slightly, because the
image link and the write steering are idle while a tile votes.

At the top, each engine counts with the power of the partition's own run under
build/signoff. Here that is the trial flow's whole sign-off, with 49.85 mW, and
a top run with the window alone read 211.71 mW (macro 199.93 mW). The top's
window run in the table therefore set ``power.macro_mw.strip_engine = 74.677``,
the partition's window figure, for that run only. A ``[[macro]] report`` that
named the partition's ``--only`` run was not taken. The top then counted the
engines at nothing, and its power check still passed, at 12.29 mW::

    note: the power of strip_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

A whole ``make signoff`` runs the partition first into build/signoff, so both
levels then count over the same window without any setting.

IR drop
-------

Sign-off's static drop, with the top fed at the six taps of each rail and the
partition over its TopMetal1 pins:

============ ==== =============== =============== ========= ================================================
Level        Rail Whole run       Window          Limit     Worst node in the window
============ ==== =============== =============== ========= ================================================
strip_engine VDD  1.93 mV, 0.161% 2.12 mV, 0.176% 0.6%      clkbuf_5_19_0_g_lane[1].u_accum.gclk
strip_engine VSS  1.89 mV, 0.158% 2.18 mV, 0.181% 0.6%      clkbuf_3_5_0_u_mem.u_collar0.gclk_rd
tsf_top      VDD  2.19 mV, 0.183% 2.41 mV, 0.201% 1%        u_strip0 (560.31, 988.47)
tsf_top      VSS  2.56 mV, 0.213% 2.75 mV, 0.229% 1%        delaybuf_65_clk_core (2834.64, 2060.49)
============ ==== =============== =============== ========= ================================================

The verdict of every run was ``SIGNOFF PARTIAL (not signed off): 2 passed``,
with power and ir passing.

Own supply check
----------------

The project's supply check read the IR results of each pair of runs::

    python3 checks/supply_limits.py --level strip_engine /var/cache/pw-out/strip_engine/ir build/strip_engine/final.odb \
        --level tsf_top /var/cache/pw-out/tsf_top/ir build/tsf_top/final.odb \
        --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    FIGURE ir_drop_VDD_mv 5.660 (levels together, at 1.25x)
    FIGURE ir_drop_VSS_mv 6.163 (levels together, at 1.25x)
    SUPPLY PASS drop within 24 mV per rail and every strap and via within 70% of its DC limit at 1.25x

====== ========== ========== ======
Rail   Whole run  Window     Limit
====== ========== ========== ======
VDD    5.152 mV   5.660 mV   24 mV
VSS    5.565 mV   6.163 mV   24 mV
====== ========== ========== ======

Drops are the two levels summed and scaled by 1.25. The worst current-density
share of each layer, over both rails, as a share of the technology LEF's DC
limit at 1.25x (limit 70%):

=========== ============ ============ ============ ============
Layer       strip_engine strip_engine tsf_top      tsf_top
            whole run    window       whole run    window
=========== ============ ============ ============ ============
Metal1      20.1%        27.1%        29.2%        28.8%
Via1 to 4   7.1%         8.1%         7.5%         7.5%
Metal4      0.8%         1.4%         2.4%         3.3%
Metal5      0.6%         1.1%         3.4%         4.7%
TopVia1     2.0%         2.3%         2.1%         2.1%
TopMetal1   0.0%         0.0%         11.0%        16.3%
TopVia2                               5.4%         8.1%
TopMetal2                             11.0%        16.3%
=========== ============ ============ ============ ============

The top's worst Metal1 share sits in the spine's rows and does not follow the
engines. Its TopMetal1 and TopMetal2 shares at the taps rise with the engines'
current, to 16.3%.

Run folders
-----------

================================== ============================================ ================================================
Run                                Folder                                       Log
================================== ============================================ ================================================
partition, window                  /var/cache/pw-out/strip_engine               /var/cache/pw-out/logs/strip_engine_window.log
top, window, engines at 74.677 mW  /var/cache/pw-out/tsf_top                    /var/cache/pw-out/logs/tsf_top_window.log
top, window, engines at 49.85 mW   /var/cache/pw-out/tsf_top_engines_whole      /var/cache/pw-out/logs/tsf_top_engines_whole.log
partition, whole run               /var/cache/pw-out/strip_engine_whole         /var/cache/pw-out/logs/strip_engine_whole.log
top, whole run                     /var/cache/pw-out/tsf_top_whole              /var/cache/pw-out/logs/tsf_top_whole.log
own supply check, window           (reads the window folders)                   /var/cache/pw-out/logs/supply_window.log
own supply check, whole run        (reads the whole-run folders)                /var/cache/pw-out/logs/supply_whole.log
bench, both levels                 /var/cache/pw-out/tsf_top_bench and          /var/cache/pw-out/logs/tsf_top_bench.log and
                                   /var/cache/pw-out/strip_engine_bench         strip_engine_bench.log
================================== ============================================ ================================================

Not run
-------

- No whole sign-off ran, so the levels, gatesim, coverage and mutants checks
  were not repeated with the changed bench.
- The top's window figures rest on ``power.macro_mw`` set by hand for one run.
  The committed configuration relies on the partition's run under
  build/signoff counting the same window.
- ``tb/run_bench.sh`` and ``make ci`` write under build/, which was the trial
  flow's folder here. The script's Verilator build ran in a temporary folder
  instead, and all twelve runs passed.
- Activity comes from a run without cell delays, so glitch power is left out,
  as sign-off notes.

On the 53% floorplan
--------------------

The whole sign-off of partition build A (build/signoff/strip_engine) ran with
the window from the committed configuration. The power check annotated 100%
of 136,736 pins and read 73.75 mW over 138,080 ns: internal 59.56, switching
14.17 and leakage 0.01 mW; clock 21.34, sequential 16.71, combinational 5.11
and macros 30.59 mW. Its static drop was 2.62 mV on VDD and 2.27 mV on VSS.
The top's whole sign-off on build A's views (build/signoff/tsf_top) then
counted each engine with that run's power. The gatesim, coverage and
mutants checks ran with the changed bench in both runs and passed. The own supply check on those two runs read 6.20 mV on VDD and
6.59 mV on VSS at 1.25x, for both levels together, and at most 31.8% of the
DC limit (partition, VDD).

Hand-off maps of build E and its top
------------------------------------

`make handoff` on partition build E and the top built on its views (log
/var/cache/tsf-E/make_handoff.log) ran the sign-off command's power and IR
checks on the final layouts in a folder of their own
(build/handoff/signoff), and drew the maps from their CSVs at 1.25x with
`flow/common/supply_views.py`. Four of the pictures are copied here as they
were drawn: runs/strip_engine_ir_VDD_drop.png,
runs/strip_engine_ir_VSS_density.png, runs/tsf_top_ir_VDD_drop.png and
runs/tsf_top_ir_VSS_density.png. The partitions and macros show as single
points in the top's maps, because the top's IR run sees each of them as one
node. The activity behind them, from the top's note:

::

    Power window    325893 to 463973 ns (138080 ns) of the run test=workload
    Total power     307.94 mW, mode func, corner typ_1p20V_25C (power check pass)
    Annotated pins  100.0% of 35824
    IR runs         VDD 0.308 W, VSS 0.308 W, drawn at 1.25x
