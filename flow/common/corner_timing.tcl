source flow/common/settings.tcl
source flow/common/port_timing.tcl

# One corner a session, as sign-off times them
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$level eq "tsf_top"} {
    set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
    set fifo_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    lappend kit_lefs $kit_ref/sg13g2_sram/lef/$fifo_macro.lef $::env(ABSTRACT)/strip_engine.lef
    lappend corner_libs($corner) $kit_ref/sg13g2_sram/lib/${fifo_macro}_$fifo_suffix.lib \
        $::env(ABSTRACT)/strip_engine_$corner.lib
}
read_kit $corner
read_db $::env(DB)

# PARASITICS
# Extracted as the finish stage does, with the corner's capacitance factor, or sign-off's SPEF
# of the corner read as it is, since its C_UNIT line carries the factor. The constraints come
# after them, because the port delays count from the registers' mean clock arrival.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set spef $build_dir/corner_timing_$level.spef
    extract_corners
    write_spef $spef
    read_corner_spefs $spef
    file delete $spef
}
set ::clock_tree_built 1
read_constraints sdc/$level.$mode.sdc

# FIGURES
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "CORNER_TIMING %s %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {[info exists ::env(PATHS)]} {
    report_checks -path_delay max -group_path_count $::env(PATHS) -format full_clock_expanded -fields {slew cap}
    report_checks -path_delay min -group_path_count $::env(PATHS) -format full_clock_expanded -fields {slew cap}
}
if {[info exists ::env(CHECKS)]} {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
}

# PORT TIMING
if {[info exists ::env(PORT_TIMING)]} {
    report_port_timing "$level $mode $corner" $::env(PORT_TIMING)
}
