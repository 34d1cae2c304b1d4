strip_engine: first detailed route and whole sign-off run
=========================================================

The partition was routed for the first time from the global route of
runs/strip_engine_groute.rst (trial C), taken to GDS, and run through the
whole sign-off. This record covers that run, an ECO on the routed database
that failed, and the second route that followed with larger repair margins.

First route
-----------

Detailed routing on 8 threads ended with no violation after its first pass.
check_antennas then found 33 nets, one round of repair_antennas placed
diodes, and the second detailed route ended clean as well. One net still
broke the rule::

    [INFO DRT-0199]   Number of violations = 12115.     first iteration
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE 0 violations after antenna repair
    [INFO ANT-0002] Found 1 net violations.

Pin access took about 20 minutes, with a CI run sharing the machine, and each
routing iteration about 2.5 minutes. The finish stage placed fill and read 0
routing rule markers and a utilization of 48.1%.

Sign-off run
------------

``signoff run signoff/strip_engine.toml`` (build/signoff/strip_engine, 19
minutes, of which DRC took 12) ended in SIGNOFF FAIL. DRC, LVS, equivalence,
gate-level simulation of every testbench run on the final netlist,
crossings, IR drop, power, grid, routing and placement passed. Most of the
failed checks failed only because their pending rows had nothing left under
them. The real misses were these.

============ ======================================================= ===============================
Check        Worst item                                              Figure
============ ======================================================= ===============================
slack, setup func, slow, u_peak.n_in[3] to u_hits.pend[47]           -0.431 ns, 19 endpoints
slack, hold  func, fast, u_mem0.din[6] to u_mem2 A_DIN[6]            -0.138 ns, 30 endpoints
slack, hold  shift, fast, u_seq.dy1[18] to rd_addr[29] SCD           -0.076 ns, 6 endpoints
clocks       port skew at slow, u_rst.stage2 at 4.396 ns, mean 3.548 0.848 ns against 0.5, 20 of 221
clocks       slew at typical, start and seq_busy clock pins          445 ps against 150, 5 pins
electrical   slew at slow, best_h[230] SCD                           3.171 ns against 2.507, 86 pins
electrical   capacitance at slow, input13551/X                       488.6 fF against 300, 4 pins
antenna      net11214 on Metal4 at g_lane[0].slot_bits[52] D         ratio 362 against 200
============ ======================================================= ===============================

The flow's own report after routing had read setup 0.00 ns and hold
-0.36 ns. Its finish stage extracted parasitics into a session with the slow
and fast corners loaded, and extract_parasitics annotates only one of them,
so the numbers were not comparable. The finish stage now writes the
extraction out and reads it back for each corner. The views were written one
corner a session, where the extraction applies.

The two clock pins at 445 ps hang on clknet_4_7_0_clk_core_regs, a buf_8
whose five loads span 548 x 608 um. The register clock pins that lie more
than 400 um from their tree buffer now get a buf_8 of their own in the clock
tree stage (10 in the second run).

ECO on the routed database
--------------------------

A repair of hold and slew on the routed database came first, as an ECO
that moves no existing cell: extraction, repair_design (26 buffers), hold
repair (642 buffers at 860 endpoints), legalization of the new cells only,
and an incremental detailed route of the 1,329 nets on changed cells. The
router stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.2, 1938.72) end=(43.68, 1938.3),
        layer Metal2 on net bist_fail[3]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(201.525, 512.51) end=(201.6, 513.24),
        layer Metal2 on net net5191

Every such wire ended on a macro pin or on a partition pin. With those nets'
wires removed as well (2,759 nets), the router started again but took the
whole design as unrouted: 431,405 violations after its first iteration, with
the full 3.29 m of wire. It was stopped, and the ECO stage dropped.

Second route
------------

The repairs moved ahead of detailed routing instead:

- The clock tree stage gives each group of register clock pins that lies more
  than 400 um from its tree buffer a buf_8 of its own (10 buffers).
