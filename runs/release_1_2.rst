Release 1.2: clock trees rebuilt for insertion and power
========================================================

Release 1.2 is commit e081430. Its flow is that of e827ebf, which rebuilds
the clk_core trees of both levels (doc/spec.rst, Clock trees;
runs/strip_engine_clock_tree.rst, runs/top_clock_tree.rst), and its
runs/signoff.csv was renewed by ``signoff run --record`` on runs R17 and R17b
(c4bd859 for the partition, 0240412 for the top). The commits after e827ebf
change only records, documents and a report script that the flow does not
call (flow/common/common_clock_path.py). No RTL changed.

The release run
---------------

Run R19 cloned e081430 into an empty working folder under /work, next to the
locked limits, linked `build/` to an empty folder (/var/cache/tsf-R19) and
ran::

    make -j2 signoff

It rebuilt both levels from RTL to GDS, with each level's clock trim stage
and three timing ECO rounds, signed the partition off while the top was
built, then signed the top off, and ran `make own-checks`. The console is
/var/cache/tsf-R19.log and the logs are in /var/cache/tsf-R19/signoff_logs.

Stage times
-----------

From the files' times in the build folder. The partition ran on 8 threads,
the top on 4. Other runs shared the machine, at a lower priority: KLayout's
density and strict antenna decks on run R17's top GDS during the partition's
first stages, and `make handoff` from the top's sign-off on.

============================================ ============ ========
Stage                                        Ended        Minutes
============================================ ============ ========
start                                        03:29:30
partition synthesis                          03:30:16     0.8
partition floorplan, grid, placement         03:32:50     2.6
partition clock tree (with the gate balance) 03:52:41     19.9
partition global route                       03:54:39     2.0
partition detailed route                     04:07:15     12.6
partition clock trim                         04:07:24     0.2
partition ECO rounds 1, 2 and 3              04:28:45     21.4
partition finish, GDS and views              04:31:23     2.6
top synthesis, floorplan, grid, placement    04:35:21     3.9
top clock tree                               04:47:09     11.8
top global and detailed route                05:07:58     20.8
top clock trim                               05:12:57     5.0
top ECO rounds 1, 2 and 3                    05:26:31     13.6
top finish and GDS                           05:27:55     1.4
partition sign-off (beside the top build)    04:48:08     16.7
top sign-off                                 05:56:47     28.9
own checks                                   06:06:46     10.0
============================================ ============ ========

The whole run took 2 hours and 37 minutes, and it ended with "no sign-off
step failed".

The same as the runs before it
------------------------------

The flow repeats exactly at the pinned thread counts. Every database that R19
wrote is the same file (md5sum) as the one of the same name in
/var/cache/tsf-R17, the build of runs R17 and R17b that carried release 1.2's
sign-off before (below): the partition's synthesis netlist, its abstract's
LEF and Liberty, and its 11 databases from the floorplan to the final one,
and the top's synthesis netlist and its 13 databases from the synthesis
database to the final one, the trim rounds' and the three ECO rounds' among
them. The GDS files have the same sizes and differ in 1,616 bytes
(partition) and 2,172 bytes (top), the cells' dates;
flow/common/gds_compare.py, which compares two layouts with KLayout's
LayoutDiff, finds each pair the same (runs/gds_compare_release_1_2.txt; the
script says DIFFERENT for the partition's GDS with one added Metal1 box, and
fails on a file it cannot read).

Runs R17 and R17b were two runs of `make -j2 signoff` in one clone: R17 from
a clean checkout of 7a7d646, which built the partition and was stopped in the
top's ECO rounds, and R17b at e827ebf in the same clone and build folder,
which rebuilt the top from its floorplan and signed both levels off; run R18
rebuilt the same databases from a clean checkout of e827ebf with no
sign-off. R19 replaces that pair as the release build, and its own sign-off
and own checks below are the release's.

Verdicts
--------

