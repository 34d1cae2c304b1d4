source flow/common/settings.tcl

# TARGETS
# Utilization is cell area over the core less the macros, near 51% when placed and 53% when routed.
dict set targets strip_engine {
    utilization_placed  {0.48 0.54}
    utilization_routed  {0.52 0.54}
    die_area_max        2005000
    macros              {u_mem2 MX u_mem0 R0 u_mem1 MX u_mem3 MX}
    macro_halo          1.9
    rd_word_reach       12.0
    pin_edge            north
    pin_layers          {Metal2 Metal4}
    supply_pin_layer    TopMetal1
    supply_layers       {Metal1 Metal5 TopMetal1}
    top_signal_layer    Metal5
    max_chain           500
    scripts             {flow/strip_engine/floorplan.tcl flow/strip_engine/pdn.tcl flow/strip_engine/place.tcl}
}

set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
    error "no floorplan targets for $level"
}
set target [dict get $targets $level]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "PASS $message"
}

read_kit slow
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# MACROS
# Listed north to south, each with its orientation, so that every macro's pins face logic.
set previous_y ""
foreach {name orientation} [dict get $target macros] {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $name"
        continue
    }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    } else {
        pass "$name is $orientation"
    }
    set y [[$inst getBBox] yMin]
    if {$previous_y ne "" && $y >= $previous_y} {
        fail "$name is not south of the macro listed before it"
    }
    set previous_y $y
}
if {[catch check_macros message]} {
    fail $message
} else {
    pass "macros are inside the core, on the grid and apart"
}

# KEEP-OUTS
# No row and no cell comes closer to a macro than the halo.
set halo [expr {round([dict get $target macro_halo] * $dbu)}]
set intruders 0
set rows_inside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr rows_inside
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
            incr intruders
        }
    }
}
if {$rows_inside || $intruders} {
    fail "$rows_inside rows and $intruders cells lie within the macro halo"
} else {
    pass "rows and cells keep [dict get $target macro_halo] um from the macros"
}

# Every rd_word register sits within two rows of its macro's pin edge, under its DOUT pin.
set reach [expr {round([dict get $target rd_word_reach] * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set found 0
    set far 0
    foreach iterm [$inst getITerms] {
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $inst || [[$load getMTerm] getName] ne "D"} continue
            incr found
            set flop_box [[$load getInst] getBBox]
            set gap [expr {$pins_up ? [$flop_box yMin] - [$box yMax] : [$box yMin] - [$flop_box yMax]}]
            if {$gap < 0 || $gap > $reach || [$flop_box xMax] < $pin_x - $reach || [$flop_box xMin] > $pin_x + $reach} {
                incr far
            }
        }
    }
    if {$found != 64 || $far} {
        fail "[$inst getName] has $found rd_word registers, $far of them away from their pins"
    } else {
        pass "the 64 rd_word registers of [$inst getName] sit at its pins"
    }
}

# PINS
set wrong_side 0
set wrong_layer 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax]} {
                incr wrong_side
            }
            if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} {
                incr wrong_layer
            }
        }
    }
}
if {$wrong_side || $wrong_layer} {
    fail "$wrong_side pin shapes are off the [dict get $target pin_edge] edge and $wrong_layer are on other layers than [dict get $target pin_layers]"
} else {
    pass "all $signal_pins signal pins are on the [dict get $target pin_edge] edge, on [dict get $target pin_layers]"
}

