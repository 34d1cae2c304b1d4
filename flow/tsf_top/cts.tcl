source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl
source flow/common/register_subtree.tcl

read_checkpoint place
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics
set_repair_limits
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [clock_groups]

proc fifo_register {macro port} {
    if {$port eq "B"} {
        set ends [get_fanout -from [get_pins [$macro getName]/B_DOUT[0]] -endpoints_only -flat]
    } else {
        set ends [get_fanin -to [get_pins [$macro getName]/A_ADDR[0]] -startpoints_only -flat]
    }
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock]} {
            return $clock
        }
    }
    stage_fail "no register serves port $port of [$macro getName]"
}

# FIFO CLOCK PINS
# The tree builder would give the FIFO macros a tree of their own. Their clock pins leave
# the nets here and join the register trees after the build, ahead of their registers.
set fifo_ports {A {A_CLK A_BIST_CLK} B {B_CLK B_BIST_CLK}}
set fifo_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_macro} continue
    lappend fifo_macros $inst
    foreach {port pins} $fifo_ports {
        set fifo_register([$inst getName],$port) [fifo_register $inst $port]
        set net [[$inst findITerm [lindex $pins 0]] getNet]
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                stage_fail "[$inst getName]/$pin is not on the net of [lindex $pins 0]"
            }
            $iterm disconnect
        }
        set fifo_clock([$inst getName],$port) [$net getName]
    }
}

# CLOCK INPUT BUFFERS
# Each clock port gets a buffer at its pin. The port's driver would otherwise carry the wire
# to the tree root in the middle of the die, about 0.4 pF, with a slew of 1.3 ns.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach port {clk_core clk_host} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set tree_net [odb::dbNet_create $block ${port}_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    set buffer [odb::dbInst_create $block $port_buffer ${port}_input_buf]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net
    lassign [[$bterm getBBox] ll] pin_x pin_y
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$buffer getMaster] getWidth]))}] $pin_y
    $buffer setPlacementStatus PLACED
    set fifo_tree($port) $tree_net
}
foreach key [array names fifo_clock] {
    set fifo_clock($key) [$fifo_tree([expr {[string match *,A $key] ? "clk_core" : "clk_host"}]) getName]
}
detailed_placement

# BOUNDARY REGISTER TREE
# The top's ungated registers on paths into and out of the partitions hung on the register tree
# of all the top's ungated registers, a tree along the whole spine: on release 1.0 they arrived
# from 0.11 ns before to 0.61 ns after the partitions' port registers at slow
# (runs/clock_balance.rst). They move to a tree of their own, clk_core_boundary, which is built
# below from clusters, balanced with the other groups and trimmed leaf by leaf to the
# partitions' mean arrival. Its registers serve several copies at once (the configuration, BIST
# and sequencer broadcasts), so the four copies share the one tree and the one target, and the
# partitions' clock pins are trimmed to that target too.
set boundary_iterms {}
for {set strip 0} {$strip < 4} {incr strip} {
    foreach pin [boundary_register_clocks $strip] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq $fifo_tree(clk_core) && $iterm ni $boundary_iterms} {
            lappend boundary_iterms $iterm
        }
    }
}
if {[llength $boundary_iterms] < 8} {
    stage_fail "only [llength $boundary_iterms] ungated boundary registers"
}
set boundary_root [subtree_create $block clk_core_boundary $boundary_iterms]
puts "CLOCK [llength $boundary_iterms] ungated boundary registers move to clk_core_boundary"
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too. The partitions are sinks whose
# insertion delay the tree builder reads from their Liberty view. The builder's dummy loads
# once took a gated clock's root buffer to a fanout of 16, so none are used.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -dont_use_dummy_load
detailed_placement

# The tree builder leaves the wire from each input buffer to the root of its macro tree
# unbuffered: 2.1 mm on clk_core_buffered to the spine's middle. The global-route estimate
# read 0.82 ns for that stage at fast where the extraction reads 0.21 ns, so hold repair
# saw the merger's gated clock 0.6 ns late and put delay cells on its setup paths.
# Repeaters every 500 um make the estimate and the wire agree.
repair_clock_nets -max_wire_length 500
detailed_placement
set boundary_leaves [subtree_build $block $boundary_root $fifo_tree(clk_core)]
detailed_placement