============================================ ======================================================== ==============================================
Run                                          Verdict                                                  Results
============================================ ======================================================== ==============================================
R19 make signoff, strip_engine               SIGNOFF PASS strip_engine: 30 passed; not applicable:    /var/cache/tsf-R19/signoff/strip_engine
                                             frozen, rebuilt, levels, faults
R19 make signoff, tsf_top                    SIGNOFF PASS tsf_top: 31 passed; not applicable:         /var/cache/tsf-R19/signoff/tsf_top
                                             frozen, rebuilt, faults
R19 make signoff, own checks                 OWN CHECKS PASS                                          /var/cache/tsf-R19/signoff_logs/own_checks.log
signoff run strip_engine.toml --record       SIGNOFF PASS strip_engine: 29 passed; not applicable:    /var/cache/tsf-R19/signoff_record/strip_engine
                                             frozen, rebuilt, levels, faults, record
signoff run tsf_top.toml --record            SIGNOFF PASS tsf_top: 30 passed; not applicable:         /var/cache/tsf-R19/signoff_record/tsf_top
                                             frozen, rebuilt, faults, record
signoff run strip_engine.toml --release      SIGNOFF PASS strip_engine: 30 passed; not applicable:    /var/cache/tsf-R19/signoff_release/strip_engine
                                             frozen, rebuilt, levels, faults
signoff run tsf_top.toml --release           SIGNOFF PASS tsf_top: 31 passed; not applicable:         /var/cache/tsf-R19/signoff_release/tsf_top
                                             frozen, rebuilt, faults
============================================ ======================================================== ==============================================

The record check of each `make signoff` run compares its main figures with
runs/signoff.csv within 2%, and passed at both levels: the file holds the
figures recorded on runs R17 and R17b, and every figure of R19's sign-off
reports equals that of R17b's (report.json of each level, compared item by
item; only the checks' run times, the simulators' seconds, the folders named
in notes, the GDS files' hashes and, at the top, the record check's outcome
differ). The `--record`
runs are whole runs with every check, from R19's clone (partition, 06:07 to
06:24) and from a second clean clone of e081430 whose `build/` links to the
same folder (top, 06:07 to 06:35), each with its own `--out`; each wrote
runs/signoff.csv again, and the file is unchanged in both clones (git
status). The `--release` runs followed from the same two clones, with every
check (06:45 to 06:53 and 06:45 to 06:56).

Before R19, runs R17 and R17b carried release 1.2's sign-off: R17's
partition and R17b's top failed their record checks alone, as the csv still
held release 1.1's figures, and `--record` on that build renewed them; the
`--release` runs on it passed at both levels (30 and 31 checks passed).

Figures
-------

Sign-off's figures of the release build R19 against release 1.1's
(runs/release_1_1.rst). Insertion and clock drivers are from ``make
clock-breakdown`` on R19 (runs/clock_breakdown_release_1_2_*.txt), which
printed the same tables as on R17b.

==================================== ===================== ===================== ===================== =====================
Figure                               strip_engine, 1.2     strip_engine, 1.1     tsf_top, 1.2          tsf_top, 1.1
==================================== ===================== ===================== ===================== =====================
setup slack, slow, func              +0.339 ns             +0.285 ns             +0.555 ns             +0.032 ns
hold slack, fast, func               +0.032 ns             +0.031 ns             +0.082 ns             +0.062 ns
hold slack, fast, shift              +0.032 ns             +0.031 ns             +0.082 ns             +0.062 ns
clk_core insertion, slow / fast      2.293 / 1.005 ns      3.775 / 1.747 ns      3.964 / 1.677 ns      6.451 / 2.828 ns
clock group power, peak window       10.827 mW             21.675 mW             5.237 mW              11.097 mW
clock drivers (clock group)          968                   2,605                 877 (both clocks)     1,117 (both clocks)
power over the peak window           63.13 mW              74.16 mW              260.76 mW             310.74 mW
port register skew                   0.186 ns              0.295 ns              0.206 ns              0.252 ns
clock-pin slew                       127.24 ps             109.02 ps             99.37 ps              103.48 ps
cells at synthesis                   30,049                30,049                5,131                 5,131
placed cells                         41,991                44,274                14,349                13,905
standard-cell area                   674,937 um2           720,823 um2           245,229 um2           253,029 um2
die width and height                 1100.16 x 1723.68 um  1100.16 x 1806.84 um  4558.08 x 2181.06 um  4558.08 x 2230.20 um
die area                             1,896,324 um2         1,987,813 um2         9,941,446 um2         10,165,430 um2
wire length                          3,097,400 um          3,280,610 um          1,464,863 um          1,526,580 um
routing rule markers (sign-off)      0                     0                     0                     0
DRC and LVS                          pass                  pass                  pass                  pass
static IR drop (sign-off, 1x)        2.007 mV (0.17%)      2.93 mV (0.24%)       2.215 mV (0.18%)      3.06 mV (0.25%)
lines and branches covered           100% and 99.2%        100% and 99.2%        98.1% and 96.9%       98.1% and 96.9%
mutants caught, all and control      27 of 30, 20 of 20    27 of 30, 20 of 20    28 of 30, 18 of 20    28 of 30, 18 of 20
==================================== ===================== ===================== ===================== =====================

