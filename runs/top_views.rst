Block views of the top
======================

The chip places and times `tsf_top` as a block, so the hand-off now carries a
LEF abstract of it and a Liberty timing model at slow, typical and fast
(build/handoff/tsf_top/tsf_top.lef and tsf_top_<corner>.lib). We wrote them
with flow/tsf_top/abstract.tcl from release 1.1's routed top
(/var/cache/tsf-R14/tsf_top/final.odb, md5 1f7cbf84...) on the partition's
views of the same release (/var/cache/tsf-R14/strip_engine/abstract), and
checked them with `make top-views-check` against flat timing of the routed top
on sign-off's SPEF. The inputs were copied to /var/cache/h_abs/r14, and every
figure below comes from the run folders /var/cache/h_abs/handoff/tsf_top
(views), /var/cache/h_abs/tsf_top/logs (their sessions) and
/var/cache/h_abs/tsf_top/views_check (the check).

The make rules were run with the hand-off's variables pointed at the copies:

::

    make HASH_DIR=/var/cache/h_abs/hash HANDOFF_DIR=/var/cache/h_abs/handoff \
        HANDOFF_TOP_BUILD=/var/cache/h_abs/tsf_top \
        HANDOFF_TOP_DB=/var/cache/h_abs/r14/tsf_top/final.odb \
        HANDOFF_PARTITION_VIEWS=/var/cache/h_abs/r14/strip_engine/abstract \
        TOP_VIEWS_SPEF=/var/cache/h_abs/r14/signoff/tsf_top/parasitics \
        <the four views> top-views-check

What the views hold
-------------------

============ ==============================================================================
View         Contents
============ ==============================================================================
LEF          outline 4558.08 x 2230.20 um, 286 signal pins as placed, VDD and VSS pins as
             written by write_abstract_lef (the ends of the supply straps on the outline, on
             TopMetal1 and TopMetal2), and Metal1 to TopMetal2 blocked over the whole outline
Liberty      cell tsf_top with a setup and a hold value on each of the 139 timed inputs, a
             clock-to-output arc on each of the 141 outputs, a recovery value on rst_core_n
             and rst_host_n, and a min and max clock tree path on clk_core and clk_host
============ ==============================================================================

- The setup and hold values carry the block's OCV derates (late data and
  early clock for setup, the reverse for hold). The clock-to-output arcs are
  nominal and take the OCV derate of the session that times the block, as
  the check below does with the top's own derates. A chip session must
  therefore derate the block's cell delays and must not derate its timing
  checks (set_timing_derate -cell_check).
- The tables leave out the clock driver and the 20 fF output load of the
  top's SDC, so the chip's own driver and load count once.
- The reset inputs keep write_timing_model's values, because their paths run
  under set_max_delay with the clock latency ignored.
- VDD and VSS are plain input pins in the Liberty, which has no power.

Clock insertion
---------------

Every port budget of the top counts from the register that at_mean_arrival
picks, at its late arrival on max paths and its early arrival on min paths.
The Liberty carries those two as the max and min clock tree path, rise and
fall alike, measured without a driver on the clock port.

======== ========== ======== ======== ===================================================
Corner   Clock      Min      Max      Reference register
======== ========== ======== ======== ===================================================
slow     clk_core   6.037 ns 6.673 ns columns_active[3]$_DFF_P_
slow     clk_host   1.530 ns 1.692 ns u_cand_fifo.read_gray[2]$_DFFE_PN0P_
typical  clk_core   3.837 ns 4.241 ns u_cand_merge.g_buffer[2].u_buffer.entry[3][2]$_DFF_P_
typical  clk_host   0.969 ns 1.071 ns u_cand_fifo.read_gray[0]$_DFFE_PN0P_
fast     clk_core   2.653 ns 2.933 ns g_steer[3].u_write_steer.wr_data[47]$_DFF_P_
fast     clk_host   0.660 ns 0.730 ns cand_data[18]$_DFF_P_
======== ========== ======== ======== ===================================================

The midpoint at slow, 6.355 ns for clk_core, is 0.096 ns below the mean
arrival of the integration notes (6.451 ns), which sign-off measures behind
the sg13g2_buf_2 that the SDC puts on the clock port.

How the check times the views
-----------------------------

flow/tsf_top/view_timing.tcl reads the technology and cell LEFs, the block's
LEF and the cells' and block's Liberty of one corner, checks that the LEF's
286 signal pins are exactly the Liberty's, and links a netlist with one
instance of tsf_top. It reads the top's SDC up to its RESETS section, with no
driver on the clock ports. The view has no registers, so at_mean_arrival
names the clock alone, and each budget is moved by the insertion that the
timer reads from the Liberty (report_clock_latency -include_internal_latency):
the max value on max delays and the min value on min delays. The flat side is
flow/common/corner_timing.tcl on the routed top with sign-off's SPEF of the
corner and the partition's views, which is how sign-off times the top. Both
print each port group's worst setup and hold slack through
flow/common/port_timing.tcl, and flow/tsf_top/view_compare.py writes the
table and fails on a missing figure or on a difference above 0.02 ns.

The tolerance covers the one difference that the views cannot remove. Flat,
the clock port's driver sits on both the reference register's path and the
capturing register's, and its derate moves the input slacks by up to
0.011 ns at slow. The views leave the driver to the chip. Timed flat in a
session like the abstract's, without that driver, the top gives the view's
input slacks within 0.001 ns (img_data 0.265 and 0.719 ns at slow against
0.266 and 0.719 ns on the view, cand_ready 1.250 and 0.576 ns on both; a
session script in /var/cache/h_abs/explore, not kept in the repository). The
output groups agree with sign-off's flat timing within 0.001 ns. The
tolerance of 0.02 ns is twice the driver's share and less than a tenth of the
smallest port margin (0.255 ns, img_data setup at slow).

