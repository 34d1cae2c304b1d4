Release 1.1: make signoff from a clean checkout
================================================

Release 1.1 is commit 845116a, the fifth attempt's flow of the boundary
register skew (runs/clock_balance.rst, Fifth attempt) applied to release
1.0's from ``runs/clock_balance_attempt5.patch``, with the top's recorded cell
area set to build V's. The release run cloned that commit into an empty
working folder under /work, next to the locked limits, linked `build/` to an
empty folder (/var/cache/tsf-R14) and ran::

    make -j2 signoff

It rebuilt both levels from RTL to GDS, with each level's clock trim stage
and three timing ECO rounds, signed the partition off while the top was
built, then signed the top off, and ran `make own-checks`. The console is
/var/cache/tsf-R14.log, the logs are in /var/cache/tsf-R14/signoff_logs, and
the run ended with "no sign-off step failed".

Stage times
-----------

From the files' times in the build folder. The partition ran on 8 threads,
the top on 4. Other runs shared the machine: CI of the same commit during
the partition's first stages, and, from the partition's detailed route on,
a build of the top in another folder on a copy of run R12f's partition
(/var/cache/tsf-S14, below), whose sign-off was stopped at its DRC.

=========================================== ============ ============
Stage                                       Ended        Minutes
=========================================== ============ ============
start                                       23:34:42
partition synthesis                         23:35:21     0.7
partition floorplan, grid, placement        23:37:58     2.6
partition clock tree                        23:46:10     8.2
partition global route                      23:49:05     2.9
partition detailed route                    00:02:20     13.3
partition clock trim                        00:14:19     12.0
partition ECO rounds 1, 2 and 3             01:02:59     48.7
partition finish, GDS and views             01:06:17     3.3
top, synthesis to GDS, with its clock trim  01:49:39     43.4
and three ECO rounds
partition sign-off (beside the top build)   01:21:51     15.6
top sign-off                                02:15:27     25.8
own checks                                  02:26:34     11.1
=========================================== ============ ============

The whole run took 2 hours and 52 minutes.

The same as the runs before it
------------------------------

The flow repeats exactly at the pinned thread counts (md5sum of each pair of
files):

- The partition's synthesis netlist and its floorplan, grid, placement,
  clock tree, global route, detailed route and trim databases are the same
  files as those of run R13 (/var/cache/tsf-R13, a clean run of the same
  flow files, stopped after the trim), and its three ECO rounds' databases
  and its final database are the same as run R12f's
  (/var/cache/tsf-R12d), so its sign-off figures equal R12f's.
- The top's synthesis netlist and every database from its floorplan to its
  final database, the two ECO rounds' and the third's among them, are the
  same files as those of build S14 (/var/cache/tsf-S14): the top built with
  this commit by `make tsf_top-gds` on a copy of R12f's partition, whose
  third ECO round, rerun there because its hash files had come from another
  commit, wrote R12f's database again.
- The GDS files have the same sizes as those copies' and differ in 1,632
  bytes (partition) and 2,178 bytes (top). Release 1.0's pairs differed in
  the same way, in their cells' dates, and KLayout's LayoutDiff found them
  identical; these pairs were not compared with LayoutDiff.

Verdicts
--------

============================================ ========================================================== ===================================================
Run                                          Verdict                                                    Results
============================================ ========================================================== ===================================================
make signoff, strip_engine                   SIGNOFF PASS strip_engine: 30 passed; not applicable:      /var/cache/tsf-R14/signoff/strip_engine
                                             frozen, rebuilt, levels, faults
make signoff, tsf_top                        SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen,   /var/cache/tsf-R14/signoff/tsf_top
                                             rebuilt, faults
make signoff, own checks                     OWN CHECKS PASS                                            /var/cache/tsf-R14/signoff_logs/own_checks.log
signoff run strip_engine.toml --record       SIGNOFF PASS strip_engine: 29 passed; not applicable:      /var/cache/tsf-R14/signoff_record/strip_engine
                                             frozen, rebuilt, levels, faults, record
signoff run tsf_top.toml --record            SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen,   /var/cache/tsf-R14/signoff_record/tsf_top
                                             rebuilt, faults, record
