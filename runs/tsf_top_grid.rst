tsf_top: supply straps and taps
===============================

Each rail enters through six taps on TopMetal2, at 25, 50 and 75% of the north
and south edges. The top's share of the static drop is 1.0% of 1.2 V, so 12 mV
on each rail at the workload's power, measured from the taps. Until the
workload run gives the real figures, 80 mW is taken for each partition and
25 mW for the top's own cells (its placed netlist at an activity of 0.2),
345 mW in all, so 0.29 A on each rail.

Grid
----

- TopMetal2 straps run east to west over the whole die, 36 pairs of 18 um per
  net with 6 um between VDD and VSS. The pitch is stretched so that the outer
  pairs lie on the south and north edges (68.80 um on the 2475.90 um die). The
  6 um gap keeps the 5 um that TM2.bR asks of lines wider than 5 um, and the
  layer is 52% covered, under its 70% density limit.
- TopMetal1 runs north to south on every partition supply pin, 6 um wide, VDD
  every 37.8 um and VSS 18.9 um after it, 26 of each per partition. Over the
  partitions these are drawn by flow/tsf_top/pdn.tcl from the abstract's pins,
  because pdngen cuts its own straps at a block with pins on the layer. pdngen
  draws the same straps through the spine and the south margin, where they
  carry the rail via stacks, so each strap runs the full die height.
- TopMetal1 trunks of 16 um per net in each 39.36 um channel and of 4 um per
  net in each 19.68 um margin, 2.5 um clear of the partitions.
- Metal1 rails on the spine rows, joined to TopMetal1 by stacks of at most two
  cut columns. The FIFO macros get Metal5 straps of 5 um, VDD every 40 um from
  16.9 um above their lower edge, which cross the Metal4 pins VDD!, VDDARRAY!
  and VSS! and meet the TopMetal1 straps above.

Derivation
----------

The resistances are the technology LEF's: 14.5 mohm a square on TopMetal2 and
21 mohm on TopMetal1.

- North to south. TopMetal1 gives each net 680 um of width across the die
  (624 um on the partitions, 56 um in channels and margins), 16.4%, so
  128 mohm a square. With the load spread evenly and fed from both edges, the
  middle of the die lies R (I / W) H / 8 = 0.128 x 69 uA/um x 2476 um / 8 =
  2.7 mV below the edges.
- East to west. TopMetal2 covers 26% of the height for each net, so 55 mohm a
  square. Spreading from a tap to half the tap pitch (520 um) in the combined
  sheet, (I / 6 pi) sqrt(Rx Ry) ln(520 / 9) = 5.2 mV, an upper bound since it
  takes the whole tap current through one point.
- Current density at 1.25 times the load. A tap takes 60 mA, which splits east
  and west along an 18 um strap, 1.7 mA/um against 70% of the 16 mA/um limit
  (11.2 mA/um). A partition strap carries at most a few mA between two
  TopMetal2 crossings, and each crossing holds about 27 TopVia2 cuts.

Check on the placed top
-----------------------

OpenROAD's analyzer read the placed database at the slow corner's cell power,
with each partition drawing 80 mW and the six taps of each net as 10 um
sources at 1.2 V. It uses the technology LEF's resistances, as sign-off does.

=========================================== ============ ============
Run                                          VDD (mV)     VSS (mV)
=========================================== ============ ============
spine 332 um, straps on pins full height     16.8         5.9
spine 400 um, straps on pins full height     6.1          28.8
spine 400 um, straps on pins end 5 um past   2.1          2.8
=========================================== ============ ============

The first two rows are set by rows of cells that lost their rail via stacks to
pdngen's trim step (tsf_top_spine.rst). With that fixed the drop is under 0.25%
of the supply on both rails, about a quarter of the share, so the straps are not
the limit even if the partitions draw twice the planned power.

Taps
----

These are the feed points for power.sources of the sign-off configuration, on
the current floorplan (build/tsf_top/reports/pdn_taps.txt gives them after
every run):

==== ========= ========= =========
Net  Layer      x (um)    y (um)
==== ========= ========= =========
VDD  TopMetal2  1039.68   21.78
VDD  TopMetal2  2079.36   21.78
VDD  TopMetal2  3119.04   21.78
VDD  TopMetal2  1039.68   2429.78
VDD  TopMetal2  2079.36   2429.78
VDD  TopMetal2  3119.04   2429.78
VSS  TopMetal2  1039.68   45.78
VSS  TopMetal2  2079.36   45.78
VSS  TopMetal2  3119.04   45.78
VSS  TopMetal2  1039.68   2453.78
VSS  TopMetal2  2079.36   2453.78
VSS  TopMetal2  3119.04   2453.78
==== ========= ========= =========

Not checked
-----------

The powers are estimates, and the drop was read at placement, before the clock
tree, fill and decap. Current density was worked out by hand and not read from
the analyzer's currents. The partition's own drop (0.6%) adds to these figures.
