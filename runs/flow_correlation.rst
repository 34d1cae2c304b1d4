Flow timing against sign-off's
==============================

The partition's finish stage read setup -0.16 ns on its second route, where
sign-off read -0.664 ns on the same database; the top's read -2.047 ns where
sign-off read -2.387 ns. The flow's repairs work on the flow's timing, so this
gap decides how much margin they need. This page records where the gap comes
from, and a trial flow that removes it. The trial is not in the committed
flow: its results are below, and the ``make signoff`` figures of the README
come from the committed flow.

Where the gap comes from
------------------------

Sign-off extracts once with the kit's rules and writes three SPEF files that
differ only in their unit line (build/signoff/strip_engine/parasitics)::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The typical file is the flow's own extraction of the same database, byte for
byte apart from its date (43,045,424 bytes each). Sign-off reads the cells'
Liberty from the flow platform (revision 0.1.3); the flow read the kit's own
copy (revision 0.1.4, with other pin capacitances and tables).

Four OpenSTA sessions on the partition's final.odb with the flow's own
extraction (scripts in /tmp, not kept) gave, at the slow corner for setup and
the fast corner for hold:

=========================================== ============== ===============
Session                                     Setup (ns)     Hold (ns)
=========================================== ============== ===============
kit Liberty, nominal capacitance (the flow) -0.16          -0.18
kit Liberty, capacitance x1.12 and x0.88    -0.79          -0.14
platform Liberty, x1.12 and x0.88           -0.66          -0.10
sign-off (make signoff run at d54b3e7)      -0.664         -0.096
=========================================== ============== ===============

The worst setup endpoint is u_mem.u_mem1.u_macro/A_BM[54] in all four, and
the worst hold endpoint fetch_valid's SCD. With the
platform's Liberty and sign-off's capacitance factors the flow reads what
sign-off reads.

The SRAM's Liberty cannot come from the platform: its copy gives the macro's
outputs a max_capacitance of "6.4e-14" pF, and repair_design stops on it::

    [ERROR RSZ-0169] Max cap for driver u_mem.u_mem3.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's SRAM Liberty gives 0.064 pF and is byte for byte the copy that
sign-off times with.

A hold buffer on a setup path
-----------------------------

The partition's worst setup path (wr_first[2] to u_mem1's A_BM[54]) runs
through hold15999, an sg13g2_dlygate4sd3_1 of 1.24 ns at slow, which the
global-route stage's hold repair inserted. On the final database the worst
hold slack through it is +0.67 ns at fast and +2.12 ns at slow in sign-off's
parasitics, and +0.52 ns at fast on the global-route database with placement
estimates and the flow's 0.2 ns of extra hold uncertainty at the macro clock
pins. No timing read afterwards needs it; the estimate on which it was
inserted was not reproduced. Without it the path would have about +0.58 ns.

At the top the worst setup path crosses five hold buffers of 3.66 ns in all
(runs/tsf_top_signoff.rst). There the flow's clock arrivals differ from
sign-off's. For marker_seen[1] to fifo_data[23] at the fast corner, with scan
enable and test mode at 0:

================================================ ========== =========== ===============
Timing of the third build                        Launch     Capture     clkbuf_0 stage
================================================ ========== =========== ===============
placement estimate, clock tree database           2.557      3.735       1.003
global-route estimate, routed database            2.650      3.600       0.823
sign-off's extraction, final database             2.497      2.948       0.212
================================================ ========== =========== ===============