# TREE BALANCE
# The tree builder balances the gated trees against each other coarsely. On the top built on
# partition build A the boundary registers' clock arrived between 5.24 and 6.75 ns at slow, one
# gated tree to the next, and the partitions' pins plus their insertion delay came 0.3 to 0.7 ns
# ahead of their boundary registers. Each group of clk_core sinks, that is the registers behind
# one clock gate, the ungated register tree and each partition, is delayed by buffers at its
# clock input until its mean arrival lies within 50 ps of the latest group's, on the placement's
# wire estimate at slow. The FIFO clocks are hung on the balanced tree below.
estimate_parasitics -placement
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set ::balance_insertion [partition_insertion slow]
set row [expr {round(3.78 * $dbu)}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc group_input {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 60} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [$inst findITerm CLK]
        }
        if {[string match clkbuf_regs_* [$inst getName]] || [$inst getName] eq "clk_core_boundary_root"} {
            return [$inst findITerm A]
        }
        if {![string match sg13g2_buf_* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set balance_inputs {}
foreach pin [pins_by_name [all_registers -clock clk_core -clock_pins]] {
    if {![flop_clock $pin]} continue
    # the boundary tree is delayed on its own below
    if {[sta::sta_to_db_pin $pin] in $boundary_iterms} continue
    set input [group_input [sta::sta_to_db_pin $pin]]
    if {$input eq "NULL"} {
        stage_fail "no clock gate or register tree root above [get_full_name $pin]"
    }
    dict lappend balance_inputs $input $pin
}
for {set strip 0} {$strip < 4} {incr strip} {
    dict set balance_inputs [[$block findInst u_strip$strip] findITerm clk_core] partition
}

proc group_mean {input pins} {
    set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
    if {$pins eq "partition"} {
        return [expr {[clock_arrival $pin max] + $::balance_insertion}]
    }
    return [lindex [arrival_spread $pins max] 1]
}

set balance_report [open $reports/cts_tree_balance.txt w]
set delay_buffers 0
for {set round 0} {$round < 8} {incr round} {
    set means {}
    dict for {input pins} $balance_inputs {
        dict set means $input [group_mean $input $pins]
    }
    # The latest group at the start sets the target, since each buffer adds load above it too.
    if {$round == 0} {
        set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
    }
    set target [dict get $means $latest]
    set added 0
    dict for {input mean} $means {
        if {$target - $mean < 0.05} continue
        set count [expr {max(1, round(($target - $mean) / 0.1))}]
        set box [[$input getInst] getBBox]
        if {[[[$input getInst] getMaster] isBlock]} {
            set box [$input getBBox]
        }
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax] + 2 * $row) / $dbu}]]
        set name [string map {. _ [ _ ] _ \\ ""} [[$input getInst] getName]]
        for {set index 0} {$index < $count} {incr index} {
            set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
                -buffer_name ${name}_balance$delay_buffers -net_name ${name}_balance$delay_buffers
            incr delay_buffers
            incr added
        }
    }
    puts $balance_report [format "round %d: latest group %.3f ns, %d buffers added" $round $target $added]
    if {!$added} break
    estimate_parasitics -placement
}
dict for {input pins} $balance_inputs {
    puts $balance_report [format "  %-60s %5s %8.3f" "[[$input getInst] getName]/[[$input getMTerm] getName]" \
        [expr {$pins eq "partition" ? "-" : [llength $pins]}] [group_mean $input $pins]]
}

# BOUNDARY TRIM
# The partitions and the groups that hold boundary registers are delayed further, to within
# 20 ps of the target (delay_to_target), and the boundary tree's root and leaves are delayed to
# the partitions' mean.
set boundary_pins {}
for {set strip 0} {$strip < 4} {incr strip} {
    lappend boundary_pins {*}[boundary_register_clocks $strip]
}
set boundary_pins [pins_by_name $boundary_pins]
# Legalization moves the new buffers, so a second pass follows it.
set fine_buffers 0
foreach pass {1 2} {
    dict for {input pins} $balance_inputs {
        if {$pins ne "partition"} {
            set boundary 0
            foreach pin $pins {
                if {$pin in $boundary_pins} {
                    set boundary 1
                    break
                }
            }
            if {!$boundary} continue
        }
        set name [string map {. _ [ _ ] _ \\ ""} [[$input getInst] getName]]_fine
        incr fine_buffers [delay_to_target $input [list group_mean $input $pins] $target $name]
    }
    estimate_parasitics -placement
    set partition_means {}
    for {set strip 0} {$strip < 4} {incr strip} {
        lappend partition_means [group_mean [[$block findInst u_strip$strip] findITerm clk_core] partition]
    }
    if {$pass == 1} {
        set boundary_target [expr {[tcl::mathop::+ {*}$partition_means] / 4.0}]
    }
    incr fine_buffers [subtree_trim $boundary_root $boundary_leaves $boundary_target]
    detailed_placement
    estimate_parasitics -placement
}
puts $balance_report [format "fine: %d buffers, partitions %s ns, boundary tree target %.3f ns" $fine_buffers \
    [join [lmap mean $partition_means {format %.3f $mean}] " "] $boundary_target]
