source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "trim"}]
set activity $::env(ACTIVITY)
if {![file exists $activity]} {
    stage_fail "no activity file $activity"
}

# DESIGN AT TYPICAL
define_corners typ
foreach lib [concat $corner_libs(typ) [list $kit_ref/sg13g2_sram/lib/${fifo_macro}_typ_1p20V_25C.lib \
        $abstract_dir/strip_engine_typ.lib]] {
    read_liberty -corner typ $lib
}
read_db build/tsf_top/$stage.odb
set block [ord::get_db_block]
set_layer_parasitics
set spef $build_dir/clock_power_$stage.spef
file delete $spef
extract_corners
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    stage_fail "no parasitics extracted from build/tsf_top/$stage.odb"
}
read_corner_spefs $spef
file delete $spef
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc

# ACTIVITY
# The sign-off run's activity is read by pin name. Cells that the run did not have take the
# activity of the clock or of the clock gate above them, so every pin of the clock tree is
# annotated.
namespace eval ::so {}
set names {}
set channel [open $activity]
foreach line [split [read $channel] \n] {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
if {![info exists ::so::activity(clk_core)] || ![info exists ::so::activity(clk_host)]} {
    stage_fail "$activity gives no activity for the clock ports"
}

proc pin_activity {iterm} {
    set key [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($key)]} {
        return $::so::activity($key)
    }
    return {}
}

# Walks each clock's tree from its port and returns the cells with the activity of their input.
proc tree_cells {port} {
    set cells {}
    set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] $::so::activity($port)]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net source
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![string match *lgcp* [[$inst getMaster] getName]]) || $inst in $seen} continue
            if {![regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
            lappend seen $inst
            set output [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
            if {[$inst findITerm $output] eq "NULL"} {
                set output Y
            }
            set out_activity $source
            if {$output eq "GCLK"} {
                set out_activity [pin_activity [$inst findITerm GCLK]]
                if {$out_activity eq ""} {
                    stage_fail "no activity for the clock gate [$inst getName]"
                }
            }
            lappend cells [list $inst [$iterm getMTerm] $source $output $out_activity]
            lappend queue [list [[$inst findITerm $output] getNet] $out_activity]
        }
    }
    return $cells
}

set total 0.0
set report [open $reports/clock_power_$stage.txt w]
foreach port {clk_core clk_host} {
    set cells [tree_cells $port]
    foreach entry $cells {
        lassign $entry inst mterm input_activity output output_activity
        set name [$inst getName]
        sta::set_power_pin_activity [get_pins "$name/[$mterm getName]"] {*}$input_activity
        sta::set_power_pin_activity [get_pins "$name/$output"] {*}$output_activity
    }
    set sums {0.0 0.0 0.0 0.0}
    set by_cell [dict create]
    foreach entry $cells {
        set inst [sta::find_instance [[lindex $entry 0] getName]]
        set power [sta::instance_power $inst [sta::cmd_scene]]
        for {set index 0} {$index < 4} {incr index} {
            lset sums $index [expr {[lindex $sums $index] + [lindex $power $index]}]
        }
        dict incr by_cell [[[lindex $entry 0] getMaster] getName]
    }
    set total [expr {$total + [lindex $sums 3]}]
    puts $report [format "%-8s %5d cells  internal %.3f  switching %.3f  leakage %.4f  total %.3f mW" $port [llength $cells] \
        {*}[lmap value $sums {expr {$value * 1e3}}]]
    dict for {master count} $by_cell {
        puts $report [format "  %-22s %5d" $master $count]
    }
}
puts $report [format "clock group %.3f mW at typical, build/tsf_top/%s.odb, activity %s" [expr {$total * 1e3}] $stage $activity]
close $report
puts [exec cat $reports/clock_power_$stage.txt]
