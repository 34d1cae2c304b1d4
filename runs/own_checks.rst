Own checks: first runs and planted faults
=========================================

The scripts in ``checks/`` measure the targets that the sign-off command leaves
to the project. ``make own-checks`` (``flow/checks.mk``) runs all eleven and
fails at the end if one of them failed. By default they read the final views:
``build/strip_engine/final.odb``, ``build/tsf_top/final.odb`` and
``final.gds``, and from a whole sign-off run of each level the netlist
(``layout/final.v``), the parasitics (``parasitics/CORNER.spef``) and the IR
results (``ir/``) under ``build/signoff/NAME``. The ``OWN_*`` variables on
make's command line point a check at other files.

No sign-off run had written its views yet. The partition had reached its clock
tree, and the top had been routed against the partition's abstract, which
gives no clock insertion delay. The newest databases were copied to
``build/own_checks/views``, and netlists, DEF and parasitics were written
from them with ``checks/write_views.tcl``. It extracts a routed database with the
platform's rules and gives a placement estimate for the others::

    DB=build/own_checks/views/tsf_top_final.odb OUT=build/own_checks/views/tsf_top_final \
        VIEWS="verilog def spef" LIBS=build/strip_engine/abstract/strip_engine_slow.lib \
        openroad -no_init -exit checks/write_views.tcl

================ =================================== ==================================
Input            Copied from                         State
================ =================================== ==================================
partition placed build/strip_engine/place.odb        placed, 16 chains stitched
partition CTS    build/strip_engine/cts.odb          clock tree, not routed
top placed       build/tsf_top/place.odb             placed, 4558.08 x 2268.00 um
top CTS          build/tsf_top/cts.odb               clock tree
top routed       build/tsf_top/final.odb, .v, .gds   routed, on the partition's abstract
================ =================================== ==================================

Results
-------

============= ================================== ================================ ============================================= =========
Check         Target                             Input                            Figure                                        Verdict
============= ================================== ================================ ============================================= =========
scan shift    every chain shifts, at most 500    top routed and partition CTS     72 chains, 23,427 flops, longest 337          pass
reset X       control outputs known after reset  RTL                              0 of 773 samples X or Z                       pass
flat timing   no negative slack                  top routed and partition CTS     func setup -2.009 ns, hold -1.268 ns          fail
                                                                                  shift setup +17.792 ns, hold -1.268 ns
utilization   53% +/- 1 in the routed partition  partition CTS                    49.92%                                        fail
channels      at most 40 um                      top routed                       39.36 um, all three                           pass
supply        24 mV a rail, 70% of the DC limit  estimated IR of both levels      VDD 6.07 mV, VSS 5.90 mV, worst 31.7%         pass
TopMetal2     TM2.bR, 5 um                       top routed GDS                   closest 6.000 um                              pass
taps          six a rail at 25, 50 and 75%       tsf_top.toml and top routed      0 misses                                      pass
die aspect    1.9 to 2.1                         top routed                       2.010                                         pass
port skew     0.3 ns                             top routed and partition CTS     links 0.207 ns, boundary 2.607 to 3.687 ns    fail
clock slew    SDC's -clock_path limit            sdc/                             no SDC sets one                               pass
============= ================================== ================================ ============================================= =========

Skew and timing figures are at the slow corner unless stated. The supply
figures rest on assumed power (80 mW for each partition at the top, an
activity of 0.2 elsewhere) and are estimates.

The boundary between the levels
-------------------------------

The port-skew check shows why flat timing fails. The top's tree was built
against an abstract with no insertion delay, so it brings clk_core to each
partition pin at about the time of the top's own registers. The partition's
tree then adds about 2.9 ns at slow and 1.4 ns at fast::

    u_strip2: 247 boundary paths, top side 3.588 ns, partition side 6.360 ns (pin 3.454 ns,
        insertion 2.906 ns), worst pair +3.687 ns, g_steer[2].u_write_steer.wr_data[46]$_DFF_P_/CLK
        to u_strip2/u_mem.u_mem0.din[46]$_DFF_P_/CLK
    MISS u_strip2 boundary registers +3.687 ns apart, limit 0.30

