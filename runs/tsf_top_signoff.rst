tsf_top: routed on the routed partition, and its whole sign-off run
===================================================================

The top was rebuilt from synthesis on the routed partition's views, twice:
first on the views of the partition's first route, then on those of its
second route (runs/strip_engine_signoff.rst). Each build took about 14
minutes on 4 threads to GDS, with 0 routing rule markers.

First build, on views with pin loads alone
------------------------------------------

A sign-off run without DRC and LVS (build/signoff/tsf_top_diag) read setup
-2.667 ns on 36 endpoints, where the flow's own report had read -0.195 ns.
The worst path ran into the FIFO data register through five delay cells that
hold repair had put there, and through sg13g2_buf_1 fanout buffers driving
over 200 fF::

    0.6547    5.4808 v hold7610/X (sg13g2_dlygate4sd3_1)
    1.0048    8.0950 ^ fanout7514/X (sg13g2_buf_1)        205.6 fF
    1.1397   10.1347 ^ fanout7507/X (sg13g2_buf_1)        246.4 fF
    1.0281   13.9761 v hold7615/X (sg13g2_dlygate4sd3_1)
   -2.6667   slack (VIOLATED)   u_cand_merge.marker_seen[1] to fifo_data[41]

The flow had timed this path at +2.164 ns after routing, and
report_parasitic_annotation showed why::

    Found 11081 unannotated drivers.

extract_parasitics had left the timer without the wires. The same was true of
the partition's views, which therefore carried pin loads alone (clock tree
path 2.48 ns at slow, against 4.40 ns that sign-off reads at u_rst.stage2).
The finish stages and the views now write the extraction out and read it back.

Changes for the second build:

- Hold is repaired in each mode's case, function first and then shift, rather
  than with scan enable and test mode free, and setup is repaired again after
  it.
- Setup is repaired with a margin of 0.3 ns and hold with 0.15 ns at global
  route (from 0.0 and 0.03 ns). The top has 14,600 cells, so both ended in
  minutes.
- repair_design keeps 40% of slew and capacitance in reserve (from 20%),
  because sign-off read up to 28% more load on the drivers of nets with many
  antenna diodes.

Second build
------------

The partition's views now give an insertion delay of 3.875 ns at slow, and
the tree builder put a chain of buf_16 delay buffers ahead of the top's
register tree to match it. The flow's balance report after routing:

==================== ======= ========== ===========================
Group                Pins    Mean (ns)  Partition pin + insertion
==================== ======= ========== ===========================
u_strip0 registers   242     6.236      5.996
u_strip1 registers   242     6.493      6.020
u_strip2 registers   242     6.293      6.039
u_strip3 registers   242     6.359      6.053
link registers       66      6.209      within 0.162 of their mean
==================== ======= ========== ===========================

========================= ========== ========= ======
Stage (flow's own timing) Setup (ns) Hold (ns) Cells
========================= ========== ========= ======
clock tree, repaired      +0.024     +0.021    10,447
global route, repaired    -0.643     -0.043    14,567
routed, extracted         -1.085     -0.115
========================= ========== ========= ======

Sign-off of the second build
----------------------------

The top's part of the ``make signoff`` run (build/signoff/tsf_top, log in
build/signoff_logs/tsf_top.log) passed equivalence, gate-level simulation of
every testbench run, port skew, antennas, grid, power, IR drop and macros.
Its misses:

================ ==================================================== ===============================
Check            Worst item                                           Figure
================ ==================================================== ===============================
setup            func, slow, e1_valid to g_steer[3] wr_addr[0]        -1.403 ns, 68 endpoints
output setup     func, slow, img_ready                                -0.262 ns, 1 endpoint
hold             func, fast, scan_in[70] to a cand_merge buffer SCD   -0.144 ns, 31 endpoints
hold             func, slow, img_valid to u_link_rx.in_valid          -0.140 ns, 1 endpoint
clock slew       typical, seq_start clock pin                         182.9 ps against 150, 7 pins
slew             slow, partition_diode_703/A                          2.831 ns against 2.507, 21 pins
capacitance      slow, place5395/X                                    770.7 fF against 600, 28 pins
levels           the partition's own run                              FAIL
================ ==================================================== ===============================

The DRC check ran 6,867 s and ended with an error on one of its decks::

    error run: klayout exited with -9: no output; see .../drc/extra0.log
    Out of memory: Killed process 2816 (klayout.bin) ... anon-rss:16784584kB

