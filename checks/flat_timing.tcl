set check_name FLAT
source [file join [file dirname [info script]] load_flat.tcl]

set sdc [setting SDC]
if {![file isfile $sdc]} {
    fail "$sdc does not exist"
}
read_sdc $sdc

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
if {$corner ni {slow fast}} {
    fail "flat timing runs at slow or fast, not $corner"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
if {[info exists ::env(REPORT)]} {
    report_checks -path_delay $side -group_path_count 3 -format end > $::env(REPORT)
    report_checks -path_delay $side -digits 3 >> $::env(REPORT)
}
set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    fail "no $check path is timed"
}
set worst [get_property [lindex $paths 0] slack]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "FIGURE flat_%s_slack_ns %.3f (%s, %s)" $check $worst [file tail $sdc] $corner]
if {$worst < 0} {
    fail [format "%s slack %.3f ns at %s, %d endpoints negative (%s)" $check $worst $corner $failing [file tail $sdc]]
}
puts [format "FLAT PASS %s slack %.3f ns at %s (%s)" $check $worst $corner [file tail $sdc]]