Flat hold fails on the same paths (u_strip1/u_mem.u_mem0.din[57] at -1.09 ns,
fast). The image-link inputs fail setup by 2.0 ns, and scan_out[65] hold by
1.27 ns, for a related reason. The top's SDC takes its port reference from the
mean arrival over every register in the session, and in a flat session the
partitions' 21,500 late registers move that mean. Both go away once the top's tree allows for the partition's
insertion delay, which needs an abstract written after the partition's tree.
Sign-off judges the port budgets at the top level on its own.

On the placed netlists with ideal clocks, flat setup passed in both modes
(+0.646 ns func, +19.033 ns shift) and shift hold passed (+0.095 ns). Function
hold was -0.207 ns at the FIFO macros' A_DIN pins, where hold is not repaired
before the tree.

Methods and tolerances
----------------------

- Scan shift traces each chain in the flattened netlist from scan_in[i] through
  the SCD pins, across buffers, inverters and lockup latches, to scan_out[i].
  Verilator then shifts a random pattern for the longest chain plus 128 cycles,
  with both clock ports on one scan clock, scan_en, test_mode and both resets
  held at 1. Cell models come from the kit's Liberty by Yosys, and the gating
  cell from ``tb/models/sg13g2_slgcp_1.v``. A chain passes when scan_out
  repeats scan_in after exactly the chain's length.
- Utilization is held to 52 to 54%. One point is about 14,000 um2 of cells,
  about 2% of the partition's cell area, which a round of repair can move.
- The die aspect is held to 1.9 to 2.1, symmetric about 2:1.
- A tap must lie within 2 um of its share of the die width, on a TopMetal2
  shape of its net that is the net's outermost strap and within 60 um of the
  die edge. A net's straps are 62.86 um apart, so only its edge strap
  qualifies.
- Static drop is the worst node of each level, summed over the levels and
  scaled by 1.25. A strap's current density is its segment's current over the
  narrower side of the shape that holds it, which is conservative where
  straps cross. A via's current is the sum of the solver's segments that land
  on it, spread evenly over its cuts, and cut limits are taken per cut.
- TopMetal2 spacing follows the kit's TM2.bR on drawn TopMetal2 (134/0). The
  parts that survive a 2.5 um shrink and regrow are the wide lines, and every
  edge that faces one of them over more than 50 um must keep 5 um. The kit's
  deck runs this rule only with its recommended rules.
- Skew takes the rising-edge arrival at each register, midway between early
  and late, at one corner a session. Link registers are held to the mean of
  the top's own registers of their clock, and each boundary path's two
  registers to each other.

Demonstrated failures
---------------------

Bad inputs are under ``build/own_checks/planted``. Each check below failed on
its bad input and passed on the good one, except where no good input exists
yet.

Scan shift. cfg_valid's SCD pin was tied low in a copy of the top CTS netlist
(line 21507), and in another copy its SCE pin. The first breaks the trace, the
second passes the trace and loses the pattern in simulation::

    make own-scan-shift OWN_TOP_NETLIST=build/own_checks/planted/tsf_top_scan_break.v \
        OWN_STRIP_NETLIST=build/own_checks/views/strip_engine_cts.v OWN_DIR=build/own_checks/planted
    chain  65  broken: is broken after cfg_data[23]$_SDFF_PN0_: no scan data pin or scan_out[65] follows
    SCAN FAIL 1 of 72 chains are broken

    chain  65   224 flops  shifted    -  pattern lost  first u_cfg_regs.slope_x[13]$_DFFE_PN1P_
    SCAN FAIL 1 of 72 chains do not shift their pattern out after their length

The top's CTS netlist and its routed netlist, each with the partition's CTS
netlist, both gave::

    SCAN PASS 72 chains of at most 337 flops shift in 465 cycles

Reset X. ``out_valid <= 1'b0`` was removed from the reset branch of a copy of
``rtl/tsf_top/out_framer.v``::

    python3 checks/reset_x.py --work build/own_checks/reset_x_planted \
        --replace rtl/tsf_top/out_framer.v=build/own_checks/planted/out_framer.v
    X at 100.00 ns (clk_host): img_ready=0 cand_valid=x cand_last=0 bist_done=0 bist_fail=0
    XCHECK FAIL 31 of 774 samples of the control outputs are X or Z

    XCHECK PASS 773 samples of the control outputs over 400 clk_core cycles after reset

