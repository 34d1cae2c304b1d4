Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) for setup and at the fast corner for hold, with 5% derates and
the setup uncertainty of 3% of the period. Before a clock tree the clocks are
ideal and hold is not repaired, so hold figures before CTS only show where the
tree and its repair will have work. Area is standard-cell area without the
macros. The record of each run is named in the last column.

================= ============================================ ========= ======== ======== ======== ========= ==== ============ ===========================
Level             Run                                          Stage     WNS (ns) TNS (ns) Hold     Overflow  DRC  Area (um2)   Record
================= ============================================ ========= ======== ======== ======== ========= ==== ============ ===========================
strip_engine      first synthesis, LANES = 2                   synthesis                                              494,492      strip_engine_lanes.rst
strip_engine      first synthesis, LANES = 3                   synthesis                                              659,580      strip_engine_lanes.rst
strip_engine      first synthesis, LANES = 4                   synthesis                                              794,638      strip_engine_lanes.rst
strip_engine      first RTL, 45% outline                       placement -1.24    -19.43   -0.39    not run   no   not recorded strip_engine_place.rst
strip_engine      committed RTL, 43% outline                   placement +0.30    0        -0.41    10,705    no   not recorded strip_engine_place.rst
strip_engine      channel and band blockages, density 0.72     placement -0.04    -0.04    -0.38    6,047     no   636,000      strip_engine_place.rst
strip_engine      RTL timing changes, 1000 um outline (CI)     placement -0.65    -0.65    -0.41    not run   no   not recorded this page
strip_engine      1100 um outline, channel repeaters           placement 0.00     0.00     -0.25    2,699     no   not recorded strip_engine_route.rst
strip_engine      clock tree, setup and hold repair            cts       0.00     0.00     0.00     3,290     no   not recorded strip_engine_route.rst
strip_engine      repeaters spread over the channels           cts       0.00     0.00     0.00     3,526     no   not recorded strip_engine_route.rst
strip_engine      channels blocked, word copies at the mouths  cts       0.00     0.00     0.00     2,005     no   not recorded strip_engine_route.rst
strip_engine      40-row port band, pins at channels           cts                                  7,954     no   not recorded strip_engine_groute.rst
strip_engine      port band 30% blockage                       cts                                  108       no   not recorded strip_engine_groute.rst
strip_engine      126 um register bands, 32-row port band      cts       0.00     0.00     0.00     19        no   not recorded strip_engine_groute.rst
strip_engine      same, Metal3 at 0.4, 30 iterations           groute    0.00     0.00     -0.07    0         no   724,209      strip_engine_groute.rst
strip_engine      first route, sign-off extraction             signoff   -0.431   -2.904   -0.138   0         0    724,209      strip_engine_signoff.rst
strip_engine      ECO on the routed database                   eco                                            stop              strip_engine_signoff.rst
strip_engine      second route, margins at global route        signoff   -0.664   -3.561   -0.096   0         0    729,333      strip_engine_signoff.rst
strip_engine      trial A, sign-off's Liberty and C factors    finish    -1.16    -2.19    -0.05    0         0    718,337      flow_correlation.rst
strip_engine      trial B, repairs in the incremental route    finish    -0.27    -0.85    -0.25    0         0    718,366      flow_correlation.rst
strip_engine      trial C, hold again after the last setup     groute                               GRT-0232  no                flow_correlation.rst
strip_engine      trial flow, make signoff on a copy           signoff   -0.274   -0.852   -0.249   0         0    718,366      flow_correlation.rst
strip_engine      ECO stage on the trial flow's route          eco       -0.014   -0.014   +0.013   0         0    not recorded strip_engine_eco.rst
strip_engine      S1: stack, core for 53%, channels open       placement -0.04    -0.04             7,874     no   650,475      strip_engine_floorplan.rst
strip_engine      S2a: u_mem2 faces the port band              placement 0.00     0.00              1,861     no   not recorded strip_engine_floorplan.rst
strip_engine      S2b: no cells beside u_mem1, bands 30%       placement -0.58    -0.59             150       no   not recorded strip_engine_floorplan.rst
strip_engine      S2c: channels beside u_mem0 at 33%           placement -0.76    -5.14             40        no   not recorded strip_engine_floorplan.rst
strip_engine      S2d: all far word copies inside the span     placement -0.04    -0.04             97        no   not recorded strip_engine_floorplan.rst
strip_engine      S2e: u_mem2's word copies inside the span    placement -0.15    -0.49             4         no   not recorded strip_engine_floorplan.rst
strip_engine      S2f: every open channel at 25%               placement -0.26    -0.71             110       no   not recorded strip_engine_floorplan.rst
strip_engine      R90: macros in two turned columns            placement -0.46    -0.83             GRT-0232  no   not recorded strip_engine_floorplan.rst
strip_engine      R90b: R90 with 30% pin bands                 groute    0.00     0.00     0.00     0         no   704,051      strip_engine_floorplan.rst
strip_engine      S2h: S2e with the mouths below u_mem0 at 33% groute    0.00     0.00     0.00     0         no   not recorded strip_engine_floorplan.rst
strip_engine      S2h build A, two ECO rounds (8ca7e5a)        signoff   +0.111   0        -0.012   0         80   718,143      strip_engine_signoff.rst
strip_engine      build B, rows 3.84 um from macro sides       signoff   -0.581   -1.142   -0.086   0         0    not recorded strip_engine_signoff.rst
strip_engine      build C, register tree and clock port fixed  signoff   -0.415   -2.150   +0.016   0         0    not recorded clock_balance.rst
strip_engine      build C round 2 again, incremental route     eco       +0.209   0        +0.029   0         0    not recorded strip_engine_eco.rst
strip_engine      build D, channel chains, incremental ECO     signoff   -0.413   -0.644   +0.031   0         0    not recorded strip_engine_eco.rst
strip_engine      build E, third ECO round sizing only         signoff   +0.151   0        +0.033   0         0    718,379      strip_engine_signoff.rst
strip_engine      release 1.0, make signoff, clean checkout    signoff   +0.151   0        +0.033   0         0    718,379      release_1_0.rst
strip_engine      trial T, boundary trees (fourth attempt)     signoff   +0.137   0        +0.027   0         0    721,220      clock_balance.rst
strip_engine      build V, trees trimmed routed (fifth)        signoff   +0.092   0        +0.035   0         0    720,847      clock_balance.rst
strip_engine      R12, release run of 6e7cce7 (fifth)          signoff   +0.148   0        +0.027   0         0    720,652      clock_balance.rst
strip_engine      R12b, repair_design in the third round       signoff   -0.041   -0.047   +0.032   0         0    720,828      clock_balance.rst
strip_engine      R12c, loaded buffers resized                 signoff   -0.048   -0.059   +0.032   0         0    720,850      clock_balance.rst
strip_engine      R12f, sizing with 0.3 ns in hand (e736f69)   signoff   +0.285   0        +0.031   0         0    720,823      clock_balance.rst
strip_engine      release 1.1, make signoff, clean checkout    signoff   +0.285   0        +0.031   0         0    720,823      release_1_1.rst
strip_engine      M1: clock breakdown of release 1.1 (R14)     finish                                                           clock_power.rst
strip_engine      R14 third round again, full detailed route   eco       +0.285   0        +0.031   0         0    not recorded eco_incremental_route.rst
strip_engine      R14 third round again, changed nets only     eco       +0.293   0        +0.030   0         0    not recorded eco_incremental_route.rst
strip_engine      W20: own clock tree, release 1.1 outline     cts       0.00     0.00     0.00     0         no   not recorded strip_engine_clock_tree.rst
strip_engine      W20: ECO round 1 after its repair, stopped   eco       +0.086   0        +0.041   0         0    not recorded strip_engine_clock_tree.rst
strip_engine      W21: outline for 53% (1100.16 x 1723.68 um)  groute                               919       no   not recorded strip_engine_clock_tree.rst
strip_engine      W21b: register band at 20%, sign-off         signoff   +0.391   0        +0.035   0         0    680,106      strip_engine_clock_tree.rst
strip_engine      C9: W21b placed, groups split beyond 1 mm    cts       0.00     0.00     0.00     not run   no   not recorded strip_engine_clock_tree.rst
strip_engine      W21c: groups split beyond 1 mm, sign-off     signoff   +0.339   0        +0.032   0         0    674,937      strip_engine_clock_tree.rst
strip_engine      R17: release 1.2 build, clean 7a7d646        signoff   +0.339   0        +0.032   0         0    674,937      release_1_2.rst
strip_engine      R19: release 1.2, make signoff, clean        signoff   +0.339   0        +0.032   0         0    674,937      release_1_2.rst
strip_engine      R20: release 1.3, make signoff, clean        signoff   +0.339   0        +0.032   0         0    674,937      release_1_3.rst
tsf_top           stand-in partition, case held in repair      placement +1.142                               no                tsf_top_first_place.rst
tsf_top           stand-in partition, parasitics first         placement +0.057                               no                tsf_top_first_place.rst
tsf_top           partition abstract, spine 332.64 um          placement +0.507   0        -0.149   2,001     no   169,750      tsf_top_spine.rst
tsf_top           partition abstract, spine 400.68 um          placement +0.791   0        -0.140   0         no   170,349      tsf_top_spine.rst
tsf_top           widened partition, 4558.08 x 2268.00 die     placement +0.857   0        -0.192   0         no   178,185      tsf_top_route.rst
tsf_top           first clock tree                             cts       -0.889            +0.022             no                tsf_top_route.rst
tsf_top           buffers at the clock ports                   cts       -1.296            +0.017             no                tsf_top_route.rst
tsf_top           reset bound from the mean arrival            cts       +0.105   0        +0.017             no                tsf_top_route.rst
tsf_top           setup repair in function mode                groute    +0.275   0        -0.155   0         no                tsf_top_route.rst
tsf_top           diodes on long nets, routed                  finish    +0.324   0        -0.616   0         0    228,262      tsf_top_route.rst
tsf_top           views of the first partition route           signoff   -2.667            -0.132   0         0                 tsf_top_signoff.rst
tsf_top           views of the second route, make signoff      signoff   -1.403   -26.27   -0.144   0         0                 tsf_top_signoff.rst
tsf_top           make signoff again, alone on the machine     signoff   -1.403   -26.27   -0.144             29                tsf_top_signoff.rst
tsf_top           rows 3.84 um from the FIFO macros            signoff   -2.387   -28.46   -0.128   0         0    243,003      tsf_top_signoff.rst
tsf_top           trial A, on trial A's partition views        finish    -1.958            -0.240   0         0                 flow_correlation.rst
tsf_top           trial T, clock trunk repeaters, no dummies   finish    -1.023            0.000    0         0                 flow_correlation.rst
tsf_top           trial T2, hold margin 0.05 ns                finish    -0.453            -0.114   0         0                 flow_correlation.rst
tsf_top           on build A's views, two ECO rounds           signoff   -0.007   -0.007   +0.030   0         run  230,333      tsf_top_signoff.rst
tsf_top           on build C's views, trees balanced           signoff   -0.129   -0.292   +0.062   0         0    not recorded clock_balance.rst
tsf_top           on build E's views, incremental ECO          signoff   +0.181   0        +0.074   0         0    247,323      tsf_top_signoff.rst
tsf_top           release 1.0, make signoff, clean checkout    signoff   +0.181   0        +0.074   0         0    247,323      release_1_0.rst
tsf_top           trial T, boundary trees (fourth attempt)     cts       +0.109   0        +0.005   not run   no   not recorded clock_balance.rst
tsf_top           build V, trimmed, two ECO rounds (fifth)     finish    -0.059   -0.059   +0.064   0         0    not recorded clock_balance.rst
tsf_top           build V, third ECO round, sizing (fifth)     signoff   +0.158   0        +0.080   0         0    252,777      clock_balance.rst
tsf_top           release 1.1, make signoff, clean checkout    signoff   +0.032   0        +0.062   0         0    253,029      release_1_1.rst
tsf_top           M1: clock breakdown of release 1.1 (R14)     finish                                                           clock_power.rst
tsf_top           R14 third round again, full detailed route   eco       +0.032   0        +0.062   0         0    not recorded eco_incremental_route.rst
tsf_top           R14 third round again, changed nets only     eco       +0.129   0        +0.080   0         0    not recorded eco_incremental_route.rst
tsf_top           T21c: on W21c views, trim crash (signal 11)  trim                                           no   not recorded top_clock_tree.rst
tsf_top           T21c: one session a round, DRT-0206          trim                                           stop not recorded top_clock_tree.rst
tsf_top           T21c: NDR nets routed whole, sign-off        signoff   +0.562   0        +0.082   0         0    245,858      top_clock_tree.rst
tsf_top           R17b: release 1.2 build, e827ebf             signoff   +0.555   0        +0.082   0         0    245,229      release_1_2.rst
tsf_top           R19: release 1.2, make signoff, clean        signoff   +0.555   0        +0.082   0         0    245,229      release_1_2.rst
tsf_top           R20: release 1.3, make signoff, clean        signoff   +0.710   0        +0.080   0         0    247,428      release_1_3.rst
================= ============================================ ========= ======== ======== ======== ========= ==== ============ ===========================