- The global route stage repairs setup with a margin of 0.1 ns, then hold with
  0.05 ns and 0.2 ns of hold uncertainty on the macros' clock pins (flow
  only), then setup again. A setup margin of 0.3 ns on every endpoint, and a
  hold margin of 0.15 ns (2,787 endpoints), had each run over 20 minutes
  without an end, and were stopped.
- Hold repair at global route then took 389 endpoints and 187 buffers.

Detailed routing again ended with no violation and one antenna net. The
finish stage, with the extraction now read back into both corners, read
setup -0.16 ns and hold -0.18 ns. The partition's views now give a clock tree
path of 1.94 to 3.81 ns at slow, against 1.43 to 2.48 ns from the views of the
first route, which had carried pin loads alone.

The sign-off run of the second route is part of the ``make signoff`` run
(build/signoff/strip_engine, log in build/signoff_logs/strip_engine.log).

=========== =================================== ============= =============
Check       Worst item                          First route   Second route
=========== =================================== ============= =============
setup       func, slow                          -0.431 ns, 19 -0.664 ns, 13
hold        func, fast                          -0.138 ns, 30 -0.096 ns, 7
hold        shift, fast                         -0.076 ns, 6  -0.096 ns, 7
port skew   slow, u_rst.stage2 against the mean 0.848 ns      0.985 ns
clock slew  typical                             445 ps, 5     156 ps, 2
slew        slow                                86 pins       81 pins
capacitance slow                                4 pins        6 pins
antenna     nets over the ratio                 1 (362)       1 (258)
=========== =================================== ============= =============

The worst setup path now runs from u_collar0.wr_first[2] to u_mem1's A_BM[54],
a byte mask bit that crosses the datapath band to the south macro. The global
route estimate gave it more than 0.1 ns of slack, so no margin that is
affordable at global route reaches it. The reset synchronizer's second stage sits
at the middle of the port band and is clocked 1 ns after the mean of the port
registers. Both need work on the routed database that the router cannot do
yet (above), or a placement change, and stay listed in signoff/pending.

Third route: the 53% floorplan with two ECO rounds
--------------------------------------------------

The S2h floorplan (runs/strip_engine_floorplan.rst) was built at commit
8ca7e5a with the flow that times as sign-off does (runs/flow_correlation.rst)
and the two ECO rounds (runs/strip_engine_eco.rst), then signed off whole
(build/signoff/strip_engine, log build/signoff_logs/strip_engine.log). The
verdict was SIGNOFF FAIL: DRC, and three pending rows that had nothing left
under them (setup, antenna and clock slew, which now pass).

=========== =========================================== ============= ====================
Check       Worst item                                  Second route  Third route
=========== =========================================== ============= ====================
setup       func, slow                                  -0.664 ns, 13 +0.111 ns
hold        func and shift, fast                        -0.096 ns, 7  -0.012 ns, 2
port skew   slow, against the mean of the port register 0.985 ns      0.613 ns, 4 over 0.5
clock slew  typical                                     156 ps, 2     128.2 ps, pass
slew        slow                                        81 pins       4 pins
capacitance slow                                        6 pins        2 pins
antenna     nets over the ratio                         1 (258)       0
DRC         markers                                     0             80 NW.b1
LVS         result                                      pass          pass
utilization own check                                   48.4%         52.3% (finish stage)
die area    goal 2,005,000 um2                          2,133,350 um2 1,987,813 um2, pass
=========== =========================================== ============= ====================

Power over the peak window (138,080 ns of the workload run) is 73.75 mW:
internal 59.56, switching 14.17, leakage 0.01 mW; clock 21.34, sequential
16.71, combinational 5.11 and macros 30.59 mW. Static IR drop is 2.62 mV
(0.22%).

The remaining hold miss is a scan data pin (g_lane[0].slot_bits[96] to
g_lane[1].u_accum.sum[488] SCD), the slew misses are u_mem3's A_DIN[61] and
A_BM[61] at the far end of the stack (1.07 and 0.85 ns against 0.60 ns), and
the capacitance misses two drivers at 336 and 321 fF. The port-skew miss is
u_mem.u_collar3.fail, a BIST result register of the far macro, clocked
0.613 ns after the mean. The NW.b1 markers are the floorplan fault described
in the floorplan record; the rows now keep 3.84 um from the macros' sides.