signoff run strip_engine.toml --release      SIGNOFF PASS strip_engine: 30 passed; not applicable:      /var/cache/tsf-R14/signoff_release/strip_engine
                                             frozen, rebuilt, levels, faults
signoff run tsf_top.toml --release           SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen,   /var/cache/tsf-R14/signoff_release/tsf_top
                                             rebuilt, faults
============================================ ========================================================== ===================================================

The `--record` and `--release` runs ran from a second clean clone of
845116a whose `build/` links to the same folder, each with its own
`--out`. The `--record` runs rewrote runs/signoff.csv with the release
build's figures, and that file is committed after the release commit: the
partition's cell area, slacks, power and wire length, and the top's cell
area, slacks, power, wire length and summed max delays. Both `--release`
runs note that the kit's extra rules were not run ("this is a release of
over 10,000 cells"); the whole runs inside `make signoff` ran them and
passed.

**The design is signed off.** One clean-checkout run of 845116a passed the
sign-off command at both levels and every own check, the boundary register
skew among them.

Figures
-------

Sign-off's figures of the release run, against release 1.0's
(runs/release_1_0.rst):

================================== ===================== ===================== ===================== =====================
Figure                             strip_engine, 1.1     strip_engine, 1.0     tsf_top, 1.1          tsf_top, 1.0
================================== ===================== ===================== ===================== =====================
setup slack, slow, func            +0.285 ns             +0.151 ns             +0.032 ns             +0.181 ns
hold slack, fast, func             +0.031 ns             +0.033 ns             +0.062 ns             +0.074 ns
hold slack, fast, shift            +0.031 ns             +0.033 ns             +0.062 ns             +0.076 ns
port register skew                 0.295 ns              0.244 ns              0.252 ns              0.224 ns
clock-pin slew                     109.02 ps             136.96 ps             103.48 ps             106.97 ps
cells at synthesis                 30,049                30,049                5,131                 5,131
placed cells                       44,274                44,133                13,905                13,666
standard-cell area                 720,823 um2           718,379 um2           253,029 um2           247,323 um2
die width and height               1100.16 x 1806.84 um  1100.16 x 1806.84 um  4558.08 x 2230.20 um  4558.08 x 2230.20 um
routing rule markers               0                     0                     0                     0
DRC and LVS                        pass                  pass                  pass                  pass
power over the peak window         74.16 mW              73.80 mW              310.7 mW              307.9 mW
static IR drop                     2.93 mV (0.24%)       2.92 mV (0.24%)       3.06 mV (0.25%)       3.06 mV (0.25%)
lines and branches covered         100% and 99.2%        100% and 99.2%        98.1% and 96.9%       98.1% and 96.9%
mutants caught, all and control    27 of 30, 20 of 20    27 of 30, 20 of 20    28 of 30, 18 of 20    28 of 30, 18 of 20
================================== ===================== ===================== ===================== =====================

The top's port register skew of 0.252 ns is clk_host's, at ``cand_last``
(1.945 ns against a mean of 1.693 ns at slow); clk_core's is 0.120 ns. On
release 1.0 clk_core's was the larger (0.224 ns) and clk_host's 0.093 ns.

Slack below release 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~

Three figures are lower than release 1.0's:

- **Partition hold, by 0.002 ns** (+0.031 against +0.033 ns). The worst
  path is ``g_lane[1].u_fetch.word[114]`` to the scan input of
  ``g_lane[0].u_fetch.rd_word[65]``, a scan shift path between two lanes'
  fetch registers, neither of them on the port tree that the trim delays.
  The ECO rounds repair hold with 0.03 ns in hand, and this endpoint ended
  0.001 ns over it.
