Release 1.3: a BIST request at a packet boundary, and the crossing bounds
=========================================================================

Release 1.3 is commit 130d509. It changes two things of release 1.2 at the
top, both in 5fcec79:

- `link_rx` parses the word in its input register whenever `ready_copy` is
  1 (``consume = word_present & (ready_copy | ~(expect_header & hold))``).
  On release 1.2 a BIST request sampled at the edge that took a word between
  packets set the hold before that word was parsed, and the input register,
  still enabled by `ready_copy`, loaded the next bus value over it at the
  next edge: a tile header so taken was lost with its tile, and its pixel
  words were parsed as headers after the BIST.
- The top's functional SDC bounds the three crossings into clk_core (the
  release pointer, the host alive flag and the port-B acknowledge) at one
  clk_core period, 8.68 ns, as the specification states (Crossings), in
  place of 10.0 ns.

f983690 adds the test (below) and corrects the documents; 130d509 renews
runs/signoff.csv by ``signoff run --record`` on the top and adds the top's
pin list to `make handoff`. Between 5fcec79, the commit of the release
build, and 130d509 no RTL, SDC, synthesis or layout script changed
(``git diff --stat``: documents, records, the cases, the model's generator,
flow/handoff.mk and the two pin scripts that only it calls).

The change was made as a new run of the top, not as a functional ECO. The
partition's RTL and scripts are release 1.2's.

The test
--------

The bist run of the bench now ends with eight BISTs requested at the edge
that takes a word while the receiver is open between packets (model/
gen_cases.py, ``bist_boundary``; doc/verification.rst, BIST requests at a
packet boundary). On release 1.2's `link_rx` (849f166's file, with the new
cases, ``tb/run_bench.sh bist``) the run fails at 723,569 ns, the first of
these requests, with "img_ready low in the middle of a tile packet" and "a
BIST started while records were still to be read"; with the mended file it
passes (BENCH PASS, 15 BISTs). Each request was also run alone, from a
scratch copy of the generator, on both files: on release 1.2's the tile
header, the bad marker and the length-0 tile header each followed by a tile
header, and the tile header of a wrong length fail; the empty configuration
header followed by a tile header, and the three one-word packets followed
by idle cycles pass, since the bench keeps img_data at the last word while
img_valid is 0 and the word loaded again is the same. All eight pass on the
mended file.

The function checks of `make ci` (``signoff run ... --only
lock,design,bench,mutants,coverage``) on f983690 pass at both levels:
coverage 100% / 99.2% (partition) and 98.1% / 96.9% (top), as before;
mutants 27 of 30 and 20 of 20 (partition) and 28 of 30 and 17 of 20 (top).
The same draw on release 1.2's RTL and cases (849f166) gives the top 28 of
30 and 18 of 20. The one control mutant more is `mbist.v:89`, pass never
reset, which the command's equivalence proof set aside on 849f166 and leaves
undecided on f983690 (two runs, the same result; its proof log stops in the
second frame). Inside R20's `make signoff`, which ran the cases of 5fcec79,
the proof set it aside again (18 of 20); the `--record` and `--release` runs
on the new cases count it a survivor (17 of 20). No test can catch it:
nothing reads pass before the start of a BIST clears it.

The release run
---------------

This machine held no earlier build. Run R20 cloned 5fcec79 into an empty
working folder under /work, linked `build/` to an empty folder
(/var/cache/tsf-R20) and ran::

    make -j2 signoff

It rebuilt both levels from RTL to GDS, signed the partition off while the
top was built, then the top, and ran `make own-checks`. The console is
/var/cache/tsf-R20.log and the logs are in /var/cache/tsf-R20/signoff_logs.

Stage times
-----------

From the files' times in the build folder. The partition ran on 8 threads,
the top on 4. Other runs shared the machine: the function checks and
mutant runs above during the partition's first stages, and from 19:11
`make handoff` and the top's `--record` run.

