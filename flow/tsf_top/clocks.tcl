# CLOCK ARRIVALS
# Late arrivals are the slow corner's and early ones the fast corner's, each with its derate.

proc clock_arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} {
        stage_fail "[get_full_name $pin] has no clock arrival"
    }
    return $rise
}

# The partition's own insertion delay as its Liberty view gives it, the mean of the rise and
# fall values of max_clock_tree_path (or min_clock_tree_path) on clk_core.
proc partition_insertion {corner {type max}} {
    set channel [open $::abstract_dir/strip_engine_$corner.lib]
    set text [read $channel]
    close $channel
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $type]
    if {![regexp $pattern $text -> rise fall]} {
        stage_fail "strip_engine_$corner.lib gives no ${type}_clock_tree_path on clk_core"
    }
    return [expr {($rise + $fall) / 2.0}]
}

# Clock pins of the registers behind input ports and ahead of output ports
proc port_register_clocks {ports} {
    set clocks {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock] && [flop_clock $clock]} {
                lappend clocks $clock
            }
        }
    }
    return [pins_by_name $clocks]
}

# Clock pins of the top's registers that launch into a partition or capture from it
proc boundary_register_clocks {strip} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins u_strip$strip/*] {
        # supply pins crash the fanin search
        if {[get_property $pin lib_pin_name] in {clk_core VDD VSS}} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set clocks {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match u_strip* [get_full_name $cell]]} continue
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock] && [flop_clock $clock]} {
            lappend clocks $clock
        }
    }
    return [pins_by_name $clocks]
}

# Only flip-flops count, as in the mean that the port delays refer to, so clock gates and
# macro clock pins are left out.
proc flop_clock {pin} {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
        return 0
    }
    return [expr {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]}]
}

proc arrival_spread {pins side} {
    set values {}
    foreach pin $pins {
        lappend values [clock_arrival $pin $side]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# The register groups are collected once, before the netlist changes: the boundary registers
# of each partition, and every register and the link registers of each clock.
proc clock_groups {} {
    set groups {}
    for {set strip 0} {$strip < 4} {incr strip} {
        dict set groups u_strip$strip [boundary_register_clocks $strip]
    }
    foreach {clock ports} {clk_core {img_data[*] img_valid img_ready} clk_host {cand_data[*] cand_valid cand_last cand_ready}} {
        set flops {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[flop_clock $pin]} {
                lappend flops $pin
            }
        }
        dict set groups $clock $flops
        dict set groups $clock.link [port_register_clocks $ports]
    }
    return $groups
}

# Writes the balance of the partitions against their boundary registers and the spread of the
# link registers about the mean arrival of their clock, and returns the worst offsets in ns.
proc report_clock_balance {path groups} {
    set report [open $path w]
    set worst_boundary 0.0
    set worst_port 0.0
    foreach {side corner} {max slow min fast} {
        set insertion [partition_insertion $corner]
        puts $report [format "%s arrivals (%s corner), partition insertion %.3f ns" \
            [expr {$side eq "max" ? "late" : "early"}] $corner $insertion]
        puts $report [format "  %-28s %5s %8s %8s %8s %8s" group pins min mean max offset]
        for {set strip 0} {$strip < 4} {incr strip} {
            set inside [expr {[clock_arrival [get_pins u_strip$strip/clk_core] $side] + $insertion}]
            set registers [dict get $groups u_strip$strip]
            lassign [arrival_spread $registers $side] low mean high
            set offset [expr {max(abs($high - $inside), abs($low - $inside))}]
            set worst_boundary [expr {max($worst_boundary, $offset)}]
            puts $report [format "  %-28s %5d %8.3f %8.3f %8.3f %8.3f" "u_strip$strip registers" [llength $registers] $low $mean $high $offset]
            puts $report [format "  %-28s %5d %8.3f %8.3f %8.3f" "u_strip$strip pin + insertion" 1 $inside $inside $inside]
        }
        foreach clock {clk_core clk_host} {
            set registers [dict get $groups $clock]
            lassign [arrival_spread $registers $side] low mean high
            puts $report [format "  %-28s %5d %8.3f %8.3f %8.3f" "$clock all registers" [llength $registers] $low $mean $high]
            set registers [dict get $groups $clock.link]
            lassign [arrival_spread $registers $side] port_low port_mean port_high
            set offset [expr {max(abs($port_high - $mean), abs($port_low - $mean))}]
            set worst_port [expr {max($worst_port, $offset)}]
            puts $report [format "  %-28s %5d %8.3f %8.3f %8.3f %8.3f" "$clock link registers" \
                [llength $registers] $port_low $port_mean $port_high $offset]
        }
    }
    close $report
    return [list $worst_boundary $worst_port]
}

# REGISTER GROUPS
# A group of clk_core flip-flops shares one clock input below the register branch: a clock
# gate's clock pin, the root of an ungated register tree or the boundary tree's root. The
# search climbs through buffers only, so that the trims above a group's input stay outside it.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc group_input {iterm} {
    set input $iterm
    for {set level 0} {$level < 60} {incr level} {
        set driver [clock_driver [$input getNet]]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match clk_core_top_* [$inst getName]]} {
            return $input
        }
        if {[string match *lgcp* $master]} {
            return [$inst findITerm CLK]
        }
        if {[string match clkbuf_regs_* [$inst getName]] || [$inst getName] eq "clk_core_boundary_root"} {
            return [$inst findITerm A]
        }
        if {![string match sg13g2_buf_* $master]} {
            return NULL
        }
        set input [$inst findITerm A]
    }
    return NULL
}

proc group_name {input} {
    return "[string map {\\ {}} [[$input getInst] getName]]/[[$input getMTerm] getName]"
}

proc register_groups {} {
    set groups {}
    foreach pin [pins_by_name [all_registers -clock clk_core -clock_pins]] {
        if {![flop_clock $pin]} continue
        set input [group_input [sta::sta_to_db_pin $pin]]
        if {$input eq "NULL"} {
            stage_fail "no clock gate or register tree root above [get_full_name $pin]"
        }
        dict lappend groups $input $pin
    }
    return $groups
}

# Writes each group's mean arrival, late at slow and early at fast, and returns the spread of
# the means at each corner in ns.
proc report_register_groups {path groups} {
    set report [open $path w]
    puts $report [format "%-64s %5s %8s %8s" group regs slow fast]
    set spread {}
    set table {}
    dict for {input pins} $groups {
        lappend table [list [group_name $input] [llength $pins] [lindex [arrival_spread $pins max] 1] \
            [lindex [arrival_spread $pins min] 1]]
    }
    foreach row [lsort -real -index 2 $table] {
        puts $report [format "%-64s %5d %8.3f %8.3f" {*}$row]
    }
    foreach index {2 3} {
        set means [lsort -real [lmap row $table {lindex $row $index}]]
        lappend spread [expr {[lindex $means end] - [lindex $means 0]}]
    }
    puts $report [format "%d groups, means spread over %.3f ns at slow and %.3f ns at fast" [llength $table] {*}$spread]
    close $report
    return $spread
}