(ns; the last column is the delay of clkbuf_0_clk_core_buffered, the root of
the tree that clocks the partitions and the top's clock gates.) Its input
hangs at the end of a 2.1 mm wire from clk_core_input_buf at the west edge,
which the tree builder left unbuffered. The estimates read that stage four
times slower than the extraction, so the capture register behind the
merger's write gate came 0.95 to 1.18 ns after the launch register, where
sign-off has it 0.45 ns after. repair_clock_nets -max_wire_length 500 on the
clock tree database found 19 long clock wires and put 37 buffers on them; the
placement estimate of the clkbuf_0 stage then fell to 0.128 ns, and the hold
slack of this path in the flow's timing went from -0.405 to -0.038 ns.

Trial A: sign-off's Liberty and capacitance factors in the flow
---------------------------------------------------------------

The trial (a worktree of commit d54b3e7 with its own build folder) changed
flow/common/settings.tcl, the finish stages, the views and the hand-off SPEF:

- cells' Liberty from the platform, the SRAM's from the kit;
- the platform's layer and wire values set again for each corner with the
  capacitance times 1.12 (slow), 1 (typical) and 0.88 (fast), for the
  placement and global-route estimates;
- the extraction read back into each corner with that factor in its C_UNIT
  line, as sign-off does, in the finish stages and the partition's views; the
  hand-off SPEF of each corner carries the same line.

The partition was rebuilt from its floorplan on its synthesis netlist, on 8
threads: 45 minutes to its views.

====================================== ================ ================
Partition, flow's own timing           Second route     Trial A
====================================== ================ ================
global route overflow, 30 iterations   0                3 (60 gave 0)
global route, after repair             -0.29 / -0.04    -0.75 / -0.50
routed, extracted                      -0.16 / -0.18    -1.16 / -0.05
antenna nets after routing             1                3
utilization                            48.4%            47.7%
====================================== ================ ================

(setup / hold in ns.) The trial's repair at global route left setup at
+0.116 ns and hold at +0.037 ns; the estimate after the antenna repair and the
incremental route read -0.75 and -0.50 ns. The hold misses then sat at the
macros' data pins, behind the macro clock buffers, one of which the estimate gave 0.58 ns at
fast (0.09 ns in sign-off's reading of the second route). The worst routed setup path runs inside hit_queue, from pend[1] to
credits[2], through 9 ns of logic at slow.

Sign-off on the trial's partition (build/signoff/strip_engine_trialA in the
trial's build folder) read what the flow's finish stage read: setup -1.1647 ns
(8 endpoints, the same hit_queue path) and hold -0.0504 ns at fast, with
SIGNOFF OPEN on the rows of the committed flow. Against the second route,
port skew fell from 0.985 to 0.517 ns (u_collar0.fail), slew misses from 81
to 62 pins (now the macros' data pins, up to 0.911 ns against 0.595 ns at
slow), capacitance misses from 6 to 2 drivers; clock slew rose to 228.6 ps on
one pin, and 3 nets break the antenna rule (ratios 285 to 515).

A session on the trial's global-route database, with its global-route
estimate, reads -0.752 ns at credits[2] as the stage did. The stage's last
setup repair had found no violation; the detailed placement that legalized
the hold buffers, the incremental route and the antenna diodes came after it.
The stage also started the incremental route only after the repairs.

The top was rebuilt on the trial's partition views, with the tree builder's
dummy loads also left out (the fanout miss of runs/tsf_top_signoff.rst):
setup -0.511 ns and hold -0.288 ns after its repairs at global route, and
-1.958 ns and -0.240 ns routed and extracted.

Trial A alone is no better than the committed flow: it reads what sign-off
reads, but its repairs are still followed by legalization, antenna repair and
an incremental route that the estimates do not foresee, and hold repair at
both levels still puts delay cells on setup paths.

Trial B: repairs inside the incremental route
---------------------------------------------

On top of trial A, the partition's global-route stage started the
incremental route before its first repair (it had started it after the last
one), and after the antenna repair it read the estimate again and repaired
setup once more inside a second incremental round. Rebuilt from the global
route stage (60 congestion iterations):

==================================== ============ ============ ============
Partition, flow's own timing         Second route Trial A      Trial B
==================================== ============ ============ ============
after the antenna repair (ns)        n/a          -0.75/-0.50  -0.75/-0.50
end of the global-route stage (ns)   -0.29/-0.04  -0.75/-0.50  0.00/-0.50
routed, extracted (ns)               -0.16/-0.18  -1.16/-0.05  -0.27/-0.25
antenna nets after routing           1            3            3
==================================== ============ ============ ============

(setup/hold; trials A and B time with sign-off's Liberty and capacitance
factors, which gave sign-off's own figures on trial A; the second route's
flow figures do not.) Setup improved by 0.9 ns against trial A and is 0.39 ns
better than the committed flow's sign-off figure (-0.664 ns). Hold fell to
-0.25 ns at fast, on scan data pins of the rd_word registers, whose read
gate clocks them 0.7 ns after the launching buf_ix registers. In this trial
the last setup repair came after the last hold repair.

Trial C added a hold repair and a third setup repair to the last incremental
round. The hold repair inserted 209 buffers, and the incremental route then
stopped, 47 minutes after the stage had started::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Trial T: the top's clock trunks
-------------------------------

The top was rebuilt on trial B's partition views with trial A's settings, no
dummy loads in the tree, and repair_clock_nets -max_wire_length 500 after the
tree (25 buffers on 12 long clock wires). Then, as trial T2, with the top's
hold margin at global route lowered from 0.15 to 0.05 ns, since the
estimates now follow the extraction: on trial T's routed database the
global-route estimate and the extraction read the hold slack of
marker_seen[2] to u_mbist.wait_count[1] as 0.197 and 0.191 ns, and of
marker_seen[2] to itself as 0.284 and 0.268 ns.

================================ =============== =============== ===============
Top, flow's own timing (ns)      Third build     Trial T         Trial T2
================================ =============== =============== ===============
global route, repaired           -0.384 / -0.059 -0.722 / -0.009 -0.631 / -0.024
routed, extracted                -2.047 / -0.154 -1.023 / 0.000  -0.453 / -0.114
================================ =============== =============== ===============

(setup/hold; the third build's figures are from the committed flow, whose
sign-off read -2.387 and -0.128 ns; trials T and T2 time with sign-off's
Liberty and capacitance factors.)
In trial T the worst setup path still crossed three hold buffers (hold8115
to hold8117, 2.1 ns) that serve the hold paths from marker_seen[2] to
u_mbist.wait_count[1] and to itself, on the logic that it shares with the
path to fifo_data[42]. In trial T2 the worst setup path of the finish report
runs from scan_in[57] into u_strip3 (-0.453 ns); the next ones are
write_ptr[0] to fifo_data[28] at -0.077 ns and marker_seen[2] to
fifo_data[42] at -0.070 ns. The worst hold is -0.114 ns at fast, g_steer[3]'s hold_row[2]
to wr_addr[3]. Neither trial ran sign-off, and neither was built to GDS.

A whole run of the trial flow
-----------------------------

The patch below, with the global route's default of 60 congestion
iterations (trial A left 3 overflow at 30), was applied to a copy of this
repository and ``make signoff`` run there from the partition's floorplan
(on the same synthesis netlists). Both levels were built to GDS. Its
sign-off figures, against the committed flow's (``make signoff`` at d54b3e7):

=========================== ===================== =====================
Sign-off                    committed flow        trial flow
=========================== ===================== =====================
strip_engine setup          -0.664 ns, 13         -0.274 ns, 9
strip_engine hold           -0.096 ns, 7 (fast)   -0.249 ns, 24 (slow);
                                                  -0.231 ns, 72 (fast)
strip_engine port skew      0.985 ns              0.529 ns
strip_engine clock slew     156.0 ps, 2 pins      206.1 ps, 1 pin
strip_engine slew, cap      81 pins, 6 drivers    65 pins, 3 drivers
strip_engine antenna        1 net                 3 nets
strip_engine DRC, LVS       pass                  pass
tsf_top setup               -2.387 ns, 53         -0.311 ns, 4
tsf_top hold                -0.128 ns, 30 (fast)  -0.114 ns, 19 (fast)
tsf_top port skew           pass                  0.538 ns, 2 registers
tsf_top clock slew          189.1 ps, 6 pins      pass
tsf_top fanout              16 against 8          pass
tsf_top slew, cap           19 pins, 31 drivers   1 pin, 3 drivers
tsf_top antenna             pass                  3 nets (cfg_data)
tsf_top LVS                 pass                  pass
=========================== ===================== =====================

The top's worst setup path in the trial flow runs from scan_in[57] into
u_strip3's scan_in[9] in function mode. The partition's hold misses are on
the rd_word registers' scan data pins. The top's DRC passed in 1,391 s. The
own checks of that run: scan shift, reset X, channels, supply, TopMetal2,
taps and aspect pass; flat timing reads setup -0.450 ns and hold -0.486 ns
(against -2.580 and -0.605), utilization 47.70%, and the boundary skew 1.09
to 1.26 ns at slow.

Decision and next steps
-----------------------

At the time of the whole run, the trials were not in the committed flow: the whole run above is of a copy
of the repository with the patch applied, not of the committed flow. Their changes to the flow, from commit d54b3e7 to
trial T2, are in runs/closure_trials.patch (trial C's hold round left out).
In the order in which they would be taken into the flow:

1. Sign-off's cell Liberty and corner capacitance factors in the flow (trial
   A), so that the flow's final figures are sign-off's.
2. Repeaters on the top's clock trunks and no dummy loads (trial T), and the
   top's hold margin at 0.05 ns (trial T2).
3. The partition's repairs inside the incremental route, with setup repaired
   after the antenna diodes (trial B), and a hold repair that does not undo
   it: a hold round that keeps to the nets it touches, or fewer hold buffers
   from a hold margin near the estimate's error.

The trials were taken into the flow at commit 4dbb027, in that order, with
global routing at 60 congestion iterations. Trial C's hold round was not
taken. Hold after the last setup repair now runs in the timing ECO stage, on
the extracted wires.

Correlation on the routed databases
-----------------------------------

`flow/common/corner_timing.tcl` times a routed database as the flow's
finish stage does, one corner a session: the flow's Liberty and capacitance
factors, extraction with the platform's rules, and function mode. It ran on
the trial flow's routed databases of both levels (build /var/cache/tsf-next,
the run above), against sign-off's figures on the same layouts. TNS is the sum
of the misses, as sign-off gives it.

The first top run read the constraints before the extraction, as the stages
did then, and missed sign-off's setup by 234 ps at slow and its hold by
212 ps. The port delays count from the register nearest the mean clock
arrival, and that register is chosen when the constraints are read, so the
flow picked it on wires without parasitics and sign-off on its extraction. The
script now reads the constraints after the parasitics, and so do the stages
that repair or report (the partition's clock tree, global route, ECO and
finish, the top's clock tree, global route, ECO and finish).

============ ========== ================= ================= ================= =================
Level        Corner     Setup WNS / TNS   Setup WNS / TNS   Hold WNS / TNS    Hold WNS / TNS
                        flow (ns)         sign-off (ns)     flow (ns)         sign-off (ns)
============ ========== ================= ================= ================= =================
strip_engine slow       -0.274 / -0.852   -0.274 / -0.852   -0.249 / -2.177   -0.249 / -2.177
strip_engine typical    1.948 / 0         1.948 / 0         -0.248 / -4.806   -0.248 / -4.806
strip_engine fast       2.743 / 0         2.743 / 0         -0.231 / -7.035   -0.231 / -7.035
tsf_top      slow       -0.311 / -0.468   -0.311 / -0.468   0.085 / 0         0.085 / 0
tsf_top      typical    1.487 / 0         1.487 / 0         -0.022 / -0.026   -0.022 / -0.026
tsf_top      fast       1.907 / 0         1.907 / 0         -0.114 / -0.594   -0.114 / -0.594
============ ========== ================= ================= ================= =================

Every figure agrees with sign-off's to the picosecond. Before the constraints
moved behind the parasitics, the partition's setup at typical and fast read
17 and 20 ps from sign-off's, on the port path from strip_id[0], and the top
as given above. The logs are under /var/cache/tsf-corr (not kept in the
repository).
