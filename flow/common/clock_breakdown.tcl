source flow/common/settings.tcl

# One corner a session, on the routed database extracted as the finish stage does
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
if {$level eq "tsf_top"} {
    set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
    set fifo_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    lappend kit_lefs $kit_ref/sg13g2_sram/lef/$fifo_macro.lef $::env(ABSTRACT)/strip_engine.lef
    lappend corner_libs($corner) $kit_ref/sg13g2_sram/lib/${fifo_macro}_$fifo_suffix.lib \
        $::env(ABSTRACT)/strip_engine_$corner.lib
}
read_kit $corner
read_db $::env(DB)
# Before the detailed route the wires are estimated from the placement.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    set spef $build_dir/clock_breakdown_${level}_$corner.spef
    extract_corners
    write_spef $spef
    read_corner_spefs $spef
    file delete $spef
}
# The clock port's driving cell is left out, as in the partition's views, so that the insertion
# starts at the pin.
set channel [open sdc/$level.func.sdc]
set text [read $channel]
close $channel
set removed [regsub -all -line {^set_driving_cell .*\[get_ports clk_core\]$} $text "" text]
incr removed [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$removed != 1} {
    error "sdc/$level.func.sdc has $removed driving cells on clk_core, not one"
}
set sdc $build_dir/clock_breakdown_${level}_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_constraints $sdc
if {$parasitics eq "placement"} {
    set_layer_parasitics
    estimate_parasitics -placement
} elseif {$parasitics ne "extracted"} {
    error "PARASITICS is $parasitics, not placement or extracted"
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]

# ROLES
# Each clock driver takes the first role whose pattern matches its cell or its name.
set roles {
    gate            {master *lgcp*}
    dummy_load      {name clkload*}
    pin_buffer      {name {clk_core_port_buf* clk_core_input_buf clk_host_input_buf}}
    shared_delay    {name clk_core_shared_*}
    spine_branch    {name {clk_core_strips_* clk_core_top_*}}
    far_pin         {name *_far*_buf*}
    channel         {name channel_buf_*}
    trim            {name {*_post_* *_trim* *_fine_*}}
    delay           {name {delaybuf_* *_delay* *_balance*}}
    macro_clock     {name *_clock_buf}
    leaf            {name {clkbuf_leaf_* *_leaf*}}
    repeater        {name {wire* max_length*}}
    trunk           {name {clk_core_trunk_* clk_core_branch_*}}
    tree            {name {clkbuf_* *_root *_branch*}}
}
proc driver_role {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {role rule} $::roles {
        lassign $rule field patterns
        set value [expr {$field eq "master" ? $master : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $value]} {
                return $role
            }
        }
    }
    return other
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc arrival {iterm} {
    set value [get_property [sta_pin $iterm] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival"
    }
    return $value
}

# CLOCK PATHS
# From each clock pin of a flip-flop or macro up to the clock port: the drivers in order, each
# with the arrival at its input and at its output.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 80} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {[lsearch [$net getBTerms] $::clock_port] < 0} {
                return -code continue
            }
            return $path
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "the clock of [[$iterm getInst] getName] ends at [$net getName] without a driver"
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} {
            error "clock driver [$inst getName] has no clock input"
        }
        set path [linsert $path 0 [list $inst [arrival $input] [arrival $driver]]]
        set net [$input getNet]
    }
    error "the clock of [[$iterm getInst] getName] is deeper than 80 cells"
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sinks $iterm
        }
    }
}