The kernel killed it for memory while a second sign-off run and a CI run
shared the machine. The other decks passed. LVS passed on the top's own
cells and stays open inside the partition, whose GDS is not signed off.

Against the first build, setup improved from -2.667 to -1.403 ns and the
delay cells are gone from the FIFO data path. The worst path is now the
broadcast write from the link to the easternmost partition's write steering,
which crosses the die in one cycle (the risk named in the requirements).
The hold misses at the top were not traced further in this run.

The top's DRC alone, and a rule found there
-------------------------------------------

The same ``make signoff`` target was run again at commit 6ca5d4a, alone on
the machine (log build/make_signoff2.log). Nothing was rebuilt: the content
hashes of every input matched. The partition's run gave SIGNOFF OPEN. At the
top the DRC check now finished, in 1,364 s, and the largest KLayout process
held 1.9 GB (a memory log sampled every 30 s; the deck killed in the first run
had held 16.8 GB). Why the first run's decks grew that far was not traced.
LVS passed, inside the partition too, since the partition's run is no longer
FAIL. One DRC rule failed::

    fail rule/NW.b1: 29 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (3065.40, 2336.04) in tsf_top, ...

All 29 markers stand in one column, x 3064.56 to 3066.24 um, y 2129 to
2346 um: the west edge of the low FIFO macro (``u_cand_fifo.u_fifo_mem_lo``,
placed at x 3066.24 um), where the spine's rows ended 1.92 um short of it. The
cells' NWell there came 1.68 um from the macro's own NWell. No rows stand in
the 19.2 um gap between the two macros, and the high macro's east edge, with
rows 1.92 um away, has no marker. The partition's own DRC passes.

Fix (commit 8a90b3f): the rows keep 3.84 um (8 sites) from the FIFO macros
sideways. The top was rebuilt from its floorplan.

Third build and its whole sign-off run
--------------------------------------

``make signoff`` at commit d54b3e7 (log build/make_signoff3.log, reports in
build/signoff and build/signoff_logs) rebuilt the top from its floorplan in
13 minutes on 4 threads and ran the whole sign-off at both levels. The
partition's databases and views were those of the second route, unchanged.

At the top, DRC passed (every deck) and LVS passed, as did equivalence,
crossings, gate-level simulation of every testbench run, port skew, antennas,
grid, power, IR drop, macros and routing. Its verdict is SIGNOFF FAIL because
the pending rows were still the second build's: nothing failed any more under
the img_ready row, and the new fanout miss had none. The rows now hold these
figures:

=========== ======================================================== ===============================
Check       Worst item                                               Figure
=========== ======================================================== ===============================
setup       func, slow, u_cand_merge.marker_seen[2] to fifo_data[42] -2.387 ns, 53 endpoints
hold        func, fast, img_valid to u_link_rx.in_valid              -0.128 ns, 30 endpoints
hold        func, slow, the same path                                -0.167 ns, 11 endpoints
clock slew  typical, e1_layer[2] clock pin                           189.1 ps against 150, 6 pins
fanout      clkbuf_0_u_out_framer.out_clk                            16 against 8
slew        slow, partition_diode_711/A                              2.836 ns against 2.507, 19 pins
capacitance slow, place5363/X                                        748.6 fF against 600, 31 pins
levels      the partition's own run                                  OPEN
=========== ======================================================== ===============================

With the rows updated (commit 1987b83), sign-off run again on the same
layout (build/signoff/tsf_top_recheck, log build/signoff_top_recheck3.log)
gives SIGNOFF OPEN, DRC and LVS passing again.

img_ready's output budget, missed by 0.262 ns in the second build, now
passes. The flow's own figures for this build:

