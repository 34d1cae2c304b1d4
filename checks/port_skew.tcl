set check_name SKEW
source [file join [file dirname [info script]] load_flat.tcl]

set sdc [setting SDC]
set limit [setting SKEW_LIMIT_NS 0.3]
set block [setting BLOCK strip_engine]
set links [setting LINKS {image {img_data[*] img_valid img_ready} candidate {cand_ready cand_data[*] cand_valid cand_last}}]
set unregistered [setting UNREGISTERED {clk_core rst_core_n scan_en test_mode scan_in* scan_out* strip_id*}]
if {![file isfile $sdc]} {
    fail "$sdc does not exist"
}
read_sdc $sdc

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is ideal, and the check needs a built tree"
    }
}

# CLOCK ARRIVALS
# The arrival of the rising edge at a register, midway between early and late.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no clock edge reaches [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set copies [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $block"] {get_full_name $cell}]
if {![llength $copies]} {
    fail "$top has no instance of $block"
}
proc in_partition {name} {
    foreach copy $::copies {
        if {[string match "$copy/*" $name]} {
            return 1
        }
    }
    return 0
}

# Register clock pins by instance, macros aside
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {[llength $lib_cell] && [get_property $lib_cell is_memory]} continue
    dict set clock_pin [get_full_name $inst] $pin
}

# Mean over the top's own registers of each clock
set top_mean [dict create]
foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[in_partition $name] || ![dict exists $clock_pin $name]} continue
        lappend times [arrival $pin]
    }
    if {![llength $times]} {
        fail "no register of the top is on [get_name $clock]"
    }
    dict set top_mean [get_name $clock] [mean $times]
    puts [format "top registers on %-9s %5d  mean arrival %.3f ns" [get_name $clock] [llength $times] [mean $times]]
}

set misses 0

# LINK REGISTERS
foreach {link names} $links {
    set pins {}
    set ports [get_ports $names]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
                set name [get_full_name [get_cells -quiet -of_objects $endpoint]]
                if {[dict exists $clock_pin $name]} {
                    lappend pins [dict get $clock_pin $name]
                }
            }
        } else {
            foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
                if {[catch {get_cells -of_objects $startpoint} inst] || $inst eq ""} continue
                set name [get_full_name $inst]
                if {[dict exists $clock_pin $name]} {
                    lappend pins [dict get $clock_pin $name]
                }
            }
        }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
        fail "no register is on a path of the $link link"
    }
    set worst 0.0
    set worst_name ""
    set times {}
    foreach pin $pins {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set offset [expr {[arrival $pin] - [dict get $top_mean $clock]}]
        lappend times [arrival $pin]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name [get_full_name $pin]
        }
    }
    puts [format "%s link: %d registers on %s, arrival %.3f to %.3f ns, worst %+.3f ns from the mean at %s" \
        $link [llength $pins] $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst $worst_name]
    puts [format "FIGURE %s_link_skew_ns %.3f (%s)" $link [expr {abs($worst)}] $corner]
    if {abs($worst) > $limit} {
        puts [format "MISS %s link register %s is %+.3f ns from the mean, limit %.2f" $link $worst_name $worst $limit]
        incr misses
    }
}

# PARTITION BOUNDARY
# Every path through a data pin of a partition runs from a register on one side to a
# register on the other, and the two clock arrivals must lie within the limit.
foreach copy $copies {
    set pins {}
    foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        set skip 0
        foreach pattern $unregistered {
            if {[string match $pattern $port]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend pins $pin
        }
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 4]
    # Path ends go stale at the next timing query, so their registers are collected first.
    set ends {}
    foreach path $paths {
        lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set pairs 0
    set top_side {}
    set inner_side {}
    set open_ends 0
    set worst 0.0
    set worst_pair ""
    foreach pair [lsort -unique $ends] {
        lassign $pair startpoint endpoint
        if {[catch {get_full_name [get_cells -of_objects $startpoint]} start]} {
            set start ""
        }
        if {[catch {get_full_name [get_cells -of_objects $endpoint]} end]} {
            set end ""
        }
        if {![dict exists $clock_pin $start] || ![dict exists $clock_pin $end]} {
            incr open_ends
            continue
        }
        set launch [dict get $clock_pin $start]
        set capture [dict get $clock_pin $end]
        set offset [expr {[arrival $capture] - [arrival $launch]}]
        incr pairs
        if {[in_partition $start]} {
            lappend inner_side [arrival $launch]
            lappend top_side [arrival $capture]
        } else {
            lappend top_side [arrival $launch]
            lappend inner_side [arrival $capture]
        }
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
        }
    }
    if {![llength $inner_side]} {
        fail "no register-to-register path crosses the pins of $copy"
    }

    # The partition's insertion delay counts from the first cell behind its clock pin.
    set root_times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk_core] -filter "direction == input"] {
        lappend root_times [arrival $pin]
    }
    if {![llength $root_times]} {
        fail "no cell lies behind $copy/clk_core"
    }
    set root [tcl::mathfunc::min {*}$root_times]
    puts [format "%s: %d boundary paths, top side %.3f ns, partition side %.3f ns (pin %.3f ns, insertion %.3f ns), worst pair %+.3f ns, %s" \
        $copy $pairs [mean $top_side] [mean $inner_side] $root [expr {[mean $inner_side] - $root}] $worst $worst_pair]
    if {$open_ends} {
        puts "NOTE $copy: $open_ends paths through its pins end at a clock gate's enable or a port, not at a register"
    }
    puts [format "FIGURE %s_boundary_skew_ns %.3f (%s)" $copy [expr {abs($worst)}] $corner]
    if {abs($worst) > $limit} {
        puts [format "MISS %s boundary registers %+.3f ns apart, limit %.2f" $copy $worst $limit]
        incr misses
    }
}

if {$misses} {
    fail "$misses of [expr {[llength $links] / 2 + [llength $copies]}] groups of registers are more than $limit ns apart at $corner"
}
puts "SKEW PASS link and boundary registers within $limit ns at $corner"
