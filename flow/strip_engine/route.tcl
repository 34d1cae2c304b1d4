source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
set design strip_engine

read_kit
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
free_test_controls
set_layer_parasitics

# DETAILED ROUTE
# The guides come with the global route stage's database.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ROUTE $violations violations"

# ANTENNAS
# A net that still breaks the rule after routing gets a diode and is routed again.
tee -file $reports/route_antennas.rpt {check_antennas -verbose}
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "ROUTE $violations violations after antenna repair"
    tee -file $reports/route_antennas.rpt {check_antennas -verbose}
}

# A database with markers left still goes on to fill and the GDS, so that sign-off reports every
# check on it. The markers stay in the report and fail sign-off's routing and drc checks.
if {$violations} {
    puts "WARNING detailed routing leaves $violations violations, see $reports/route_drc.rpt"
}
finish_stage route
