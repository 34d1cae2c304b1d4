# TIMING ECO ON A ROUTED DATABASE
# Used by both levels' eco.tcl. The routed wires are extracted, the repairs run on them, and
# the nets that they touch are routed again, globally and in detail.

# Extracted wires into each corner, with sign-off's capacitance factors. Extraction rewrites the
# wires that it reads (segments merged, the router's patches dropped), and the router then
# refuses the steps onto off-grid macro pins and ports (DRT-1010) and marks the rest. Each net
# is therefore extracted on a copy of its wire, and the router's own wire is put back.
proc eco_parasitics {spef} {
    set block [ord::get_db_block]
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        $wire detach
        $copy attach $net
        lappend wires $net $wire
    }
    extract_corners
    write_spef $spef
    foreach {net wire} $wires {
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
    }
    read_corner_spefs $spef
    file delete $spef
}

proc eco_report {path} {
    tee -file $path {report_wns -max}
    tee -append -file $path {report_tns -max}
    tee -append -file $path {report_wns -min}
    tee -append -file $path {report_tns -min}
    tee -append -file $path {report_check_types -violators -max_slew -max_capacitance -max_fanout}
}

# Clock buffers whose loads see more than the given slew at the slow corner become the
# strongest buffer. Returns the number swapped.
proc eco_clock_slew {limit} {
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell ref_name] in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
                lappend drivers [get_full_name $cell]
            }
        }
    }
    set drivers [lsort -unique $drivers]
    foreach name $drivers {
        replace_cell [get_cells $name] sg13g2_buf_16
    }
    return [llength $drivers]
}

# Cells and their masters before the repairs
proc eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Only new and resized cells move: the others stay locked while the legalizer runs. A resized
# cell that the floorplan had fixed (the rd_word registers are FIRM) is freed, or it stays on
# its wider footprint over a neighbour (DPL-0033).
proc eco_legalize {block old_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set same [expr {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]}]
        if {!$same && [$inst getPlacementStatus] in {FIRM LOCKED}} {
            $inst setPlacementStatus PLACED
        }
        if {$same && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Each signal net's pins, with the master and place of every cell on it. A net whose entry
# differs after the edits has new or lost pins, or a cell that was resized or moved.
proc eco_connections {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

proc eco_changed_nets {block old_connections} {
    set changed {}
    dict for {name pins} [eco_connections $block] {
        if {![dict exists $old_connections $name] || [dict get $old_connections $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Only the changed nets lose their wires. The detailed route adds theirs around the wires
# that every other net keeps. Returns the number of changed nets.
#
# With ndr set, every net on a non-default rule loses its wires too, changed or not. The router
# marks the kept wires of the top's clock nets on the clk_trunk rule for Metal1 spacing and
# routes parts of them again (runs/eco_incremental_route.rst); on the top built on run W21c's
# partition, five of those nets came back from such a round broken, and the next session's
# detailed route stopped on them (DRT-0206, a pin not visited), with nothing changed
# (runs/top_clock_tree.rst). Routed whole from their guides, as in the route stage, they read
# back connected. The partition's rounds keep every unchanged wire.
proc eco_clear_wires {block old_connections {ndr 0}} {
    set changed [eco_changed_nets $block $old_connections]
    if {$ndr} {
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $changed} {
                lappend changed [$net getName]
            }
        }
    }
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [llength $changed]
}

# The global route of the routed database stands for every net that the repairs leave alone,
# and only the nets that they touch are routed again. Two full global routes after the
# repairs moved the far macros' long nets by up to 0.6 ns between builds: on partition build
# C a second round repaired setup with 0.1 ns in hand and read -0.41 ns after its full route,
# where the same repair read +0.209 ns after an incremental one. The route must be started
# before the first netlist change, with the stage's layers and adjustments set.
proc eco_start_route {} {
    global_route -start_incremental -allow_congestion
}

proc eco_end_route {report} {
    tee -variable log [list global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        error "no overflow total in the global route report"
    }
    if {![regexp -line {rerouting (\d+) nets} $log -> rerouted]} {
        set rerouted 0
    }
    if {$overflow} {
        puts "WARNING the ECO's global route leaves $overflow overflow for detailed routing, see $report"
    }
    return $rerouted
}

# A few macro inputs stay over their slew limit after repair_design, where an earlier repair's
# sg13g2_buf_1 drives the pin and a channel repeater (u_mem2 A_BIST_ADDR[7] at 1.69 ns against
# 0.595 ns at slow on partition build C). A buffer that drives a macro input over the given
# slew becomes a sg13g2_buf_8. Returns the number swapped.
proc eco_macro_pin_drivers {limit} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1 || [get_property $pin slew_max] <= $limit} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
                    lappend drivers [get_full_name $cell]
                }
            }
        }
    }
    set drivers [lsort -unique $drivers]
    foreach name $drivers {
        replace_cell [get_cells $name] sg13g2_buf_8
    }
    return [llength $drivers]
}

# Signal nets with two or more pins and no wire
proc eco_unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

# The router names each net that it still refuses (DRT-1010) before it starts, and stops.
# Those nets lose their wires too, and the route is started again.
proc eco_detailed_route {block report} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set code [catch {detailed_route -output_drc $report -verbose 1} result]
        set output [utl::teeStringEnd]
        if {!$code} {
            set unrouted [eco_unrouted_nets $block]
            if {[llength $unrouted]} {
                error "detailed_route left [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
            }
            return [drt::detailed_route_num_drvs]
        }
        set names [regexp -all -inline -line {DRT-1010\] Unsupported non-orthogonal wire .* on net (\S+)$} $output]
        if {![llength $names]} {
            error "detailed_route: $result"
        }
        set cleared 0
        foreach {line name} $names {
            set net [$block findNet [string map {"\\" ""} $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net eq "NULL"} {
                error "detailed_route names $name, which is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "ECO attempt $attempt: $cleared more nets with diagonal wires cleared"
    }
    error "detailed_route still refuses the database after five attempts"
}

# A net that still breaks the antenna rule gets a diode and is routed again, as in the route
# stage. Rerouted nets can break the rule again, so this repeats up to three times.
proc eco_antennas {block report drc_report {ndr 0}} {
    set violations [drt::detailed_route_num_drvs]
    for {set round 1} {$round <= 3} {incr round} {
        tee -file $report {check_antennas -verbose}
        if {![ant::antenna_violation_count]} {
            break
        }
        set old_cells [eco_cells $block]
        set old_connections [eco_connections $block]
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        eco_legalize $block $old_cells
        global_connect
        puts "ECO antenna round $round: [eco_clear_wires $block $old_connections $ndr] changed nets routed again in detail"
        set violations [eco_detailed_route $block $drc_report]
        puts "ECO antenna round $round: $violations violations"
    }
    tee -file $report {check_antennas -verbose}
    return $violations
}
