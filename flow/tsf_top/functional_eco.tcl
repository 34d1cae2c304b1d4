source flow/common/settings.tcl
source flow/common/eco.tcl
source flow/common/functional_eco.tcl
set design tsf_top

# The top's settings would pin four threads, so its macros' Liberty is added here instead,
# and the session keeps the thread count that make gives it.
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set abstract_dir $::env(TSF_TOP_ABSTRACT)
lappend corner_libs(slow) $kit_ref/sg13g2_sram/lib/${fifo_macro}_slow_1p08V_125C.lib \
    $abstract_dir/strip_engine_slow.lib
lappend corner_libs(fast) $kit_ref/sg13g2_sram/lib/${fifo_macro}_fast_1p32V_m55C.lib \
    $abstract_dir/strip_engine_fast.lib
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

# Without edits the frozen layout is written out unchanged.
set edits $::env(ECO_EDITS)
if {$edits eq ""} {
    puts "ECO no edits, the frozen layout stays as it is"
} else {
    set old_cells [eco_cells $block]
    set old_connections [eco_connections $block]
    set frozen_dead [eco_dead_cells $block]

    # EDITS
    # The edits copy the changed registers' fan-in cones from the resynthesized netlist in
    # $eco_netlist, where register names match and gate and net names do not, or connect spares.
    # The incremental global route collects the nets that they touch.
    set eco_netlist $::env(ECO_NETLIST)
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    remove_fillers
    global_route -start_incremental
    source $edits
    puts "ECO [eco_sweep $block $frozen_dead] dead cells removed"

    # PLACEMENT
    eco_legalize $block $old_cells
    check_placement -verbose -report_file_name $reports/functional_eco_legality.rpt
    global_connect

    # ROUTING
    puts "ECO [eco_clear_wires $block $old_connections] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/functional_eco_congestion.rpt
    set violations [eco_detailed_route $block $reports/functional_eco_drc.rpt]
    set violations [eco_antennas $block $reports/functional_eco_antennas.rpt $reports/functional_eco_drc.rpt]
    if {$violations} {
        puts "WARNING the ECO's detailed route leaves $violations violations, see $reports/functional_eco_drc.rpt"
    }

    # FILL
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose -report_file_name $reports/functional_eco_fill.rpt
}

eco_outputs $block
puts "STAGE functional_eco DONE"