- **Top setup, by 0.149 ns** (+0.032 against +0.181 ns). The worst path is
  ``u_cand_merge.g_buffer[1].u_buffer.read_ptr[0]`` to the FIFO write data
  register ``fifo_data[24]``, the path family whose fourth path stood at
  +0.225 ns on release 1.0 and whose worst path stood at +0.158 ns on build
  V. The corner timing script (flow/common/corner_timing.tcl, slow, mode
  func) read it at +0.13 ns on the top's second-round database, the third
  round's input (S14's copy, the same file as the release run's); the third
  round's sizing repair, which keeps 0.05 ns in hand at the top, found no
  endpoint to repair, and its full detailed reroute (every signal net is
  routed again from its guides) left +0.032 ns. On the routed path weak
  drivers carry long nets (the finish stage's timing report):
  ``fanout6953`` (sg13g2_buf_1, 0.149 pF, 0.943 ns slew) and ``_3897_``
  (sg13g2_o21ai_1, 0.110 pF, 1.062 ns slew).
  The partition's third round keeps 0.3 ns in hand for the same movement
  of its ``accum_first`` broadcast (runs/clock_balance.rst, Release runs of
  the fifth attempt's flow); the top's keeps 0.05 ns, so the top's margin
  rests on where its last route put this path.
- **Top hold, by 0.012 ns** (+0.062 against +0.074 ns). The worst path is
  ``e1_data[38]`` to the scan input of
  ``g_steer[0].u_write_steer.hold_data[11]``, timed in mode func with the
  scan enable free. The third round's hold repair left it at +0.081 ns on
  its estimate, and the round's route brought it to +0.062 ns.

Boundary pairs
--------------

`make boundary-pairs OWN_DIR=build/own_pairs`, from the second clone, on the
release run's sign-off netlists and extractions. The table is
``runs/boundary_pairs_release_1_1.txt``. Before the trim is trial T, the
same trees without the trim stages (runs/boundary_pairs_trial_T.txt); build
V is the working build of the fifth attempt.

======== ================ ================ ================ ============================================================================
Copy     trial T          build V          release 1.1      release 1.1's worst pair at slow (launch to capture)
         slow / fast      slow / fast      slow / fast
======== ================ ================ ================ ============================================================================
u_strip0 +0.414 / -0.319  -0.163 / -0.124  -0.224 / -0.133  u_strip0/hit_last to u_cand_merge.g_buffer[0].u_buffer.entry[0][24]
u_strip1 +0.514 / -0.260  -0.145 / -0.105  -0.176 / +0.117  u_strip1/hit_last to u_cand_merge.g_buffer[1].u_buffer.entry[3][24]
u_strip2 +0.434 / -0.258  -0.188 / -0.114  -0.174 / -0.111  u_strip2/hit_last to u_cand_merge.g_buffer[2].u_buffer.entry[1][24]
u_strip3 +0.524 / -0.263  +0.168 / +0.110  -0.131 / +0.119  u_strip3/hit_last to u_cand_merge.g_buffer[3].u_buffer.entry[2][24]
======== ================ ================ ================ ============================================================================

Release 1.0's worst pairs were 0.49 to 0.76 ns at slow and 0.21 to 0.33 ns
at fast (runs/clock_balance.rst, Boundary pairs at release 1.0). The own
port-skew check passes at both corners: every boundary pair within
0.224 ns at slow and 0.133 ns at fast against 0.3 ns, the image link's
registers within 0.048 ns of their mean and the candidate link's within
0.252 ns. The partition's port tree sits +0.033 to +0.087 ns late at slow
and 0.062 to 0.110 ns early at fast against its side's mean, the pull
between the corners that the trim leaves; at slow every copy's worst pair
launches from its ``hit_last``, a port-tree register, into an early entry
gate of the merger.

The trim stages' reports (``build/strip_engine/reports/trim.rpt``,
``build/tsf_top/reports/trim.rpt``), offsets in ns, positive where the group
is early:

========================= ================= ================= =========
Group, round              slow              fast              buffers
========================= ================= ================= =========
partition port tree, 1    +0.447            +0.296            +5
partition port tree, 2    -0.093            +0.067            0
top, u_strip0 pin, 1      -0.015            -0.088            0
top, u_strip1 pin, 1      -0.015            -0.078            0
top, u_strip2 pin, 1      +0.161            -0.021            +1
top, u_strip3 pin, 1      +0.024            -0.063            0
top, boundary tree, 1     +0.052            +0.053            +1
top, u_strip0 pin, 2      -0.021            -0.090            0
top, u_strip1 pin, 2      -0.029            -0.086            0
top, u_strip2 pin, 2      +0.061            -0.066            0
top, u_strip3 pin, 2      +0.017            -0.068            0
top, boundary tree, 2     -0.046            +0.008            0
========================= ================= ================= =========

Both stages stopped after one trim, since no step lowered the larger of the
two corners' offsets.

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
flat timing         FLAT PASS setup slack 0.032 ns at slow and hold slack 0.031 ns at
                    fast (func); setup 18.842 ns and hold 0.031 ns (shift)
utilization         UTIL PASS utilization 52.64%, within 53% +/- 1
channels            CHANNEL PASS 3 channels, the widest 39.36 um, at most 40 um
supply              SUPPLY PASS drop within 24 mV per rail and every strap and via within
                    70% of its DC limit at 1.25x (VDD 5.97 mV, VSS 7.49 mV, both
                    levels together; worst 34.8%, the partition's VSS Metal1)
TopMetal2 spacing   TM2 PASS TopMetal2 keeps 5 um beside lines wider than 5 um (TM2.bR)
taps                TAPS PASS 6 taps per rail at 25, 50, 75% of the north and south edges
aspect              ASPECT PASS 2.044:1, within 1.9 to 2.1
port skew           SKEW PASS link and boundary registers within 0.3 ns at slow;
                    SKEW PASS link and boundary registers within 0.3 ns at fast
=================== ======================================================================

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
the FIFO; BISTs 4 to 7 are the cases that must report a fault
(doc/verification.rst, Memory enables in test mode). The lines are the same
as release 1.0's.

Scan shift. The own scan check shifts through all 72 chains on the final
netlists of both levels, with the trim buffers, the final hold buffers and
the ECO cells in, in mode shift: 72 chains, the longest 337 flops (SCAN PASS
above).

Reset. The four-state reset simulation passed on the RTL and on both final
netlists (XCHECK PASS above).

Hand-off
--------

`make handoff` ran on the release build after its sign-off, from the
second clone of 845116a, and rebuilt no flow stage. Results in
/var/cache/tsf-R14/handoff (log /var/cache/tsf-R14-handoff.log):

=============================== ============================================================ =========================
View or report                  Result                                                       File
=============================== ============================================================ =========================
netlists, partition             108,489 instances, 64,944 of them physical-only              strip_engine/final_*.v
netlists, top                   104,441 instances, 93,555 of them physical-only              tsf_top/final_*.v
power in BIST, partition        23.156 mW (17.072 mW in the macros)                          strip_engine/power_bist.txt
power in BIST, top              112.722 mW (98.619 mW in the macros and engines)             tsf_top/power_bist.txt
power in shift, estimate        9.447 mW each partition, 4.962 mW the top's own cells,       power_shift_total.txt
                                42.750 mW in all
density, partition              11 of 18 rules with markers, all minima: Activ 34.1%,        strip_engine/density.txt
                                Metal1 to Metal5 13.3 to 30.1% against 35%, TopMetal2 0%
                                against 25%, and 800 um windows under 25% on Metal2 to
                                Metal5
density, top                    11 of 18 rules with markers, all minima: Activ 32.3%,        tsf_top/density.txt
                                Metal1 to Metal5 12.5 to 27.0% against 35%, and 201 windows
                                of 800 um under 25% on Metal1 to Metal5
strict antenna deck, partition  4 gate shapes in u_mem.u_mem3, ratios 203.1 and 204.0        strip_engine/antenna.txt
strict antenna deck, top        the partition's 4 shapes (given once, in the partition's     tsf_top/antenna.txt
                                own coordinates) and none of the top's own
=============================== ============================================================ =========================

The BIST window, 206,900 to 270,900 ns, lies inside the bench's second BIST
run, which the BIST power runs' own logs print as bist_done low from
206,805.3 to 271,002.6 ns with bist_fail 0, as on release 1.0.

Still open
----------

- The top's setup margin is +0.032 ns, and rests on its last route (above).
- The trim leaves up to 0.11 ns of pull between the corners in the
  partition's port tree, and its steps are judged on the session's
  parasitics, with only each round's result measured on a new extraction
  (runs/clock_balance.rst, Fifth attempt).
- The image link's hold delay cells between pins and registers, where the
  plan allows only a buffer (doc/integration.rst, Open items).
- No fill in either GDS, and the markers of the strict antenna deck
  (Hand-off above).
- Power in capture mode and at the slow and fast corners; shift power is an
  estimate.