# SUPPLY GRID
source flow/common/partition_grid.tcl
set supply_layer [dict get $target supply_pin_layer]
set straps {}
set stray_layers {}
foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    if {$net_object eq "NULL"} {
        fail "supply net $net is missing"
        continue
    }
    foreach bterm [$net_object getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "$net has a pin on [[$box getTechLayer] getName]"
                } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                    lappend straps [list $net [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box xMax]) / $dbu}]]]
                }
            }
        }
    }
    foreach swire [$net_object getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] ni [concat [dict get $target supply_layers] Metal2 Metal3 Metal4]} {
                lappend stray_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
# Each macro has Metal5 straps of both nets across its whole width.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set length 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr length [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
                }
            }
        }
        if {$length < [$box xMax] - [$box xMin]} {
            fail "Metal5 $net straps cover [expr {$length / $dbu}] um across [$inst getName], less than its width"
        } else {
            pass "Metal5 $net straps cross [$inst getName]"
        }
    }
}
if {[lsort -real -index 1 $straps] ne [partition_grid_straps]} {
    fail "the $supply_layer supply pins differ from flow/common/partition_grid.tcl"
} else {
    pass "[llength $straps] full-height $supply_layer supply pins as in partition_grid.tcl"
}
if {[llength $stray_layers]} {
    fail "supply wires on [lsort -unique $stray_layers]"
} else {
    pass "supply straps only on [dict get $target supply_layers] and their via stacks"
}

# ROUTING LAYERS
# Every routing setting in the stage scripts stops at the top signal layer.
set top_layer [dict get $target top_signal_layer]
foreach script [dict get $target scripts] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {line range} [regexp -all -inline -line {set_routing_layers.*-(?:signal|clock) \S+-(\S+)} $text] {
        if {$range ne $top_layer} {
            fail "$script routes up to $range"
        }
    }
}
set top_routing [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    for {set index 0} {$index < [$wire count]} {incr index} {
        $wire getShape $index $shape
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > $top_routing} {
            incr high_wires
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal wires lie above $top_layer"
} else {
    pass "signals stay on Metal1 to $top_layer"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *antenna* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$die_area > [dict get $target die_area_max]} {
    fail [format "die area %.0f um2 is over %.0f um2" $die_area [dict get $target die_area_max]]
} else {
    pass [format "die area %.0f um2, within %.0f um2" $die_area [dict get $target die_area_max]]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign [dict get $target [expr {$routed ? "utilization_routed" : "utilization_placed"}]] low high
set stage [expr {$routed ? "routed" : "placed"}]
if {$utilization < $low || $utilization > $high} {
    fail [format "%s utilization %.1f%% is outside %.0f%% to %.0f%%" $stage [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    pass [format "%s utilization %.1f%%" $stage [expr {100 * $utilization}]]
}

# SCAN
# Every flop is a scan flop. Chains are counted from each scan_in port along SCD once they are stitched.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain
    }
}
if {$plain || ![llength $scan_flops]} {
    fail "$plain flops are not scan flops, and [llength $scan_flops] are"
} else {
    pass "all [llength $scan_flops] flops are scan flops"
}
set stitched 0
foreach flop $scan_flops {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "NOTE scan chains are not stitched yet"
} else {
    set longest 0
    set counted 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set length 0
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            # The next SCD may sit behind port buffers and repeaters, so the buffer tree is searched.
            set next "NULL"
            set frontier [list $net]
            while {$next eq "NULL" && [llength $frontier]} {
                set deeper {}
                foreach tree_net $frontier {
                    foreach iterm [$tree_net getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        if {$pin eq "SCD"} {
                            set next [[[$iterm getInst] findITerm Q] getNet]
                            break
                        }
                        if {$pin eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                            lappend deeper [[[$iterm getInst] findITerm X] getNet]
                        }
                    }
                    if {$next ne "NULL"} break
                }
                set frontier $deeper
            }
            if {$next ne "NULL"} {
                incr length
            }
            set net $next
            if {$length > 100000} break
        }
        set longest [expr {max($longest, $length)}]
        incr counted $length
    }
    if {$longest > [dict get $target max_chain] || $counted != [llength $scan_flops]} {
        fail "the chains hold $counted of [llength $scan_flops] scan flops, the longest $longest"
    } else {
        pass "the chains hold every scan flop, the longest $longest"
    }
}

if {[llength $failures]} {
    puts "CHECK FLOORPLAN FAILED: [llength $failures] targets missed"
    exit 1
}
puts "CHECK FLOORPLAN PASSED"
