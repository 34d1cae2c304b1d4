source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
set design strip_engine

read_kit
read_db $build_dir/pdn.odb
read_constraints sdc/$design.func.sdc
set_layer_parasitics
set_repair_limits
free_test_controls

# ROUTING MODEL
# Placement estimates congestion with the same layer adjustments that global routing will use.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
# The bands and side channels take 30 to 35% of their rows, so the datapath band packs to 0.72.
set place_density 0.72
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The partial blockages over the bands and side channels steer global placement only. The
# legalizer takes them as hard and would empty those rows, so they go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
stitch_scan_chains 16 500 20.0 $reports/scan_chains.rpt

# REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# SIDE CHANNELS
file delete $reports/channels.rpt
clear_macro_crossings $reports/channels.rpt

# LEGALIZATION
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_legality.rpt
global_connect

# TIMING
estimate_parasitics -placement
report_design_area
tee -file $reports/place_timing.rpt {report_wns -max}
tee -append -file $reports/place_timing.rpt {report_tns -max}
tee -append -file $reports/place_timing.rpt {report_wns -min}
tee -append -file $reports/place_timing.rpt {report_tns -min}
tee -file $reports/place_setup.rpt {report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} -format full_clock_expanded}
tee -file $reports/place_hold.rpt {report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded}
tee -file $reports/place_checks.rpt {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# CHECKS
check_constraints $reports/place_constraints.rpt
check_supplies $reports/place_grid
check_macros

finish_stage place