dict for {input pins} $balance_inputs {
    puts $balance_report [format "  %-60s %5s %8.3f" "[[$input getInst] getName]/[[$input getMTerm] getName]" \
        [expr {$pins eq "partition" ? "-" : [llength $pins]}] [group_mean $input $pins]]
}
foreach leaf $boundary_leaves {
    set sinks [subtree_sinks $leaf]
    puts $balance_report [format "  %-60s %5d %8.3f" [$leaf getName] [llength $sinks] [subtree_mean $sinks]]
}
close $balance_report
puts "CLOCK $delay_buffers and $fine_buffers buffers balance the clk_core tree, see $reports/cts_tree_balance.txt"
detailed_placement

# FIFO CLOCKS
# Each port of a macro hangs one buffer off the tree net above the leaf of a register that
# it serves: the B_DOUT registers for port B and the address registers for port A. The
# buffer input climbs the tree until the macro is clocked no later than that register.
proc tree_parent {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return NULL
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set fifo_report {}
foreach macro $fifo_macros {
    foreach {port pins} $fifo_ports {
        set register $fifo_register([$macro getName],$port)
        set register_net [[sta::sta_to_db_pin $register] getNet]
        if {[$register_net getName] eq $fifo_clock([$macro getName],$port)} {
            stage_fail "[get_full_name $register] was left off the tree"
        }
        set name [string map {. _} [$macro getName]]_[string tolower $port]_clock
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
        set macro_net [odb::dbNet_create $block $name]
        $macro_net setSigType CLOCK
        [$buffer findITerm X] connect $macro_net
        foreach pin $pins {
            [$macro findITerm $pin] connect $macro_net
        }
        set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[[$macro getBBox] yMin] - 3 * $row}]
        $buffer setPlacementStatus PLACED

        set source $register_net
        for {set level 1} {$level <= 6} {incr level} {
            set source [tree_parent $source]
            if {$source eq "NULL"} {
                stage_fail "the tree above [get_full_name $register] ends before the macro is early enough"
            }
            if {[llength [$source getITerms]] > 8} continue
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
            estimate_parasitics -placement
            set macro_late [clock_arrival [get_pins [$macro getName]/[lindex $pins 0]] max]
            set macro_early [clock_arrival [get_pins [$macro getName]/[lindex $pins 0]] min]
            set register_late [clock_arrival $register max]
            set register_early [clock_arrival $register min]
            if {$macro_late <= $register_late && $macro_early <= $register_early} break
        }
        if {$macro_late > $register_late || $macro_early > $register_early} {
            stage_fail "[$macro getName] port $port is clocked after [get_full_name $register]"
        }
        lappend fifo_report [format "%-34s %s %-26s %2d %7.3f %7.3f %7.3f %7.3f" [$macro getName] $port \
            [$source getName] $level $macro_late $register_late $macro_early $register_early]
    }
}
detailed_placement

# TIMING REPAIR
# The constraints are read again with the tree built, so that clocks are propagated and
# the port delays follow the mean arrival at the registers. Scan enable and test mode stay
# free, so that shift paths get their hold repair too. The port delays are measured on the
# estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set balance [report_clock_balance $reports/cts_balance_before_repair.txt $groups]
puts [exec cat $reports/cts_balance_before_repair.txt]
tee -file $reports/cts_before_repair.txt {report_wns -max}
tee -append -file $reports/cts_before_repair.txt {report_tns -max}
tee -append -file $reports/cts_before_repair.txt {report_wns -min}
tee -append -file $reports/cts_before_repair.txt {report_tns -min}

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set balance [report_clock_balance $reports/cts_balance.txt $groups]
set channel [open $reports/cts_fifo_clocks.txt w]
puts $channel [format "%-34s %s %-26s %2s %7s %7s %7s %7s" macro port source up late reg_late early reg_early]
puts $channel [join $fifo_report \n]
close $channel
puts [exec cat $reports/cts_balance.txt $reports/cts_fifo_clocks.txt]

set report_file $reports/cts_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 3 >> $report_file

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}
set summary [open $reports/cts_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" \
    [worst_path_slack -path_delay max -corner slow] [sta::total_negative_slack_cmd max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns (fast)" \
    [worst_path_slack -path_delay min -corner fast] [sta::total_negative_slack_cmd min]]
puts $summary [format "partition balance %.3f ns, link registers %.3f ns from the mean" {*}$balance]
puts $summary "instances [llength [get_cells *]]"
close $summary
puts [exec cat $reports/cts_summary.txt]

# CHECKS
require_constrained
require_legal_macros 6
require_supplies
foreach limit {0.3 0.3} value $balance what {"partition balance" "link register skew"} {
    if {$value > $limit} {
        puts "WARNING: $what is $value ns, over $limit ns"
    }
}

write_db build/tsf_top/cts.odb
