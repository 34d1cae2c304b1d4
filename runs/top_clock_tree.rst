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
