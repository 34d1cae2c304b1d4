tsf_top: clk_core tree with a partitions' branch and a shared register delay
============================================================================

The top's clk_core tree leaves the clock input buffer on two branches that run
side by side along the spine. The partitions' branch (clk_core_strips_*) ends on
the four u_strip clock pins, and every pin sees the same wire and the same
sg13g2_buf_8 repeaters. The register branch (clk_core_top_*) takes one shared
delay of delay cells behind the input buffer (clk_core_shared_*), then runs to
the top's register groups, and each group gets a small trim at its clock input.
The boundary tree clk_core_boundary hangs on the register branch's centre. No
sg13g2_buf_16 delay chain remains on clk_core. clk_host is built as in release
1.1.

The build is in /var/cache/h_top/tsf_top. It was rebuilt from release 1.1's
power grid database (/var/cache/tsf-R14/tsf_top/pdn.odb) through the place,
CTS, route, trim, three ECO rounds and finish stages, with the data slew limit
of runs/top_repair.rst and against release 1.1's partition views
(/var/cache/tsf-R14/strip_engine/abstract). Every stage also passed its shift
mode check. Sign-off was not run.

Repeater spacing and the choice of delay cell are unchanged from the first
build of this tree (commit 12d3773): sg13g2_buf_8 at most 640 um apart, and a
shared delay of sg13g2_dlygate4sd3_1, which scales from fast to slow by 2.32
against the views' 2.16.

Shared delay and group balance
------------------------------

The CTS stage reads the partitions' insertion from the views' Liberty
(max_clock_tree_path at slow) and adds it to the mean of the four pins' late
arrivals. That sum is the target. The shared delay is then built cell by cell
until the latest register group is within 0.1 ns below the target, and the last
cell takes the size that lands nearest below it, so that no group starts above
the target. New views therefore move the target and the length of the chain
with no change to the scripts. With a partition of about 2.3 ns at slow, the
target drops by about 1.47 ns, and the chain shrinks from 2.18 ns to about
0.7 ns. If the views ever give less insertion than the top's own tree, no chain
is built, the groups meet at the latest one and the trim stage delays the pins.

In the first build the groups that held no boundary register were only rounded
to 0.12 ns steps, and a late group could land above the target, since the
shared delay was sized to the nearest cell. Now every group is brought to
within 35 ps below and 20 ps above the target by sg13g2_buf_2 trims
(delay_to_target), after one sg13g2_dlygate4sd3_1 a round for each group more
than 0.75 ns short. The CTS stage writes the group means after repair to
reports/cts_groups.txt, and the trim stage writes them on its first extraction
to reports/trim_groups.txt. Both warn when the means spread over more than
0.1 ns.

=============================================== =============== ===============
Register group means, spread                    slow            fast
=============================================== =============== ===============
CTS, placement estimate, derated (cts_groups)   0.127 ns        0.088 ns
trim, extracted, nominal (trim_groups)          0.264 ns        0.124 ns
=============================================== =============== ===============

On the extraction, the groups that took a long sg13g2_buf_2 trim (the 16 entry
gates of u_cand_merge, 5 to 6 cells each) come out about 0.15 ns later than on
the estimate, and the ungated groups with a delay cell come out early. The
trim stage's warning fired on this build. The CTS stage's warning fired too, at
0.127 ns.

Results
-------

Insertion and drivers are from ``flow/common/clock_breakdown.tcl`` and clock
power from ``flow/common/clock_power.tcl``, each run on the finish stage's
database as ``make clock-breakdown`` and ``make clock-power`` run them, for the
tsf_top part only (run folders /var/cache/h_top/measure/r14_final and
/var/cache/h_top/measure/h_top_final). Power is at typical over the peak window,
with R14's sign-off activity. Slacks are from the finish stage's own final
timing (reports/final_summary.txt), and cell counts are its instance counts.

=============================================== ============== ==============
Figure                                          R14 final      h_top final
=============================================== ============== ==============
clk_core insertion, slow / fast                 6.673 / 2.933  5.514 / 2.346
partition pin arrival, slow                     2.867 to 2.943 1.691 to 1.765
shared delay, slow / fast (CTS estimate)        none           2.183 / 0.852
clock drivers, both clocks                      1,117          895
clock group power                               11.097 mW      5.530 mW
setup WNS, slow                                 +0.032 ns      +0.334 ns
hold WNS, fast                                  +0.062 ns      +0.082 ns
instances                                       104,441        106,617
=============================================== ============== ==============

