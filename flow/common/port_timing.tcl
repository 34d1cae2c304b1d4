# Worst setup and hold slack of each port group {label from|to ports}, as the integration
# notes list them. Inputs are timed from their ports and outputs to theirs.
proc report_port_timing {prefix groups} {
    foreach {label direction ports} $groups {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -sort_by_slack]
            if {[llength $paths]} {
                lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
            } else {
                lappend slacks none
            }
        }
        puts [format "PORT_TIMING %s %s setup %s hold %s" $prefix $label {*}$slacks]
    }
}