The top's power counts each engine at the partition's own power, so most of
its drop (50.0 mW) is the four partitions' 11.0 mW each; the top's own cells
take 7.73 mW (260.76 less 253.03 mW in the macros and engines) against
13.58 mW. The top's release 1.1 insertion is sign-off's arrival at slow; the
same measure as 1.2's gave 6.673 / 2.933 ns on release 1.1's top
(runs/top_clock_tree.rst, Results). The partition's clock-pin slew rose from
109 to 127 ps at typical, inside 150 ps; the cause was not analysed beyond
the leaves' sizing for 120 ps at slow (doc/spec.rst, Clock trees).

The top's finish stage reads 4 routing rule markers in the flow's own check
(reports/final_summary.txt); sign-off's routing and DRC checks find none.

Release 1.2 targets
-------------------

=============================================== ===================== ===================== =====================
Target                                          Release 1.1           Release 1.2 target    Release 1.2
=============================================== ===================== ===================== =====================
partition insertion, slow / fast                3.775 / 1.747 ns      at most 2.5 / 1.2 ns  2.293 / 1.005 ns
top clk_core insertion, slow / fast             6.451 / 2.828 ns      at most 4.5 / 2.0 ns  3.964 / 1.677 ns
partition clock group power                     21.675 mW             at most 16.9 mW       10.827 mW
top clock group power                           11.097 mW             at most 6.5 mW        5.237 mW
utilization in the partition                    52.64%                53%                   52.83%
partition outline                               1,987,813 um2         within 2,005,000 um2  1,896,324 um2
die outline, aspect                             10,165,430 um2,       within 10,250,000     9,941,446 um2,
                                                2.044:1               um2, about 2:1        2.090:1
channels                                        39.36 um              at most 40 um         39.36 um
boundary register pairs, slow / fast            0.224 / 0.133 ns      within 0.3 ns         0.277 / 0.191 ns
partition setup / hold                          +0.285 / +0.031 ns    no lower              +0.339 / +0.032 ns
top setup / hold                                +0.032 / +0.062 ns    setup at least        +0.555 / +0.082 ns
                                                                      +0.181 ns, hold no
                                                                      lower
=============================================== ===================== ===================== =====================

Every target is met. The boundary pairs are within the bound but further
apart than in release 1.1: see Boundary pairs.

The top's clock power of 5.237 mW covers both clocks (sign-off's clock
group), and the breakdown's role table, which reads sign-off's instance
report, gives the same total over its 877 drivers. clk_core's insertion at
typical is 2.433 ns at the top by sign-off's clocks check (derated).

Own checks
----------

From the own checks of R19 (own_checks.log); every result line is the same
as in R17b's own checks:

=================== ======================================================================
Check               Result line
=================== ======================================================================
scan shift          SCAN PASS 72 chains of at most 337 flops shift in 465 cycles
reset X, RTL        XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
reset X, netlists   XCHECK PASS 773 samples of the control outputs over 400 clk_core
                    cycles after reset