Flat timing. A copy of the function SDC with clk_core at 6.50 ns, on the placed
netlists with ideal clocks::

    CORNER=slow SDC=build/own_checks/planted/tsf_top.func_period.sdc TOP=tsf_top CLOCK_TREE_BUILT=0 \
        NETLISTS="build/own_checks/views/tsf_top_place.v build/own_checks/views/strip_engine_place.v" \
        SPEF="tsf_top:build/own_checks/views/tsf_top_place.spef strip_engine:build/own_checks/views/strip_engine_place.spef" \
        sta -no_init -exit checks/flat_timing.tcl
    FLAT FAIL setup slack -1.534 ns at slow, 1836 endpoints negative (tsf_top.func_period.sdc)

    FLAT PASS setup slack 0.646 ns at slow (tsf_top.func.sdc)

Utilization. No routed partition exists, and both earlier stages fail as they
should (45.82% when placed)::

    make own-utilization OWN_STRIP_DB=build/own_checks/views/strip_engine_cts.odb
    UTIL FAIL utilization 49.92% of strip_engine_cts.odb is outside 53% +/- 1

Channels. u_strip3 was moved 12 um east in a copy of the top CTS database::

    make own-channels OWN_TOP_DB=build/own_checks/planted/tsf_top_wide_channel.odb
    MISS channel u_strip2 to u_strip3 is 51.36 um, over 40 um

    CHANNEL PASS 3 channels, the widest 39.36 um, at most 40 um

Supply. In copies of the estimated CSVs, one TopMetal2 segment at a VDD tap
carries 0.2 A and one partition node sits at 1.182 V::

    python3 checks/supply_limits.py \
        --level strip_engine build/own_checks/planted/ir_over/strip_engine build/own_checks/views/strip_engine_cts.odb \
        --level tsf_top build/own_checks/planted/ir_over/tsf_top build/own_checks/views/tsf_top_cts.odb
    MISS VDD drops 25.724 mV at 1.25x, over 24 mV
    MISS tsf_top VDD TopMetal2 at 86.8% of its DC limit, over 70%
    SUPPLY FAIL 2 misses in static drop or current density at 1.25x

    SUPPLY PASS drop within 24 mV per rail and every strap and via within 70% of its DC limit at 1.25x

With its defaults, before a sign-off run, it fails on the missing files::

    SUPPLY FAIL build/signoff/strip_engine/ir/VDD.voltage.csv does not exist, so strip_engine has no IR result for VDD

The estimated CSVs came from ``analyze_power_grid -enable_em`` on the top's CTS
and routed databases, fed at the six taps of each rail, and on the partition
CTS database.

TopMetal2. A VDD line 6 um wide and 200 um long was added 3 um north of the
VSS edge strap in a copy of the top CTS database, written as DEF::

    PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2
    $PYTHON_EXE checks/topmetal2_spacing.py --def build/own_checks/planted/tsf_top_tm2_close.def \
        --lef $PLATFORM/lef/sg13g2_tech.lef --lef $PLATFORM/lef/sg13g2_stdcell.lef \
        --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        --lef build/strip_engine/abstract/strip_engine.lef --map $PLATFORM/sg13g2.map
    MISS 3.000 um at (1000.00, 2254.88) to (1200.00, 2257.88) um
    TM2 FAIL TopMetal2 lines closer than 5 um beside a line wider than 5 um for over 50 um at 1 place (TM2.bR)

    TM2 PASS TopMetal2 keeps 5 um beside lines wider than 5 um (TM2.bR)

Taps. One VSS north tap was moved to 30% of the width in a copy of
``signoff/tsf_top.toml``::

    make own-taps OWN_TOP_CONFIG=build/own_checks/planted/tsf_top_tap_moved.toml \
        OWN_TOP_DB=build/own_checks/views/tsf_top_final.odb
    MISS VSS has 0 north taps within 2 um of 25% (1139.52 um)
    TAPS FAIL 1 miss among the taps of VDD, VSS

    TAPS PASS 6 taps per rail at 25, 50, 75% of the north and south edges

Die aspect. The die of a copy of the top CTS database was raised to 2475.90 um::

    make own-aspect OWN_TOP_DB=build/own_checks/planted/tsf_top_tall_die.odb
    ASPECT FAIL aspect 1.841:1 is outside 1.9 to 2.1

    ASPECT PASS 2.010:1, within 1.9 to 2.1

