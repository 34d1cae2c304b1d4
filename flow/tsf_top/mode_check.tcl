source flow/tsf_top/settings.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
if {$stage in {cts route trim eco eco2 eco3 final}} {
    set ::clock_tree_built 1
}
read_checkpoint $stage
require_constraints sdc/tsf_top.$mode.sdc
require_constrained

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$placed} {
    set_layer_parasitics
    estimate_parasitics -placement
}

set report [open $reports/${stage}_$mode.txt w]
foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1]
    puts $report [format "%s mode, %s, %s corner: worst slack %.3f ns" $mode \
        [expr {$check eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack]]
}
close $report
puts [exec cat $reports/${stage}_$mode.txt]