The 895 drivers are 473 tree buffers, 182 trims (162 sg13g2_buf_2), 148
leaves, 35 gates, 24 branch repeaters, 4 shared delay cells, 22 delay cells
(13 of them clk_host's sg13g2_buf_16 balance buffers), 4 macro clock buffers,
2 pin buffers and 1 repeater. The data slew limit adds cells
(runs/top_repair.rst), and the 2,176 more instances than R14 were not split
by cause.

The power target of 6.5 mW is met. The insertion targets (4.5 / 2.0 ns) are
not met with release 1.1's views, because the shared delay carries the
partitions' 3.775 ns. The new partition was not built here, so the expected
figure of about 4.0 ns at slow with a 2.3 ns view was not measured.

The trim stage stopped after three trims with the partitions' port registers
0.118 to 0.147 ns later than the top's gated boundary registers at fast, and
within 0.078 ns at slow (reports/trim.rpt). That fast offset is the delay
cells' slow-to-fast ratio against the views'.

Common clock path
-----------------

The worst register-to-register setup path on the finish database (extracted
again with the flow's rules, reg_paths.txt in the h_top_final folder) is the
one that failed in the first build, now with +1.154 ns. Its clock paths share
the input buffer, the four shared delay cells and the register branch's trunk,
and pessimism removal gives back 0.301 ns::

    0.577    0.758 ^ clk_core_shared_08949/X (sg13g2_dlygate4sd3_1)
    ...
    0.294    3.164 ^ clk_core_top_trunk_3/X (sg13g2_buf_8)
    0.773    3.937 ^ clk_core_boundary_coarse_balance29112/X (sg13g2_dlygate4sd3_1)
    ...
    0.001    5.722 ^ u_cand_merge.g_buffer[0].u_buffer.write_ptr[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    ...
    0.001   13.782 ^ fifo_data[34]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.260   13.521   clock uncertainty
    0.301   13.823   clock reconvergence pessimism
            1.154   slack (MET)

The worst register-to-register hold path runs from
g_steer[0].u_write_steer.hold_row[2] to e1_row[2] (+0.084 ns at fast). Its
clock paths share everything down to clkbuf_0_clk_core_top_leaf0_0_clk, the
first tree buffer below the west quarter's end, and pessimism removal takes
0.172 ns. The finish stage's worst setup and hold paths are on
ports (img_data[27] to reg_value[27], +0.334 ns) and on clk_host (+0.082 ns),
and they have no common path beyond the port delay's reference register.

Measures
--------

The top's own measures of the first build (flow/tsf_top/clock_insertion.tcl
and clock_power.tcl) were compared once with the common ones on R14's final
top, and then removed with their make targets:

============================ ============== ==============
R14 final, tsf_top           common         own (removed)
============================ ============== ==============
insertion, slow / fast       6.673 / 2.933  6.774 / 2.687
clock group power            11.097 mW      11.130 mW
============================ ============== ==============

The own measure kept the constraints' sg13g2_buf_2 driving cell on the clock
port, which adds 0.10 ns at slow, and it took early arrivals at fast with the
0.95 derate, where the common one takes late arrivals with 1.05. The common
measure starts at the pin, as the target does. The own power estimate set the
activity of each clock cell from the clock, and the common one takes sign-off's
activity on every pin, which gives sign-off's figure exactly. The common
breakdown now names the shared delay and the spine branches as roles of their
own.

Trim stage crash
----------------

In the first build the trim stage crashed (signal 11) in its second round,
after the legalization and before the incremental global route printed
anything. Run alone on that build's trim database (/var/cache/h_top/crash),
the same sequence did not crash:

- swaps, legalization and the end of the incremental route in a fresh session,
- two rounds of extraction, swaps and incremental route in one session, with and
  without a full detailed route and the antenna check between them,
- a buffer inserted and routed in one round and taken out in the next, with and
  without a detailed route between them.

The rebuilt trim stage ran three rounds with changes, each with a full detailed
route, and did not crash. The cause was not found, and nothing in the trim was
changed for it.

One lead was seen. The route stage's second global route and the trim stage's
later rounds wrote their congestion markers to files with garbled names in the
working directory (16:03, 16:31 and 16:38 in this build). The global router
appears to keep the report name of an earlier call after Tcl has freed it. A
write through that stale name is a likely place for the crash, but it was not
shown to be one. The three files were deleted.

Other fixes
-----------

- The route stage passed its congestion report's name in braces, so the global
  route got the literal text $reports and could not write its markers
  (ODB-0269) once there was congestion to report. It is now built with list.

What failed or was not checked
------------------------------

- Sign-off, the own checks and the boundary pair check were not run, so the
  sign-off setup and hold targets (+0.181 / +0.062 ns) and the 0.3 ns pair
  bound are checked only by the flow's own timing and the trim report.
- The register groups spread over 0.264 ns at slow on the extraction, against
  the 0.1 ns that both stages warn at.
- The flow's balance report gives 0.343 ns of partition balance at the finish
  stage. It sets early arrivals at fast against the views' late-derated
  insertion, as in the first build, and was not read further.
- The trim crash was not reproduced, and the stale report name was not
  confirmed as its cause.
- The clock nets are still routed on Metal3 to Metal5.

Recommendations
---------------

- Trim the register groups on the trim stage's extraction as well, with the
  same offsets as the pins, and use more delay cells and fewer sg13g2_buf_2 at
  the CTS stage (a coarse limit near 0.6 ns), since the long buffer trims read
  short on the estimate.
- Pass -congestion_report_file to every global route of a session, or to none
  after the first, and check that no marker file lands in the working
  directory.
- Build the top against the new partition's views and run sign-off.

Build on run W21c's partition (trial T21c)
------------------------------------------

The top was then built on the views of run W21c's partition
(/var/cache/tsf-W21c/strip_engine/abstract), in the W21c build folder, with
main's flow from synthesis to the finish stage. The partition's views give
2.184 ns at slow and 0.957 ns at fast (nominal) for the port registers. This
build is trial T21c; its sign-off is given below the fixes.

The CTS stage set the target at 4.080 ns at slow, the partitions' pins plus
the views' insertion. The latest register group stood at 3.299 ns before the
shared delay, which took two cells (sg13g2_dlygate4sd3_1 and sg13g2_buf_2,
0.763 ns at slow and 0.296 ns at fast), where release 1.1's partition needed
four and 2.183 ns. The groups then lay between 3.026 and 4.069 ns, and 2
coarse and 155 fine balance buffers brought them within 4.054 to 4.163 ns
(reports/cts_tree_balance.txt). The CTS stage's group spread was 0.100 ns at
slow; on the trim stage's first extraction it was 0.217 ns at slow and
0.114 ns at fast, so both stages' warnings fired, as in the build on release
1.1's views.

Trim stage: two faults of the installed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

First, the trim stage stopped on signal 11 in its second round
(/var/cache/tsf-W21c-top.log), in the incremental global route's update of
the detailed router's pin access::

    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    ...
    11# drt::FlexPA::updateDirtyInsts()
    12# drt::TritonRoute::updateDirtyPAData()
    13# grt::GlobalRouter::updateDirtyRoutes(bool)
    14# grt::GlobalRouter::endIncremental(bool)

That round had taken out one of the CTS stage's delay buffers on the boundary
tree (``trim_remove``) and added a trim at ``u_strip3``. The first round,
which ran before any detailed route of the session, did not crash. Once a
session has routed in detail, the router keeps its copy of the design, and
the next incremental global route updates that copy's pin access for the
changed cells. This is the crash that the build on release 1.1's views could
not reproduce (Trim stage crash, above). The route stage also left two files
with garbled names in the working folder again: its global routes after the
first one passed no congestion report.

Fix (f1b6385): each trim round runs in a session of its own, as each timing
ECO round already did. A round that routes again writes ``trim_round.odb``
and the number of the next round to ``trim_next``, and the make rule starts
the next session; every round's log is also gathered in logs/trim.log. Every
global route of the top's route stage now names its own congestion report.

Second, the next build's second round got past the global route and stopped
in the detailed route (DRT-0206, checkConnectivity) on five clock nets on the
clk_trunk rule (``clk_core_strips_east_1_clk``, ``clk_core_strips_trunk_1_clk``,
``clk_core_top_west_0_clk``, ``clk_core_top_trunk_1_clk`` and
``clk_core_strips_leaf3_0_clk``), each with a pin not visited. None of the
five had changed in that round. A test session that read the first round's
output and ran the detailed route with nothing changed stopped on the same
five nets, and the same test on the route stage's database passed. The first
round's incremental detailed route, which routes parts of the kept
non-default-rule clock nets again to clear Metal1 spacing markers
(runs/eco_incremental_route.rst, Nets that the router routes again), had
written them in a form that the router then reads back open.

Fix (7a7d646): at the top, the trim rounds, the three timing ECO rounds and
their antenna rounds clear the wires of every net on a non-default rule as
well as those of the changed nets, and the router routes them whole from
their guides, as the route stage does (``eco_clear_wires`` with its ``ndr``
argument). The partition keeps every unchanged wire: its rounds passed
sign-off on run W21c.

With both fixes the trim stage ran four rounds without a fault, and the
three ECO rounds routed 586, 232 and 176 nets in detail, of which 164 are the
clock nets on the rule (logs/trim.log, eco.log, eco2.log, eco3.log).

The cost is that those clock nets take new wires in every round, and with
them new arrivals. The partitions' pins, which the trim did not touch, moved
by up to 0.135 ns from one round to the next (reports/trim.rpt, ns, slow and
fast, positive where the partition's port registers are early):

================= ================= ================= ================= =================
Clock pin         round 1           round 2           round 3           round 4
================= ================= ================= ================= =================
u_strip0/clk_core -0.147 / -0.103   -0.012 / -0.036   -0.102 / -0.075   -0.101 / -0.073
u_strip1/clk_core -0.142 / -0.109   -0.022 / -0.062   -0.113 / -0.103   -0.111 / -0.099
u_strip2/clk_core -0.061 / -0.074   -0.004 / -0.063   -0.038 / -0.074   -0.040 / -0.075
u_strip3/clk_core -0.033 / -0.064   +0.024 / -0.053   -0.010 / -0.064   -0.012 / -0.065
clk_core_boundary +0.005 / +0.007   -0.093 / -0.030   +0.068 / +0.037   -0.047 / -0.014
================= ================= ================= ================= =================

The trim can only delay a pin, and the partitions' port registers are late
here, so it changed only the boundary tree (a buffer out in round 2, one in
round 3) and stopped after the fourth measure at 0.111 ns, over its 0.05 ns
aim, with its warning. The boundary pairs' bound is 0.3 ns; the pairs
themselves are measured on the release build (runs/release_1_2.rst).

Results of trial T21c
~~~~~~~~~~~~~~~~~~~~~

``make clock-breakdown`` on the finish stage's database, without the power
column (/var/cache/tsf-W21c/clock_breakdown_trial):

=============================================== ====================
Figure                                          T21c final
=============================================== ====================
clk_core insertion, slow / fast                 3.909 / 1.649 ns
partition pin arrival, slow                     1.699 to 1.742 ns
shared delay, slow / fast (CTS estimate)        0.763 / 0.296 ns
clk_core drivers                                858
setup WNS, slow (finish stage)                  +0.563 ns
hold WNS, fast (finish stage)                   +0.082 ns
instances                                       107,020
=============================================== ====================

The 858 clk_core drivers are 475 tree buffers, 149 trims (139 sg13g2_buf_2),
153 leaves, 35 gates, 24 spine branch repeaters, 14 delay cells, 4 macro
clock buffers, 2 pin buffers and the 2 shared delay cells. The insertion
targets (4.5 / 2.0 ns) are met on this trial. At slow 9 register clock pins
pass 0.15 ns (worst 0.163 ns) and 51 tree buffer inputs do (worst 0.422 ns at
``clk_core_boundary_leaf0/A``); at fast none of the register pins does.

Sign-off of trial T21c
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tsf_top.toml`` on T21c (/var/cache/tsf-W21c/signoff/tsf_top)
ended SIGNOFF FAIL, 27 passed, with four checks failed:

- ``record``: the figures differ from release 1.1's recorded ones (power
  260.8 against 310.7 mW), as they must after this change.
- ``levels``: run W21c's partition report says FAIL, on its own record check.
- ``electrical``: four of the tree builder's buffers drove 16 clock inputs
  against the fanout limit of 8, in every mode and corner
  (``clkbuf_0_clk_core_top_leaf3_0_clk_regs/X`` and the roots below the
  write and hold gates of ``g_steer[0]`` and ``g_steer[1]``). The builder
  leaves out the buffers of H-tree levels whose segments are short, and the
  root then drives the buffers of the level below. The build on release
  1.1's views had not been signed off, so this was not seen there.
- ``ir``: the three north taps of each rail lay on no wire. The sign-off
  configuration still gave them at y 2184.08 and 2208.08 um, for release
  1.1's die of 2230.20 um; on the 2147.04 um die the pdn stage puts them at
  2101.13 and 2125.13 um (reports/pdn_taps.txt).

Fixes (16b52ec): the top's CTS stage splits the loads of each of the
builder's buffers that drives more than 8 by place into groups of at most 8,
each behind an sg13g2_buf_8 at the group's centre (``split_clock_fanout``;
on T21c's placement it splits those four roots with 8 buffers), before the
balance, which takes the added level with the group's other delay. The
sign-off configurations of the top give the taps of the pdn stage's report.

Its other figures, for comparison with release 1.1's top (310.7 mW, setup
+0.032 ns, hold +0.062 ns): setup +0.562 ns at slow, hold +0.082 ns at fast,
clock group 5.264 mW, total power 260.8 mW, clk_core arrival 3.818 ns at
slow and 1.605 ns at fast (sign-off's clocks check, derated), port register
skew 0.141 ns, clock-pin slew 105.19 ps, die 4558.08 x 2147.04 um
(9,786,380 um2), 14,493 placed cells.