========================= ========== ========= =====
Stage (flow's own timing) Setup (ns) Hold (ns) Cells
========================= ========== ========= =====
global route, repaired    -0.384     -0.059
routed, extracted         -2.047     -0.154
========================= ========== ========= =====

The worst setup path crosses five hold buffers (sg13g2_dlygate4sd3_1), 3.66 ns
in all. Three of them (hold7837 to hold7839) came from the route stage's hold
repair in function mode, which started from cfg_data[0] at -0.584 ns. In the
flow's timing the capture register fifo_data[23], behind the merger's write
gate, was clocked 1.2 ns after marker_seen[1] at the fast corner (a session
on route.odb with placement estimates); sign-off clocks fifo_data[42] 0.44 ns
before marker_seen[2] at slow. The top's flow therefore repairs hold against
clock arrivals that sign-off does not see. The fanout miss is new: the tree
builder hung 15 dummy loads on the gated clock of the output framer, and its
root buffer drives 16 pins.

Run on the 53% partition
------------------------

The top was built at commit 8ca7e5a on partition build A's views
(runs/strip_engine_signoff.rst), whose clock-tree path is the port registers'
mean latency, with both ECO rounds, and signed off whole
(build/signoff/tsf_top, log build/signoff_logs/tsf_top.log). Its die is
4558.08 x 2230.20 um (10,165,430 um2, 2.044:1), and the power sources follow
the new north edge.

=========== ===================================== =================== ==========================================
Check       Worst item                            Earlier run         This run
=========== ===================================== =================== ==========================================
setup       func, slow                            -2.387 ns, 53       -0.007 ns, 1 (e1_valid to g_steer[0] wr_addr[10])
hold        every corner                          -0.128 ns at fast   pass
clock slew  typical                               189.1 ps, 6 pins    pass
fanout      clock tree                            16 against 8        pass
slew        slow                                  19 pins             2 pins (FIFO B_BIST_ADDR[1], [2], 0.617 ns)
capacitance slow                                  31 drivers          2 drivers (wire7223/X, 367.6 fF)
antenna     nets                                  0                   0
DRC                                               pass                not finished (klayout -9)
LVS                                               pass                pass inside the top
=========== ===================================== =================== ==========================================

In the flow's own timing the first ECO round took setup from -0.30 to +0.36 ns
and left one scan path into hit_credit[1] at -0.133 ns of hold, which the
second round closed. The remaining setup endpoint misses by 7 ps after the
second round's route. The top's boundary registers still sit 0.72 to 1.05 ns
from the partitions' port registers at slow (own port-skew check): the
partitions' clock pins plus their insertion arrive 0.5 to 0.9 ns before the
mean of the top's boundary registers at slow, and the top's boundary registers
spread over 0.9 to 1.6 ns among themselves (cts and final balance reports of
build/tsf_top).

The verdict was SIGNOFF FAIL. Hold, clock slew, fanout and antenna passed,
with their pending rows left from the earlier run. The DRC run stopped when
one of its KLayout processes exited with -9 and no output, while the
partition's build B was being signed off on the same machine. A DRC-only run
was started again on its own. LVS passed for the top's own cells (104,881
instances, 11,190 nets); its item for the inside of `strip_engine` asks for a
clean partition run first, and build A's DRC failed. The `levels` check is
open for the same reason. Power over the peak window was 306.7 mW with every
pin annotated (36,067), 295.5 mW of it in the macros, which include the four
engines at build A's 73.75 mW, and static drop was 3.0 mV (0.25%).

On build E's views
------------------

The top was built again on partition build E's views (the present flow, in
/var/cache/tsf-E, four threads), with its trees balanced
(runs/clock_balance.rst) and both ECO rounds routed incrementally
(runs/strip_engine_eco.rst). After the route the extraction read setup
-0.64 ns; the first round left -0.05 ns and the second +0.181 ns, with hold
+0.074 ns at fast. A top built the same way on build C's views had ended at
-0.129 ns after two rounds with full global routes.

The whole run (`signoff run signoff/tsf_top.toml -j 12 --record`, log
/var/cache/tsf-E/signoff_top_E.log) ended with SIGNOFF PASS, its DRC taking
about 28 minutes:

::

    SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=========== ===================================== ==========================
Check       Worst item                            Top on build E's views
=========== ===================================== ==========================
setup       func, slow                            +0.181 ns
hold        func and shift, fast                  +0.074 ns
port skew   link registers                        0.224 ns
clock slew  typical                               106.97 ps
slew, load  every corner                          pass
DRC, LVS                                          pass (the partition's inside from its own run)
levels      the partition's run                   PASS
=========== ===================================== ==========================

Power over the peak window was 307.9 mW, 295.7 mW of it in the FIFO macros
and the four engines, with a static drop of 3.06 mV (0.25%). The clock
insertion at the top's registers is 5.700 ns for clk_core and 1.646 ns for
clk_host at slow.
