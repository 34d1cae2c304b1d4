# BOUNDARY REGISTER PAIRS
# A report, not a check: every register pair on a path through a data pin of a partition copy,
# with both clock arrivals (midway between early and late, as the own port-skew check reads
# them), and each boundary register with its arrival and the clock cells above it up to its
# clock gate or the level's clock input. The own port-skew check judges; this lists the causes.
# Reads the flat design as the own checks do (checks/load_flat.tcl); REPORT names the output.
set check_name PAIRS
source [file join [file dirname [info script]] .. .. checks load_flat.tcl]

set sdc [setting SDC]
set block [setting BLOCK strip_engine]
set output [setting REPORT]
set unregistered [setting UNREGISTERED {clk_core rst_core_n scan_en test_mode scan_in* scan_out* strip_id*}]
read_sdc $sdc

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no clock edge reaches [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

# The clock cells above a pin, nearest first, up to a clock gate or a port. The drivers are
# found on each net, since the timer's fanin search does not leave a clock pin; a partition's
# port net has no driver inside, and the walk goes on outside the copy's pin, which it lists.
proc clock_cells {pin} {
    set cells {}
    set net [get_nets -of_objects $pin]
    for {set level 0} {$level < 40} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set outside [get_pins -quiet [get_full_name $net]]
            if {[llength $outside] == 1 && [get_property $outside is_hierarchical]} {
                lappend cells [get_full_name $outside]
                set net [get_nets -of_objects $outside]
                continue
            }
            lappend cells "port"
            break
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        set ref [get_property $cell ref_name]
        lappend cells "[get_full_name $cell]:$ref"
        if {[string match *lgcp* $ref]} break
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
    }
    return $cells
}

set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {[llength $lib_cell] && [get_property $lib_cell is_memory]} continue
    dict set clock_pin [get_full_name $inst] $pin
}

set copies [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $block"] {get_full_name $cell}]
if {![llength $copies]} {
    fail "$top has no instance of $block"
}
set stream [open $output w]
puts $stream "# corner $corner, SDC [file tail $sdc]"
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
    set ends {}
    foreach path $paths {
        lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set registers [dict create]
    foreach pair [lsort -unique $ends] {
        lassign $pair startpoint endpoint
        if {[catch {get_full_name [get_cells -of_objects $startpoint]} start] ||
            [catch {get_full_name [get_cells -of_objects $endpoint]} end]} continue
        if {![dict exists $clock_pin $start] || ![dict exists $clock_pin $end]} continue
        set launch [dict get $clock_pin $start]
        set capture [dict get $clock_pin $end]
        puts $stream [format "PAIR %s %+.3f %.3f %.3f %s %s" $copy [expr {[arrival $capture] - [arrival $launch]}] \
            [arrival $launch] [arrival $capture] $start $end]
        dict set registers $start $launch
        dict set registers $end $capture
    }
    dict for {name pin} $registers {
        set side [expr {[string match "$copy/*" $name] ? "partition" : "top"}]
        puts $stream [format "REG %s %s %.3f %s %s" $copy $side [arrival $pin] $name [join [clock_cells $pin] " "]]
    }
}
close $stream
puts "PAIRS written to $output"
