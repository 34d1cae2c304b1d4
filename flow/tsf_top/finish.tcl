source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl

read_checkpoint eco3
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics

# UTILIZATION
# Standard-cell area over the spine rows, without fill and antenna diodes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set diode_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq "sg13g2_antennanp"} {
        incr diode_count
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "UTILIZATION %.1f%% of the rows (cells %.0f um2, rows %.0f um2), %d diodes" \
    [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area $diode_count]

# FILL
# Plain fill only, because the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
set failures {}
set markers_left {}
tee -file $reports/finish_antennas.txt {check_antennas -verbose}
if {[ant::antenna_violation_count]} {
    lappend markers_left "[ant::antenna_violation_count] nets break the antenna rules"
}
drt::check_drc -output_file $reports/finish_drc.rpt
set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/finish_drc.rpt]]
puts "CHECK $markers routing rule markers"
if {$markers} {
    lappend markers_left "$markers routing rule markers, see $reports/finish_drc.rpt"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/finish_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}
require_supplies
require_legal_macros 6
if {[llength $failures]} {
    write_db build/tsf_top/finish_failed.odb
    stage_fail [join $failures "; "]
}

# Routing markers and antenna misses do not stop the stage. They are written down here and
# fail sign-off's routing, antenna and drc checks on the GDS.
set channel [open $reports/finish_open.rpt w]
puts $channel [expr {[llength $markers_left] ? [join $markers_left "\n"] : "none"}]
close $channel
foreach line $markers_left {
    puts "WARNING $line"
}

# OUTPUTS
# The stream script compares the cells of the GDS with this list.
write_db build/tsf_top/final.odb
write_def build/tsf_top/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} build/tsf_top/final.v
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set channel [open build/tsf_top/final_cells.txt w]
dict for {master count} $counts {
    puts $channel "$master $count"
}
close $channel
set channel [open build/tsf_top/final_ports.txt w]
foreach bterm [$block getBTerms] {
    puts $channel [$bterm getName]
}
close $channel

# TIMING
# Extraction drops the router's patches, so it runs after the outputs are written.
# extract_parasitics leaves the timer without the wires (11,081 drivers unannotated at the
# top), so the extraction is written out and read back for each corner.
extract_corners
write_spef $build_dir/final_extracted.spef
read_corner_spefs $build_dir/final_extracted.spef
file delete $build_dir/final_extracted.spef
# The constraints are read again on these parasitics, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
require_constraints sdc/tsf_top.func.sdc
set groups [clock_groups]
set balance [report_clock_balance $reports/final_balance.txt $groups]
puts [exec cat $reports/final_balance.txt]

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}
set report_file $reports/final_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 3 >> $report_file

set summary [open $reports/final_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" \
    [worst_path_slack -path_delay max -corner slow] [sta::total_negative_slack_cmd max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns (fast)" \
    [worst_path_slack -path_delay min -corner fast] [sta::total_negative_slack_cmd min]]
puts $summary [format "partition balance %.3f ns, link registers %.3f ns from the mean" {*}$balance]
puts $summary [format "routing rule markers %d, antenna diodes %d" $markers $diode_count]
puts $summary "instances [llength [get_cells *]]"
close $summary
puts [exec cat $reports/final_summary.txt]
