source flow/common/settings.tcl
source flow/common/port_timing.tcl
set corner $::env(CORNER)
set work_dir $build_dir/views_check
file mkdir $work_dir

# VIEWS
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
read_liberty [lindex $corner_libs($corner) 0]
read_liberty $::env(LIB)

# Every signal pin of the LEF must have its Liberty pin, and no other pin may be in the Liberty.
set master [[ord::get_db] findMaster tsf_top]
if {$master eq "NULL"} {
    error "$::env(LEF) has no macro tsf_top"
}
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
set lib_cell [get_lib_cells */tsf_top]
if {[llength $lib_cell] != 1} {
    error "$::env(LIB) has not one cell tsf_top"
}
set lib_pins {}
set ports [[lindex $lib_cell 0] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [[$members next] bus_name]
        }
        $members finish
    } elseif {![$port is_pwr_gnd] && [$port bus_name] ni {VDD VSS}} {
        lappend lib_pins [$port bus_name]
    }
}
$ports finish
set missing [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set extra [lmap pin $lib_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra]} {
    error "LEF pins not in the Liberty: [lrange $missing 0 9], Liberty pins not in the LEF: [lrange $extra 0 9]"
}
puts "PINS [llength $signal_pins] signal pins in the LEF and the Liberty"

# ONE-INSTANCE NETLIST
set buses {}
set indices {}
set bits {}
foreach name [lsort -dictionary $signal_pins] {
    set mterm [$master findMTerm $name]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict set buses $base $direction
        dict lappend indices $base $index
    } else {
        dict set bits $name $direction
    }
}
set declarations {}
set connections {}
dict for {base direction} $buses {
    set range [dict get $indices $base]
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $base;"
    lappend connections "    .$base\($base\)"
}
dict for {name direction} $bits {
    lappend declarations "  $direction $name;"
    lappend connections "    .$name\($name\)"
}
set netlist $work_dir/tsf_top_view_$corner.v
set channel [open $netlist w]
puts $channel "module tsf_top_view ([join [concat [dict keys $buses] [dict keys $bits]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  tsf_top u_top (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design tsf_top_view

# PORT CONSTRAINTS
# The top's SDC up to its resets, whose bounds and the crossings after them name the top's own
# registers. The clocks are read first, so that the insertion can be read before the budgets.
# As in the abstract, the clock ports have no driver, since the insertion counts from the pin.
set channel [open sdc/tsf_top.func.sdc]
set text [read $channel]
close $channel
set budgets [string first "\n# IMAGE LINK\n" $text]
set resets [string first "\n# RESETS\n" $text]
if {$budgets < 0 || $resets < $budgets} {
    error "sdc/tsf_top.func.sdc has no IMAGE LINK section before its RESETS section"
}
set clock_text [string range $text 0 $budgets]
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $clock_text {\1[all_inputs -no_clocks]} clock_text] != 1} {
    error "sdc/tsf_top.func.sdc has not one driving cell on all inputs"
}
foreach {part part_text} [list clocks $clock_text budgets [string range $text $budgets $resets]] {
    set channel [open $work_dir/tsf_top_view_${corner}_$part.sdc w]
    puts -nonewline $channel $part_text
    close $channel
}
set ::clock_tree_built 1
read_constraints $work_dir/tsf_top_view_${corner}_clocks.sdc

# The view has no registers, so at_mean_arrival names the clock alone. Each budget is moved
# instead by the insertion that the timer reads from the Liberty, the max one on max delays
# and the min one on min delays: inputs arrive that much later and outputs are due that much
# later. This is where the chip's tree, balanced to the pin, puts the neighbours' registers.
foreach clock {clk_core clk_host} {
    tee -quiet -variable report [list report_clock_latency -include_internal_latency -clock $clock -digits 5]
    if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> low high]} {
        error "the Liberty gives $clock no insertion"
    }
    set insertion($clock,min) $low
    set insertion($clock,max) $high
    puts [format "INSERTION %s %s min %.3f max %.3f ns" $corner $clock $low $high]
}

proc shifted_delay {command sign words} {
    if {"-reference_pin" in $words} {
        error "$command has a reference pin in the view: $words"
    }
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set index [lsearch -regexp $words {^-(max|min)$}]
    if {![info exists ::insertion($clock,max)] || $index < 0} {
        error "$command names no clock with an insertion, or neither -max nor -min: $words"
    }
    set side [string range [lindex $words $index] 1 end]
    set value [lindex $words [expr {$index + 1}]]
    lset words [expr {$index + 1}] [expr {$value + $sign * $::insertion($clock,$side)}]
    $command {*}$words
}

rename set_input_delay view_input_delay
rename set_output_delay view_output_delay
proc set_input_delay {args} {
    shifted_delay view_input_delay 1 $args
}
proc set_output_delay {args} {
    shifted_delay view_output_delay -1 $args
}
read_constraints $work_dir/tsf_top_view_${corner}_budgets.sdc

# PORT TIMING
if {![info exists ::env(PORT_TIMING)]} {
    error "PORT_TIMING names no port groups"
}
report_port_timing "tsf_top_view func $corner" $::env(PORT_TIMING)
