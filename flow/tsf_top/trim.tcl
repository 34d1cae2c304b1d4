source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl
source flow/common/eco.tcl
source flow/common/clock_trim.tcl

# CLOCK TRIM
# On the routed, extracted top, each partition's clock pin is delayed or hastened until the
# partition's port registers meet the top's gated boundary registers of that copy, and the
# boundary tree clk_core_boundary (flow/tsf_top/cts.tcl) until its registers meet the four
# partitions' mean, within 0.05 ns at slow and at fast (flow/common/clock_trim.tcl). A
# partition's port registers arrive at its pin's extracted arrival plus the views'
# port-register mean (flow/strip_engine/abstract.tcl), which the views give with the
# constraints' late derate; the derate comes off here, as the round measures nominal delays.
# The timing ECO rounds that follow repair the data paths on the trimmed clocks.
# One round a session (ROUNDS below): the first reads the routed database, each later one the
# database that the round before it routed again.
set first_round [expr {[info exists ::env(TRIM_ROUND)] ? $::env(TRIM_ROUND) : 1}]
read_checkpoint [expr {$first_round == 1 ? "route" : "trim_round"}]
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
unset_timing_derate
set_layer_parasitics
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc view_insertion {corner} {
    set channel [open $::abstract_dir/strip_engine_$corner.sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $text -> derate] ||
        ![regexp -line {^set_timing_derate -late -net_delay ([0-9.]+)$} $text -> net_derate] || $derate != $net_derate} {
        stage_fail "strip_engine_$corner.sdc gives no single late derate"
    }
    return [expr {[partition_insertion $corner] / $derate}]
}
set insertion [list [view_insertion slow] [view_insertion fast]]
puts [format "TRIM the views' port registers at %.3f ns at slow and %.3f ns at fast, nominal" {*}$insertion]

