strip_engine: timing ECO on the routed database
===============================================

The ECO stage (`flow/strip_engine/eco.tcl`, with the procedures in
`flow/common/eco.tcl`) runs after detailed routing and restarts from
`route.odb`. It extracts the routed wires and reads them into each corner
with sign-off's capacitance factors, repairs on them, and routes the design
again. Its first runs were made on a copy of the trial flow's routed
partition (route.odb of build /var/cache/tsf-next, the whole run in
runs/flow_correlation.rst), in a build folder of its own
(/var/cache/tsf-eco), on four threads.

Steps
-----

1. Extraction, read into slow and fast with the factors 1.12 and 0.88, and
   the constraints read again on it.
2. Leaf clock buffers whose loads see more than 0.17 ns of slew at slow
   become sg13g2_buf_16.
3. repair_design with 30% slew and capacitance margins, setup with a margin
   of 0.05 ns, hold with a margin of 0.03 ns (0.08 ns at the top) and a
   setup margin of 0.1 ns, setup again, and hold again.
4. Legalization of the new and resized cells only, with every other cell
   locked.
5. Every signal net's wires removed, a full global route with the global
   route stage's layers and adjustments, and a full detailed route.
6. Up to three rounds of antenna diodes and detailed routing.

Attempts
--------

The first attempts kept the wires of the nets that the repairs had not
touched, and removed only those of the changed nets, as a metal ECO does.

