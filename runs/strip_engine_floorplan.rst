strip_engine: floorplan for 53% utilization
===========================================

The routed partition read 48.4% utilization on a die of 1100.16 x 1939.14 um
(2,133,350 um2), against 53% +/- 1 and a die-area goal of 2,005,000 um2. Its
side channels held no cells by design, and the register bands held about 22%
of their rows. Measured on the trial flow's routed partition (build
/var/cache/tsf-next):

=================.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Trial
     - Change
     - Placed WNS / TNS (ns)
     - Overflow
   * - S1
     - present stack, core for 53%, channels take cells at 50% beside the near macros and 33% beside the far ones, register bands 45%
     - -0.04 / -0.04
     - 7,874
   * - S2a
     - u_mem2 turned to MX, back to back with u_mem0, its register band gone (datapath band 780 um)
     - 0.00 / 0.00
     - 1,861
   * - S2b
     - S2a, channels beside u_mem1 without cells, bands 30%
     - -0.58 / -0.59
     - 150
   * - S2c
     - S2b, channels beside u_mem0 at 33%
     - -0.76 / -5.14
     - 40
   * - S2d
     - S2c, both far macros' word copies inside the near macro's span instead of in the channels' mouths
     - -0.04 / -0.04
     - 97
   * - S2e
     - S2c, only u_mem2's word copies inside u_mem0's span
     - -0.15 / -0.49
     - 4
   * - S2f
     - S2e, every open channel at 25%
     - -0.26 / -0.71
     - 110
   * - R90
     - four macros turned R90 into a west and an east column, pins facing a central datapath band, port band across the north
     - -0.46 / -0.83
     - 0, then GRT-0232 after repair
   * - R90b
     - R90, 40 um bands along the pin edges and the port band at 30%, place density 0.74
     - 0.00 / 0.00
     - 0

S1 shortened the datapath band to 659 um, and global routing overflowed over
both near macros (vertical demand of 3,455 on Metal2 and 2,924 on Metal4).
Where the overflow sat over `u_mem1`, its nets ran from datapath registers
that global placement had put in the south register band, past the macro
(for example g_lane[0].slot_bits[94] at (910, 257) with its driver at
(887, 541)). The open channel beside `u_mem1` let the placer spread the
datapath band's cells into that band.

The reviewer's finding DR-24 led to S2a: `u_mem2` faces the port band and
sits back to back with `u_mem0`, which gives the north register band's
height to the datapath band. S2b closed the channels beside `u_mem1`
again, which removed the overflow over that macro. What was left sat at the
mouth of the west channel below `u_mem0`, where `u_mem2`'s word copies were
placed (23 of S2c's 40). S2e moved those copies inside `u_mem0`'s span and
left 4 overflows, all in the gcells at `u_mem0`'s south-west corner (y 1288.8
to 1296.0 um). Moving `u_mem3`'s copies too (S2d) put 35 overflows at
`u_mem1`'s east corner instead, and fewer cells in every channel (S2f)
packed the datapath band harder and overflowed 110.

R90 routed globally with no overflow before repair, but its incremental
route after the repairs stopped on congestion (GRT-0232): a net whose pins
all lay near x 230 um detoured west over `u_mem0` through gcells without
vertical capacity, because the west edge of the central band had run out of
vertical tracks for the write data, mask and BIST buses. A second R90 trial
capped 40 um bands along each macro's pin edge and the port band at 30%,
with a place density of 0.74. It placed at 0.00 / 0.00 and routed globally
with no overflow, and was clean in setup and hold after the global route
stage's repairs, with 71 slew, capacitance and fanout misses left (worst
u_mem1 A_BM[40] at 1.29 ns against 0.60 ns). Its cell area grew by 1.163 to
global route, against the 1.19 that the outline assumed. Open for that
direction: access to the 0.26 um Metal2 pins on a vertical edge with Metal3
blocked over the macro, which only detailed routing shows, and one via stack
per macro periphery supply pin where the Metal5 macro straps gave way to
connections from the macros' Metal4 pins straight to TopMetal1.

Decision
--------

The stack of S2e is taken (S2h), with the mouths of the channels below
`u_mem0` (ten rows) capped at the channels' density of 33%, to clear the
corner gcells. It placed at -0.13 / -0.32 ns, routed globally with no
overflow, and was clean in setup and hold after the global route stage's
repairs. It keeps every macro's pin edge facing logic on the pin layer's own
direction, needs no change to the power grid or to the partition's supply
pins, and its outline (1100.16 x 1806.84 um) leaves the top's layout
unchanged apart from its height.

R90b's figures came in when S2h's whole run was already under way. Both
reach global route with no overflow and timing met after the stage's
repairs. R90b was routed in detail beside it, to see the pin access that
decides that direction. The router found access points for all 1,934 macro
pin shapes on the turned edges, planar on Metal2 (#macroNoAp 0), finished with
no marker, and after one round of antenna diodes with no marker and no
antenna net (route log of build /var/cache/tsf-R). R90b therefore stands as a
routable alternative; it was not taken further than the route stage.

Floorplan check
---------------

`flow/check_floorplan.tcl`, which CI runs on the placed partition, now
expects `u_mem2` in MX, a placed utilization of 44 to 50% (53% over the 1.12
growth from placement), a routed one of 52 to 54%, and a die of at most
2,005,000 um2. Run on the earlier floorplan's placed database (build
/var/cache/tsf-next), it fails on exactly those three items:

::

    FAIL u_mem2 is R0, not MX
    FAIL die area 2133364 um2 is over 2005000 um2
    FAIL placed utilization 42.9% is outside 44% to 50%

Sign-off of the S2h partition
-----------------------------

The S2h partition, routed and through both ECO rounds at commit 8ca7e5a, went
through the whole sign-off (build/signoff/strip_engine, log
build/signoff_logs/strip_engine.log). Its DRC found 80 NW.b1 markers, all on
the west edges of `u_mem3`, `u_mem0` and `u_mem2`, whose side channels now
hold cells and fill:

::

    fail rule/NW.b1: 80 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (157.08, 1663.20) in strip_engine, ...

The rows stopped 1.92 um from the macros' sides, so the cells' NWell came
1.68 um from the macro's NWell at its west edge. The earlier floorplans kept
every side channel empty, and `u_mem1`'s channels are still empty, which is
why neither showed it. The same fault at the top's FIFO macros was fixed the
same way. The rows now stop 3.84 um from a macro's sides, and the partition is
being built again from its floorplan with that change.
