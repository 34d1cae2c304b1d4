source flow/tsf_top/settings.tcl
source flow/common/eco.tcl
source flow/common/eco_loads.tcl

read_checkpoint eco2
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
eco_parasitics $build_dir/eco3_extracted.spef
require_constraints sdc/tsf_top.func.sdc
eco_report $reports/eco3_before.txt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# LOADS
# As in the partition's third round, buffers loaded over 80% of their limit and the drivers of
# macro pins over 0.45 ns are upsized ahead of the timing repair.
puts "ECO [eco_loaded_buffers 0.8] loaded buffers upsized"
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"

# SIZING
# The rounds before time the nets that they change as wire-load models (EST-0027): on the top
# built on the fifth attempt's trimmed partition, the second round's repair read +0.190 ns and
# its route left -0.059 ns at g_steer[3]'s write gate, the path that a hold buffer on e1_valid
# lengthens. As in the partition's third round (flow/strip_engine/eco3.tcl), this round only
# resizes cells, so that every net keeps its extracted wires and the repair reads what the
# route will give. Hold is repaired after it in each mode's own case with the usual setup margin.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap

repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_legalize $block $old_cells
check_placement -verbose
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco3_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections 1] changed and non-default-rule nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco3_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco3_antennas.txt $reports/eco3_drc.rpt 1]
if {$violations} {
    puts "WARNING the third ECO's detailed route leaves $violations violations, see $reports/eco3_drc.rpt"
}
require_constrained
write_db build/tsf_top/eco3.odb