Fixes found by the check
------------------------

The first views, written as the partition's abstract is, did not match flat
timing. The check found three things that write_timing_model does:

- It times without the derates. Its setup value on img_valid at slow (data
  falling) was -4.740 ns, against -4.353 ns with the top's OCV, so the view
  was 0.39 ns optimistic. The script now measures every input's setup and
  hold value again from the worst path of each edge, with the derates, and
  writes those in place of the model's.
- It keeps the SDC's output load under its own load table, so the load was
  counted twice: img_ready read 1.503 ns setup on the view against 1.548 ns
  flat. The SDC copy now leaves out set_load.
- The input values included the driver's own delay, which the view then added
  again: 0.025 ns on img_data[32]. The data path is now taken from the first
  pin behind the port.

Slack at slow in ns, view against flat (sessions of earlier versions of the
scripts, whose logs were overwritten):

================================== =========== =========== =========== ===========
Version                            img_data    img_ready   cand_ready  cand_data
                                   setup/hold  setup/hold  setup/hold  setup/hold
================================== =========== =========== =========== ===========
OCV values, load and driver twice  0.245/0.729 1.503/1.076 1.241/0.583 3.706/0.505
load once                          0.245/0.729 1.549/1.030 1.241/0.583 3.757/0.463
load and driver once (committed)   0.266/0.719 1.549/1.030 1.250/0.576 3.757/0.463
flat, sign-off's SPEF              0.255/0.709 1.548/1.031 1.242/0.568 3.757/0.464
================================== =========== =========== =========== ===========

Comparison with flat timing
---------------------------

From /var/cache/h_abs/tsf_top/views_check/table.txt:

::

    ====== ========== ========== ========== ========== ========= ========= ==========
    Corner Ports      Setup view Setup flat Difference Hold view Hold flat Difference
    ====== ========== ========== ========== ========== ========= ========= ==========
    slow   img_data   0.266      0.255      +0.011     0.719     0.709     +0.010
    slow   img_ready  1.549      1.548      +0.001     1.030     1.031     -0.001
    slow   cand_ready 1.250      1.242      +0.008     0.576     0.568     +0.008
    slow   cand_data  3.757      3.757      +0.000     0.463     0.464     -0.001
    typ    img_data   1.205      1.199      +0.006     0.452     0.445     +0.007
    typ    img_ready  2.039      2.038      +0.001     0.600     0.601     -0.001
    typ    cand_ready 2.880      2.875      +0.005     0.316     0.311     +0.005
    typ    cand_data  4.330      4.330      +0.000     0.267     0.267     +0.000
    fast   img_data   1.712      1.709      +0.003     0.288     0.284     +0.004
    fast   img_ready  2.289      2.288      +0.001     0.385     0.386     -0.001
    fast   cand_ready 3.783      3.779      +0.004     0.158     0.156     +0.002
    fast   cand_data  4.647      4.646      +0.001     0.155     0.156     -0.001
    ====== ========== ========== ========== ========== ========= ========= ==========
    TOP VIEWS PASS: slack in ns, view minus flat, tolerance 0.020 ns

img_data stands for img_data and img_valid, and cand_data for cand_data,
cand_valid and cand_last. The flat setup at slow and hold at fast are the
figures of the integration notes (run PT-R1).

The check seen to fail
----------------------

We raised the max clock tree path of clk_core in a copy of the slow Liberty
by 0.05 ns, to 6.723 ns, and ran the check on it
(TOP_VIEWS_LIBS=/var/cache/h_abs/bad_views,
TOP_VIEWS_DIR=/var/cache/h_abs/tsf_top/views_check_bad). It failed and
deleted its table::

    slow   img_data   0.216      0.255      -0.039     0.719     0.709     +0.010
    slow   img_ready  1.599      1.548      +0.051     1.030     1.031     -0.001
    TOP VIEWS FAIL: slack in ns, view minus flat, tolerance 0.020 ns
    slow img_data setup: view 0.216 ns, flat 0.255 ns
    slow img_ready setup: view 1.599 ns, flat 1.548 ns

A port group that no session times leaves its cells empty and fails the same
way. The insertion check of the Liberty rule (flow/tsf_top/view_insertion.py)
failed, as it should, on a copy of the slow Liberty with max_clock_tree_path
renamed, and named both clocks.

What was not checked
--------------------

- `make handoff` as a whole was not run. The new rules were run alone, as
  above, after `make -n`.
- The LEF was read by OpenROAD and its pins compared with the Liberty's, but
  it was not placed or routed in a chip. Its supply pins are only the strap
  ends on the outline, and the six taps per rail of the integration notes are
  not drawn as pins.
- Only the image and candidate links were compared. The BIST, scan and test
  inputs and outputs are in the Liberty but not in the table, and the reset
  recovery values were not compared with anything.
- The extraction of the views is the flow's own. On this database it gives
  the same port slacks as sign-off's SPEF to the last digit (the flat column
  against run PT-R1, which also used the flow's extraction).
- The partition's abstract is written the same way (its SDC copy keeps the
  20 fF load, and its setup and hold values are write_timing_model's), so its
  views are likely to hold the first two effects above. This was not
  measured.
- The 16 drivers without parasitics (eight tie cells, four placement buffers
  and the partitions' seq_busy outputs) are the same in sign-off's SPEF.
