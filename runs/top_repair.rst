tsf_top: weak drivers on long data nets
=======================================

Release 1.1's worst setup path at the top runs from
``u_cand_merge.g_buffer[1].u_buffer.read_ptr[0]`` to the FIFO write data
register ``fifo_data[24]`` and meets by only +0.032 ns at slow. Two of its
nets are long and hang on size-1 drivers (the finish stage's timing report of
run R14, /var/cache/tsf-R14/tsf_top/reports/final_timing.txt)::

     Fanout  Cap    Slew   Delay   Time
          8  0.149  0.943  0.750  11.226 ^ fanout6953/X (sg13g2_buf_1)
          2  0.110  1.062  0.930  12.712 v _3897_/Y (sg13g2_o21ai_1)
          1  0.057  0.752  0.637  13.920 ^ _3916_/Y (sg13g2_a21oi_1)
                   0.752  0.013  13.934 ^ fifo_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                         -0.518  13.965   library setup time
                                  0.032   slack (MET)

The same picture holds across the top. On R14's final database, with the
flow's own extraction, 958 data nets have more than 0.5 ns of slew at slow and
334 size-1 drivers carry more than 0.08 pF.

Cause
-----

We traced the path through R14's stage databases. Place and CTS are timed on
the placement estimate, groute.odb on a fresh global route with the route
stage's layers, and the routed databases on the flow's extraction with the
slow factor of 1.12.

========= ================================ ================================ ========
Stage     Driver of the 560 um net         _3897_ (o21ai_1), 470 um net     Slack
========= ================================ ================================ ========
place     place4414 buf_4, 0.133 pF 0.221  0.093 pF 0.898 ns                +2.164
cts       place4414 buf_4, 0.133 pF 0.222  0.097 pF 0.933 ns                +1.621
groute    fanout6953 buf_1, 0.090 pF 0.571 0.089 pF 0.860 ns                +0.728
route     fanout6953 buf_1, 0.143 pF 0.904 0.101 pF 0.980 ns                +0.210
trim      fanout6953 buf_1, 0.145 pF 0.918 0.102 pF 0.985 ns                +0.199
eco       fanout6953 buf_1, 0.142 pF 0.894 0.111 pF 1.070 ns                +0.140
eco2      fanout6953 buf_1, 0.131 pF 0.828 0.113 pF 1.090 ns                +0.128
eco3      fanout6953 buf_1, 0.149 pF 0.943 0.110 pF 1.062 ns                +0.032
========= ================================ ================================ ========

Slews are in ns at slow. Three things combine:

- The only slew and load limits are the Liberty's. At slow every output of
  ``sg13g2_buf_1`` and ``sg13g2_o21ai_1`` has ``max_capacitance : 0.3`` and
  ``max_transition : 2.5074``, so with the flow's 20 to 40% margins
  repair_design accepts up to 1.5 to 2.0 ns and 0.18 to 0.24 pF on a size-1
  driver. Neither the SDC nor the settings set a tighter limit.
- Global placement left ``_3897_`` 466 um from its load. Its 0.9 ns of slew
  was legal, so the repair at placement and at the tree stage kept it.
- The route stage puts a diode on every input of a net longer than 300 um
  (``DIODES 1987 on the inputs of long nets``), which took the 8-load net of
  ``place4414`` over the fanout limit of 8. repair_design then reported
  ``Found 47 fanout violations`` and ``Inserted 124 buffers in 86 nets``. It
  moved the whole 559 um net onto a new ``sg13g2_buf_1`` (fanout6953), since
  that was the smallest buffer within the Liberty's limits, and left the
  buf_4 driving 28 um.

repair_timing did not act because it only works on endpoints below its setup
margin. The path was at +0.728 ns on the global-route estimate (margin
0.3 ns). On the extraction of each ECO round's input it was at +0.199, +0.140
and +0.128 ns, against margins of 0.05, 0.1 and 0.05 ns. The estimate reads
the diode-laden net 37% lighter than the extraction (0.090 against
0.143 pF). The third round's full reroute then took the last 0.1 ns.

