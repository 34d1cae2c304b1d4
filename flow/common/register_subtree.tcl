# REGISTER SUBTREES
# A small clock tree of its own for a set of registers spread over a level: the boundary
# registers, whose single pairs across a partition's pins must lie within the specification's
# 0.3 ns (doc/spec.rst, Clock trees and Partition boundary). Used by the CTS stage of both levels.
#
# Before the tree builder runs, subtree_create moves the registers' clock pins to a net of their
# own behind a root buffer whose input stays open, so that the builder leaves them alone. Once
# the main tree stands, subtree_build hangs the root on a given clock net and gives each cluster
# of at most 8 registers within 100 um a leaf buffer at its centre, with a level of branch
# buffers between root and leaves where there are more than 8 leaves. subtree_trim then delays
# the root until the latest leaf reaches a target arrival, and delays each earlier leaf at its
# input until its registers reach the target too. Arrivals are the late ones at the slow corner
# on the wire estimate that the caller has set.

proc subtree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The database's instance names carry their brackets escaped, as STA's patterns want them.
proc subtree_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc subtree_mean {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [subtree_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc subtree_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The output net's name must differ from the buffer's: a netlist reader refuses a cell that is
# named like a wire.
proc subtree_buffer {block master name input_net output_name location} {
    if {$output_name eq $name} {
        error "the buffer $name and its output net share one name"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $output_name]
    $net setSigType CLOCK
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm X] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc subtree_create {block name iterms} {
    if {![llength $iterms]} {
        error "no registers for the subtree $name"
    }
    set root [subtree_buffer $block sg13g2_buf_16 ${name}_root NULL $name \
        [subtree_centre [lmap iterm $iterms {$iterm getInst}]]]
    set net [[$root findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $root
}

# Groups of at most 8 items whose centres lie within reach (database units) of the group's first,
# taken in order of x.
proc subtree_clusters {items reach} {
    set by_x {}
    foreach item $items {
        set inst [expr {[string match *dbITerm* $item] ? [$item getInst] : $item}]
        lassign [subtree_centre [list $inst]] x y
        lappend by_x [list $x $y $item]
    }
    set clusters {}
    foreach entry [lsort -integer -index 0 $by_x] {
        lassign $entry x y item
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] cluster_x cluster_y members
            if {[llength $members] < 8 && abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach} {
                lset clusters $index 2 end+1 $item
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y [list $item]]
        }
    }
    return [lmap cluster $clusters {lindex $cluster 2}]
}

proc subtree_build {block root source_net} {
    set name [string range [$root getName] 0 end-5]
    set dbu [$block getDbUnitsPerMicron]
    set root_net [[$root findITerm X] getNet]
    set sinks [lmap iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    [$root findITerm A] connect $source_net
    set leaves {}
    foreach members [subtree_clusters $sinks [expr {100 * $dbu}]] {
        set index [llength $leaves]
        set leaf [subtree_buffer $block sg13g2_buf_8 ${name}_leaf$index $root_net ${name}_leaf${index}_clk \
            [subtree_centre [lmap iterm $members {$iterm getInst}]]]
        set leaf_net [[$leaf findITerm X] getNet]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lassign [subtree_centre [list $leaf]] x y
        puts [format "CLOCK %s leaf %d: %d registers near (%.0f, %.0f)" $name $index [llength $members] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend leaves $leaf
    }
    # More than 8 leaves get branch buffers, one for each run of at most 8 leaves in x.
    if {[llength $leaves] > 8} {
        set count [expr {([llength $leaves] + 7) / 8}]
        set per [expr {([llength $leaves] + $count - 1) / $count}]
        set by_x [lsort -integer -index 0 [lmap leaf $leaves {list [lindex [subtree_centre [list $leaf]] 0] $leaf}]]
        for {set index 0} {$index < $count} {incr index} {
            set members [lmap entry [lrange $by_x [expr {$index * $per}] [expr {($index + 1) * $per - 1}]] {lindex $entry 1}]
            set branch [subtree_buffer $block sg13g2_buf_16 ${name}_branch$index $root_net ${name}_branch${index}_clk \
                [subtree_centre $members]]
            set branch_net [[$branch findITerm X] getNet]
            foreach leaf $members {
                [$leaf findITerm A] disconnect
                [$leaf findITerm A] connect $branch_net
            }
        }
    }
    if {[llength [$root_net getITerms]] > 9} {
        error "the root of $name drives [expr {[llength [$root_net getITerms]] - 1}] buffers"
    }
    $root setLocation {*}[subtree_centre [lmap iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]]
    return $leaves
}

proc subtree_sinks {leaf} {
    return [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

proc subtree_slot {} {
    lassign $::subtree_origin x y
    set slot [list [expr {$x + ($::subtree_count % 8) * 6.24}] [expr {$y + ($::subtree_count / 8) * 3.78}]]
    incr ::subtree_count
    return $slot
}

# DELAY TO A TARGET
# Buffers at one clock input (a dbITerm: a leaf's or root's input, a clock gate's clock pin or a
# partition's clock pin) until the mean that the script returns comes within 35 ps below the
# target, half the delay of the smallest buffer. Each buffer is an sg13g2_buf_8, or the given
# master, beside the input;
# where the last one overshoots by more than 20 ps, it takes the size of sg13g2_buf_1 to
# sg13g2_buf_16 that lands nearest the target, since one buffer's delay (about 0.1 ns at slow)
# is coarser than the aim. Returns the number of buffers added.
proc delay_to_target {input mean_script target name {master sg13g2_buf_8}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$input getInst]
    if {[[$inst getMaster] isBlock]} {
        # above a partition's clock pin, which lies on its north edge
        set box [$input getBBox]
        set origin [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 8.0}]]
    } else {
        set box [$inst getBBox]
        set origin [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    # A chain's buffers stand in rows of 8 beside the input, so that legalization moves them
    # little: stacked on one spot, legalization spread a chain of 46 over enough wire to make it
    # 0.3 ns later than measured.
    set ::subtree_origin $origin
    set ::subtree_count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] ${name}_*]]
    set added 0
    # Far from the target, buffers go in by the score: first at 0.15 ns each, then at the delay
    # that those showed once legalized, leaving the last two to the loop below. Legalization
    # still moves a long chain's buffers apart in a crowded spot, and the wire that adds is
    # measured before the next pass.
    estimate_parasitics -placement
    set start [uplevel #0 $mean_script]
    set step 0.15
    foreach pass {1 2} {
        set mean [uplevel #0 $mean_script]
        set count [expr {int(($target - $mean) / $step) - 2 * ($pass - 1)}]
        for {set pad 0} {$pad < $count} {incr pad} {
            set pin [subtree_pin $input]
            set buffer_name ${name}_$::subtree_count
            insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [subtree_slot] -buffer_name $buffer_name -net_name $buffer_name
            incr added
        }
        if {$count > 0} {
            detailed_placement
            estimate_parasitics -placement
            set step [expr {max(0.05, ([uplevel #0 $mean_script] - $start) / $added)}]
        }
    }
    for {set pad 0} {$pad < 12} {incr pad} {
        estimate_parasitics -placement
        set mean [uplevel #0 $mean_script]
        if {$mean > $target - 0.035} break
        set pin [subtree_pin $input]
        set buffer_name ${name}_$::subtree_count
        insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [subtree_slot] -buffer_name $buffer_name -net_name $buffer_name
        incr added
        estimate_parasitics -placement
        set mean [uplevel #0 $mean_script]
        if {$mean > $target + 0.02} {
            # insert_buffer may add a number to the name, so the buffer is the input's new driver
            set driver [subtree_driver [$input getNet]]
            if {$driver eq "NULL" || ![string match ${buffer_name}* [[$driver getInst] getName]]} {
                error "no buffer $buffer_name drives [[$input getInst] getName] after insert_buffer"
            }
            set buffer [$driver getInst]
            set best [list [expr {abs($mean - $target)}] $master]
            foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                if {$size eq $master} continue
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set error [expr {abs([uplevel #0 $mean_script] - $target)}]
                if {$error < [lindex $best 0]} {
                    set best [list $error $size]
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            estimate_parasitics -placement
            set mean [uplevel #0 $mean_script]
            break
        }
    }
    return $added
}

proc subtree_latest {leaves} {
    set latest -1e9
    foreach leaf $leaves {
        set latest [expr {max($latest, [subtree_mean [subtree_sinks $leaf]])}]
    }
    return $latest
}

# The root is delayed until the latest leaf reaches the target, and each earlier leaf then until
# its registers do. Returns the number of buffers added.
proc subtree_trim {root leaves target {master sg13g2_buf_8}} {
    set name [string range [$root getName] 0 end-5]
    set added [delay_to_target [$root findITerm A] [list subtree_latest $leaves] $target ${name}_delay $master]
    puts [format "CLOCK %s root: %d delay buffers, latest leaf %.3f ns, target %.3f ns" $name $added \
        [subtree_latest $leaves] $target]
    set index 0
    foreach leaf $leaves {
        set sinks [subtree_sinks $leaf]
        set trims [delay_to_target [$leaf findITerm A] [list subtree_mean $sinks] $target ${name}_trim$index $master]
        puts [format "CLOCK %s %s: %d registers at %.3f ns, %d trim buffers" $name [$leaf getName] [llength $sinks] \
            [subtree_mean $sinks] $trims]
        incr added $trims
        incr index
    }
    return $added
}
