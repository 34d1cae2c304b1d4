set check_name SLEW

proc clock_path_limit {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [string trim $line]
        if {[string match "#*" $line]} continue
        if {[regexp {^set_max_transition\M.*-clock_path\M} $line]} {
            return 1
        }
    }
    return 0
}

# LIMITED MODES
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]
set files [lsort [glob -nocomplain -directory $sdc_dir *.sdc]]
if {![llength $files]} {
    puts "SLEW FAIL no SDC file in $sdc_dir"
    exit 1
}
set limited {}
foreach path $files {
    if {[clock_path_limit $path]} {
        lappend limited $path
    }
}
if {![llength $limited]} {
    puts "NOTE [llength $files] SDC files in $sdc_dir, none sets set_max_transition -clock_path"
    puts "SLEW PASS no clock-path slew limit to measure"
    exit 0
}
puts "NOTE clock-path slew limits in [join [lmap path $limited {file tail $path}] {, }]"

source [file join [file dirname [info script]] load_flat.tcl]
set sdc [setting SDC]
if {![file isfile $sdc]} {
    fail "$sdc does not exist"
}
if {[file normalize $sdc] ni [lmap path $limited {file normalize $path}]} {
    puts "SLEW PASS [file tail $sdc] sets no clock-path slew limit"
    exit 0
}

# The limits are taken as the SDC sets them, with their clocks.
set ::clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args} {
        lassign $values limit objects
        foreach clock [get_clocks -quiet $objects] {
            lappend ::clock_limits [get_name $clock] $limit
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc
if {![llength $::clock_limits]} {
    fail "[file tail $sdc] sets set_max_transition -clock_path on no clock"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is ideal, and its slew needs a built tree"
    }
}

# SLEW ON THE CLOCK NETWORK
# Every leaf pin that carries a clock: tree buffers, gates, muxes and register clock pins.
set limit_of [dict create]
foreach {clock limit} $::clock_limits {
    if {![dict exists $limit_of $clock] || $limit < [dict get $limit_of $clock]} {
        dict set limit_of $clock $limit
    }
}
set checked 0
set over 0
set worst_margin inf
set worst ""
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $limit_of $name]} continue
        incr checked
        set margin [expr {[dict get $limit_of $name] - $slew}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst [format "%s %.3f ns on %s, limit %.3f ns" [get_full_name $pin] $slew $name [dict get $limit_of $name]]
        }
        if {$margin < 0} {
            incr over
            if {$over <= 10} {
                puts [format "over: %s %.3f ns on %s" [get_full_name $pin] $slew $name]
            }
        }
    }
}
if {!$checked} {
    fail "no pin of a limited clock was found"
}
puts [format "FIGURE clock_path_slew_margin_ns %.3f (%s, %s)" $worst_margin [file tail $sdc] $corner]
puts "worst $worst"
if {$over} {
    fail "$over of $checked clock pins are over their slew limit at $corner ([file tail $sdc])"
}
puts "SLEW PASS $checked clock pins within their limits at $corner ([file tail $sdc])"
