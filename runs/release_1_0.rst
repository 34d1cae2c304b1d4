Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 is commit 0fab129. The release run cloned that commit into an
empty working folder, linked `build/` to an empty folder
(/var/cache/tsf-release) and ran::

    make -j2 signoff

It rebuilt both levels from RTL to GDS, with the partition's three timing ECO
rounds and the top's two, signed the partition off while the top was built,
then signed the top off, and ran `make own-checks`. The console and the logs
are in /var/cache/tsf-release.log and /var/cache/tsf-release/signoff_logs.
The run exits with status 2, because one own check fails (below).

Stage times
-----------

From the files' times in the build folder. The partition ran on 8 threads,
the top on 4.

=========================================== ============ ============
Stage                                       Ended        Minutes
=========================================== ============ ============
start                                       23:25:56
partition synthesis                         23:26:37     0.7
partition floorplan, grid, placement        23:29:34     3.0
partition clock tree                        23:32:03     2.5
partition global route                      23:37:58     5.9
partition detailed route                    23:52:38     14.7
partition ECO rounds 1, 2 and 3             00:55:35     62.9
partition finish, GDS and views             00:59:25     3.8
top, synthesis to GDS with two ECO rounds   01:33:18     33.6
partition sign-off (beside the top build)   01:22:19     22.9
top sign-off                                02:14:50     41.5
own checks                                  02:30:29     15.7
=========================================== ============ ============

The whole run took 3 hours and 5 minutes.

The same as the working builds
------------------------------

The flow, the constraints and the sign-off configurations are the same files
as for the working builds E (partition) and TE (the top on E's views). Every
database that the release run wrote is the same file, byte for byte, as the
working build's: synthesis, floorplan, grid, placement, clock tree, global
and detailed route, the three ECO rounds and the final database of the
partition, its LEF and its three Liberty views, and the top's synthesis,
floorplan, grid, placement, clock tree, routes, both ECO rounds and final
database, 30 files in all (md5sum of each pair). The GDS files differ in
their cells' dates (1,624 bytes at the partition, 2,888 at the top), and
KLayout's LayoutDiff finds each pair of layouts identical (202 and 360
cells). The flow repeats exactly at the pinned thread counts.

Verdicts
--------

============================================ ========================================================== ===================================================
Run                                          Verdict                                                    Results
============================================ ========================================================== ===================================================
make signoff, strip_engine                   SIGNOFF PASS strip_engine: 30 passed; not applicable:      /var/cache/tsf-release/signoff/strip_engine
                                             frozen, rebuilt, levels, faults
make signoff, tsf_top                        SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen,   /var/cache/tsf-release/signoff/tsf_top
                                             rebuilt, faults
make signoff, own checks                     OWN CHECKS FAIL: own-port-skew                             /var/cache/tsf-release/signoff_logs/own_checks.log
signoff run strip_engine.toml --record       SIGNOFF PASS strip_engine: 29 passed; not applicable:      /var/cache/tsf-release/signoff_record/strip_engine
                                             frozen, rebuilt, levels, faults, record
signoff run tsf_top.toml --record            SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen,   /var/cache/tsf-release/signoff_record/tsf_top
                                             rebuilt, faults, record
signoff run strip_engine.toml --release      SIGNOFF PASS strip_engine: 30 passed; not applicable:      /var/cache/tsf-release/signoff_release/strip_engine
                                             frozen, rebuilt, levels, faults
signoff run tsf_top.toml --release           SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen,   /var/cache/tsf-release/signoff_release/tsf_top
                                             rebuilt, faults
============================================ ========================================================== ===================================================

The `--record` runs rewrote runs/signoff.csv with the figures that it held
already, so the committed file is unchanged. `--release` and `--record`
cannot share a run ("CI and releases compare figures with the record"), so
each level had one run of each. The top's `--release` run notes that the
kit's extra rules were not run ("this is a release of over 10,000 cells")
and that density was not checked; the density and a stricter antenna deck
are hand-off reports (below).

**The design is not signed off.** Sign-off passes at both levels, but the own
port-skew check fails, and a design is signed off only when one such run
passes the sign-off command at every level and every own check. The miss has
had three recorded attempts (runs/clock_balance.rst) and stands in
signoff/pending with its figures.

Figures
-------

Sign-off's figures of the release run. They equal those of builds E and TE
(runs/strip_engine_signoff.rst, runs/tsf_top_signoff.rst).

================================== ===================== =====================
Figure                             strip_engine          tsf_top
================================== ===================== =====================
setup slack, slow, func            +0.151 ns             +0.181 ns
hold slack, fast, func             +0.033 ns             +0.074 ns
hold slack, fast, shift            +0.033 ns             +0.076 ns
port register skew                 0.244 ns              0.224 ns
clock-pin slew                     136.96 ps             106.97 ps
cells at synthesis                 30,049                5,131
placed cells                       44,133                13,666
die width and height               1100.16 x 1806.84 um  4558.08 x 2230.20 um
routing rule markers               0                     0
DRC and LVS                        pass                  pass
power over the peak window         73.80 mW              307.9 mW
static IR drop                     2.92 mV (0.24%)       3.06 mV (0.25%)
lines and branches covered         100% and 99.2%        98.1% and 96.9%
mutants caught, all and control    27 of 30, 20 of 20    28 of 30, 18 of 20
================================== ===================== =====================

Own checks
----------

From the own checks of the release run (own_checks.log):

=================== ======================================================================
Check               Result line
=================== ======================================================================
scan shift          SCAN PASS 72 chains of at most 337 flops shift in 465 cycles
reset X, RTL        XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
reset X, netlists   XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
flat timing         FLAT PASS setup slack 0.151 ns at slow and hold slack 0.033 ns at
                    fast (func); setup 18.824 ns and hold 0.033 ns (shift)