============================================ ============ ========
Stage                                        Ended        Minutes
============================================ ============ ========
start                                        16:47:15
partition synthesis                          16:47:58     0.7
partition floorplan, grid, placement         16:50:38     2.7
partition clock tree (with the gate balance) 17:21:18     30.7
partition global route                       17:24:06     2.8
partition detailed route                     17:40:32     16.4
partition clock trim                         17:40:46     0.2
partition ECO rounds 1, 2 and 3              18:08:32     27.8
partition finish, GDS and views              18:11:27     2.9
top synthesis, floorplan, grid, placement    18:15:46     4.3
top clock tree                               18:26:21     10.6
top global and detailed route                18:45:04     18.7
top clock trim                               18:52:21     7.3
top ECO rounds 1, 2 and 3                    19:04:54     12.6
top finish and GDS                           19:06:20     1.4
partition sign-off (beside the top build)    18:29:31     18.1
top sign-off                                 19:37:18     31.0
own checks                                   19:51:28     14.2
============================================ ============ ========

The whole run took 3 hours and 4 minutes. It ended with "SIGN-OFF STEPS
FAILED: tsf_top": the top's record check, alone, failed on max_delays_ns
(158.39 against the recorded 168.26), the sum of the SDC's max-delay
bounds, which the three crossings lower by 3 x 1.32 ns. Every other check
of both levels and every own check passed.

The partition
-------------

The partition was rebuilt by release 1.2's flow from release 1.2's RTL.
Every sign-off figure of R20's partition equals release 1.2's recorded one
(its record check passed, and ``--record`` leaves its rows of
runs/signoff.csv unchanged), its routed picture is the same file as
runs/strip_engine_final.png, and its clock breakdown prints the same table
as release 1.2's (runs/clock_breakdown_release_1_3_strip_engine.txt against
_1_2_). R19's databases were not on this machine, so the files were not
compared byte for byte.

Verdicts
--------

============================================ ======================================================== ================================================
Run                                          Verdict                                                  Results
============================================ ======================================================== ================================================
R20 make signoff, strip_engine               SIGNOFF PASS strip_engine: 30 passed; not applicable:    /var/cache/tsf-R20/signoff/strip_engine
                                             frozen, rebuilt, levels, faults
R20 make signoff, tsf_top                    SIGNOFF FAIL tsf_top: 30 passed; failed: record; not     /var/cache/tsf-R20/signoff/tsf_top
                                             applicable: frozen, rebuilt, faults
R20 make signoff, own checks                 OWN CHECKS PASS                                          /var/cache/tsf-R20/signoff_logs/own_checks.log
signoff run tsf_top.toml --record            SIGNOFF PASS tsf_top: 30 passed; not applicable:         /var/cache/tsf-R20/signoff_record/tsf_top
                                             frozen, rebuilt, faults, record
signoff run strip_engine.toml --release      SIGNOFF PASS strip_engine: 30 passed; not applicable:    /var/cache/tsf-R20/signoff_release/strip_engine
                                             frozen, rebuilt, levels, faults
signoff run tsf_top.toml --release           SIGNOFF PASS tsf_top: 31 passed; not applicable:         /var/cache/tsf-R20/signoff_release/tsf_top
                                             frozen, rebuilt, faults
============================================ ======================================================== ================================================

