tsf_top: first placements on the stand-in partition
====================================================

The first runs of the top went through synthesis, floorplan, grid and
placement with the stand-in abstract of strip_engine that
flow/tsf_top/placeholder_abstract.tcl writes (1000.32 x 1852.20 um, the
partition's grid pins, one setup and one clock-to-output arc per port). Two
faults of the flow itself showed up in the placed timing report, and both are
fixed in flow/tsf_top/place.tcl.

Scan enable left unbuffered
---------------------------

The function-mode SDC holds scan_en and test_mode at 0 by case analysis. Held
constant, the nets were skipped by buffer_ports and by repair_design, so a
single port drove the SCE pin of all 1,781 scan flops and the test enables of
the clock gates::

    max slew
    Pin                                    Limit    Slew   Slack
    reg_address[7]$_DFF_P_/SCE              2.51   40.00  -37.49 (VIOLATED)
    u_link_rx.in_data[55]$_DFF_P_/SCE       2.51   40.00  -37.49 (VIOLATED)

Sign-off times the same SDC with the same case analysis and would report these
slews too. The place stage now lifts the case analysis on both ports before
global placement and restores it before the timing reports, so both nets get
port buffers and a buffer tree like any other signal.

Repair without parasitics
-------------------------

repair_design ran before estimate_parasitics, so it saw no wire load and left
buf_1 drivers on long nets to the FIFO macros::

    u_cand_fifo.u_fifo_mem_hi.u_macro/A_ADDR[5]    0.60    0.94   -0.34 (VIOLATED)
    u_cand_fifo.u_fifo_mem_lo.u_macro/B_DOUT[9]    0.06    0.07   -0.00 (VIOLATED)

Parasitics are now estimated from the global placement before the repair.

Results
-------

======================================= ============================= ==============
Run                                     Slew and capacitance misses   Setup WNS (ns)
======================================= ============================= ==============
case analysis held during repair         every SCE pin, at 40 ns       +1.142
case lifted, repair before parasitics    13 slew, 1 capacitance        +0.057
case lifted, parasitics first            none                          +0.057
======================================= ============================= ==============

WNS is at the slow corner with ideal clocks, 5% derates and the setup
uncertainty. The worst path of the last two runs runs from a hit_buffer write
pointer through the round robin of cand_merge into A_DIN of a FIFO macro, and it
is taken up with the real abstract in the spine record (tsf_top_spine.rst).

Not checked
-----------

These runs rest on the stand-in's arcs, which are estimates. Hold was not
repaired (no clock tree yet), and the worst hold slack of -0.117 ns at the fast
corner is the FIFO macros' BIST input hold of 0.24 ns against ideal clocks.
