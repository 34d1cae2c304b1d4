source flow/common/settings.tcl
source flow/common/eco.tcl
source flow/common/clock_trim.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
set design strip_engine

# CLOCK TRIM
# The port tree clk_core_ports (flow/strip_engine/cts.tcl) is delayed at its root's input until
# its registers' mean arrival meets the gated port registers' mean on the routed, extracted
# partition, within 0.05 ns at slow and at fast (flow/common/clock_trim.tcl). The timing ECO
# rounds that follow then repair the data paths on the trimmed clocks, and the views are written
# from their result, so that the top reads the trimmed arrivals.
read_kit
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
free_test_controls
unset_timing_derate
set_layer_parasitics
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Tree buffers named after nets with escaped brackets break the SPEF that extraction writes
# (as in flow/strip_engine/eco.tcl).
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string match {*_far*} $name] && [string first "\\" $name] >= 0} {
        $object rename [string map {"\\" ""} $name]
    }
}

# PORT REGISTERS
# The flip-flops on paths through the data pins, as the CTS stage and the views count them: the
# scan pins and the clock gates' enables are left out. Each is on the port tree or behind a
# clock gate.
set pins {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in {clk_core scan_en test_mode} || [string match scan_in* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
}
foreach port [get_ports * -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
}
set root [$block findInst clk_core_ports_root]
if {$root eq "NULL"} {
    error "no port tree root clk_core_ports_root"
}
set tree_pins {}
set gated_pins {}
foreach pin [pins_by_name $pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group ""
    for {set level 0} {$level < 40 && $group eq ""} {incr level} {
        set driver [trim_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {$inst eq $root} {
            set group tree
        } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
            set group gated
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    if {$group eq ""} {
        error "[get_full_name $pin] is neither on the port tree nor behind a clock gate"
    }
    lappend ${group}_pins $pin
}
if {[llength $tree_pins] < 4 || [llength $gated_pins] < 100} {
    error "[llength $tree_pins] port tree registers and [llength $gated_pins] gated port registers"
}
puts "TRIM [llength $tree_pins] port registers on clk_core_ports, [llength $gated_pins] behind clock gates"

proc port_means {} {
    global tree_pins gated_pins
    return [list [list [trim_mean $gated_pins max] [trim_mean $gated_pins min]] \
        [list [trim_mean $tree_pins max] [trim_mean $tree_pins min]]]
}

# ROUNDS
# Each round extracts the routed partition, measures, trims and routes again as the timing ECO
# does (flow/common/eco.tcl). The database is written before each extraction, and the last one
# written is the stage's result.
set report [open $reports/trim.rpt w]
puts $report "# port tree clk_core_ports against the gated port registers, extracted, nominal delays"
puts $report "# round  gated slow  tree slow  offset slow  gated fast  tree fast  offset fast  buffers"
set aim 0.05
set done 0
for {set round 1} {$round <= 4} {incr round} {
    write_db $build_dir/trim.odb
    eco_start_route
    eco_parasitics $build_dir/trim_extracted.spef
    set old_cells [eco_cells $block]
    set old_connections [eco_connections $block]
    set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
    # The timing ECO upsizes the clock buffers whose registers see more than 0.17 ns of slew
    # at slow (flow/strip_engine/eco.tcl); that moves their arrivals, so it is done here first.
    if {$round == 1} {
        puts "TRIM [eco_clock_slew 0.17] clock buffers upsized"
    }
    lassign [port_means] gated tree
    set offsets [trim_offsets port_means]
    set line [format "%7d  %10.3f  %9.3f  %+11.3f  %10.3f  %9.3f  %+11.3f" $round [lindex $gated 0] [lindex $tree 0] \
        [lindex $offsets 0] [lindex $gated 1] [lindex $tree 1] [lindex $offsets 1]]
    puts "TRIM round $round extracted: $line"
    set changed [expr {$masters ne [lmap inst [$block getInsts] {[$inst getMaster] getName}]}]
    if {[trim_worst $offsets] <= $aim && !$changed} {
        puts $report "$line  -"
        puts $report "# within $aim ns at both corners after [expr {$round - 1}] trims"
        set done 1
        break
    }
    if {$round == 4} {
        puts $report "$line  -"
        puts $report "# stopped: still [format %.3f [trim_worst $offsets]] ns after three trims"
        break
    }
    set change 0
    if {[trim_worst $offsets] > $aim} {
        set change [trim_input [$root findITerm A] port_means clk_core_ports_post clk_core_ports_delay_*]
    }
    puts $report "$line  [format %+d $change]"
    if {$masters eq [lmap inst [$block getInsts] {[$inst getMaster] getName}]} {
        puts $report "# stopped: no step at the root lowers the larger offset"
        break
    }
    eco_legalize $block $old_cells
    check_placement -verbose -report_file_name $reports/trim_legality.rpt
    global_connect
    puts "TRIM [eco_end_route $reports/trim_congestion.rpt] nets routed again globally"
    puts "TRIM [eco_clear_wires $block $old_connections] changed nets routed again in detail"
    set violations [eco_detailed_route $block $reports/trim_drc.rpt]
    set violations [eco_antennas $block $reports/trim_antennas.rpt $reports/trim_drc.rpt]
    if {$violations} {
        puts "WARNING the trim's detailed route leaves $violations violations, see $reports/trim_drc.rpt"
    }
}
close $report
if {!$done} {
    puts "WARNING the port tree is not within $aim ns of the gated port registers, see $reports/trim.rpt"
}
puts "STAGE trim DONE"
