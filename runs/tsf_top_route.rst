tsf_top: clock tree, routing and GDS on the widened partition
=============================================================

These runs took the top from placement to a routed database. They used a copy
of the partition's abstract as its flow had written it for the widened outline
(1100.16 x 1844.64 um, build/flow_scratch_top/abstract_wide), so the die is
now 4558.08 x 2268.00 um and the six supply taps of each rail moved with it.
That abstract comes from the partition's placed database, before its tree.
Its arcs carry no clock latency, while its clock tree path reads 0 to 13.8 ns
at slow, the delay of an unbuffered clock net. The project's copy sets the clock tree
path to zero so that the top is balanced to the partition pins as the arcs
assume. The routed abstract will give the real insertion delay, and the tree
builder and the balance report read it from the Liberty view unchanged.

Clock port wire
---------------

In the first tree each clock port drove the wire to the root buffer in the
middle of the die, about 2.3 mm and 0.4 pF, from the SDC's buf_2 driver::

    Fanout  Cap    Slew   Delay   Time
         2  0.400  1.261  1.076   1.076 ^ clk_core (in)
         2  0.029  0.087  0.417   1.493 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)

The CTS stage now places a buf_16 at each clock pin before the tree is built.
This took the port slew to 0.08 ns. It also showed what sets the depth of the
clk_core tree. The tree builder puts the four partitions and the 32 clock
gates on one tree and the registers on another, and then delays the register
tree by 18 buf_16 cells (2.0 ns at slow) to meet the gated branches. The mean
register latency at slow went from 3.84 to 4.24 ns.

Reset bound
-----------

The reset input delay counts from the register at the mean arrival, and
set_max_delay -ignore_clock_latency does not take that latency out again. The
bound of one period thus shrank with every nanosecond of tree::

     3.472    7.301 ^ input external delay
     0.218    9.121 ^ u_core_reset.stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
     8.680    8.680   max_delay
    -0.889   slack (VIOLATED)

Both SDCs now add the mean arrival (mean_clock_arrival, one corner at sign-off
and the slow one in the flow) to the period, which keeps one period from the
edge that the input delay refers to. The same SDC change bounds the six
synchronizer inputs in shift mode, where they crossed between the two scan
clock trees with hold misses of up to -1.20 ns on data pins that shift does
not use.

Setup repair with scan enable free
----------------------------------

Scan enable and test mode are left free during repair so that shift paths get
hold buffers. Free, they also make scan_en a data path into the SCE pin of
every clock gate, which no mode times (-9.7 ns on 856 endpoints). At the CTS
stage the setup repair spent itself there, and at global route it left real
paths short::

     5.112    5.112   clock network delay (propagated)
    -0.747   slack (VIOLATED)   reg_value[0] to u_link_rx.layer[1]

The global-route stage now holds both ports at 0 for setup repair and frees
them for hold repair. The CTS stage still repairs both with the ports free.

Antennas
--------

The route stage puts a diode beside each partition input and beside each
top-level load of a partition output (1,022), since the abstract has no
antenna values. Repair from the global route then found only 3 nets, but 45
broke the rule after detailed routing, all over 350 um long::

    Net: cfg_data[0]  ...  Metal3  Cumulative area ratio: 213.11  Required ratio: 200.00 (VIOLATED)

Their 180 diodes moved enough cells that the second detailed route started
from 1,233 markers and stalled for over 20 minutes in one tile in its fourth
pass. The stage now also gives every input on a net of over 300 um a diode
before global routing (1,799). The first detailed route then left 6 nets, the
second one routed clean in four passes, and check_antennas found none.

Results
-------

