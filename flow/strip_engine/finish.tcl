source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
set design strip_engine

read_kit
read_db $build_dir/eco3.odb
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
set_layer_parasitics

# UTILIZATION
# Cell area over the core less the macros, without fill and antenna diodes, as the targets count it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {sg13g2_fill_*} [$master getName]] && [$master getName] ne "sg13g2_antennanp"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "UTILIZATION %.1f%% (cells %.0f um2, core less macros %.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]

# NAMES
# The far clock buffers and their nets took their names from tree nets with escaped
# brackets, and a backslash before an underscore breaks the SPEF that the extraction writes.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string match {*_far*} $name] && [string first "\\" $name] >= 0} {
        $object rename [string map {"\\" ""} $name]
        incr renamed
    }
}
puts "NAMES $renamed renamed"

# FILL
# Plain fill only, because the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/finish_legality.rpt

# CHECKS
set failures {}
set markers_left {}
tee -file $reports/finish_antennas.rpt {check_antennas -verbose}
if {[ant::antenna_violation_count]} {
    lappend markers_left "[ant::antenna_violation_count] nets break the antenna rules"
}
drt::check_drc -output_file $reports/finish_drc.rpt
set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/finish_drc.rpt]]
puts "CHECK $markers routing rule markers"
if {$markers} {
    lappend markers_left "$markers routing rule markers, see $reports/finish_drc.rpt"
}
if {[catch {check_supplies $reports/finish_grid} message]} {
    lappend failures $message
}
if {[catch check_macros message]} {
    lappend failures $message
}
if {[llength $failures]} {
    write_db $build_dir/finish_failed.odb
    error [join $failures "\n"]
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
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set channel [open $build_dir/final_cells.txt w]
dict for {master count} $counts {
    puts $channel "$master $count"
}
close $channel
set channel [open $build_dir/final_ports.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
    puts $channel [$bterm getName]
}
close $channel

# TIMING AND AREA
# extract_parasitics leaves the timer without the wires (11,081 drivers unannotated at the
# top), so the extraction is written out and read back for each corner.
extract_corners
write_spef $build_dir/final_extracted.spef
read_corner_spefs $build_dir/final_extracted.spef
file delete $build_dir/final_extracted.spef
# The constraints are read again on these parasitics, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
read_constraints sdc/$design.func.sdc
free_test_controls
report_design_area
tee -file $reports/final_timing.rpt {report_wns -max}
tee -append -file $reports/final_timing.rpt {report_tns -max}
tee -append -file $reports/final_timing.rpt {report_wns -min}
tee -append -file $reports/final_timing.rpt {report_tns -min}
tee -file $reports/final_skew.rpt {report_clock_skew}
tee -file $reports/final_setup.rpt {report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} -format full_clock_expanded}
tee -file $reports/final_hold.rpt {report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded}
tee -file $reports/final_checks.rpt {report_check_types -violators -max_slew -max_capacitance -max_fanout}
puts "STAGE finish DONE"