flat timing         FLAT PASS setup slack 0.582 ns at slow and hold slack 0.032 ns at fast
                    (func); setup 18.489 ns and hold 0.032 ns (shift)
utilization         UTIL PASS utilization 52.83%, within 53% +/- 1
channels            CHANNEL PASS 3 channels, the widest 39.36 um, at most 40 um
supply              SUPPLY PASS drop within 24 mV per rail and every strap and via within
                    70% of its DC limit at 1.25x (VDD 4.390 mV, VSS 5.278 mV, both levels
                    together; worst 33.5%, the partition's VSS; the top's 13.7% and 13.5%)
TopMetal2 spacing   TM2 PASS TopMetal2 keeps 5 um beside lines wider than 5 um (TM2.bR)
taps                TAPS PASS 6 taps per rail at 25, 50, 75% of the north and south edges
aspect              ASPECT PASS 2.090:1, within 1.9 to 2.1
port skew           SKEW PASS link and boundary registers within 0.3 ns at slow;
                    SKEW PASS link and boundary registers within 0.3 ns at fast
=================== ======================================================================

The port-skew check reads the image link's registers within 0.098 ns of
their mean at slow (0.041 at fast) and the candidate link's within 0.206 ns
(0.087).

Boundary pairs
--------------

`make boundary-pairs OWN_DIR=build/own_pairs` on R19's sign-off netlists and
extractions; the table is ``runs/boundary_pairs_release_1_2.txt``, the same as
on R17b's.

======== ================ ================ ============================================================================
Copy     release 1.1      release 1.2      release 1.2's worst pair at slow (launch to capture)
         slow / fast      slow / fast
======== ================ ================ ============================================================================
u_strip0 -0.224 / -0.133  +0.242 / +0.159  g_steer[0].u_write_steer.wr_data[33] to u_strip0/u_mem.u_mem0.din[33]
u_strip1 -0.176 / +0.117  -0.277 / -0.191  u_strip1/hit_data[14] to u_cand_merge.g_buffer[1].u_buffer.entry[3][14]
u_strip2 -0.174 / -0.111  -0.192 / -0.167  u_strip2/hit_data[11] to u_cand_merge.g_buffer[2].u_buffer.entry[0][11]
u_strip3 -0.131 / +0.119  -0.261 / -0.160  u_strip3/hit_data[22] to u_cand_merge.g_buffer[3].u_buffer.entry[0][22]
======== ================ ================ ============================================================================

The top's trim stage (reports/trim.rpt) put one buffer at the clock pins of
u_strip0, u_strip1 and u_strip3 in its first round, where their port
registers were 0.070 to 0.109 ns early at slow, and left them 0.087 to
0.109 ns late after it (one sg13g2_buf_8 is coarser than the offset); its
third round found no step that lowers the larger offset. The pairs from
u_strip1 and u_strip3 into the merger's entry registers are the worst, as
the partitions' port registers are late there. The trim cannot hasten a pin,
so a finer trim cell (sg13g2_buf_1 or a delay cell) is the next step, not
tried in this release.

Common clock path
-----------------

From sign-off's timing reports (runs/common_clock_path_release_1_2.txt,
written by flow/common/common_clock_path.py, which fails on a report without
a path or a slack line):

- **Worst setup path** (+0.555 ns, slow, group clk_core): ``u_strip3`` to
  ``scan_out[50]``, from a partition pin to a port, so the launch and the
  capture clock paths share only ``clk_core_input_buf``; the capture side is
  the port delay's reference register on the register branch.
- **Worst setup path between two top registers** (+0.928 ns):
  ``u_cand_merge.g_buffer[3].u_buffer.write_ptr[1]`` to ``fifo_data[31]``.
  The clock paths share seven cells, the input buffer, both cells of the
  shared delay (``clk_core_shared_09643``, sg13g2_dlygate4sd3_1, and
  ``clk_core_shared_19644``, sg13g2_buf_2) and the register branch's trunk
  ``clk_core_top_trunk_0`` to ``_3``; they part at the boundary tree's
  coarse balance cell and ``clk_core_top_east_0``. Pessimism removal gives
  back 0.171 ns.
