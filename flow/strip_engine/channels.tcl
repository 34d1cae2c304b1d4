# SIDE CHANNEL REPEATERS
# Nothing below TopMetal1 runs north to south over a macro, and the global router does not find the
# detour through a side channel for a net whose pins lie on both sides of a macro. Each such net
# keeps the pins in its driver's band, and the pins of every other band move behind a repeater at
# that band's mouth in the nearer side channel, so that every net either stays in one band or
# reaches it along a channel.

set channel_clock_pins {CLK A_CLK A_BIST_CLK GCLK}

# {y_min y_max} of every macro, south to north, and the x span that they share
proc channel_macros {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 0 $boxes]
}

# Band index of a pin (0 south of the first macro), or -1 for a pin in a side channel, which
# reaches every band along the channel. A pin in a band within reach of a corridor counts as a
# channel pin, because the router takes the corridor for it after a few gcells. Legalization in a
# crowded mouth moves cells that far, and without the reach each pass made new crossing nets.
proc channel_band {x y macro_pin macros reach} {
    lassign [lindex $macros 0] -> -> x0 x1
    if {!$macro_pin && ($x < $x0 + $reach || $x > $x1 - $reach)} {
        return -1
    }
    set band 0
    foreach box $macros {
        lassign $box y0 y1
        if {$y > ($y0 + $y1) / 2} {
            incr band
        }
    }
    return $band
}

