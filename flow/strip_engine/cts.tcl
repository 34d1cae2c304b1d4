source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
source flow/common/register_subtree.tcl
set design strip_engine

read_kit
read_db $build_dir/place.odb
read_constraints sdc/$design.func.sdc
set_layer_parasitics
set_repair_limits
free_test_controls

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own with its own latency. They leave the
# clock net here and join the register tree afterwards, ahead of their rd_word registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "[$inst getName]/$pin is not on clk_core"
        }
        $iterm disconnect
    }
}

# PORT REGISTER TREE
# Every flip-flop on a path through a data pin is a port register. The gated ones sit in tight
# groups behind their clock gates, but the ungated ones shared the register tree with the
# partition's other ungated registers, a tree over the whole partition: on release 1.0 they
# arrived 0.25 ns before the port registers' mean at slow, spread over 0.38 ns
# (runs/clock_balance.rst). They get a small tree of their own, clk_core_ports
# (flow/common/register_subtree.tcl): its root's input stays open while the tree builder runs,
# then hangs on the clock port's net, with one leaf buffer for each cluster of port registers,
# and root and leaves are delayed to the gated port registers' mean. The gated port registers
# keep their gates on the main tree; the subtree is aimed at their mean, so that the two meet
# at one arrival.
# The scan pins are test pins, not data pins: their chains begin and end anywhere in the core.
proc port_register_pins {} {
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
    # A clock gate's enable is an endpoint too, but only flip-flops count.
    return [pins_by_name [lmap pin $pins {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }]]
}
set port_pins [port_register_pins]
set port_iterms {}
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq $clock_net} {
        lappend port_iterms $iterm
    }
}
if {[llength $port_pins] < 100 || [llength $port_iterms] < 4} {
    error "[llength $port_pins] port registers, [llength $port_iterms] of them ungated"
}
set ports_root [subtree_create $block clk_core_ports $port_iterms]
puts "CLOCK [llength $port_iterms] of [llength $port_pins] port registers are ungated and move to clk_core_ports"
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -obstruction_aware
detailed_placement

# REGISTER TREE
# The tree builder gives the 75 ungated registers a tree of their own (clk_core_regs) and delays
# its root to the gated trees' latency by a chain of buffers from the clock port. Legalization
# puts that chain's buffers north and south of the macro stack by turns, the channel repeaters
# follow each turn, and on partition build B the chain held 16 buffers and three repeaters that
# made the register tree 1.75 ns later than the gated registers at slow: 17 port registers over
# the port skew limit, and the setup and hold misses at u_mem0.wen and the collars' fail
# registers. The chain goes, the root hangs off the net above it, and the root is delayed again
# below by buffers beside it, measured once the tree's other buffers stand.
proc remove_delay_chain {root} {
    set chain 0
    set net [[$root findITerm A] getNet]
    while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        [$root findITerm A] disconnect
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        [$root findITerm A] connect $above
        set net $above
        incr chain
    }
    puts "CLOCK [$root getName] on [$net getName] after removing $chain delay buffers"
}
set regs_root [$block findInst clkbuf_regs_0_clk_core]
if {$regs_root eq "NULL"} {
    error "the tree builder made no register tree root clkbuf_regs_0_clk_core"
}
remove_delay_chain $regs_root

# The port tree hangs on the clock port's net, with one leaf buffer for each cluster of port
# registers (subtree_build).
set ports_leaves [subtree_build $block $ports_root $clock_net]
detailed_placement

# Tree nets that cross a macro get a repeater in a side channel, as the data nets did.
file delete $reports/cts_channels.rpt
route_through_channels sg13g2_buf_8 $reports/cts_channels.rpt 1
detailed_placement