==================================== ============ ============ ============ ============
Figure                               first tree   port buffers reset bound  routed
==================================== ============ ============ ============ ============
setup WNS, slow (ns)                 -0.889       -1.296       +0.105       +0.324
hold WNS, fast (ns)                  +0.022       +0.017       +0.017       -0.616
clk_core mean latency, slow (ns)     3.84         4.24         4.24         3.07
partition balance, worst (ns)        0.935        0.867        0.867        1.100
link registers from the mean (ns)    0.915 [1]_   0.144        0.144        0.391
shift-mode hold, fast (ns)                                     -1.198       -0.394
==================================== ============ ============ ============ ============

.. [1] counted the clock gates of the framer with the registers; flops only
   from the second run.

Timing up to the global route is with placement or global-route parasitics,
and the routed column with the platform's extraction, all with 5% derates and
the setup uncertainty. The global route had no overflow (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15) and gave setup +0.275 ns and hold -0.155 ns after
repair. The routed top has no routing rule marker and no antenna violation,
1,495,800 um of signal wire and 84,420 vias. Cells take 15.7% of the spine
rows (228,262 um2 without fill and diodes). Detailed routing took 9.5 minutes
of the stage's run on four threads.

The routed hold miss is skew between gated branches that the extracted clock
wires show and the estimates did not::

    0.614  clkbuf_0_u_link_rx.tile_clk/X                 launch, fast corner
    1.362  clkbuf_0_u_cand_merge.u_write_gate.gated_clk/X   capture
   -0.616  slack (VIOLATED)   packet_errors[4] to fifo_data[28]

The flow has no repair after detailed routing yet. OpenSTA counts the diodes
as fanout, so 32 clock buffers read 12 to 16 loads against the limit of 8,
with at most 8 registers each.

Sign-off
--------

The whole run (build/signoff_top_full, 6 minutes) ended in SIGNOFF FAIL. Its
own extraction reads setup and hold worse than the flow's:

========================= ============================================ ====================
Check                     Worst item                                   Figure
========================= ============================================ ====================
slack, setup              func, slow, write_ptr to fifo_data[30]       -0.471 ns, 1 endpoint
slack, hold               func, fast                                   -0.205 ns, 70 endpoints
slack, output hold        scan_out[65], fast                           -0.199 ns
clocks, port skew         clk_core chain ends, slow                    1.29 ns (limit 0.5)
clocks, slew              hit_credit[1]/CLK, typical                   159.6 ps (limit 150)
electrical, slew          partition_diode_4/A, slow                    2.68 ns (limit 2.51)
electrical, capacitance   place4645/X, slow                            736 fF (limit 600)
constrained               scan_out 0 to 63                             64 endpoints
crossings                 partition scan_out to scan_out               64 paths
power, ir, drc, lvs       no partition GDS                             not run
levels, record            no partition run, no record row              not run
========================= ============================================ ====================

Placement, grid, routing, antenna, macros, sdc, exceptions, equivalence,
gate simulation, coverage and mutants passed. The crossing entries were
renamed after this run to the register names that synthesis gives (the write
pointer's register is named after its synchronizer input, and the top Gray bit
of the release pointer is merged with its binary count), and a crossings-only
run then left only the partition scan_out paths. Every failing item has a row
in signoff/pending.

Open
----

- Hold after routing (-0.616 ns in function mode and -0.394 ns in shift mode
  at fast) needs a repair round on the extracted database, as in an ECO.
- The partition boundary is not balanced to 0.3 ns (1.10 ns for u_strip0 at
  slow), and the image link registers lie 0.39 ns from the mean arrival, since
  the tree builder balances the gated branches coarsely. With the routed
  abstract's insertion delay the register tree will have to be later still,
  which also lengthens the port paths.
- The clk_core tree is deep because of the delay chain above. Taking the
  clock gates off the macro tree, or building the gated branches from taps of
  the flow's own, is the next step.
- Shift-mode hold is repaired only in function mode with the scan ports free.
- The GDS has an empty cell in place of each partition until the partition's
  GDS exists.
- These runs ran the route and finish stages by their own commands after the
  shift SDC changed, so the make targets will rebuild from synthesis once.