- **Worst hold path** (+0.082 ns, fast, group clk_core):
  ``u_cand_merge.g_buffer[1].u_buffer.entry[1][18]`` to ``entry[0][12]``.
  Its clock paths share eleven cells, down to
  ``clkbuf_0_clk_core_top_leaf2_0_clk``, and pessimism removal takes
  0.103 ns.

Release 1.1's worst setup path ran from ``read_ptr[0]`` through
sg13g2_buf_1 and sg13g2_o21ai_1 drivers of 0.11 to 0.15 pF with about 1 ns of
slew; with the top's repair held to 0.75 ns of slew (runs/top_repair.rst) the
FIFO write data path now has +0.928 ns.

The release runs
----------------

From the two clones of e081430, with every check::

    strip_engine, 06:45 to 06:53:
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS strip_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    tsf_top, 06:45 to 06:56:
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both `--release` runs note that the kit's extra rules were not run ("this is
a release of over 10,000 cells"); the whole runs inside `make signoff` ran
them and passed.

**Release 1.2 is signed off** on R19: one `make -j2 signoff` from a clean
checkout of e081430 with an empty build folder passed sign-off at both
levels and every own check, the boundary pairs and flat timing in both modes
among them; `--record` and `--release` then passed at both levels; and every
release 1.2 target is met on that build.

Test on the final netlists
--------------------------

Memory BIST. Sign-off's gatesim check runs every bench run on each level's
final netlist. The bist run passed at both levels; apart from the clock line,
the lines are the same at both levels, in R19's sign-off as in R17b's, and
the same as release 1.1's (gatesim/final/run.test=bist.seed1.log)::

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

Scan shift. The own scan check shifts through all 72 chains on both final
netlists, with the trim, balance, split and ECO cells in, in mode shift
(SCAN PASS above).

Reset. The four-state reset simulation passed on the RTL and on both final
netlists (XCHECK PASS above).

Hand-off
--------

`make handoff` ran in R19's clone from 05:37, during the top's sign-off, to
06:54, and rebuilt no flow stage. Results in /var/cache/tsf-R19/handoff (log
/var/cache/tsf-R19-handoff.log), against release 1.1's (runs/release_1_1.rst,
Hand-off):

=============================== ============================================ ============================================
View or report                  Release 1.2                                  Release 1.1
=============================== ============================================ ============================================
netlists, partition             100,948 instances, 59,567 physical-only      108,489 instances, 64,944 physical-only
netlists, top                   117,321 instances, 106,172 physical-only     104,441 instances, 93,555 physical-only
power in BIST, partition        20.511 mW (clock 1.926 mW)                   23.156 mW
power in BIST, top              96.231 mW (clock 5.226 mW)                   112.722 mW
power in shift, estimate        12.072 mW each partition, 2.471 mW the       9.447 mW each partition, 4.962 mW the
                                top's own cells, 50.759 mW in all            top's own cells, 42.750 mW in all
density, partition              11 of 18 rules with markers, all minima:     11 of 18, the same rules
                                Activ 33.8%, Metal1 to Metal5 30.2, 19.4,
                                23.6, 24.8 and 14.0% against 35%,
                                TopMetal2 0% against 25%, 800 um windows
                                under 25% on Metal2 to Metal5
density, top (partitions in)    11 of 18 rules with markers, all minima:     11 of 18, the same rules
                                Activ 32.0%, Metal1 to Metal5 26.8, 16.5,
                                20.8, 20.6 and 12.5% against 35%, 204
                                windows of 800 um under 25% on Metal1 to
                                Metal5; no maximum exceeded
strict antenna, partition       7 gate shapes over 200, the largest 211.3    4 gate shapes, up to 204.0
strict antenna, top             the same 7 shapes, in the partition's cell;  none at the top's own gates
                                none at the top's own gates
=============================== ============================================ ============================================

