source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
set design strip_engine

read_kit
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
free_test_controls
set_layer_parasitics
set_repair_limits

# GLOBAL ROUTE
# Global routing takes a third of Metal2's tracks and 60% of Metal3's, and leaves the rest to pin
# access, which shortens detailed routing. Placement and the clock tree estimate congestion with
# only half of Metal3, so the global route has that much more room at the channel mouths.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK NET RULES
# The tree builder gives the clock nets a non-default rule. With any overflow left, the router
# drops those rules one net at a time, each after another round of congestion iterations, and
# never ends on this block. The clock nets are routed on default rules instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "GROUTE $ndr_nets clock nets on default rules"

# global_route stops on congestion without writing anything, so it is allowed here and the
# overflow is read from its verbose report. Detailed routing starts only from none.
proc route_overflow {command} {
    tee -variable log $command
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        error "no overflow total in the global route report"
    }
    return $overflow
}
set iterations [expr {[info exists ::env(GROUTE_ITERATIONS)] ? $::env(GROUTE_ITERATIONS) : 60}]
set overflow [route_overflow "global_route -allow_congestion -congestion_iterations $iterations -verbose -congestion_report_file $reports/groute_congestion.rpt"]
puts "GROUTE overflow $overflow"
if {$overflow} {
    write_db $build_dir/groute_failed.odb
    error "global routing leaves $overflow overflow, see $reports/groute_congestion.rpt"
}

# TIMING
estimate_parasitics -global_routing
# The constraints are read again on these parasitics, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
read_constraints sdc/$design.func.sdc
free_test_controls
tee -file $reports/groute_before_repair.rpt {report_wns -max}
tee -append -file $reports/groute_before_repair.rpt {report_tns -max}
tee -append -file $reports/groute_before_repair.rpt {report_wns -min}
# Setup is repaired with a margin of 0.1 ns. Sign-off's extraction read hold 0.14 ns worse
# than these estimates at the macros' data pins on the first route, so the macro clock pins
# get that much more hold uncertainty here, in the flow only, and every other endpoint keeps
# a margin of 0.05 ns. A hold margin of 0.15 ns everywhere found 2,787 endpoints and had not
# ended after 20 minutes.
# The router follows the repairs incrementally: it is told before the first change, and
# reroutes the changed nets after legalization.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
set_clock_uncertainty -hold 0.2 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "name == A_CLK"]
repair_timing -hold -hold_margin 0.05

# The hold buffers take setup slack on some paths (-0.29 ns after them on the second route),
# so setup is repaired once more.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
set overflow [route_overflow {global_route -end_incremental -verbose}]
if {$overflow} {
    error "global routing after repair leaves $overflow overflow"
}

# ANTENNAS
# repair_antennas places its diodes and routes their nets itself.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose -report_file_name $reports/groute_legality.rpt
global_connect

# Legalizing the hold buffers and the diodes moves cells, so setup is read again on the
# new routes and repaired once more, with the router following.
estimate_parasitics -global_routing
tee -file $reports/groute_after_antennas.rpt {report_wns -max}
tee -append -file $reports/groute_after_antennas.rpt {report_wns -min}
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
set overflow [route_overflow {global_route -end_incremental -verbose}]
if {$overflow} {
    error "global routing after the last setup repair leaves $overflow overflow"
}
check_placement -verbose -report_file_name $reports/groute_legality.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_design_area
tee -file $reports/groute_timing.rpt {report_wns -max}
tee -append -file $reports/groute_timing.rpt {report_tns -max}
tee -append -file $reports/groute_timing.rpt {report_wns -min}
tee -append -file $reports/groute_timing.rpt {report_tns -min}
tee -file $reports/groute_setup.rpt {report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} -format full_clock_expanded}
tee -file $reports/groute_hold.rpt {report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded}
tee -file $reports/groute_checks.rpt {report_check_types -violators -max_slew -max_capacitance -max_fanout}

check_constraints $reports/groute_constraints.rpt
check_supplies $reports/groute_grid

finish_stage groute
