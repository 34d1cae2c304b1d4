source flow/common/settings.tcl
source flow/common/eco.tcl
source flow/common/eco_loads.tcl
source flow/strip_engine/scan.tcl
set design strip_engine

read_kit
read_db $build_dir/eco2.odb
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
free_test_controls
set_layer_parasitics
set_repair_limits
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# With the route stage's layers and adjustments, before the first change to the netlist
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
eco_start_route

# PARASITICS
eco_parasitics $build_dir/eco3_extracted.spef
read_constraints sdc/$design.func.sdc
free_test_controls
eco_report $reports/eco3_before.rpt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# LOADS
# The second round's repair times its new nets on wire-load models, and this round's hold
# buffers, route and diodes add to them. On the release run of 6e7cce7 fanout15819, an
# sg13g2_buf_1 that the second round added, ended at 303.7 fF against its 0.3 pF limit, and
# u_mem2 A_BIST_REN behind it at 1.27 ns against 0.595 ns at slow. Buffers loaded over 80% of
# their limit are upsized, and so are the drivers of macro pins over 0.45 ns, ahead of the
# timing repair, so that it times the new sizes. Both only resize cells.
puts "ECO [eco_loaded_buffers 0.8] loaded buffers upsized"
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"

# SIZING
# The rounds before time the nets that they change as wire-load models (EST-0027): on build D
# the second round's repair read +0.215 ns where its route left -0.41 ns. This round only
# resizes cells, so that every net keeps its extracted wires and the repair reads what the
# route will give. The route still moves the long nets: accum_first to g_lane[1].u_accum.sum[224]
# read +0.121 ns in the round and -0.048 ns after its route (run R12c), so the sizing keeps
# 0.3 ns in hand. Hold is repaired after it with the usual setup margin.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap

repair_timing -hold -hold_margin 0.03 -setup_margin 0.1
eco_legalize $block $old_cells
check_placement -verbose -report_file_name $reports/eco3_legality.rpt
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco3_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections] changed nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco3_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco3_antennas.rpt $reports/eco3_drc.rpt]
if {$violations} {
    puts "WARNING the third ECO's detailed route leaves $violations violations, see $reports/eco3_drc.rpt"
}
finish_stage eco3
