source flow/common/settings.tcl
source flow/common/eco.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
set design strip_engine

read_kit
read_db $build_dir/trim.odb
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

# NAMES
# Tree buffers named after nets with escaped brackets break the SPEF that extraction writes.
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string match {*_far*} $name] && [string first "\\" $name] >= 0} {
        $object rename [string map {"\\" ""} $name]
    }
}

# PARASITICS
# The constraints are read again on the extracted wires, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
eco_parasitics $build_dir/eco_extracted.spef
read_constraints sdc/$design.func.sdc
free_test_controls
eco_report $reports/eco_before.rpt
set old_cells [eco_cells $block]
set old_connections [eco_connections $block]

# CLOCK SLEW
# The clock pins must see at most 150 ps at typical. A leaf buffer whose loads see more than
# 0.17 ns at the slow corner becomes a sg13g2_buf_16, before hold is repaired on the new tree.
puts "ECO [eco_clock_slew 0.17] clock buffers upsized"

# REPAIR
# Slew and capacitance keep 30% in hand, because the whole design is routed again afterwards
# and some macro input nets came back longer. Hold is repaired with a setup margin, so that
# no delay cell lands on a path that then fails setup, and once more after the last setup
# repair.
repair_design -slew_margin 30 -cap_margin 30
puts "ECO [eco_macro_pin_drivers 0.45] macro input drivers upsized"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03 -setup_margin 0.1
eco_legalize $block $old_cells

# MACRO CROSSINGS
# Legalization moves a repair buffer that was placed over a macro to the nearest row, often on
# the far side, and the net then crosses the macro. On partition build B such buffers drove the
# far macro's A_BM and A_DIN pins around u_mem1 at 1.3 ns of slew. Each crossing net gets a
# repeater in the side channel, as at the clock tree stage, and only the new cells move.
file delete $reports/eco_channels.rpt
for {set pass 0} {$pass < 5} {incr pass} {
    if {![route_through_channels sg13g2_buf_4 $reports/eco_channels.rpt]} break
    eco_legalize $block $old_cells
}
check_placement -verbose -report_file_name $reports/eco_legality.rpt
global_connect

# REROUTE
puts "ECO [eco_end_route $reports/eco_congestion.rpt] nets routed again globally"
puts "ECO [eco_clear_wires $block $old_connections] changed nets routed again in detail"
set violations [eco_detailed_route $block $reports/eco_drc.rpt]
puts "ECO $violations violations"
set violations [eco_antennas $block $reports/eco_antennas.rpt $reports/eco_drc.rpt]
if {$violations} {
    puts "WARNING the ECO's detailed route leaves $violations violations, see $reports/eco_drc.rpt"
}
finish_stage eco