The `--record` run ran whole, every check, from a clean clone of ba47b7e
(f983690's cases) whose `build/` links to R20's folder (19:47 to 20:18); it
wrote the top's new figures into runs/signoff.csv, which 130d509 commits.
The `--release` runs ran whole from a clean clone of 130d509 on the same
build folder, each with its own `--out` (20:35 to 20:45 and 20:47). Both note
that the kit's extra rules were not run ("this is a release of over 10,000
cells"); the whole runs inside `make signoff` ran them and passed.

**Release 1.3 is signed off** on R20: sign-off passes at both levels with
`--release`, and every own check passes on the same databases.

Figures
-------

Sign-off's figures of the top, R20 against release 1.2's R19
(runs/release_1_2.rst). The partition's are release 1.2's (above).
Insertion and clock drivers are from ``make clock-breakdown`` on R20
(runs/clock_breakdown_release_1_3_tsf_top.txt).

==================================== ===================== =====================
Figure                               tsf_top, 1.3          tsf_top, 1.2
==================================== ===================== =====================
setup slack, slow, func              +0.710 ns             +0.555 ns
hold slack, fast, func               +0.080 ns             +0.082 ns
hold slack, fast, shift              +0.080 ns             +0.082 ns
clk_core insertion, slow / fast      3.978 / 1.683 ns      3.964 / 1.677 ns
clock group power, peak window       5.644 mW              5.237 mW
clock drivers (clock group)          872 (both clocks)     877 (both clocks)
power over the peak window           261.17 mW             260.76 mW
port register skew                   0.137 ns              0.206 ns
clock-pin slew                       100.04 ps             99.37 ps
cells at synthesis                   5,146                 5,131
placed cells                         14,351                14,349
standard-cell area                   247,428 um2           245,229 um2
die width and height                 4558.08 x 2181.06 um  4558.08 x 2181.06 um
wire length                          1,475,447 um          1,464,863 um
routing rule markers (sign-off)      0                     0
DRC and LVS                          pass                  pass
static IR drop (sign-off, 1x)        2.217 mV (0.18%)      2.215 mV (0.18%)
lines and branches covered           98.1% and 96.9%       98.1% and 96.9%
sum of max-delay bounds              158.39 ns             168.26 ns
==================================== ===================== =====================

The crossing bounds. At slow, the worst paths into the first synchronizer
stages have 7.890 ns of slack against the 8.68 ns bound for the release
pointer (``release_gray[8]``), 7.931 ns for the host alive flag and
7.867 ns for the port-B acknowledge; the three crossings into clk_host keep
their 8.68 ns bounds, the worst 7.691 ns (port-B request). From sign-off's
timing tables (timing/func/slow_1p08V_125C/sta.tsv).

Release targets
---------------

The targets of release 1.2 stand, and R20 meets them: top insertion 3.978 /
1.683 ns against at most 4.5 / 2.0 ns; partition insertion 2.293 / 1.005 ns
against 2.5 / 1.2 ns; clock group power 10.827 mW (partition) and 5.644 mW
(top) against 16.9 and 6.5 mW; utilization 52.83%; the partition and die
outlines and channels unchanged (1,896,324 and 9,941,446 um2, 2.090:1,
39.36 um); boundary register pairs within 0.281 / 0.188 ns against 0.3 ns;
partition setup and hold +0.339 / +0.032 ns and top +0.710 / +0.080 ns,
against the top's setup of at least +0.181 ns and release 1.1's hold of
+0.062 ns.

Own checks
----------

From the own checks of R20 (own_checks.log):

=================== ======================================================================
Check               Result line
=================== ======================================================================
scan shift          SCAN PASS 72 chains of at most 337 flops shift in 465 cycles
reset X, RTL        XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
reset X, netlists   XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
flat timing         FLAT PASS setup slack 0.582 ns at slow and hold slack 0.032 ns at fast
                    (func); setup 18.643 ns and hold 0.032 ns (shift)
utilization         UTIL PASS utilization 52.83%, within 53% +/- 1
channels            CHANNEL PASS 3 channels, the widest 39.36 um, at most 40 um
supply              SUPPLY PASS drop within 24 mV per rail and every strap and via within
                    70% of its DC limit at 1.25x (VDD 4.391 mV, VSS 5.280 mV, both levels
                    together; worst 33.5%, the partition's VSS; the top's 15.9% and 20.3%)
TopMetal2 spacing   TM2 PASS TopMetal2 keeps 5 um beside lines wider than 5 um (TM2.bR)
taps                TAPS PASS 6 taps per rail at 25, 50, 75% of the north and south edges
aspect              ASPECT PASS 2.090:1, within 1.9 to 2.1
port skew           SKEW PASS link and boundary registers within 0.3 ns at slow;
                    SKEW PASS link and boundary registers within 0.3 ns at fast
=================== ======================================================================

The port-skew check reads the image link's registers within 0.029 ns of
their mean at slow (0.053 at fast) and the candidate link's within 0.137 ns
(0.057).

Boundary pairs
--------------

`make boundary-pairs OWN_DIR=build/own_pairs` on R20's sign-off netlists and
extractions (runs/boundary_pairs_release_1_3.txt):

======== ================ ================ ============================================================================
Copy     release 1.2      release 1.3      release 1.3's worst pair at slow (launch to capture)
         slow / fast      slow / fast
======== ================ ================ ============================================================================
u_strip0 +0.242 / +0.159  -0.239 / -0.178  u_strip0/hit_data[11] to u_cand_merge.g_buffer[0].u_buffer.entry[2][11]
u_strip1 -0.277 / -0.191  -0.144 / -0.155  u_strip1/hit_data[9] to u_cand_merge.g_buffer[1].u_buffer.entry[2][9]
u_strip2 -0.192 / -0.167  -0.281 / -0.188  u_strip2/hit_data[10] to u_cand_merge.g_buffer[2].u_buffer.entry[3][10]
u_strip3 -0.261 / -0.160  -0.255 / -0.144  u_strip3/hit_data[11] to u_cand_merge.g_buffer[3].u_buffer.entry[3][11]
======== ================ ================ ============================================================================

The top's trim stage (reports/trim.rpt) put one buffer at each partition's
clock pin in its first round, where their port registers were 0.072 to
0.143 ns early at slow, took one away from u_strip1 in its second, and
stopped after its third with 0.103 ns left: one sg13g2_buf_8 is coarser
than the offsets, and the trim cannot hasten a pin. The worst pair, from
u_strip2 into the merger, lies 0.019 ns inside the bound.

Common clock path
-----------------

From sign-off's timing reports (runs/common_clock_path_release_1_3.txt):

- **Worst setup path** (+0.710 ns, slow): ``u_strip3`` to ``scan_out[50]``,
  a partition pin to a port, whose clock paths share only
  ``clk_core_input_buf``.
- **Worst setup path between two top registers** (group clk_core,
  +1.098 ns): the FIFO macro ``u_fifo_mem_hi`` to ``u_mbist.capture[53]``;
  the clock paths share eight cells and pessimism removal gives back
  0.177 ns.
- **Worst hold path** (+0.080 ns, fast): ``columns_active[5]`` to
  ``u_cfg_regs.slope_x[4]``; the clock paths share nine cells, down to
  ``clk_core_top_leaf0_0``.

Test on the final netlists
--------------------------

Memory BIST. Sign-off's gatesim check runs every bench run on each level's
final netlist. In the `--release` runs, which carry the new cases, the bist
run passed at both levels with the same lines
(gatesim/final/run.test=bist.seed1.log)::

    run bist: 19 tiles, 3526 expected records
    BIST 1 ended at 64479.4 ns, bist_fail 0, 0 clk_core cycles after bist_done fell
    BIST 2 ended at 271002.6 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 3 ended at 355103.1 ns, bist_fail 0, 7397 clk_core cycles after bist_done fell
    BIST 4 ended at 486839.5 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 5 ended at 564013.4 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 6 ended at 641178.6 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 7 ended at 718352.5 ns, bist_fail 1, 0 clk_core cycles after bist_done fell
    BIST 8 ended at 790518.0 ns, bist_fail 0, 7395 clk_core cycles after bist_done fell
    BIST 9 ended at 854758.7 ns, bist_fail 0, 7395 clk_core cycles after bist_done fell
    BIST 10 ended at 921438.4 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 11 ended at 988196.3 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 12 ended at 1054858.7 ns, bist_fail 0, 7395 clk_core cycles after bist_done fell
    BIST 13 ended at 1121868.3 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 14 ended at 1188513.3 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    BIST 15 ended at 1256868.3 ns, bist_fail 0, 7396 clk_core cycles after bist_done fell
    run bist: 19 tiles checked whole, 3507 candidate records delivered, 15 BIST runs
    BENCH PASS

Scan shift and reset: SCAN PASS and XCHECK PASS on both final netlists
(above).

Hand-off
--------

`make handoff` ran from a clean clone of ba47b7e on R20's build from 19:11
to 20:27 (/var/cache/tsf-R20-handoff.log, results in
/var/cache/tsf-R20/handoff); the partition's density and strict antenna
reports were made beforehand from R20's clone (from 18:31). The pin list
(`build/handoff/tsf_top/pins.txt`) was then made by 130d509's rule
and equals runs/pins_release_1_3.txt. `make top-views-check` ran from the
clone of 130d509 (runs/top_views_release_1_3.txt).

=============================== ============================================ ============================================
View or report                  Release 1.3                                  Release 1.2
=============================== ============================================ ============================================
netlists, partition             100,948 instances, 59,567 physical-only      the same
netlists, top                   117,221 instances, 106,059 physical-only     117,321 instances, 106,172 physical-only
power in BIST, partition        20.511 mW (clock 1.926 mW)                   the same
power in BIST, top              96.591 mW (clock 5.603 mW)                   96.231 mW (clock 5.226 mW)
power in shift, estimate        12.072 mW each partition, 3.501 mW the       12.072 mW each partition, 2.471 mW the
                                top's own cells, 51.789 mW in all            top's own cells, 50.759 mW in all
density, partition              11 of 18 rules with markers, all minima      the same
density, top (partitions in)    11 of 18 rules with markers, all minima:     the same rules
                                Activ 32.0%, Metal1 to Metal5 26.8, 16.5,
                                20.8, 20.6 and 12.5% against 35%
strict antenna, partition       7 gate shapes over 200, the largest 211.3    the same
strict antenna, top             9 gate shapes at 214.0 on Metal4 and above   the partition's 7 shapes, none at the top's
                                in the cell strip_engine, near (1046, 316)   own gates
                                um in its coordinates; 2 gate shapes at
                                205.2 on Metal3 inside the FIFO macro
                                u_cand_fifo.u_fifo_mem_hi.u_macro
top views against flat timing   within 0.010 ns (TOP VIEWS PASS)             within 0.009 ns
=============================== ============================================ ============================================

The top's Liberty gives clk_core's insertion as 3.599 to 3.978 ns at slow,
2.268 to 2.507 ns at typical and 1.522 to 1.683 ns at fast (min and max
clock tree path), and clk_host's as 1.465 to 1.619, 0.924 to 1.021 and
0.626 to 0.692 ns.

The strict antenna deck, which counts no diode on a lower layer, now marks
two gate shapes at the top outside the partitions, at (4143.7, 1998.7) and
(4143.7, 2000.5) um, inside the FIFO macro ``u_fifo_mem_hi``, 52 um above
its pin row; the nearest pins are A_ADDR[8] and A_BIST_ADDR[8]. Which net
reaches them was not traced. In the top's report the partition's shapes are 9, up to
214.0, against 7 and 211.3 in the partition's own; the cause was not
analysed. The kit's own deck and
sign-off's antenna check pass at both levels.

Pins
----

Every signal pin of the top, read from R20's final database by
flow/common/pin_list.tcl and summarised by pin_table.py
(runs/pins_release_1_3.txt): 68 on the west edge at x 0.39 um, y 1847.58 to
2072.70 um; 69 on the east edge at x 4557.69 um, y 1845.90 to 2074.38 um;
149 on the north edge at y 2180.67 um, x 525.60 to 3045.60 um; none on the
south. pin_table.py stops on a line that it cannot read (tried on the list
with one such line added).

Still open
----------

- The boundary pairs reach 0.281 ns at slow against 0.3 ns; the top's trim
  has only sg13g2_buf_8 steps and cannot hasten a partition pin.
- Tree buffer inputs over 0.15 ns of slew at slow (DR-34): 86 of 936 in the
  partition, and at the top 50 of 837, the worst 0.529 ns at
  ``clk_core_boundary_leaf0/A`` (against 80 and 0.376 ns on release 1.2).
- The top's mutant `mbist.v:89` counts as a survivor on the new cases
  (17 of 20 in control against 18 of 20); no test can reach it.
- The bench cannot drive img_data while img_valid is 0, so four of the
  eight new requests cannot show a word overwritten by another value.
- The strict antenna deck's shapes: the partition's 7 at the input of
  ``channel_buf_234`` (9 in the top's report) and 2 inside a FIFO macro at
  the top, up to 214.0 against 200.
- Unchanged from release 1.2: the partition's trim runs its rounds in one
  session, the image link's hold delay cells, no fill, power in capture
  mode and at the slow and fast corners not measured, shift power an
  estimate.
