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

=============== ===================================================== =================================
Check           Worst item                                            Figure
=============== ===================================================== =================================
slack, setup    func, slow, u_peak.n_in[3] to u_hits.pend[47]          -0.431 ns, 19 endpoints
slack, hold     func, fast, u_mem0.din[6] to u_mem2 A_DIN[6]            -0.138 ns, 30 endpoints
slack, hold     shift, fast, u_seq.dy1[18] to rd_addr[29] SCD           -0.076 ns, 6 endpoints
clocks          port skew at slow, u_rst.stage2 at 4.396 ns, mean 3.548  0.848 ns against 0.5, 20 of 221
clocks          slew at typical, start and seq_busy clock pins           445 ps against 150, 5 pins
electrical      slew at slow, best_h[230] SCD                            3.171 ns against 2.507, 86 pins
electrical      capacitance at slow, input13551/X                        488.6 fF against 300, 4 pins
antenna         net11214 on Metal4 at g_lane[0].slot_bits[52] D          ratio 362 against 200
=============== ===================================================== =================================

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

We first tried to repair hold and slew on the routed database, as an ECO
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
the full 3.29 m of wire. We stopped it and dropped the ECO stage.

Second route
------------

The repairs moved ahead of detailed routing instead. The global route stage
now repairs setup with a margin of 0.3 ns and hold with 0.15 ns (from 0.0
and 0.03), which covers the difference between its estimates and sign-off's
extraction on the first route, and the clock tree stage adds the far clock
buffers.