Fix
---

flow/tsf_top/settings.tcl now adds ``set_max_transition 0.75 [current_design]``
to the top's repair limits. Every repair_design run at the top then holds
each net to 0.75 ns at slow less its own margin: 0.6 ns at placement and at
the tree stage, 0.45 ns at global route, and 0.53 and 0.56 ns in the first
two ECO rounds. repair_design meets the limit by upsizing the driver or by
buffering the net. The fanout repair behind the diodes now also has to choose
a buffer that meets it. The limit stays out of the SDC, so sign-off still
checks the Liberty's. The clock pins on release 1.1's timing report see at
most 0.26 ns, well inside the limit. The timing-driven global placement also sees the limit in its own repair passes.

We chose 0.75 ns after trial repair_design runs on R14's place.odb at slow.
At 0.6 ns the repair added 1,512 buffers and made chains of up to five
sg13g2_buf_2 on a 470 um net, and at 1.0 ns it kept 0.61 ns on the FIFO
data pin.

Results
-------

The stages were run from pdn.odb with two threads. Run ``base`` has the
settings unchanged, and its place, cts, groute and route databases are
byte-identical to R14's, so R14 stands for the old settings below. Run
``slew075`` has the new limit. Both are in /var/cache/h_rep. Stage summaries
come from each run's own reports. The rest comes from one script that times a
database at slow in function mode and counts every net that is not a clock
net.

================================================== ================ ================
Figure                                             R14 (and base)   slew075
================================================== ================ ================
Placement: instances, cell area (um2)              8,696 / 179,217  9,872 / 195,001
CTS summary: setup WNS, hold WNS (ns)              +0.479 / +0.011  +0.434 / +0.007
CTS summary: partition balance, link registers     0.278 / 0.206    0.295 / 0.098
Global route summary: setup WNS (ns)               -0.059           +0.294
Global route summary: hold WNS (ns)                -0.008           +0.003
Global route estimate: fifo_data[24] path (ns)     +0.728           +1.114
Global route estimate: nets over 0.5 ns            690              30
Global route estimate: size-1 drivers over 0.08 pF 209              18
Global route: cells, cell area (um2)               13,729 / 249,725 15,311 / 268,250
Route, extracted: setup WNS, hold WNS (ns)         -0.164 / -0.059  +0.105 / -0.091
Route, extracted: fifo_data[24] path (ns)          +0.210           +1.116
Route, extracted: nets over 0.5 ns                 979              123
Route, extracted: size-1 drivers over 0.08 pF      344              33
Final (R14) and eco3, extracted: setup WNS (ns)    +0.032           see below
================================================== ================ ================

The cell counts leave out fill and decap cells, and the area includes the
antenna diodes. The limit costs 1,582 cells and 18,525 um2 (7.4%) at global
route, well under the top's limit of 28,000 cells. The worst setup path at
global route is now ``img_data[31]`` to ``reg_value[31]``, an input port path.

The path of release 1.1 now reads::

     7  0.118  0.383  0.369  10.428 ^ fanout10121/X (sg13g2_buf_2)
     8  0.054  0.181  0.317  11.428 ^ place6657/X (sg13g2_buf_2)
     2  0.065  0.338  0.409  12.071 v place6618/X (sg13g2_buf_1)
     2  0.081  0.266  0.324  12.862 ^ place6575/X (sg13g2_buf_2)
                0.268  0.019  12.881 ^ fifo_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              1.116   slack (MET)

Open points
-----------

- The route extraction still shows 33 size-1 drivers over 0.08 pF. The worst
  are two buf_1 at 0.157 and 0.152 pF with about 1 ns (net10155, net10151).
  They come from the global-route repair, where the estimate reads these nets
  up to 37% light. A tighter margin at that stage was not tried.
- Hold at the route extraction is -0.091 ns, against -0.059 ns on R14. The
  ECO rounds repair hold there.
- The shift-mode stage checks (mode_check.tcl) were not run, and sign-off was
  not run on either build.