Port skew. A copy of the function SDC derates the clock buffer in front of
reg_address[0] by 5. The good input already fails on the boundary, and the
planted fault adds the image-link miss (0.248 ns before)::

    CORNER=slow SDC=build/own_checks/planted/tsf_top.func_late_register.sdc TOP=tsf_top \
        NETLISTS="build/own_checks/views/tsf_top_cts.v build/own_checks/views/strip_engine_cts.v" \
        SPEF="tsf_top:build/own_checks/views/tsf_top_cts.spef strip_engine:build/own_checks/views/strip_engine_cts.spef" \
        sta -no_init -exit checks/port_skew.tcl
    MISS image link register reg_address[0]$_DFF_P_/CLK is +0.850 ns from the mean, limit 0.30

Clock slew. No SDC in ``sdc/`` sets ``set_max_transition -clock_path``, so the
check reports that and passes without measuring::

    NOTE 4 SDC files in sdc, none sets set_max_transition -clock_path
    SLEW PASS no clock-path slew limit to measure

A copy of the function SDC with ``set_max_transition -clock_path 0.10
[all_clocks]`` added, in a folder of its own, makes it measure on the CTS
netlists::

    CORNER=slow SDC_DIR=build/own_checks/planted_sdc SDC=build/own_checks/planted_sdc/tsf_top.func.sdc TOP=tsf_top \
        NETLISTS="build/own_checks/views/tsf_top_cts.v build/own_checks/views/strip_engine_cts.v" \
        SPEF="tsf_top:build/own_checks/views/tsf_top_cts.spef strip_engine:build/own_checks/views/strip_engine_cts.spef" \
        sta -no_init -exit checks/clock_slew.tcl
    over: clkbuf_0_clk_core/A 1.944 ns on clk_core
    SLEW FAIL 2546 of 42861 clock pins are over their slew limit at slow (tsf_top.func.sdc)

On two threads the scan shift took 4.5 minutes (3.5 of them in Verilator's
build), each flat sta session about 50 s, port skew about 1 minute a corner
and supply 30 s. The rest took a few seconds.

Not shown yet
-------------

- Nothing ran on sign-off's own views, because the final netlists, the
  extracted SPEF of each corner and the IR results of a whole run do not
  exist yet. Until then the partition's parasitics are a placement
  estimate, the top's come from the platform's extraction rules (one model
  for every corner), and the IR CSVs rest on assumed power.
- Utilization has no passing run, because the partition is not routed.
- Port skew and flat timing have no passing run in function mode. Both need
  the top's tree rebuilt against an abstract of the partition with its tree.
- Scan shift ran on the partition's CTS netlist. The routed partition and the
  final hold buffers are not in it.
- The clock-slew measurement has run only on a planted SDC.
- TopMetal2 spacing ran on the top's GDS, in which the partition's cell is
  still empty. The partitions use no TopMetal2, so this leaves nothing out
  that is known.

On the final databases
----------------------

The ``make signoff`` run at commit d25be32 runs the checks on the final views
of both levels after the two sign-off runs (build/own_checks). The figures
below are from the same checks run on those views, while the top's DRC was
still running (``make own-checks OWN_DIR=build/own_pre``). The own-check step
of the ``make signoff`` run then gave the same figures and the same three
failures (build/signoff_logs/own_checks.log). The whole ``make signoff`` run
took 164 minutes, most of it the top's DRC.

============= ================================== ============================================= =========
Check         Target                             Figure                                        Verdict
============= ================================== ============================================= =========
scan shift    every chain shifts, at most 500    72 chains, 23,427 flops, longest 337          pass
reset X       control outputs known after reset  0 of 773 samples X or Z                       pass
flat timing   no negative slack                  func setup -1.676 ns (189 endpoints)          fail
                                                 func hold -0.616 ns (174), shift hold -0.616
