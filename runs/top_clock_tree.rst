tsf_top: clk_core tree with a partitions' branch and a shared register delay
===========================================================================

The top's clk_core tree was rebuilt in the CTS stage on a copy of release 1.1's
placed top (run R14, /var/cache/tsf-R14/tsf_top/place.odb) against release
1.1's partition views (insertion 3.775 ns at slow, 1.747 ns at fast). The new
build is in /var/cache/h_top/tsf_top. It went through the CTS, route and trim
stages. The ECO rounds, the finish stage and sign-off were not run.

Structure
---------

The clock input buffer (clk_core_input_buf) drives two branches that run along
the spine side by side:

- The partitions' branch (clk_core_strips_*) runs from the input buffer to the
  centre between the two middle clock pins, splits there, splits again halfway
  between each pair of pins and ends on the four u_strip pins. Every pin sees
  the same wire and three sg13g2_buf_8 below the trunk's four, so the pins are
  balanced by the structure alone. Its nets carry the non-default rule
  clk_trunk (0.40 um width and 0.42 um spacing on Metal4 and Metal5).
- The register branch (clk_core_top_*) is a copy of it three rows further
  north. Behind the input buffer it takes the shared delay, sized from the
  views: the latest register group is brought to the partitions' mean pin
  arrival plus their max_clock_tree_path. Each of its four ends drives the
  sinks of its quarter of the spine, and the tree builder makes one tree below
  each end and below each of the 32 clock gates.
- The boundary tree clk_core_boundary hangs on the register branch's centre,
  with coarse sg13g2_dlygate4sd3_1 and sg13g2_buf_2 trims. Other groups get
  trims of the same two cells.

The partitions leave the clock net before the tree builder runs. On the net they
made the builder delay the registers by their insertion with its own chain of
sg13g2_buf_16, which is now gone. clk_host is built first with release 1.1's
settings. Its build found the same five nets as before, and its clock group
power matches to within 0.004 mW (table below).

Numbers derived
---------------

Repeater spacing. For sg13g2_buf_8 at slow, the drive resistance read from the
Liberty delay slope between 30 and 80 fF is about 1.04 kOhm, and its input
capacitance is 8.0 fF. On Metal5 at double width the wire has about 0.34 Ohm/um
and 0.115 fF/um (the platform's 0.0857 fF/um times 1.12 at slow, plus about 20%
for the width). The spacing of least delay, sqrt(2 R C_in / (r c)), is about
650 um, and 640 um is used. This gives four stretches of about 616 um from the
input buffer to the centre and 570 um stretches after each split.

Shared delay cells. The delay per stage of chains of each cell was measured at
slow and fast without derates:

======================= ======== ======== ==========
Cell, 3 fF load          slow ns  fast ns  slow/fast
======================= ======== ======== ==========
sg13g2_buf_2             0.106    0.045    2.37
sg13g2_buf_8             0.096    0.042    2.31
sg13g2_buf_16            0.095    0.042    2.27
sg13g2_dlygate4sd1_1     0.212    0.086    2.46
sg13g2_dlygate4sd3_1     0.585    0.252    2.32
======================= ======== ======== ==========

The partitions' views scale by 3.775 / 1.747 = 2.16. No cell reaches this
ratio, and the ratio rises with load. sg13g2_dlygate4sd3_1 with a light load
scales about as well as sg13g2_buf_16 does and costs much less power, so the
chain is built from it. A delay of D ns at slow therefore comes out about
0.07 D ns short at fast.

Results
-------

Figures are from flow/tsf_top/clock_insertion.tcl
(``make tsf_top-clock-insertion``) on the trim stage's database, with its own
extraction. Late arrivals are at slow and early ones at fast, each with the
constraints' derate. Release 1.1 was measured the same way on R14's trim
database (/var/cache/h_top/calib/out/reports).

=============================================== ============== ==============
Figure                                          R14 trim       h_top trim
=============================================== ============== ==============
clk_core insertion, slow / fast                 6.763 / 2.680  5.722 / 2.200
insertion less view insertion, slow / fast      2.989 / 0.933  1.947 / 0.453
partition pin arrival, slow                     2.938 to 3.037 1.840 to 1.990
shared delay, slow / fast (CTS estimate)        none           2.183 / 0.852
clk_core clock drivers                          967            693
  sg13g2_buf_16 / sg13g2_buf_8                  497 / 438      298 / 266
  sg13g2_buf_2 / delay cells / gates            0 / 0 / 32     75 / 22 / 32
clk_host clock drivers                          150            150
clock group power, typical, peak window         11.119 mW      5.646 mW
  clk_core / clk_host                           9.776 / 1.342  4.299 / 1.346