utilization         UTIL PASS utilization 52.48%, within 53% +/- 1
channels            CHANNEL PASS 3 channels, the widest 39.36 um, at most 40 um
supply              SUPPLY PASS drop within 24 mV per rail and every strap and via within
                    70% of its DC limit at 1.25x
TopMetal2 spacing   TM2 PASS TopMetal2 keeps 5 um beside lines wider than 5 um (TM2.bR)
taps                TAPS PASS 6 taps per rail at 25, 50, 75% of the north and south edges
aspect              ASPECT PASS 2.044:1, within 1.9 to 2.1
port skew           SKEW FAIL 4 of 6 groups of registers are more than 0.3 ns apart at
                    slow; SKEW FAIL 1 of 6 groups at fast
clock-pin slew      SLEW PASS no clock-path slew limit to measure (each corner and mode)
=================== ======================================================================

The clock-pin slew check measures only where an SDC limits the clock paths'
slew, and neither level's SDC does, so it has nothing to judge; sign-off's
clocks check holds the 150 ps limit at every clock pin (figures above).

Test on the final netlists
--------------------------

Memory BIST. Sign-off's gatesim check runs every bench run on each level's
final netlist; at the partition level the bench reaches the partition through
the top (tsf_tb.dut.u_strip0 to u_strip3). The bist run passed at both
levels, with these lines in each level's log
(gatesim/final/run.test=bist.seed1.log, the same at both levels)::

    run bist: 10 tiles, 2995 expected records
    BIST 1 ended at 64479.4 ns, bist_fail 0, 0 clk_core cycles after bist_done fell
    BIST 2 ended at 271002.6 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 3 ended at 355103.1 ns, bist_fail 0, 7397 clk_core cycles after bist_done fell
    BIST 4 ended at 486839.5 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 5 ended at 564013.4 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 6 ended at 641178.6 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 7 ended at 718352.5 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    run bist: 10 tiles checked whole, 2985 candidate records delivered, 7 BIST runs
    BENCH PASS

The bench compares each BIST's bist_fail with the value that its case
expects, so a BIST that ended with the wrong verdict would have failed the
run. BISTs 2 and 3 run the march over all 18 macros and the port-B pass of
the FIFO, no shorter than both together allow; BISTs 4 to 7 are the cases
that must report a fault (doc/verification.rst, Memory enables in test mode).
The same run passed on the seeds `ones`, 2 and 3.

Scan shift. The own scan check shifts through all 72 chains on the final
netlists of both levels, with the final hold buffers and ECO cells in, in
mode shift timing: 72 chains, the longest 337 flops (SCAN PASS above).

Reset. The four-state reset simulation passed on the RTL and on both final
netlists (XCHECK PASS above).

Hand-off
--------

`make handoff` ran on the release build after the run, on commit 34dd3c5,
whose changes to 0fab129 add hand-off reports only (power by mode, density
and antenna reports). It rebuilt no flow stage.

Results in /var/cache/tsf-release/handoff (log
/var/cache/tsf-release-handoff2.log, after a first attempt stopped at the
density report, whose deck had been given a relative path and wrote no
report; the script now passes absolute paths):

=============================== ============================================================ =========================
View or report                  Result                                                       File
=============================== ============================================================ =========================
netlists, partition             108,473 instances, 65,017 of them physical-only              strip_engine/final_*.v
netlists, top                   104,661 instances, 94,053 of them physical-only              tsf_top/final_*.v
power in BIST, partition        22.684 mW (17.072 mW in the macros)                          strip_engine/power_bist.txt
power in BIST, top              109.470 mW (96.735 mW in the macros and engines)             tsf_top/power_bist.txt
power in shift, estimate        9.338 mW each partition, 4.353 mW the top's own cells,       power_shift_total.txt
                                41.705 mW in all
density, partition              11 of 18 rules with markers, all minima: Activ 34.0%,        strip_engine/density.txt
                                Metal1 to Metal5 13.2 to 30.0% against 35%, TopMetal2 0%
                                against 25%, and 800 um windows under 25% on Metal2 to
                                Metal5
density, top                    11 of 18 rules with markers, all minima: Activ 32.3%,        tsf_top/density.txt
                                Metal1 to Metal5 12.4 to 27.0% against 35%, and 800 um
                                windows under 25% on Metal1 to Metal5
strict antenna deck, partition  3 gates (6 shapes) inside u_mem.u_mem3, largest ratio 208.5  strip_engine/antenna.txt
strict antenna deck, top        the partition's 3 gates (given once, in the partition's own  tsf_top/antenna.txt
                                coordinates) and the input of hold6355 at 200.5
=============================== ============================================================ =========================

The BIST window, 206,900 to 270,900 ns, lies inside the bench's second BIST
run, which the BIST power runs' own logs print as bist_done low from
206,805.3 to 271,002.6 ns with bist_fail 0; mode_power.py stops if the window
leaves that run (seen with a window from 150,000 ns, "lies inside no BIST
run"). Each figure of these reports equals that of the same scripts run on
builds E and TE before the release.

Still open
----------

- Boundary register skew (own port-skew check): 0.49 to 0.76 ns at slow and
  0.21 to 0.33 ns at fast against 0.3 ns, with the group means within
  0.08 ns (runs/clock_balance.rst, signoff/pending).
- The image link's hold delay cells between pins and registers, where the
  plan allows only a buffer (doc/integration.rst, Open items).
- No fill in either GDS, and the markers of the strict antenna deck
  (Hand-off above).
- Power in capture mode and at the slow and fast corners; shift power is an
  estimate.