utilization   53% +/- 1 in the routed partition  48.43%                                        fail
channels      at most 40 um                      39.36 um                                      pass
supply        24 mV a rail, 70% of the DC limit  VDD 5.02 mV, VSS 6.21 mV, worst 28.0%         pass
TopMetal2     TM2.bR, 5 um                       closest 6.000 um                              pass
taps          six a rail at 25, 50 and 75%       0 misses                                      pass
die aspect    1.9 to 2.1                         1.929                                         pass
port skew     0.3 ns                             links 0.200 ns, boundary 0.894 to 1.141 ns    fail
clock slew    SDC clock-path limit               no limit set in the SDC                       pass
============= ================================== ============================================= =========

The taps check failed on the first run of the top on the taller die: the
north taps in signoff/tsf_top.toml still stood at the old die height, and the
check found all six off their straps. They were moved to the new straps.

The boundary skew is between the top's registers next to each partition and
the partition's own port registers, on sign-off's parasitics. The top's tree
is balanced to the insertion delay in the partition's views (3.875 ns at
slow). On sign-off's parasitics the two groups are 0.9 to 1.1 ns apart, where
the flow's balance report after routing read 0.24 to 0.47 ns between the mean
of the top's registers and the partition pin plus insertion.

On the third build of the top
-----------------------------

The ``make signoff`` run at commit d54b3e7 ran the checks again after the top
was rebuilt with wider row halos at the FIFO macros (build/signoff_logs/
own_checks.log); the partition is unchanged. Against the run above:

============= ================================== ============================================= =========
Check         Target                             Figure                                        Verdict
============= ================================== ============================================= =========
scan shift    every chain shifts, at most 500    72 chains, 23,427 flops, longest 337          pass
reset X       control outputs known after reset  0 of 773 samples X or Z                       pass
flat timing   no negative slack                  func setup -2.580 ns (198 endpoints)          fail
                                                 func hold -0.605 ns (208), shift hold -0.605
utilization   53% +/- 1 in the routed partition  48.43%                                        fail
channels      at most 40 um                      39.36 um                                      pass
supply        24 mV a rail, 70% of the DC limit  VDD 5.37 mV, VSS 6.59 mV, worst 28.1%         pass
TopMetal2     TM2.bR, 5 um                       closest 6.000 um                              pass
taps          six a rail at 25, 50 and 75%       0 misses                                      pass
die aspect    1.9 to 2.1                         1.929                                         pass
port skew     0.3 ns                             links 0.281 ns, boundary 0.926 to 1.285 ns    fail
clock slew    SDC clock-path limit               no limit set in the SDC                       pass
============= ================================== ============================================= =========

Flat setup is worst at the register where sign-off's worst path at the top
ends, fifo_data[42] (-2.387 ns there on the partition's views), and the boundary skew grew at u_strip1 (1.285 ns, from
hit_data[17] inside the partition to the merger's buffer). At the fast corner
the boundary groups are 0.39 to 0.53 ns apart.

Run on the 53% builds
---------------------

`make own-checks` ran on partition build A and the top built on its views,
with the netlists, parasitics and IR results of their whole sign-off runs
(log build/signoff_logs/own_checks.log):

============= ================================================ =========
Check         Figure                                           Verdict
============= ================================================ =========
scan shift    72 chains, longest 337, 465 shift cycles         pass
reset X       0 of 773 samples unknown                         pass
flat timing   func setup -0.262 ns at slow (1 endpoint), hold  fail
              -0.071 ns at fast (62); shift hold -0.071 ns
utilization   52.33%                                           pass
channels      39.36 um                                         pass
supply        VDD 6.202 mV, VSS 6.589 mV at 1.25x; worst 31.8% pass
TopMetal2     6.000 um                                         pass
taps          0 misses                                         pass
die aspect    2.044                                            pass
port skew     boundary 0.72 to 1.05 ns at slow, 0.36 to 0.44   fail
              ns at fast; image link 0.377 ns at slow
clock slew    no SDC sets a clock-path limit                   pass
============= ================================================ =========

The supply figures rest on sign-off's IR results over the peak window, not on
assumed power.

Flat timing on sign-off's cell Liberty
--------------------------------------

The flat check read the kit's own cell Liberty (revision 0.1.4), where
sign-off and the flow read the platform's copy (0.1.3), which times the
partition's worst path 0.13 ns faster (runs/flow_correlation.rst). It now
reads the platform's copy. On the same netlists and parasitics (partition
build A and the top on its views, `make own-flat-timing`, log
/var/cache/tsf-corr/own_flat_platform.log) the flat figures fell onto those
of the two levels' own sign-off runs:

