# STAGE CHECKS

proc stage_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# Any warning while the SDC is read is a name that matched nothing or a command that did not apply
proc require_constraints {path} {
    utl::teeStringBegin
    set code [catch {read_sdc $path} result]
    set output [utl::teeStringEnd]
    if {$code} {
        stage_fail "$path: $result"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $output]
    if {[llength $warnings]} {
        stage_fail "$path: [llength $warnings] warnings while reading"
    }
}

# An engine whose chains are not stitched yet has no arcs to its scan_out pins, which
# leaves the top's scan_out 0 to 63 unconstrained. With TSF_TOP_UNSTITCHED_ENGINES=1 the
# check accepts exactly those ports, and only while the engine pin behind each has no arc.
proc unstitched_engine_output {name} {
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> bit] || $bit > 63} {
        return 0
    }
    set pin [get_pins -quiet "u_strip[expr {$bit / 16}]/scan_out\[[expr {$bit % 16}]\]"]
    return [expr {[llength $pin] == 1 && [llength [get_timing_edges -to $pin]] == 0}]
}

proc require_constrained {} {
    set allow [expr {[info exists ::env(TSF_TOP_UNSTITCHED_ENGINES)] && $::env(TSF_TOP_UNSTITCHED_ENGINES)}]
    set findings 0
    set accepted 0
    foreach group [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set message [lindex $group 0]
        foreach object [lrange $group 1 end] {
            if {$allow && [string match "*unconstrained endpoint*" $message] && [unstitched_engine_output $object]} {
                incr accepted
                continue
            }
            puts "$message $object"
            incr findings
        }
        if {[llength $group] == 1} {
            puts $message
            incr findings
        }
    }
    if {$accepted} {
        puts "NOTE $accepted scan_out ports wait for the engines' chains and are not constrained yet"
    }
    if {$findings} {
        stage_fail "check_setup found $findings unconstrained or unclocked objects"
    }
}

proc require_legal_macros {expected} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            stage_fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            stage_fail "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            stage_fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stage_fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != $expected} {
        stage_fail "found [llength $macros] macros, expected $expected"
    }
}

proc require_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        stage_fail "$unconnected supply pins are not on a supply net"
    }
}
