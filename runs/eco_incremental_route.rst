ECO rounds that route only the changed nets
===========================================

Every ECO round of both levels (the trim stage, the three timing ECO rounds
and the functional ECO) repairs on the extracted routed database and then
routes again in detail. Until now the timing rounds and the trims removed the
wire of every signal net first and routed the whole design from its guides.
On release 1.1 that full route moved the top's worst setup path from
+0.13 ns in the third round's input to +0.032 ns at sign-off, with no cell on
the path changed (runs/release_1_1.rst).

Cause
-----

The full route was a workaround. Extraction orders every wire that it reads,
which merges segments and drops the router's patches, so the database that
the repairs worked on no longer held the router's own wires. The first ECO
attempts kept the untouched nets' wires on such a database, and the router
refused the diagonal steps onto off-grid macro pins and ports (DRT-1010),
then left 451,467 markers after its first pass (runs/strip_engine_eco.rst).

We confirmed the rewrite on the partition's second-round database
(/var/cache/h_eco/strip_engine/logs/probe_extract.log)::

    [INFO RCX-0045] Extract 43251 nets, 254177 rsegs, 254177 caps, 373012 ccs
    PROBE extraction changed 43251 of 43251 wires

Fix
---

- ``eco_parasitics`` extracts each net on a copy of its wire and puts the
  router's wire back after the SPEF is written.
- ``eco_connections`` records every signal net's pins with the master,
  location and orientation of each cell on it, before the round's first
  edit. After legalization ``eco_clear_wires`` removes the wires of the nets
  whose entry changed (new, removed, resized or moved cells and changed
  pins). The same procedures serve the functional ECO, which had its own
  copy, and the antenna rounds, which now also report their count.
- ``eco_detailed_route`` stops when a signal net with two or more pins has
  no wire after the route (``eco_unrouted_nets``).

The global route was already incremental (``eco_start_route`` and
``eco_end_route``) and is unchanged.

Copies and the unrouted check were tested on the top's third-round database
of release 1.1 (/var/cache/h_eco/probe2/out/checks_bad.log):

- Extraction on copies left 0 of 11,337 wires changed, against 11,325
  changed by extraction on the wires, and the two SPEF files are the same
  apart from their date line.
- With the wire of ``net4413`` removed and the router stubbed out, the round
  stopped with ``detailed_route left 1 nets without a wire: net4413``.
- The check finds no unrouted net on release 1.1's final databases of both
  levels.

Measurement
-----------

We ran the third ECO round of each level twice from release 1.1's
second-round databases (copied from /var/cache/tsf-R14), on four threads.
The full route used main's scripts (18079c2) in /var/cache/h_eco/m_full and
the incremental one this branch's scripts in /var/cache/h_eco/m_incr. The
top used release 1.1's partition views. Timing is
flow/common/corner_timing.tcl on each round's output, extracted as the finish
stage does (mode func, /var/cache/h_eco/probe2/timing and timing_path). Wire
counts compare every net's pins and the full opcode stream of its wire with
the input's (/var/cache/h_eco/probe2/out).

============================== ============ ============ ============ ============ ============ ============
Figure                         partition                              top
------------------------------ -------------------------------------- --------------------------------------
\                              input        full route   incremental  input        full route   incremental
============================== ============ ============ ============ ============ ============ ============
run time of the round                       27 min 17 s  11 min 56 s               8 min 24 s   3 min 34 s
nets routed again in detail                 43,215       39 + 1                    11,312       12
unchanged nets, new wire                    14,442       12                        4,274        227
markers after the first pass                13,678       446                       4,101        640
markers at the end                          0            0                         0            0
antenna diode rounds                        1            1                         1            0
signal nets without a wire                  0            0                         0            0
setup WNS, slow                +0.121 ns    +0.285 ns    +0.293 ns    +0.128 ns    +0.032 ns    +0.129 ns
hold WNS, fast                 +0.027 ns    +0.031 ns    +0.030 ns    +0.066 ns    +0.062 ns    +0.080 ns
============================== ============ ============ ============ ============ ============ ============