Fourth route: rows 3.84 um from the macros' sides
-------------------------------------------------

Build B is the same flow with the wider side halo and the ECO legalization
fix (commit f7a5fef), built from the floorplan in a second build folder
(/var/cache/tsf-S2) and signed off whole there (log
build/signoff_logs/strip_engine.log in that folder). DRC passes (no NW.b1
marker), and LVS, antenna and clock-pin slew pass. Its verdict was SIGNOFF
FAIL, because its setup miss had no pending row when it ran; the row is now
in signoff/pending.

=========== =========================================== ===================== ======================
Check       Worst item                                  Build A               Build B
=========== =========================================== ===================== ======================
setup       func, slow                                  +0.111 ns             -0.581 ns, 4 endpoints
hold        func and shift, fast                        -0.012 ns, 2          -0.086 ns, 11
port skew   slow, against the mean of the port register 0.613 ns              1.834 ns, u_rst.stage1
slew        slow                                        4 pins                12 pins
capacitance slow                                        2 pins                4 pins
DRC         markers                                     80 NW.b1              0
utilization finish stage                                52.3%                 52.7%
=========== =========================================== ===================== ======================

Before its ECO rounds, build B's route read setup -0.63 ns; the first round's
full route left -1.44 ns and the second -0.58 ns, on paths from the port band
and `u_mem0`'s collar to `u_mem3` at the far end of the stack (worst
u_mem.u_mem0.wen to u_mem3 A_ADDR[6]). The resizer could not buffer one of
those nets (RSZ-0075, makeBufferedNet failed for driver _46814_/Y). Build A's
same paths closed after its second round. These far-macro nets run about
1.6 mm through the side channels, and each full route finds them a different
path, so the ECO rounds do not converge on them. The reset synchronizer's
clock in build B arrives 1.8 ns after the mean of the port registers, where
build A's worst port register was u_mem.u_collar3.fail at 0.613 ns. Why the
tree differs there between the builds was not traced.

The tree differed because of the register tree's latency chain
(runs/clock_balance.rst), which build B's placement sent round the macro
stack three times.

Builds C, D and E
-----------------

Each build is the one before with one more fix, built in a folder of its
own and signed off whole there (`signoff run -j 6`):

- C (flow of 5e0c72e, /var/cache/tsf-S2): the register tree and the clock
  port (runs/clock_balance.rst), the ECO rounds' side-channel pass, 25%
  margins in the second round.
- D (8156d8d, /var/cache/tsf-D): channel repeater chains
  (runs/strip_engine_route.rst) and incremental routes in the ECO rounds
  (runs/strip_engine_eco.rst).
- E (7b9589b, /var/cache/tsf-E): a third ECO round that only resizes cells.

=========== ====================== ====================== ======================
Check       Build C                Build D                Build E
=========== ====================== ====================== ======================
verdict     FAIL                   OPEN (setup row)       PASS
setup       -0.415 ns, 12          -0.413 ns, 2           +0.151 ns
hold        +0.016 ns              +0.031 ns              +0.033 ns
port skew   pass                   pass                   0.244 ns
clock slew  pass                   pass                   136.96 ps at typical
slew        8 pins                 pass                   pass
capacitance 4 pins                 pass                   pass
DRC, LVS    pass                   pass                   pass
=========== ====================== ====================== ======================

Build E's run (`signoff run signoff/strip_engine.toml -j 6 --record`, log
/var/cache/tsf-E/signoff_strip_E.log) ended with SIGNOFF PASS and wrote its
figures to runs/signoff.csv:

::

    SIGNOFF PASS strip_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its other figures: 44,133 placed cells, 718,379 um2 of cell area, die
1,987,813 um2, 73.80 mW over the peak window with an IR drop of 2.92 mV, and
the port registers' mean clock arrival at 3.121 ns at slow.
