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