# With clock set, only clock tree nets are taken, else only the others.
proc route_through_channels {buffer_cell report {clock 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]
    set macros [channel_macros $block]
    set row [expr {round(3.78 * $dbu)}]
    set west [expr {[lindex $macros 0 2] - round(12.0 * $dbu)}]
    set east [expr {[lindex $macros 0 3] + round(12.0 * $dbu)}]
    set step [expr {round(4.8 * $dbu)}]
    set reach [expr {round(40.0 * $dbu)}]
    set max_run [expr {round(450.0 * $dbu)}]
    set closed {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend closed [list [$box yMin] [$box yMax]]
        }
    }

    set index 0
    while {[$block findInst "channel_buf_$index"] ne "NULL"} {
        incr index
    }
    set first_index $index
    set crossing_nets 0
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        set clock_net [expr {[$net getSigType] eq "CLOCK"}]
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in $::channel_clock_pins} {
                set clock_net 1
            }
            set box [$iterm getBBox]
            set macro [[[$iterm getInst] getMaster] isBlock]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list $iterm [$iterm isOutputSignal] $x $y [channel_band $x $y $macro $macros $reach]]
        }
        if {$clock_net != $clock} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list $bterm [expr {[$bterm getIoType] eq "INPUT"}] $x $y [channel_band $x $y 0 $macros $reach]]
        }
        set driver [lsearch -inline -index 1 $pins 1]
        if {$driver eq ""} continue
        lassign $driver -> -> driver_x driver_y driver_band
        set bands [lsort -unique [lmap pin $pins {expr {[lindex $pin 4] < 0 ? [continue] : [lindex $pin 4]}}]]
        if {[llength $bands] < 2} continue

        # A driver in a channel keeps the band that holds most of its loads.
        set side ""
        set driver_in_channel [expr {$driver_band < 0}]
        if {$driver_band < 0} {
            set side [expr {$driver_x < ($west + $east) / 2 ? "west" : "east"}]
            set most 0
            foreach band $bands {
                set count [llength [lsearch -all -exact -integer -index 4 $pins $band]]
                if {$count > $most} {
                    set most $count
                    set driver_band $band
                }
            }
        }

        # loads by band, apart from those in the driver's band or in a channel
        array unset far
        set near_x [list $driver_x]
        foreach pin $pins {
            lassign $pin object output x y band
            if {$output} continue
            if {$band < 0 || $band == $driver_band} {
                lappend near_x $x
            } else {
                lappend far($band) $pin
            }
        }
        incr crossing_nets
        set near_centre [expr {[tcl::mathop::+ {*}$near_x] / [llength $near_x]}]

        foreach band [lsort -integer [array names far]] {
            set far_x [lmap pin $far($band) {lindex $pin 2}]
            set far_centre [expr {[tcl::mathop::+ {*}$far_x] / [llength $far_x]}]
            set band_side $side
            if {$band_side eq ""} {
                set west_cost [expr {abs($near_centre - $west) + abs($far_centre - $west)}]
                set east_cost [expr {abs($near_centre - $east) + abs($far_centre - $east)}]
                set band_side [expr {$west_cost <= $east_cost ? "west" : "east"}]
            }

            # At the band's mouth towards the driver, spread over the channel's width and three rows,
            # because a clump at the corner congests the mouth itself.
            set offset [expr {($index % 24) * $step}]
            set depth [expr {(($index / 24) % 3) * $row}]
            if {$band > $driver_band} {
                set y [expr {[lindex $macros [expr {$band - 1}] 1] + 2 * $row + $depth}]
            } else {
                set y [expr {[lindex $macros $band 0] - 3 * $row - $depth}]
            }
            set x [expr {$band_side eq "west" ? $west - $offset - [$master getWidth] : $east + $offset}]

            # A long run along the channel gets repeaters from the mouth of the driver's band on,
            # so that no driver carries the whole channel. The runs from the port band to the
            # register band are 1.4 mm, which a single channel repeater's driver took at 5.3 ns of
            # slew on partition build C. A repeater that would fall beside a macro whose channel
            # takes no cells moves to the end of that stretch nearer the driver.
            if {$driver_in_channel} {
                set start_y $driver_y
            } elseif {$band > $driver_band} {
                set start_y [expr {[lindex $macros $driver_band 0] - 3 * $row}]
            } else {
                set start_y [expr {[lindex $macros [expr {$driver_band - 1}] 1] + 2 * $row}]
            }
            set source $net
            set segments [expr {int(ceil(abs($y - $start_y) / double($max_run)))}]
            for {set segment 0} {$segments > 1 && $segment < $segments} {incr segment} {
                set repeater_y [expr {$start_y + ($y - $start_y) * $segment / $segments}]
                foreach span $closed {
                    lassign $span span_y0 span_y1
                    if {$repeater_y > $span_y0 - 3 * $row && $repeater_y < $span_y1 + 2 * $row} {
                        set repeater_y [expr {$y < $start_y ? $span_y1 + 2 * $row : $span_y0 - 3 * $row}]
                    }
                }
                set repeater_x [expr {$band_side eq "west" ? $west - ($index % 24) * $step - [$master getWidth] : $east + ($index % 24) * $step}]
                set repeater [odb::dbInst_create $block $master "channel_buf_$index"]
                set repeater_net [odb::dbNet_create $block "channel_net_$index"]
                if {[$net getSigType] eq "CLOCK"} {
                    $repeater_net setSigType CLOCK
                }
                incr index
                [$repeater findITerm A] connect $source
                [$repeater findITerm X] connect $repeater_net
                $repeater setLocation $repeater_x $repeater_y
                $repeater setPlacementStatus PLACED
                set source $repeater_net
            }

            set buffer [odb::dbInst_create $block $master "channel_buf_$index"]
            set far_net [odb::dbNet_create $block "channel_net_$index"]
            incr index
            foreach pin $far($band) {
                set object [lindex $pin 0]
                $object disconnect
                $object connect $far_net
            }
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $far_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend lines [format "%-40s band %d to %d  %-4s  %3d loads  %d repeaters" [$net getName] $driver_band $band $band_side \
                [llength $far($band)] [expr {$segments > 1 ? $segments : 0}]]
        }
    }
    set channel [open $report a]
    puts $channel [join $lines \n]
    puts $channel "$crossing_nets nets crossed a macro, [expr {$index - $first_index}] repeaters\n"
    close $channel
    puts "CHANNELS $crossing_nets nets crossed a macro, [expr {$index - $first_index}] repeaters"
    return [expr {$index - $first_index}]
}

# Repair buffers on a crossing net, and cells that legalization moves off a macro, can land on the
# far side of it, so the pass repeats on the legal placement until no net crosses.
proc clear_macro_crossings {report} {
    for {set pass 0} {$pass < 5} {incr pass} {
        detailed_placement
        if {![route_through_channels sg13g2_buf_4 $report]} {
            return
        }
        estimate_parasitics -placement
        repair_design
    }

    # The nets left are few, and global routing stops on the overflow that they cause.
    detailed_placement
    puts "WARNING nets still cross the macros after five passes, see $report"
}