- The detailed router refused the database with DRT-1010 on 19 nets, then
  on 16 more after those had lost their wires:

  ::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(313.92, 194.99)
          end=(312.96, 203.28), layer Metal2 on net net5292

  Every such net ends at a macro pin (y 194.99, 512.51, 1621.75 um, the
  macros' pin edges) or at a port (y 1938.3 um), where the routed wire
  steps diagonally onto the off-grid pin.
- With the wires of every net at a macro pin or port removed as well (1,678
  nets), the router started, but read 451,467 markers after its first pass.
  It routes every net from its guide, and the kept wires stood in the way.

The stage now removes every signal net's wires and routes the whole design
again from the updated guides. On the copy that took about 20 minutes on
four threads and ended with no marker.

Result on the trial flow's partition
------------------------------------

Repairs in that run (its margins were 10% then): 75 buffers for 91 slew, 9
fanout and 6 capacitance misses, 3 cells resized for setup, 89 hold buffers,
then no setup or hold miss left. The first detailed route had no marker; 29
nets broke the antenna rule, and one round of diodes left 4. Timing below is
`flow/common/corner_timing.tcl` on the ECO's database, which reproduces
sign-off's figures (runs/flow_correlation.rst).

============================ ================= =================
Figure                       Before (sign-off) After the ECO
============================ ================= =================
setup WNS / TNS, slow        -0.274 / -0.852   -0.014 / -0.014
hold WNS, slow               -0.249            +0.139
hold WNS, typical            -0.248            +0.085
hold WNS, fast               -0.231            +0.013
slew misses, slow            65                33
capacitance misses, slow     3                 2
antenna nets                 3                 4
routing markers              0                 0
============================ ================= =================

The slew misses that remained were on macro data and mask inputs, worst
u_mem1 A_DIN[43] at 1.51 ns against 0.60 ns at slow, on nets that came back
longer from the full route than the extraction that the repair had used. The
stage's slew and capacitance margins went from 10% to 30% after this run,
and the antenna repair from one round to up to three. That run and the
partition's own runs of the stage follow in runs/runs.rst.

The top's stage
---------------

The top's stage (`flow/tsf_top/eco.tcl`) runs the same steps, with hold
repaired in each mode's own case as at global route. Its first run was on a
top built from the trial partition's views with the port-register insertion
(build /var/cache/tsf-topT): 52 buffers for slew, 3 cells resized for setup
and 40 hold buffers, no marker after the full route, and no antenna net after
one round of diodes. Setup went from -0.30 to +0.361 ns at slow. One hold
endpoint was left at -0.133 ns at fast (g_steer[3].u_write_steer.hold_data[30]
to the scan data pin of hit_credit[1]), which the repair had closed before the
reroute, so the top's hold margin is 0.08 ns.

On the partition's own route (the S2h floorplan), the stage first brought
its global route up to date incrementally, as on the copy. With 217 buffers
for 185 slew, 94 capacitance and 6 fanout misses, 22 cells resized and 40
hold buffers, that incremental route stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now routes the whole design globally after the repairs, with the
same layers, adjustments and 60 congestion iterations as the global route
stage, and it read no overflow at either level.

Second round
------------

After the first round on the new partition the finish stage read setup
-0.62 ns (TNS -1.25 ns) at slow, where the round's repair had left none, and
hold at 0.00. The worst path runs from u_mem.bist_en0 in the port band to
u_mem3's A_MEN at the far end of the stack, through a sg13g2_buf_1 that the
full route left driving 0.26 pF (1.27 ns). The full route had moved the long
nets and the clock wires, and at the top one scan path lost 0.2 ns of hold the
same way. A second ECO stage (`eco2.tcl` at each level) therefore repairs on
the first round's own extraction, with setup kept 0.1 ns in hand, and routes
again; the finish stage reads its database.

On the rebuild with the wider side halo, the first round stopped in
legalization:

::

    [WARNING DPL-0005] Overlap check failed (1).
     g_lane\[1\].u_accum.sum\[203\]$_DFF_P__4053 (sg13g2_tiehi) overlaps
     g_lane\[0\].u_fetch.rd_word\[113\]$_DFF_P_ (sg13g2_sdfrbpq_2)
    [ERROR DPL-0033] detailed placement checks failed.

The repair had upsized an rd_word register, which the floorplan places FIRM,
so the legalizer could not move it off its locked neighbour. A resized cell
is now freed before legalization, whatever its status.

Incremental route
-----------------

Each round's full global route moved nets that the repairs had not touched.
On partition build C (flow of 5e0c72e) the second round repaired setup on
the first round's extraction, with 0.1 ns in hand, and then read -0.41 ns
after its full route (sign-off: -0.415 ns, 12 endpoints, accum_first to
g_lane[0].u_accum.sum[229]). The path runs through two side-channel
repeaters, and the full route had lengthened its channel runs:

::

    2  0.35  2.20  1.62   7.27 ^ wire15563/X (sg13g2_buf_1)
    2  0.41  1.30  0.95   9.60 ^ place12637/X (sg13g2_buf_2)

The same repair was run again from build C's first-round database
(eco.odb) in a trial session, with the global route started incrementally
before the first change and ended after legalization, so that the guides of
every untouched net stood (`global_route -start_incremental` and
`-end_incremental`, both with `-allow_congestion`). The incremental route
took 151 nets, and the detailed route, from the kept and the new guides with
every wire removed, ended with no marker in 22 minutes on three threads.
The earlier incremental attempt (GRT-0232 above) had started the route
before the stage's layers and adjustments were set, and without
`-allow_congestion`.

=========================== ====================== ======================
Build C, second round       Full global route      Incremental route
=========================== ====================== ======================
setup WNS at slow           -0.415 ns (sign-off)   +0.209 ns
hold WNS at fast            0.000 ns (sign-off)    +0.029 ns
slew misses at slow         8                      3
capacitance misses at slow  4                      0
routing markers             0                      0
=========================== ====================== ======================

The incremental figures are `flow/common/corner_timing.tcl` on the trial's
database (/var/cache/tsf-inc), which equals sign-off at every corner
(runs/flow_correlation.rst). Both rounds at both levels now route this way.

Two of the three slew misses left were macro inputs driven by a sg13g2_buf_1
of an earlier repair that also drives a channel repeater, which repair_design
did not resize (u_mem2 A_BIST_ADDR[7] at 1.69 ns against 0.595 ns). After
repair_design, each round now makes a buffer that drives a macro input over
0.45 ns a sg13g2_buf_8. The third was u_mem3 A_BM[0], whose net crossed
u_mem1 because the trial left out the rounds' side-channel pass.

Side-channel pass
-----------------

Legalization moves a repair buffer that was placed over a macro to the
nearest row, often on the far side, and the net then crosses the macro. On
build B such buffers drove u_mem3's A_BM and A_DIN pins around u_mem1 at
1.3 ns of slew. Each round now runs the side-channel pass of the clock tree
stage after legalization and legalizes its repeaters; on build C it found 3
such nets in the first round and none in the second.

Build D
-------

Build D (flow of 8156d8d) adds the channel repeater chains of the route
record and routes both ECO rounds incrementally. Each round's repair, its
incremental route and its result, in the flow's timing on extraction:

=========================== ============ ============ ============
Build D                     routed       first round  second round
=========================== ============ ============ ============
setup WNS at slow           -0.20 ns     -0.36 ns     -0.41 ns
setup TNS at slow           -0.36 ns     -0.43 ns     -0.64 ns
hold WNS at fast            -0.01 ns     0.00 ns      0.00 ns
nets routed again globally               514          59
macro input drivers upsized              87           20
slew / capacitance misses   74 / 19      17 / 0       0 / 0
=========================== ============ ============ ============

Slew and capacitance closed, but setup did not. The second round's repair
resized three cells on the worst path and read +0.215 ns, and its route of
59 nets left the same path at -0.41 ns (u_mem.u_collar0.exp2[0] to
u_collar0's fail register in the port band, through a compare result that
runs about 450 um up the west side channel):

::

    2  0.17  1.10  0.96  11.08 ^ _46506_/X (sg13g2_a21o_1)
    1  0.01  0.29  0.38  11.46 v _46507_/Y (sg13g2_a22oi_1)

Both rounds warn that the nets that they change carry no estimate:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A round that set the global route's estimate before reading the extraction
(`estimate_parasitics -global_routing`, so that changed nets would be timed
from their incremental route) stopped in repair_design:

::

    [ERROR EST-0104] inconsistent parasitics state

That change was taken back, and build D's own rounds stand. The estimate from
the global route alone read +0.227 ns on build D's routed database, where
the extraction reads -0.20 ns, so repairing on it instead would leave
the same kind of gap.

Third round: sizing only
------------------------

A third round (`flow/strip_engine/eco3.tcl`, after the second) repairs setup
with cell sizing alone, with no buffer inserted or removed and no pin swap,
so that every net keeps its extracted wires and the repair reads what the
route will give. Hold is checked after it with the usual margins. Build E is
build D with this round (flow of 7b9589b, /var/cache/tsf-E):

::

    [INFO RSZ-0100] Repair move sequence: SizeUpMove
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.413 | -0.4 | -0.6 | 2 | u_mem.u_collar0.fail$_DFFE_PN0P_/D
     final |  0 |  1 | 0 | 0 | 0 | +0.0% |  0.059 |  0.0 |  0.0 | 0 | u_mem.u_collar0.fail$_DFFE_PN0P_/D
    [INFO RSZ-0033] No hold violations found.

One cell was resized. The global route had no net to route again, and the
detailed route from the kept guides ended with no marker. The finish stage
then read setup and hold met at slow and fast, with no slew or capacitance
miss.