"39 + 1" is the round's route and its antenna round. The unchanged nets are
those whose pins and cells are the same as in the input (43,215 and 43,209 at
the partition, 11,325 and 11,323 at the top, since the routes add different
diodes).

The top's worst setup path is the same in all three databases, from
``u_cand_merge.g_buffer[1].u_buffer.read_ptr[0]`` to ``fifo_data[24]``. The
full route took it from +0.128 to +0.032 ns, as at sign-off of release 1.1,
and the incremental route left it at +0.129 ns. At both levels the full
route gave the same wires, net for net, as release 1.1's third round, and
the partition's incremental round the same wires as an earlier run of the
same scripts (/var/cache/h_eco/incr).

Nets that the router routes again
---------------------------------

At the partition the router gave a new wire to 12 unchanged nets, which it
ripped up to clear markers beside the new cells. At the top it gave one to
227, and 198 of them are clock nets with the clock tree's non-default rule
(CTS_NDR_0), such as ``clknet_0_clk_core_buffered`` and the trim's delay
nets (``delaynet_*``). Read back, their kept wires are marked for Metal1
spacing at their pin access, beside the rails and each other, although the
route that wrote them ended with no marker. A diagnostic run with a marker
report after each pass (/var/cache/h_eco/diag, the same scripts) shows it::

    violation type: Metal Spacing
        srcs: net:VDD net:delaynet_178_clk_core
        bbox = (125.0200, 2027.3200) - (125.1350, 2027.5000) on Layer Metal1

After the second pass 593 of the 596 markers were Metal1 spacing, 201 of
them against VDD or VSS. The router clears them itself in its last passes by
routing those clock nets again, so we keep the incremental route at the
top as well. The new clock wires moved hold at fast from +0.066 to
+0.080 ns.

The top's trim stage
--------------------

We also ran the top's trim stage with this branch's scripts on release 1.1's
routed top (/var/cache/h_eco/t_incr, 3 min 56 s). Its one route changed 6
nets and left 0 markers after 581 in its first pass, with no antenna round.
As in release 1.1, the second round stopped with no step that lowers the
larger offset. The router gave a new wire to 223 of the 11,173 unchanged
nets, 197 of them clock nets, where release 1.1's full route gave one to
3,904.

The partitions whose clock pins the trim did not touch now keep their
offsets from one round to the next (ns, slow and fast, from trim.rpt):

================= ================= ======================== ========================
Clock pin         round 1           round 2, release 1.1     round 2, changed nets
================= ================= ======================== ========================
u_strip0/clk_core -0.015 / -0.088   -0.021 / -0.090          -0.015 / -0.088
u_strip1/clk_core -0.015 / -0.078   -0.029 / -0.086          -0.015 / -0.078
u_strip2/clk_core +0.161 / -0.021   +0.061 / -0.066          +0.062 / -0.065
u_strip3/clk_core +0.024 / -0.063   +0.017 / -0.068          +0.024 / -0.064
clk_core_boundary +0.052 / +0.053   -0.046 / +0.008          -0.051 / +0.005
================= ================= ======================== ========================

Not checked
-----------

- Only the third round of each level and the top's trim stage were run.
  The first and second rounds, the partition's trim stage and the functional
  ECO use the same procedures but were not run with them, and no stage after
  these was run on their outputs.
- Opens were checked only as signal nets without a wire and through the
  router's markers. The connection of each wire to every pin was not
  checked, and sign-off was not run on either output. A cell moved off its
  routed pins gave no warning from extraction.
- The mode check that make runs after each top stage (shift mode) was not
  run on these outputs.
- The run times come from a machine shared with other work.
- The router printed neither DRT-1010 nor DRT-1231 in any run.
