source flow/tsf_top/settings.tcl
source flow/tsf_top/clocks.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "trim"}]
read_checkpoint $stage
set block [ord::get_db_block]

# EXTRACTION
# An unrouted database extracts nothing and write_spef writes no file, so the measure stops there.
set_layer_parasitics
set spef $build_dir/clock_insertion_$stage.spef
file delete $spef
extract_corners
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    stage_fail "no parasitics extracted from build/tsf_top/$stage.odb"
}
read_corner_spefs $spef
file delete $spef
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc

# ARRIVALS
# Late arrivals at slow and early ones at fast, each with the constraints' derate, against the
# views' max_clock_tree_path at slow and min_clock_tree_path at fast.
set corners {slow max fast min}
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[flop_clock $pin]} {
        lappend registers $pin
    }
}
if {[llength $registers] < 1000} {
    stage_fail "only [llength $registers] clk_core flip-flops at the top"
}
set report [open $reports/clock_insertion_$stage.txt w]
proc line {text} {
    puts $::report $text
    puts $text
}
line "clk_core on build/tsf_top/$stage.odb, extracted, [llength $registers] flip-flops"
line [format "%-34s %9s %9s" figure slow fast]
set row_insertion {}
set row_view {}
set row_less {}
foreach {corner side} $corners {
    set view [partition_insertion $corner $side]
    set mean [lindex [arrival_spread $registers $side] 1]
    lappend row_insertion $mean
    lappend row_view $view
    lappend row_less [expr {$mean - $view}]
}
line [format "%-34s %9.3f %9.3f" "insertion, port to register mean" {*}$row_insertion]
line [format "%-34s %9.3f %9.3f" "partition view insertion" {*}$row_view]
line [format "%-34s %9.3f %9.3f" "insertion less view insertion" {*}$row_less]
for {set strip 0} {$strip < 4} {incr strip} {
    set pin [get_pins u_strip$strip/clk_core]
    set values {}
    set inside {}
    foreach {corner side} $corners view $row_view {
        lappend values [clock_arrival $pin $side]
        lappend inside [expr {[clock_arrival $pin $side] + $view}]
    }
    line [format "%-34s %9.3f %9.3f" "u_strip$strip/clk_core arrival" {*}$values]
    line [format "%-34s %9.3f %9.3f" "u_strip$strip/clk_core plus view" {*}$inside]
}

# BOUNDARY REGISTERS
# Each copy's boundary registers, min, mean and max, and their largest offset from the
# partition's pin arrival plus its view insertion.
line ""
line [format "%-10s %-6s %5s %8s %8s %8s %8s %8s" copy corner pins min mean max spread offset]
set worst {0.0 0.0}
for {set strip 0} {$strip < 4} {incr strip} {
    set pins [boundary_register_clocks $strip]
    set index 0
    foreach {corner side} $corners view $row_view {
        lassign [arrival_spread $pins $side] low mean high
        set inside [expr {[clock_arrival [get_pins u_strip$strip/clk_core] $side] + $view}]
        set offset [expr {max(abs($high - $inside), abs($low - $inside))}]
        lset worst $index [expr {max([lindex $worst $index], $offset)}]
        line [format "%-10s %-6s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" u_strip$strip $corner [llength $pins] \
            $low $mean $high [expr {$high - $low}] $offset]
        incr index
    }
}
line [format "%-34s %9.3f %9.3f" "worst boundary offset" {*}$worst]

# CLOCK DRIVERS
# Every cell that drives a net of the clock's tree, from the input buffer down to the
# registers' nets, counted by cell.
proc tree_drivers {port} {
    set counts [dict create]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![string match *lgcp* [[$inst getMaster] getName]]) || $inst in $seen} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} $master]} continue
            lappend seen $inst
            dict incr counts $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $counts
}
line ""
foreach port {clk_core clk_host} {
    set counts [tree_drivers $port]
    if {![dict size $counts]} {
        stage_fail "no clock drivers found below $port"
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    line "$port clock drivers: $total"
    foreach master [lsort [dict keys $counts]] {
        line [format "  %-24s %5d" $master [dict get $counts $master]]
    }
}
close $report

# WORST PATHS
# Clock paths in full, so that the common part and its pessimism removal can be read.
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/clock_insertion_${stage}_paths.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $reports/clock_insertion_${stage}_paths.txt
