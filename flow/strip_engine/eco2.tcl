source flow/common/settings.tcl
source flow/common/eco.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
set design strip_engine

read_kit
read_db $build_dir/eco.odb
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
# The first round's route moved the repaired nets and their neighbours, so its own extraction
# is repaired once more.
eco_parasitics $build_dir/eco2_extracted.spef
read_constraints sdc/$design.func.sdc
free_test_controls
eco_report $reports/eco2_before.rpt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# REPAIR
# Setup keeps 0.1 ns in hand for the next route, and hold is repaired with that setup margin.
# Slew and capacitance keep 25% in hand: after the 10% of the first builds, the full route that
# follows brought macro input nets back 4% over their slew limit and a long net 22% over its
# load limit.
repair_design -slew_margin 25 -cap_margin 25
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1
repair_timing -setup -setup_margin 0.1 -repair_tns 100
eco_legalize $block $old_cells

# MACRO CROSSINGS
# Legalization moves a repair buffer that was placed over a macro to the nearest row, often on
# the far side, and the net then crosses the macro. On partition build B such buffers drove the
# far macro's A_BM and A_DIN pins around u_mem1 at 1.3 ns of slew. Each crossing net gets a
# repeater in the side channel, as at the clock tree stage, and only the new cells move.
file delete $reports/eco2_channels.rpt
for {set pass 0} {$pass < 5} {incr pass} {
    if {![route_through_channels sg13g2_buf_4 $reports/eco2_channels.rpt]} break
    eco_legalize $block $old_cells
}
check_placement -verbose -report_file_name $reports/eco2_legality.rpt
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco2_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections] changed nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco2_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco2_antennas.rpt $reports/eco2_drc.rpt]
if {$violations} {
    puts "WARNING the second ECO's detailed route leaves $violations violations, see $reports/eco2_drc.rpt"
}
finish_stage eco2
