source flow/common/settings.tcl

# POWER IN SHIFT MODE (an estimate)
# The bench has no scan test, so shift power has no simulated activity. The estimate takes
# the shift mode's constraints (both clocks at 40 ns, scan_en and test_mode held at 1) and
# drives every scan input with random data: each scan input toggles in half of the clock
# cycles, the other data inputs stay still, and the timer carries that activity along the
# chains and through the logic that they feed. Parasitics are the level's typical SPEF.
set design $::env(DESIGN)
set spef $::env(SPEF)
set out $::env(OUT)

read_kit typ
if {[info exists ::env(EXTRA_LIBS)]} {
    foreach lib $::env(EXTRA_LIBS) {
        read_liberty -corner typ $lib
    }
}
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
    }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints sdc/$design.shift.sdc
read_spef $spef
tee -variable annotation {report_parasitic_annotation}
set annotation [string trim $annotation]

set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] == 0} {
    error "$design has no scan_in ports"
}
set_power_activity -input -activity 0.0
set_power_activity -input_ports $scan_inputs -activity 0.5 -duty 0.5

set channel [open $out w]
puts $channel "# Power of $design in mode shift at the typical corner, an estimate (flow/common/shift_power.tcl)"
puts $channel "# database $::env(DB), parasitics $spef"
puts $channel "# every scan input toggles in half of the cycles, other data inputs are still"
puts $channel "# [join [split $annotation \n] {; }]"
close $channel
tee -append -file $out {report_power}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {$total eq "" || ![string is double $total]} {
    error "report_power gave no total for $design"
}
set channel [open $out a]
puts $channel [format "SHIFT POWER %s %.3f mW" $design [expr {$total * 1e3}]]
close $channel
puts [format "SHIFT POWER %s %.3f mW" $design [expr {$total * 1e3}]]
