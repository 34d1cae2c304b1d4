# CLOCK TREE BUILDER
# A tree of fanout 8 over the loads of one clock net, built bottom up. The loads are split into
# groups of at most 8 by recursive bisection of their bounding box, each group gets a buffer at
# its centre, and the buffers are grouped again until at most 8 remain on the net. Cell sizes
# follow each net's estimated load. Used by the partition's CTS stage, with
# flow/common/register_subtree.tcl for subtree_buffer and subtree_centre.

# Extracted clock wire at slow, from release 1.1's sign-off parasitics (runs/clock_power.rst)
set clock_wire_cap 0.21e-15
set clock_route_factor 1.3

proc clock_point {iterm} {
    lassign [subtree_centre [list [$iterm getInst]]] x y
    return [list $x $y $iterm]
}

# Splits points ({x y item}) into count groups of nearly equal size.
proc clock_groups {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set left_count [expr {$count / 2}]
    set split [expr {int(round(double([llength $points]) * $left_count / $count))}]
    return [concat [clock_groups [lrange $sorted 0 $split-1] $left_count] \
        [clock_groups [lrange $sorted $split end] [expr {$count - $left_count}]]]
}

proc clock_reach {group} {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc clock_split_far {groups} {
    set result {}
    foreach group $groups {
        if {[llength $group] > 1 && [clock_reach $group] > $::clock_group_reach} {
            lappend result {*}[clock_split_far [clock_groups $group 2]]
        } else {
            lappend result $group
        }
    }
    return $result
}

# Smallest buffer whose load stays within its share: wire from the half perimeter of the pins
# and input capacitance from the Liberty.
proc clock_master {kind driver_xy iterms} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs [list [lindex $driver_xy 0]]
    set ys [list [lindex $driver_xy 1]]
    set pins 0.0
    foreach iterm $iterms {
        lassign [clock_point $iterm] x y
        lappend xs $x
        lappend ys $y
        set lib_pin [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
        set cap [expr {[llength $lib_pin] ? [get_property [lindex $lib_pin 0] capacitance] : 0.005}]
        set pins [expr {$pins + $cap * 1e-12}]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$pins + $length * $::clock_route_factor * $::clock_wire_cap}]
    foreach {master limit} [dict get $::clock_buffer_loads $kind] {
        if {$load <= $limit} {
            return $master
        }
    }
    return sg13g2_buf_16
}

# Largest load of each buffer, in farads. A leaf takes the smallest cell that keeps 120 ps of slew
# at slow, and the levels above take the faster cells.
set clock_buffer_loads {
    leaf {sg13g2_buf_4 60e-15 sg13g2_buf_8 120e-15}
    branch {sg13g2_buf_8 50e-15}
}

# Longest half perimeter of a group, in um. A longer net is split again, because its wire alone
# passes the slew limit behind an sg13g2_buf_16 (run W20's lane roots, about 1,900 um). At 500 um
# the split added a level to the lanes' trees and 0.3 ns to the balance target (run W21b).
set clock_group_reach 1000.0

# Builds the tree below net, whose loads must all be clock inputs, and returns its leaf buffers.
# With a root, the net's driver feeds one buffer beside it, which drives the top level.
proc clock_cluster_tree {net name with_root} {
    set block [ord::get_db_block]
    set driver [subtree_driver $net]
    set nodes [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    foreach iterm $nodes {
        $iterm disconnect
    }
    set leaves {}
    set level 0
    while {[llength $nodes] > 8} {
        set points [lmap iterm $nodes {clock_point $iterm}]
        set groups [clock_groups $points [expr {([llength $nodes] + 7) / 8}]]
        set groups [clock_split_far $groups]
        set next {}
        set index 0
        foreach group $groups {
            if {[llength $group] > 8} {
                error "a group of [llength $group] loads in the tree $name"
            }
            set members [lmap point $group {lindex $point 2}]
            set centre [subtree_centre [lmap iterm $members {$iterm getInst}]]
            set kind [expr {$level == 0 ? "leaf" : "branch${level}_"}]
            set buffer [subtree_buffer $block [clock_master [expr {$level == 0 ? "leaf" : "branch"}] $centre $members] ${name}_$kind$index NULL \
                ${name}_$kind${index}_clk $centre]
            set buffer_net [[$buffer findITerm X] getNet]
            foreach iterm $members {
                $iterm connect $buffer_net
            }
            if {$level == 0} {
                lappend leaves $buffer
            }
            lappend next [$buffer findITerm A]
            incr index
        }
        set nodes $next
        incr level
    }
    set top $net
    if {$with_root} {
        set location [subtree_centre [list [$driver getInst]]]
        set root [subtree_buffer $block [clock_master branch $location $nodes] ${name}_root $net ${name}_root_clk $location]
        set top [[$root findITerm X] getNet]
    }
    foreach iterm $nodes {
        $iterm connect $top
    }
    return $leaves
}

# A line of repeaters along points ({x y} in um): as many as keep each stretch within spacing,
# the last one on the last point. Returns the net that the last one drives.
proc clock_line {name source points master spacing ndr} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stretches {}
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend stretches [list $from $to $step]
        set length [expr {$length + $step}]
    }
    set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    set net $source
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / $count}]
        foreach stretch $stretches {
            lassign $stretch from to step
            if {$distance <= $step + 1e-6 || $stretch eq [lindex $stretches end]} {
                set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
                set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
                set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
                break
            }
            set distance [expr {$distance - $step}]
        }
        set inst [subtree_buffer $block $master ${name}_$index $net ${name}_${index}_clk \
            [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]]
        set net [[$inst findITerm X] getNet]
        if {$ndr ne ""} {
            assign_ndr -ndr $ndr -net [$net getName]
        }
    }
    return $net
}
