source flow/common/settings.tcl
source flow/strip_engine/scan.tcl
source flow/strip_engine/channels.tcl
source flow/common/register_subtree.tcl
source flow/common/clock_tree.tcl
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

# CLOCK GATES
# Each gate stands at the centroid of its registers, so that the tree's root buffer of its net
# lands beside it and the gate drives that one buffer.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend gates $inst
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# UNGATED REGISTERS
# The registers left on clk_core get a subtree of their own, clk_core_regs, whose root is
# delayed to the gated registers below.
set regs_iterms [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
}]
if {[llength $regs_iterms] < 20} {
    error "only [llength $regs_iterms] ungated registers on clk_core"
}
set regs_root [subtree_create $block clk_core_regs $regs_iterms]
$regs_root swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
clock_cluster_tree [[$regs_root findITerm X] getNet] clk_core_regs 0
puts "CLOCK [llength $regs_iterms] ungated registers move to clk_core_regs"

# GATED TREES
# Every gate drives one root buffer beside it, and a fanout-8 tree below that root.
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set name [string map {. _ [ _ ] _ \\ ""} [$gate getName]]
    set leaves [clock_cluster_tree $net [string map {_u_cell ""} $name] 1]
    puts "CLOCK [$gate getName]: [llength $leaves] leaves"
}
detailed_placement

# CLOCK TRUNK
# The pin buffer drives a trunk down the east side channel to a centre point beside the datapath
# band, and three branches run from there to taps in the port band, the datapath band and the
# register band. Repeaters are sg13g2_buf_16 at most 640 um apart on Metal4 and Metal5 at double
# width and spacing (doc/spec.rst, Clock trees).
create_ndr -name clk_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set port_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$port_box yMin]) / $dbu - 8.0}]
set tap_loads [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
foreach iterm $tap_loads {
    $iterm disconnect
}
[$ports_root findITerm A] disconnect
[$regs_root findITerm A] disconnect
lappend tap_loads [$regs_root findITerm A]
set pin_buffer [subtree_buffer $block sg13g2_buf_16 clk_core_port_buf $clock_net clk_core_port \
    [list [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]]]
set trunk_source [[$pin_buffer findITerm X] getNet]
assign_ndr -ndr clk_trunk -net [$trunk_source getName]

# The centre point stands in the east side channel at the datapath band's middle height. The
# bands are read from the macros: the port band's loads lie above u_mem0, the datapath band's
# above u_mem1.
set stack_box(0) [[$block findInst u_mem.u_mem0.u_macro] getBBox]
set stack_box(1) [[$block findInst u_mem.u_mem1.u_macro] getBBox]
set port_floor [expr {double([$stack_box(0) yMin]) / $dbu}]
set datapath_floor [expr {double([$stack_box(1) yMax]) / $dbu}]
set channel_x [expr {(double([$stack_box(0) xMax]) / $dbu + double([[$block getCoreArea] xMax]) / $dbu) / 2}]
set centre_y [expr {($port_floor + $datapath_floor) / 2}]
set centre_net [clock_line clk_core_trunk $trunk_source \
    [list [list $pin_x $pin_y] [list $channel_x $pin_y] [list $channel_x $centre_y]] sg13g2_buf_16 640.0 clk_trunk]

# Each load goes to the tap of its band, and each tap stands at its loads' centre.
set bands [list port $port_floor datapath $datapath_floor register -1.0]
set band_loads [dict create]
foreach iterm $tap_loads {
    lassign [clock_point $iterm] x y
    foreach {band floor} $bands {
        if {$y / double($dbu) >= $floor} {
            dict lappend band_loads $band $iterm
            break
        }
    }
}
set tap_nets [dict create]
foreach {band floor} $bands {
    if {![dict exists $band_loads $band]} continue
    set loads [dict get $band_loads $band]
    lassign [subtree_centre [lmap iterm $loads {$iterm getInst}]] tap_x tap_y
    set tap_x [expr {double($tap_x) / $dbu}]
    set tap_y [expr {double($tap_y) / $dbu}]
    set tap_net [clock_line clk_core_branch_$band $centre_net \
        [list [list $channel_x $centre_y] [list $channel_x $tap_y] [list $tap_x $tap_y]] sg13g2_buf_16 640.0 clk_trunk]
    foreach iterm $loads {
        $iterm connect $tap_net
    }
    dict set tap_nets $band $tap_net
    puts [format "CLOCK tap %s at (%.0f, %.0f) um: %d loads" $band $tap_x $tap_y [llength $loads]]
}

# TAP TREES
# The gates' clock pins and the register tree's root hang on a fanout-8 tree below each tap,
# and the port tree on the port band's tap, with one leaf buffer for each cluster of port
# registers (subtree_build).
set ports_leaves [subtree_build $block $ports_root [dict get $tap_nets port]]
dict for {band tap_net} $tap_nets {
    clock_cluster_tree $tap_net clk_core_${band}_tree 0
}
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

# TREE ARRIVALS
set_wire_rc -clock -layer Metal4
set ::clock_tree_built 1
read_constraints sdc/$design.func.sdc
estimate_parasitics -placement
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

# GATE BALANCE
# The tree builder balances no gate against another here. Each gate's clock pin is delayed until
# the mean arrival at its registers meets the latest gate's mean, on the placement's wire
# estimate at slow, so that these buffers take only the residue of the subtrees' depths.
set gate_target -1e9
foreach gate $gates {
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
        error "[$gate getName] clocks no register"
    }
    set gate_sinks($gate) $sinks
    set gate_target [expr {max($gate_target, [mean_arrival $sinks])}]
}
set balance_buffers 0
foreach gate $gates {
    set before [mean_arrival $gate_sinks($gate)]
    set added [delay_to_target [$gate findITerm CLK] [list mean_arrival $gate_sinks($gate)] $gate_target \
        [string map {. _ [ _ ] _ \\ ""} [$gate getName]]_balance sg13g2_buf_4]
    puts [format "CLOCK gate %s: %d registers at %.3f ns, %.3f ns after %d buffers" [$gate getName] \
        [llength $gate_sinks($gate)] $before [mean_arrival $gate_sinks($gate)] $added]
    incr balance_buffers $added
}
puts [format "CLOCK gates balanced to %.3f ns with %d buffers" $gate_target $balance_buffers]
detailed_placement

# REGISTER TREE LATENCY
# Buffers beside the register tree's root bring the mean clock arrival at its registers to that
# of the other registers, on the placement's wire estimate.
estimate_parasitics -placement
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
