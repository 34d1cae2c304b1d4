strip_engine: supply straps
===========================

The partition is fed only through its TopMetal1 straps, which are also its
supply pins, and the top draws its own TopMetal1 exactly on them. The
partition's share of the static drop is 0.6% of 1.2 V, so 7.2 mV on each rail at
the workload's power, taken as 80 mW a partition until the workload run
gives it.

Grid
----

- Metal1 rails of 0.44 um on every row boundary.
- TopMetal1 straps of 6.0 um, full height, VDD every 37.8 um and VSS 18.9 um
  after each VDD strap (26 of each), centred on the 1000.32 um width. The
  numbers live in flow/common/partition_grid.tcl, which the top reads.
- Via stacks from each rail to each strap of its net, limited to two cut columns
  so that a stack takes no more than two Metal2 and Metal4 tracks.
- Metal5 straps of 5.0 um across every macro, VDD every 40 um from 16.9 um above
  the macro's lower edge and VSS 20 um after each. In both orientations a VDD
  strap crosses the periphery pins (VDD!) and four cross the array pins
  (VDDARRAY!). They join the Metal4 pins to the TopMetal1 straps that pass over
  the macro. Metal5 between the macros and in the side channels stays free for
  the far macros' buses.

Derivation
----------

The resistances are the technology LEF's: 0.135 ohm a square on Metal1, so
0.307 ohm/um for a rail, 0.103 on Metal5 and Metal4, 20 ohm a cut on Via1 to
Via4 and 4 ohm on TopVia1.

- Load. A macro reading every cycle takes 68.9 pJ a read at 115.2 MHz, 7.9 mW,
  so 6.6 mA a rail for each macro and 32 mW for all four. The other 48 mW
  (40 mA) is drawn by the rows, about 1.43 mm2, so 28 nA/um2 on average. The
  grid is sized for three times that (84 nA/um2) in the densest logic.
- Rail. A rail feeds a 3.78 um band, so it carries 0.32 uA per um. Between two
  straps of its net (37.8 um) it drops i r P^2 / 8 = 0.02 mV, and at the outer
  straps, which leave at most 32 um of rail to the core edge, i r L^2 / 2 =
  0.05 mV.
- Stack. Each stack collects one pitch of rail, 12 uA. Two cuts on each of four
  via layers and TopVia1 make about 42 ohm, so 0.5 mV.
- Macro. About 21 straps of each net cross a macro, each meeting five Metal5
  VDD straps (four VSS) through about 35 TopVia1 cuts, and the Metal5 straps
  meet each Metal4 pin through a via array every 40 um. Each of these steps
  drops under 0.05 mV at 6.6 mA.

So the partition's own drop is under 1 mV on each rail, well inside 7.2 mV.
The pitch is set by the top rather than by this budget. Drawn on the pins, the
straps carry the top's north-south current, and 26 straps of 6 um give each net
156 um of TopMetal1 across the partition (0.28 ohm over its 2.05 mm height).
Their density is 32% of TopMetal1, above the layer's 25% minimum. At 1.25 times
the workload's power a strap carries under 4 mA of its 90 mA limit, and a Via1
cut under 10 uA of its 0.4 mA.

Check on the placed partition
-----------------------------

The drop was read with OpenROAD's analyzer on the placed database after a trial
clock tree (built only for this, so that no clock gate drives its whole bank
alone), with every net toggling at 0.15 and the straps as sources. It used the
technology LEF's resistances, as sign-off does.

================================ ======== ========== ==========
Grid and placement               Power    VDD (mV)   VSS (mV)
================================ ======== ========== ==========
10 um straps at 75.6 um          79.8 mW  6.1        5.0
6 um straps at 37.8 um           79.8 mW  2.4        3.2
same, final placement            81.2 mW  2.1        1.1
================================ ======== ========== ==========

All rows are at the slow corner (1.08 V). The first row was read with the
platform's layer resistances for Metal1, which are ten times the LEF's, so it
overstates the rails. Its worst cells sat where one net's last strap left about
56 um of rail to the core edge, and that cantilever is why the pitch was halved
before the top took the numbers. On the final placement, after the side
channels were cleared, the worst VDD node is a clock buffer of the peak buffer
at the east edge and the worst VSS node a clock buffer near u_mem0.

Not checked
-----------

The activity is a flat 0.15, not the workload's, and the tree is a trial. The
sign-off drop at the typical corner with the workload's activity, and the
current density at 1.25 times peak power, are read once the partition is routed.
