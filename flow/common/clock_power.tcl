source flow/common/settings.tcl

# CLOCK POWER ESTIMATE
# The clock drivers' power at typical before sign-off has an activity of its own: the activity
# of a signed-off build (its activity.tcl) is set on every pin whose name is still there, and
# the new clock cells take theirs from the clock and the gates' outputs by propagation.
set level $::env(LEVEL)
if {$level eq "tsf_top"} {
    set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
    lappend kit_lefs $kit_ref/sg13g2_sram/lef/$fifo_macro.lef $::env(ABSTRACT)/strip_engine.lef
    lappend corner_libs(typ) $kit_ref/sg13g2_sram/lib/${fifo_macro}_typ_1p20V_25C.lib \
        $::env(ABSTRACT)/strip_engine_typ.lib
}
read_kit typ
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints sdc/$level.func.sdc
set_layer_parasitics
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extracted"} {
    set spef $build_dir/clock_power_$level.spef
    extract_corners
    write_spef $spef
    read_corner_spefs $spef
    file delete $spef
} else {
    error "PARASITICS is $::env(PARASITICS), not placement or extracted"
}

# ACTIVITY
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}
if {$annotated < 1000} {
    error "only $annotated pins take an activity from $::env(ACTIVITY)"
}

# CLOCK DRIVERS
# Every cell whose output carries a clock, as sign-off's clock group counts them
set total 0.0
set count 0
set channel [open $::env(OUT) w]
puts $channel "instance\tcell\ttotal_w"
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {![llength [get_property $pin clocks]]} continue
    set inst [$pin instance]
    if {[$inst liberty_cell] eq "NULL"} continue
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $channel "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$power"
    set total [expr {$total + $power}]
    incr count
}
close $channel
puts [format "CLOCK_POWER %s %d drivers %.3f mW, %d pins annotated" $level $count [expr {$total * 1e3}] $annotated]
