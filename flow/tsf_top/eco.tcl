source flow/tsf_top/settings.tcl
source flow/common/eco.tcl

read_checkpoint trim
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics
set_repair_limits
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# With the route stage's layers and adjustments, before the first change to the netlist
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
eco_start_route

# PARASITICS
# The constraints are read again on the extracted wires, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
eco_parasitics $build_dir/eco_extracted.spef
require_constraints sdc/tsf_top.func.sdc
eco_report $reports/eco_before.txt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# CLOCK SLEW
# The clock pins must see at most 150 ps at typical. A leaf buffer whose loads see more than
# 0.17 ns at the slow corner becomes a sg13g2_buf_16, before hold is repaired on the new tree.
puts "ECO [eco_clock_slew 0.17] clock buffers upsized"

# REPAIR
# As at global route, setup is repaired in function mode and hold in each mode's own case.
# Hold keeps a setup margin, so that no delay cell lands on a path that then fails setup,
# and runs once more after the last setup repair. Its margin is 0.08 ns: on a first run the
# full reroute took 0.16 ns from a scan path into hit_credit[1] that the repair had closed.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 30
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
foreach round {1 2} {
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$round == 1} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100
    }
}
eco_legalize $block $old_cells
check_placement -verbose
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections 1] changed and non-default-rule nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco_antennas.txt $reports/eco_drc.rpt 1]
if {$violations} {
    puts "WARNING the ECO's detailed route leaves $violations violations, see $reports/eco_drc.rpt"
}
require_constrained
write_db build/tsf_top/eco.odb