boundary offset to pin plus view, slow / fast   0.161 / 0.294  0.246 / 0.357
trim offsets after one trim, nominal, slow      -0.029 / 0.061 -0.015 / 0.083
trim offsets after one trim, nominal, fast      -0.090 /       -0.145 /
                                                -0.066         -0.107
worst setup slack at trim, slow                 -0.149         -0.803
worst hold slack at trim, fast                  -0.080         -0.073
=============================================== ============== ==============

Sign-off reads release 1.1's final database at 6.451 / 2.828 ns and
11.097 mW of clock power. The method in flow/tsf_top/clock_power.tcl
(``make tsf_top-clock-power``) gives 11.119 mW on R14's trim database, so it
agrees with sign-off to within 0.2%. It reads sign-off's peak-window activity
by pin name. Cells that the sign-off run did not have take the activity of the
clock, or of the clock gate above them. It extracts with the flow's rules at
typical, and it is an estimate, not sign-off's power check. The new clock group
is 5.65 mW, below the 6.5 mW target. The plan's 9.3 mW for release 1.1 came
from an earlier trial build. Sign-off's own figure for R14 is 11.10 mW.

With release 1.1's views, the insertion less the view insertion is 1.95 ns at
slow and 0.45 ns at fast. With a partition of about 2.3 / 1.1 ns, the shared
delay shrinks by the difference, and the top would land near 4.25 / 1.55 ns.
That is within the 4.5 / 2.0 ns targets, but it was not built.

The boundary offsets in the table compare early arrivals at fast with the
views' values, which carry the late derate. The trim stage compares nominal
delays, and there the partitions' port registers stay within 0.145 ns of the
top's gated boundary registers at both corners. At fast the top's registers
come out 0.1 ns early, which matches the shared delay's ratio. Sign-off's pair
check was not run.

The CTS stage's estimate gave setup +0.864 ns and hold +0.029 ns after repair
(R14: +0.479 / +0.011). After global routing it gave -0.053 / -0.034 ns (R14:
-0.059 / -0.008). Detailed routing left no violations.

Common clock path
-----------------

The worst setup path at the trim stage runs from
u_cand_merge.g_buffer[3].u_buffer.write_ptr[1] to fifo_data[36]. Its clock
paths share the input buffer, the four shared delay cells
(clk_core_shared_0 to _3), the register branch's trunk and its east half down
to the quarter's tree. Pessimism removal gives back 0.317 ns, against 0.021 ns
on R14's worst path at the same stage::

    0.582    0.762 ^ clk_core_shared_05657/X (sg13g2_dlygate4sd3_1)
    ...
    0.173    2.533 ^ clk_core_top_trunk_0/X (sg13g2_buf_8)
    ...
    0.002   13.820 ^ fifo_data[36]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.260   13.560   clock uncertainty
    0.317   13.877   clock reconvergence pessimism
           -0.803   slack (VIOLATED)

The launching register's clock arrives at 5.768 ns, and the capturing one at
5.140 ns (early, slow). The entry gate's group was trimmed up to the target and
the write gate's group was left below it. That 0.63 ns of skew is what the path
lacks. The worst hold path (scan_in[69] to u_mbist.capture[3], -0.073 ns) has no
common clock path, as in release 1.1 (-0.080 ns).

What failed or was not checked
------------------------------

- The trim stage crashed (signal 11) in its second round, after legalization
  and before rerouting. trim.odb was written at the start of that round, so it
  holds the first round's trim, which was routed in detail. All the trim
  figures above come from that database. The crash was not investigated.
- The ECO rounds, the finish stage, sign-off, the shift-mode stage checks and
  the own checks were not run. So the release's setup and hold figures
  (+0.032 / +0.062 ns) have no counterpart yet. At the trim stage, setup is
  0.65 ns worse than R14's.
- The clock nets are still routed on Metal3 to Metal5, so the branches are not
  held to Metal4 and Metal5. Only the rule's width and spacing apply on those
  two layers.
- The 298 sg13g2_buf_16 are the tree builder's root buffers and the cells
  that later repair resized. They were not traced cell by cell. None of them
  form a chain.
- The insertion measure was seen to fail on the unrouted CTS database ("no
  parasitics extracted"). The power script was not run on a bad input.
- A second global route in flow/tsf_top/route.tcl wrote a congestion report
  under a garbled file name in the working directory. The file was deleted.

Recommendations
---------------

- Trim the write gate's group in u_cand_merge toward the entry gates, or add a
  skew bound between the two groups before the trim. Then run the ECO rounds
  and compare setup with R14's +0.032 ns.
- Find the trim crash in its second round, and run the stages to sign-off.
- Set the clock layers to Metal4 and Metal5 for the branch nets, or for every
  clock net, and check congestion in the band under the FIFO macros.