Every view that both R19 and R17b's earlier `make handoff` wrote is the same
file (md5sum): the netlists, the LEF and Liberty files of both levels, the
SDC files, the IR maps and CSVs, the power reports in BIST and shift and the
partition's density and antenna reports. The SPEF files differ only in their
date line, the supply views' activity files in the folders they name, and
the GDS copies as the build's GDS files do (above).
The top's density and strict antenna reports, which R17b's hand-off did not
reach, had been run on R17's top GDS beforehand (27 and 15 minutes, beside
R19's partition stages); R19's give the same rules and marker counts.

The strict antenna deck (no diode counted on a lower layer) marks 7 gate
shapes on Ant.b of Metal4, Metal5, TopMetal1 and TopMetal2, at ratios up to
211.3 against 200, near (1046, 316) um in the partition's coordinates. They
are the input A of ``channel_buf_234`` (sg13g2_buf_4) on net ``net11563``,
which ``place11564`` (sg13g2_buf_8) drives to that buffer and to the macro
pin ``u_mem.u_mem1`` A_BM[57] over Metal2 to Metal5, with no diode (read
from the final database with OpenROAD). The top's report finds the same
shapes, all 28 markers in the cell strip_engine, and none at the top's own
gates. The kit's own deck and sign-off's antenna check pass at both levels.

`make top-views-check` wrote the top's view check in R19's build
(runs/top_views_release_1_2.txt; the LEF and Liberty came from `make
handoff`): every link's setup and hold slack through the views lies within
0.009 ns of flat timing, against a tolerance of 0.020 ns (TOP VIEWS PASS).
The Liberty gives clk_core's insertion as 3.586 to 3.964 ns at slow, 2.256 to
2.494 ns at typical and 1.517 to 1.677 ns at fast (min and max clock tree
path), and clk_host's as 1.424 to 1.574, 0.896 to 0.990 and 0.602 to
0.665 ns. Called by itself after `make handoff`, the target stopped with
"No rule to make target 'build/tsf_top/views_check/view_slow.txt'": make
does not chain its hash rule twice, and here the LEF and Liberty files
already stood without hash files. Naming the six figure files as targets
first, then `make top-views-check`, ran it (/var/cache/tsf-R19-views.log). After
the release commit, flow/handoff.mk names the figure files in static
pattern rules; with that file, and the figure files and their hash files
removed from R19's build, `make top-views-check` after `make handoff` wrote
the same table again.

The BIST window, 206,900 to 270,900 ns, lies inside the bench's second BIST
run, as in release 1.1. The shift estimate rose at the partition (12.07
against 9.45 mW); its cause was not analysed.

Still open
----------

- The boundary pairs reach 0.277 ns at slow against 0.3 ns, because the top's
  trim has only sg13g2_buf_8 steps and cannot hasten a partition pin.
- At the top every clock net on the clk_trunk rule is routed again whole in
  every trim and ECO round (runs/top_clock_tree.rst), which moves the
  partitions' pins between rounds.
- Tree buffer inputs over 0.15 ns of slew at slow (DR-34): 86 of 936 in the
  partition, the worst 0.366 ns at ``g_lane_0__u_accum_u_cg_branch1_2/A``,
  and 80 of 842 at the top, the worst 0.376 ns at
  ``clk_core_boundary_leaf0/A`` (runs/clock_breakdown_release_1_2_*.txt). No
  gate or macro clock pin passes 0.15 ns at slow, and the worst register clock
  pin sees 0.168 ns (2 of 5,383 in the partition pass 0.15 ns).
- The partition's trim stage runs its rounds in one session (on R19 it
  measured once and made no step).
- The image link's hold delay cells between pins and registers, where the
  plan allows only a buffer (doc/integration.rst, Open items).
- No fill in either GDS; the strict antenna deck's 7 shapes at
  ``channel_buf_234``; power in capture mode and at the slow and fast corners
  is not measured, and shift power is an estimate.
- At the release commit, `make top-views-check` after `make handoff` needs
  its figure files named first; flow/handoff.mk is mended after it
  (Hand-off).