============================ ================== ==================
Flat timing, A and its top   Kit's Liberty      Platform's Liberty
============================ ================== ==================
func setup at slow           -0.262 ns (1)      -0.007 ns (1)
func hold at fast            -0.071 ns (62)     -0.012 ns (8)
shift setup at slow          +18.525 ns         +18.675 ns
shift hold at fast           -0.071 ns (60)     -0.012 ns (8)
============================ ================== ==================

The setup endpoint is the top's own (-0.007 ns in its sign-off run), and the
eight hold endpoints are the partition's two (-0.012 ns) in each of the four
copies.

Reset X on the final netlists
-----------------------------

`checks/reset_x.py` also simulates the final netlists of both levels, with
the kit's cell and SRAM models read in place. Physical-only cells (LEF
classes SPACER, ANTENNACELL, WELLTAP, ENDCAP) are left out of filtered copies
in the work folder. Icarus loses bits behind a clock tree in the kit's models
while Q changes in zero time, so each flip-flop type gets 0.1 ns from clock
to output by SDF. On the netlists of partition build A and its top:

::

    tsf_top, 3057 physical-only cells left out
    strip_engine, 1000 physical-only cells left out
    23427 flip-flops with 0.1 ns from clock to output
    XCHECK PASS 773 samples of the control outputs over 400 clk_core cycles after reset

The run takes about 55 s. With the RESET_B pins of `u_rst.stage1` and
`u_rst.stage2` tied high in a copy of the partition's netlist the check
fails as it should:

::

    X at 315.10 ns (change): img_ready=1 cand_valid=x cand_last=x bist_done=0 bist_fail=0
    XCHECK FAIL 728 of 776 samples of the control outputs are X or Z

Run on build E and its top
--------------------------

`make own-checks` on partition build E and the top built on its views, with
the netlists, parasitics and IR results of their whole sign-off runs (log
/var/cache/tsf-E/own_checks.log):

============= ================================================ =========
Check         Figure                                           Verdict
============= ================================================ =========
scan shift    72 chains, longest 337, 465 shift cycles         pass
reset X       0 of 773 samples unknown, RTL and netlists       pass
flat timing   func setup +0.151 ns at slow, hold +0.033 ns at  pass
              fast; shift setup +18.824 ns, hold +0.033 ns
utilization   52.48%                                           pass
channels      39.36 um                                         pass
supply        VDD 6.584 mV, VSS 6.984 mV at 1.25x; worst 31.8% pass
TopMetal2     6.000 um                                         pass
taps          0 misses                                         pass
die aspect    2.044                                            pass
port skew     links 0.101 and 0.093 ns; boundary pairs 0.487   fail
              to 0.755 ns at slow, 0.213 to 0.331 ns at fast
clock slew    no SDC sets a clock-path limit                   pass
============= ================================================ =========

The boundary groups are balanced: at slow the top's side and the partition's
side of each copy have means 0.015 to 0.077 ns apart (u_strip0 5.677 and
5.662 ns, u_strip3 5.730 and 5.807 ns). The worst pairs join a register near
one end of its side's spread to one near the other end of the other's, for
example u_strip0/hit_valid to the merger's write_ptr[2] (+0.755 ns), and
hit_credit[2] to u_strip2/u_hits.credit_q (-0.610 ns).

The clock-slew check taken out
------------------------------

The clock-slew check measured clock-pin slew only where an SDC limits the
slew on clock paths (``set_max_transition -clock_path``). Neither level's SDC
sets such a limit, so in every run above it printed a pass without measuring,
and it could not fail on the design as it stands. It is no longer part of
``make own-checks``, and ``checks/clock_slew.tcl`` is gone. The specification
(Clock trees) now says why no SDC sets the limit: the clock-pin slew target
is sign-off's own, 150 ps at typical at every clock pin, which the clocks
check of each sign-off run measures (release 1.0: 136.96 ps in the partition,
106.97 ps at the top). The tables above keep the row as those runs printed it.

``make boundary-pairs`` is a report beside the port-skew check, not a check:
it lists every register pair across the partitions' pins with both clock
arrivals, and each boundary register with the clock cells above it
(runs/clock_balance.rst, Boundary pairs at release 1.0).