# Each macro's clock hangs one buffer off the ungated net that feeds its rd_word clock gate, or off the
# net above it where that net has no room under the fanout limit. The macro is then clocked no later
# than its rd_word registers, which sit behind the gate and its leaf buffers.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set row [expr {round(3.78 * $dbu)}]
foreach macro $macros {
    set register ""
    foreach iterm [$macro getITerms] {
        if {[string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    set register [$load getInst]
                }
            }
            break
        }
    }
    if {$register eq ""} {
        error "no rd_word register at [$macro getName]"
    }

    # up the tree to the clock gate, then to its ungated input
    set net [[$register findITerm CLK] getNet]
    set gate ""
    for {set level 0} {$level < 10 && $gate eq ""} {incr level} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            error "the clock of [$register getName] has no gate"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getITerms]] > 8} {
        set net [[[clock_driver $net] getInst] findITerm A]
        set net [$net getNet]
    }

    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buf]
    set macro_clock [odb::dbNet_create $block ${name}_clock]
    $macro_clock setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $macro_clock
    foreach pin {A_CLK A_BIST_CLK} {
        [$macro findITerm $pin] connect $macro_clock
    }
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set macro_box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$macro_box yMax] + 2 * $row}]
    } else {
        set y [expr {[$macro_box yMin] - 3 * $row}]
    }
    $buffer setLocation [$pin_box xMin] $y
    $buffer setPlacementStatus PLACED
    puts "CLOCK [$macro getName] on [$net getName], [llength [$net getITerms]] pins"
}
detailed_placement

# LONG CLOCK NETS
# A few upper tree nets reach registers 500 um or more from their buffer, and those clock pins
# see about 450 ps of slew at the typical corner. Each group of such far register clock pins
# gets a buffer of its own at its centre.
set far [expr {400 * $dbu}]
set group_size [expr {150 * $dbu}]
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] group_x group_y
            if {abs($x - $group_x) + abs($y - $group_y) <= $group_size} {
                lset groups $index 1 end+1 $iterm
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $x $y] [list $iterm]]
        }
    }
    foreach group $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach iterm [lindex $group 1] {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
        set count [llength $pins]
        set name [string map {. _ [ _ ] _} [$net getName]]_far$clock_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {[ \[ ] \]} [$net getName]]] -load_pins $pins \
            -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
            -buffer_name ${name}_buf -net_name $name
        incr clock_buffers
    }
}
puts "CLOCK $clock_buffers buffers at far register clock pins"
detailed_placement

# CLOCK PORT
# The port net reached the repeaters and the tree's first buffers across the port band, 531 fF
# that the input's driving cell took 1.41 ns to charge at slow on build B. A buffer at the pin
# takes that load, so the partition's latency no longer rests on whatever drives the pin.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu - 8.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk_core] -location [list $port_x $port_y] \
    -buffer_name clk_core_port_buf -net_name clk_core_port
detailed_placement

