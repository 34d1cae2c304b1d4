source flow/tsf_top/settings.tcl

read_checkpoint pdn
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics
set_repair_limits

# The scan enable and test mode nets are buffered as signals, so their case analysis is
# lifted until timing is reported. Held constant, the resizer leaves them unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
# The spine is lightly filled, so a high target density keeps each unit close to its
# pins and the long broadcast nets short.
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

source flow/tsf_top/scan_chains.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set report_file $reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" \
    [worst_path_slack -path_delay max -corner slow] [sta::total_negative_slack_cmd max]]
foreach group {clk_core clk_host} {
    puts $summary [format "  %s %.3f ns" $group [worst_path_slack -path_delay max -corner slow -path_group $group]]
}
puts $summary [format "hold WNS %.3f ns (fast)" [worst_path_slack -path_delay min -corner fast]]
puts $summary [format "instances %d, standard-cell area %.0f um2" [llength [get_cells *]] $cell_area]
close $summary
puts [exec cat $reports/place_summary.txt]

# PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

# CHECKS
require_constrained
require_legal_macros 6
require_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/place_$net.rpt
}

# IR ESTIMATE
# Until the partition's own run gives its power, each partition draws the planned 80 mW
# and the top's cells switch at an activity of 0.2. The drop is fed from the six taps of
# each net, at 1.2 V, and the result is an estimate.
set partition_watts 0.080
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "strip_engine"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    }
}
set_power_activity -global -activity 0.2
report_power -scene slow > $reports/place_power.txt
foreach {net volts} {VDD 1.2 VSS 0.0} {
    set sources [open $reports/place_taps_$net.loc w]
    foreach tap [supply_taps $net] {
        puts $sources [join [concat $tap 10.0 $volts] ,]
    }
    close $sources
    tee -file $reports/place_ir_$net.txt [list analyze_power_grid -net $net -corner slow \
        -vsrc $reports/place_taps_$net.loc]
}

write_db build/tsf_top/place.odb

# CONGESTION
# Global routing runs after the checkpoint is written, only to measure congestion.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
file delete $reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