set channel [open $out.sinks.tsv w]
puts $channel "sink\tcell\tarrival\tcells\tgate\tpin_buffer\tabove_gate\tgate_delay\tbelow_gate\tleaf\tpath"
set drivers [dict create]
set other_clock 0
foreach iterm $sinks {
    # clk_host's registers at the top are left out.
    if {[catch {clock_path $iterm} path] == 4} {
        incr other_clock
        continue
    }
    set sink_arrival [arrival $iterm]
    set gate -
    set gate_index -1
    set index 0
    foreach step $path {
        lassign $step inst input output
        dict set drivers [$inst getName] [list [[$inst getMaster] getName] [driver_role $inst]]
        if {[driver_role $inst] eq "gate"} {
            set gate [$inst getName]
            set gate_index $index
        }
        incr index
    }
    set first [lindex $path 0]
    set last [lindex $path end]
    set pin_buffer [lindex $first 2]
    set leaf [expr {$sink_arrival - [lindex $last 1]}]
    if {$gate_index >= 0} {
        set gate_step [lindex $path $gate_index]
        set above [expr {[lindex $gate_step 1] - $pin_buffer}]
        set gate_delay [expr {[lindex $gate_step 2] - [lindex $gate_step 1]}]
        if {$gate_index == [llength $path] - 1} {
            set below 0.0
            set leaf [expr {$sink_arrival - [lindex $gate_step 2]}]
        } else {
            set below [expr {[lindex $last 1] - [lindex $gate_step 2]}]
        }
    } else {
        set above [expr {[lindex $last 1] - $pin_buffer}]
        set gate_delay 0.0
        set below 0.0
    }
    set sink [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set names [join [lmap step $path {string map {\\ {}} [[lindex $step 0] getName]}] ,]
    puts $channel [format "%s\t%s\t%.4f\t%d\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $sink \
        [[[$iterm getInst] getMaster] getName] $sink_arrival [llength $path] \
        [string map {\\ {}} $gate] $pin_buffer $above $gate_delay $below $leaf $names]
}
close $channel

# Clock drivers that reach no sink, such as dummy loads, are counted from the clock nets.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} continue
        if {[string match sg13g2_antenna* $master]} continue
        if {![dict exists $drivers [$inst getName]]} {
            dict set drivers [$inst getName] [list $master [driver_role $inst]]
        }
    }
}
set channel [open $out.drivers.tsv w]
puts $channel "instance\tcell\trole"
foreach name [lsort [dict keys $drivers]] {
    lassign [dict get $drivers $name] master role
    puts $channel "[string map {\\ {}} $name]\t$master\t$role"
}
close $channel

# CLOCK PIN SLEWS
# Every input on a clock net, the tree's own buffers and gates too, since sign-off's clocks check
# reads only the clock pins of registers.
set channel [open $out.slews.tsv w]
puts $channel "pin\tcell\tkind\tslew\t$corner"
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_antenna* [$master getName]]} continue
        set pin [sta_pin $iterm]
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} {
            error "[get_full_name $pin] has no slew"
        }
        set kind [expr {[$master isBlock] ? "macro" : [regexp {^sg13g2_s?df} [$master getName]] ? "register"
            : [string match *lgcp* [$master getName]] ? "gate" : "buffer"}]
        puts $channel [format "%s\t%s\t%s\t%.4f" [string map {\\ {}} [get_full_name $pin]] [$master getName] $kind $slew]
    }
}
close $channel

# PORT REGISTERS
# The partition's views give the mean of its port registers as the insertion.
if {$level eq "strip_engine"} {
    set pins {}
    foreach port [get_ports * -filter "direction == input"] {
        if {[get_full_name $port] in {clk_core scan_en test_mode} || [string match scan_in* [get_full_name $port]]} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        }
    }
    foreach port [get_ports * -filter "direction == output"] {
        if {[string match scan_out* [get_full_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        }
    }
    set pins [pins_by_name [lmap pin $pins {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }]]
    set channel [open $out.ports.tsv w]
    puts $channel "register\tarrival"
    foreach pin $pins {
        puts $channel [format "%s\t%.4f" [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]]
    }
    close $channel
}
puts "CLOCK_BREAKDOWN $level $corner [expr {[llength $sinks] - $other_clock}] clk_core sinks, $other_clock on other clocks, [dict size $drivers] drivers"