Overflow is from a global route run on the placed or clock-tree database. The
first strip_engine routes ran beside the flow; global routing is now a stage
of its own, which stops while any overflow is left. "no" under DRC
means the run stopped before detailed routing, and "stop" that the router
stopped. Rows at the sign-off stage give sign-off's own figures, with TNS as
the sum of the misses, and 0 under DRC for no routing rule marker in the
flow. The top's last two rows give the markers of sign-off's DRC check
instead (29 of rule NW.b1, then none).

The R12 rows are the fifth attempt's release runs (runs/clock_balance.rst,
Release runs of the fifth attempt's flow). R12 failed the electrical check on
one net, and R12b also the antenna check; R12c passed both, and missed setup.
R12b, R12c and R12f ran from the third ECO round on R12's build, and the top
was built on none of them. The release 1.1 rows are run R14 of 845116a, whose
partition databases are R12f's byte for byte.

The release 1.2 rows: R17 is `make signoff` from a clean checkout of
7a7d646, whose partition is W21c's byte for byte, and R17b the top rebuilt on
it at e827ebf. R19, the release build, is one `make signoff` from a clean
checkout of e081430 with an empty build folder, and every database it wrote
is R17's and R17b's byte for byte (runs/release_1_2.rst). T21c is the top's trial build on run
W21c's partition: its sign-off failed on the electrical, ir, levels and
record checks, which e827ebf fixes or which pass on the release build
(runs/top_clock_tree.rst).

The release 1.3 rows are run R20, one `make signoff` from a clean checkout
of 5fcec79 on a machine with no earlier build: the partition rebuilt by
release 1.2's flow with release 1.2's figures, and the top laid out again
with the mended link receiver and the crossing bounds of 8.68 ns. The top's
`make signoff` failed its record check alone, which `--record` renewed
(runs/release_1_3.rst).

Build V's top row is a sign-off run that fails on its record check alone:
its cell area lies 2.2% over release 1.0's recorded figure
(runs/clock_balance.rst, Sign-off of build V).

The row marked CI is the placed report of a CI run from a clean clone at
commit 3fe886a, the first with the RTL timing changes on the 1000 um outline.
Its one failing endpoint is hit_data[4], behind the new column encoder of
hit_queue, where a nand4_1 drives 0.14 pF with a 2.45 ns slew because the
place stage of that flow ran no timing repair. The 1100 um flow that followed
repairs timing after the clock tree and meets it there.