# BOUNDARY REGISTERS
# Each copy's top registers on paths through its data pins (boundary_register_clocks), on the
# boundary tree or behind a clock gate.
set root [$block findInst clk_core_boundary_root]
if {$root eq "NULL"} {
    stage_fail "no boundary tree root clk_core_boundary_root"
}
proc on_boundary_tree {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 40} {incr level} {
        set driver [trim_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {$inst eq $::root} {
            return 1
        }
        if {[string match *lgcp* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set tree_pins {}
for {set strip 0} {$strip < 4} {incr strip} {
    set gated_pins($strip) {}
    foreach pin [boundary_register_clocks $strip] {
        if {[on_boundary_tree $pin]} {
            lappend tree_pins $pin
        } else {
            lappend gated_pins($strip) $pin
        }
    }
    if {[llength $gated_pins($strip)] < 100} {
        stage_fail "only [llength $gated_pins($strip)] gated boundary registers of u_strip$strip"
    }
}
set tree_pins [pins_by_name $tree_pins]
if {[llength $tree_pins] < 8} {
    stage_fail "only [llength $tree_pins] registers on clk_core_boundary"
}
puts "TRIM [llength $tree_pins] boundary registers on clk_core_boundary"

proc partition_means {strip} {
    set pin [get_pins u_strip$strip/clk_core]
    return [list [expr {[clock_arrival $pin max] + [lindex $::insertion 0]}] \
        [expr {[clock_arrival $pin min] + [lindex $::insertion 1]}]]
}
proc copy_means {strip} {
    set gated $::gated_pins($strip)
    return [list [list [trim_mean $gated max] [trim_mean $gated min]] [partition_means $strip]]
}
proc tree_means {} {
    set slow 0.0
    set fast 0.0
    for {set strip 0} {$strip < 4} {incr strip} {
        lassign [partition_means $strip] partition_slow partition_fast
        set slow [expr {$slow + $partition_slow / 4.0}]
        set fast [expr {$fast + $partition_fast / 4.0}]
    }
    return [list [list $slow $fast] [list [trim_mean $::tree_pins max] [trim_mean $::tree_pins min]]]
}

# ROUNDS
# As in the partition's trim stage (flow/strip_engine/trim.tcl): extract, measure, trim, and route
# again as the timing ECO does; the database is written before each extraction. Each round
# runs in a session of its own, as each timing ECO round does. Once a session has routed in
# detail, the router keeps its copy of the design, and the next round's incremental global
# route updates that copy's pin access for the changed cells: on the top built on run W21c's
# partition, the second round took out a delay buffer of the CTS stage, and that update
# stopped on signal 11 in FlexGCWorker::initDesign under GlobalRouter::endIncremental. A
# round that routes again writes trim_round.odb and the number of the next round to
# trim_next, and the make rule starts the next session (flow/tsf_top/tsf_top.mk).
file delete $build_dir/trim_next
set report [open $reports/trim.rpt [expr {$first_round == 1 ? "w" : "a"}]]
if {$first_round == 1} {
    puts $report "# offsets in ns, extracted, nominal delays: each partition's port registers against the top's gated"
    puts $report "# boundary registers of the copy, and the boundary tree clk_core_boundary against the partitions' mean"
    puts $report "# round  group                slow     fast    buffers"
}
set aim 0.05
set done 0
set next_round 0
for {set round $first_round} {$round <= 4} {incr round} {
    write_db build/tsf_top/trim.odb
    eco_start_route
    eco_parasitics $build_dir/trim_extracted.spef
    set old_cells [eco_cells $block]
    set old_connections [eco_connections $block]
    set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
    # The timing ECO upsizes the clock buffers whose registers see more than 0.17 ns of slew
    # at slow (flow/tsf_top/eco.tcl); that moves their arrivals, so it is done here first.
    if {$round == 1} {
        puts "TRIM [eco_clock_slew 0.17] clock buffers upsized"
        set group_spread [report_register_groups $reports/trim_groups.txt [register_groups]]
        puts [format "TRIM register group means spread over %.3f ns at slow and %.3f ns at fast" {*}$group_spread]
        if {max([lindex $group_spread 0], [lindex $group_spread 1]) > 0.1} {
            puts "WARNING the top's register groups spread over more than 0.1 ns, see $reports/trim_groups.txt"
        }
    }
    set changed [expr {$masters ne [lmap inst [$block getInsts] {[$inst getMaster] getName}]}]
    set groups {}
    for {set strip 0} {$strip < 4} {incr strip} {
        lappend groups u_strip$strip/clk_core [list copy_means $strip] [[$block findInst u_strip$strip] findITerm clk_core] \
            u_strip${strip}_*
    }
    lappend groups clk_core_boundary tree_means [$root findITerm A] clk_core_boundary_delay_*
    set worst 0.0
    foreach {label script input pattern} $groups {
        set offsets [trim_offsets $script]
        set worst [expr {max($worst, [trim_worst $offsets])}]
        puts "TRIM round $round extracted: $label [format {%+.3f %+.3f} {*}$offsets]"
    }
    if {($worst <= $aim && !$changed) || $round == 4} {
        foreach {label script input pattern} $groups {
            puts $report [format "%7d  %-18s %+7.3f  %+7.3f  -" $round $label {*}[trim_offsets $script]]
        }
        if {$worst <= $aim} {
            puts $report "# within $aim ns at both corners after [expr {$round - 1}] trims"
            set done 1
        } else {
            puts $report "# stopped: still [format %.3f $worst] ns after three trims"
        }
        break
    }
    # the pins first, then the boundary tree against the partitions' new mean
    foreach {label script input pattern} $groups {
        set offsets [trim_offsets $script]
        set change 0
        if {$worst > $aim} {
            set change [trim_input $input $script [string map {/ _} $label]_post $pattern]
        }
        puts $report [format "%7d  %-18s %+7.3f  %+7.3f  %+d" $round $label {*}$offsets $change]
    }
    if {$masters eq [lmap inst [$block getInsts] {[$inst getMaster] getName}]} {
        puts $report "# stopped: no step at the inputs lowers the larger offset"
        break
    }
    eco_legalize $block $old_cells
    check_placement -verbose
    global_connect
    puts "TRIM [eco_end_route $reports/trim_congestion.rpt] nets routed again globally"
    puts "TRIM [eco_clear_wires $block $old_connections 1] changed and non-default-rule nets routed again in detail"
    set violations [eco_detailed_route $block $reports/trim_drc.rpt]
    set violations [eco_antennas $block $reports/trim_antennas.txt $reports/trim_drc.rpt 1]
    if {$violations} {
        puts "WARNING the trim's detailed route leaves $violations violations, see $reports/trim_drc.rpt"
    }
    write_db $build_dir/trim_round.odb
    set next_round [expr {$round + 1}]
    break
}
close $report
if {$next_round} {
    set channel [open $build_dir/trim_next w]
    puts $channel $next_round
    close $channel
    puts "TRIM round [expr {$next_round - 1}] routed, round $next_round follows in a new session"
} elseif {!$done} {
    puts "WARNING the top's boundary clocks are not within $aim ns, see $reports/trim.rpt"
}
