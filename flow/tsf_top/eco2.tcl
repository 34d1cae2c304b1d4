source flow/tsf_top/settings.tcl
source flow/common/eco.tcl

read_checkpoint eco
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
# The first round's route moved the repaired nets and their neighbours, so its own extraction
# is repaired once more.
eco_parasitics $build_dir/eco2_extracted.spef
require_constraints sdc/tsf_top.func.sdc
eco_report $reports/eco2_before.txt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# REPAIR
# Setup keeps 0.1 ns in hand for the next route, and hold is repaired in each mode's own case
# with that setup margin.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Slew and capacitance keep 25% in hand: after the 10% of the first builds, the full route that
# follows brought macro input nets back 4% over their slew limit and a long net 22% over its
# load limit.
repair_design -slew_margin 25 -cap_margin 25
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
eco_legalize $block $old_cells
check_placement -verbose
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco2_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections 1] changed and non-default-rule nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco2_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco2_antennas.txt $reports/eco2_drc.rpt 1]
if {$violations} {
    puts "WARNING the second ECO's detailed route leaves $violations violations, see $reports/eco2_drc.rpt"
}
require_constrained
write_db build/tsf_top/eco2.odb