# REGISTER TREE LATENCY
# Buffers beside the register tree's root bring the mean clock arrival at its registers to that
# of the other registers, on the placement's wire estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
# The database's instance names carry their brackets escaped, as STA's patterns want them.
proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [sta_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $iterms]}]
}
set regs_sinks [tree_sinks [[$regs_root findITerm X] getNet]]
set ports_sinks [tree_sinks [[$ports_root findITerm X] getNet]]
if {[llength $ports_sinks] != [llength $port_iterms]} {
    error "clk_core_ports reaches [llength $ports_sinks] registers, not [llength $port_iterms]"
}
set other_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $iterm ni $regs_sinks && $iterm ni $ports_sinks} {
        lappend other_sinks $iterm
    }
}
if {[llength $regs_sinks] < 50 || [llength $other_sinks] < 4000} {
    error "register tree with [llength $regs_sinks] registers against [llength $other_sinks] others"
}
set target [mean_arrival $other_sinks]
set root_box [$regs_root getBBox]
set root_x [expr {double([$root_box xMin]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
set root_pin [sta_pin [$regs_root findITerm A]]
for {set pad 0} {$pad < 40} {incr pad} {
    set regs_mean [mean_arrival $regs_sinks]
    puts [format "CLOCK register tree %d registers at %.3f ns, other registers %.3f ns, %d delay buffers" \
        [llength $regs_sinks] $regs_mean $target $pad]
    if {$regs_mean > $target - 0.05} break
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $root_pin] -load_pins $root_pin \
        -location [list $root_x $root_y] -buffer_name clk_core_regs_delay$pad -net_name clk_core_regs_delay$pad
    estimate_parasitics -placement
}
if {$regs_mean > $target + 0.3} {
    puts "WARNING the register tree stays [format %.3f [expr {$regs_mean - $target}]] ns after the other registers"
}
detailed_placement

# PORT REGISTER TREE LATENCY
# The gated port registers stand in groups, one for each clock gate, that differ by up to 0.15 ns.
# The latest group sets the target. Each other group's gate is delayed at its clock pin until its
# port registers reach it, and the port tree's root until its latest leaf does, then each earlier
# leaf, all within 35 ps, on the placement's wire estimate at slow (delay_to_target).
estimate_parasitics -placement
set port_groups [dict create]
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm in $ports_sinks} continue
    set net [$iterm getNet]
    set gate ""
    for {set level 0} {$level < 20 && $gate eq ""} {incr level} {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            set gate $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    if {$gate eq ""} {
        error "[get_full_name $pin] is neither on the port tree nor behind a clock gate"
    }
    dict lappend port_groups $gate $iterm
}
set port_target -1e9
dict for {gate iterms} $port_groups {
    set port_target [expr {max($port_target, [mean_arrival $iterms])}]
}
# Legalization moves the new buffers, so a second pass follows it.
set trims 0
foreach pass {1 2} {
    dict for {gate iterms} $port_groups {
        set before [mean_arrival $iterms]
        set added [delay_to_target [$gate findITerm CLK] [list mean_arrival $iterms] $port_target \
            [string map {. _ [ _ ] _ \\ ""} [$gate getName]]_port_delay]
        puts [format "CLOCK port registers behind %s: %d at %.3f ns, %.3f ns after %d buffers" [$gate getName] \
            [llength $iterms] $before [mean_arrival $iterms] $added]
        incr trims $added
    }
    incr trims [subtree_trim $ports_root $ports_leaves $port_target]
    detailed_placement
    estimate_parasitics -placement
}
set gated_ports [concat {*}[dict values $port_groups]]
set port_arrivals [lmap iterm [concat $ports_sinks $gated_ports] {get_property [sta_pin $iterm] arrival_max_rise}]
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "CLOCK port registers %d, mean %.3f ns, from %+.3f to %+.3f ns about it, %d port tree buffers" \
    [llength $port_arrivals] $port_mean [expr {[tcl::mathfunc::min {*}$port_arrivals] - $port_mean}] \
    [expr {[tcl::mathfunc::max {*}$port_arrivals] - $port_mean}] $trims]
detailed_placement

# TIMING REPAIR
# The constraints are read again with the tree built, so that clocks are propagated and the port
# delays follow the mean arrival at the registers, measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
free_test_controls
tee -file $reports/cts_skew.rpt {report_clock_skew}
tee -file $reports/cts_before_repair.rpt {report_wns -max}
tee -append -file $reports/cts_before_repair.rpt {report_tns -max}
tee -append -file $reports/cts_before_repair.rpt {report_wns -min}
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# Repair buffers can again leave a net with pins on both sides of a macro.
clear_macro_crossings $reports/cts_channels.rpt
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
clear_macro_crossings $reports/cts_channels.rpt

# INPUT DIODES
# The abstract carries no antenna values, so the top's wires reach these gates unchecked. A diode
# beside each input buffer covers them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set load [lindex [$net getITerms] 0]
    set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
    [$diode findITerm A] connect $net
    set box [[$load getInst] getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "DIODES $diodes input ports"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_legality.rpt
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
tee -file $reports/cts_timing.rpt {report_wns -max}
tee -append -file $reports/cts_timing.rpt {report_tns -max}
tee -append -file $reports/cts_timing.rpt {report_wns -min}
tee -append -file $reports/cts_timing.rpt {report_tns -min}
tee -file $reports/cts_skew.rpt {report_clock_skew}
tee -file $reports/cts_setup.rpt {report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew cap fanout} -format full_clock_expanded}
tee -file $reports/cts_hold.rpt {report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded}
tee -file $reports/cts_checks.rpt {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# CHECKS
check_constraints $reports/cts_constraints.rpt
check_supplies $reports/cts_grid
check_macros

finish_stage cts
