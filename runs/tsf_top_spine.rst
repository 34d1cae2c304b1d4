tsf_top: spine height and the first row above the partitions
=============================================================

These runs used the partition's own abstract (copied from
build/strip_engine/abstract as written by its flow at the time), which is
1000.32 x 2052.54 um, 200 um taller than planned. The floorplan script takes
the outline from the abstract, so the die grew to 4158.72 x 2407.86 um with the
planned spine of 332.64 um (88 rows).

Congestion under the FIFO macros
--------------------------------

The FIFO macros stand against the north edge at the east end, pins down, and
leave a band of about 100 um above u_strip2 and u_strip3. That band carries the
macros' 376 south-edge pins, all 218 port pins of u_strip3 and the broadcast
to it, and global routing overflowed there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          312989         96734           30.91%             2 /  1 / 726
    Metal5          310659         61011           19.64%             3 /  1 / 1026
    Total          1168598        221921           18.99%             8 /  6 / 2001

The overflowed tiles lay between x = 3000 and 3400 um and y = 1900 and
2250 um. The spine was raised to 400.68 um (106 rows), which makes the band
about 170 um tall. The west part of the spine stays lightly used.

Rail via stacks of the first row
--------------------------------

pdngen cuts its own TopMetal1 straps about 3.2 um short of a block with pins on
that layer, so the pdn stage draws the straps on the partition pins itself. In
these runs they ran over the full die height, on top of pdngen's straps in the
spine. pdngen's trim step then dropped the Metal1 to TopMetal1 stacks of the
first spine row on those straps (PDN-0195, 48 of them), and that row's cells
hung on a long Metal1 rail. The estimated VDD drop peaked there::

    ['wire5571', 'VDD', 'Metal1', '1638.6770', '2078.5470', '1.183225']

Moving the rows alone to two row heights (7.56 um) from every macro still left
31 VSS stacks dropped and put 28.8 mV on VSS in one run. The straps drawn on the
pins now end 5 um past both ends of the partition, overlapping pdngen's own by
about 1.8 um, and no stack is dropped. With rows back at 3.78 um, 14 stacks of
the first row were still dropped, so the rows keep 7.56 um.

Results
-------

=============================== ================== ==================
Figure                          spine 332.64 um    spine 400.68 um,
                                                   straps and rows fixed
=============================== ================== ==================
die (um)                        4158.72 x 2407.86  4158.72 x 2475.90
global route overflow           2001               0
global route wire length (um)   1,918,317          1,462,464
global route time               11 min             5 s
VDD / VSS drop, estimate (mV)   16.8 / 5.9         2.1 / 2.8
setup WNS, slow (ns)            +0.507             +0.791
hold WNS, fast (ns)             -0.149             -0.140
standard-cell area (um2)        169,750            170,349
=============================== ================== ==================

Timing is with ideal clocks, 5% derates and the setup uncertainty. The drop
estimate is explained in tsf_top_grid.rst.

Long paths
----------

Nothing fails at placement, but three paths keep less than 1 ns and will lose
part of it to the clock tree:

- cand_merge to the FIFO (+0.80 ns). The round robin, the record
  multiplexer and the tile-column adder sit between the hit_buffer pointers
  and A_DIN, A_ADDR and A_MEN of both macros, 18 cell levels. Registering
  fifo_write and fifo_data in cand_merge, and having cand_fifo report full one
  record early, leaves only a register between the merger and the macro pins.
- B_DOUT to cand_data (+0.79 ns). 6.9 ns of macro clock-to-output, then about
  1.05 mm of wire from the west end of u_fifo_mem_lo to the output registers
  near the east pins, then the framer's skid multiplexer. A read register at the macro pins, with
  the framer taking the record one cycle later, removes the multiplexer and
  the wire from that cycle.
- mbist to link_rx (+0.95 ns). bist_hold comes from the BIST state and
  reaches the link error counter through the receiver's consume logic. A
  registered hold would take this off the path if the packet-boundary rule of
  the receiver is kept.

Not checked
-----------

The abstract's scan_out pins have no arcs yet, because the engines' chains are
not stitched, so the top's scan_out 0 to 63 were accepted as unconstrained
(TSF_TOP_UNSTITCHED_ENGINES=1). No clock tree, no hold repair and no detailed
routing were run.
