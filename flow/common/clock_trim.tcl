# CLOCK TRIM ON THE EXTRACTED ROUTED DATABASE
# Used by the trim stage of both levels (flow/strip_engine/trim.tcl, flow/tsf_top/trim.tcl).
# The CTS stage balances the boundary registers' trees on its placement estimate. On the routed
# and extracted partition of the fourth attempt's trial T, that estimate read the gated trees
# about 0.57 ns short and the port tree's compact buffer chain about right, so the port tree came
# out 0.44 ns early at slow and 0.28 ns early at fast (runs/clock_balance.rst, The routed trial).
# This round measures the offset on the extraction itself and delays, or hastens, one clock
# input by it: buffers go in beside the input or come out of the chain that the CTS stage put
# there, and the input's own buffer may change size. Then the level is routed again, extracted
# and measured, until the offset is within the aim at both corners.
#
# A group is a list of register clock pins. trim_offsets returns, at slow and at fast, the
# reference groups' mean arrival less the trimmed group's, so that a positive offset means the
# trimmed group is early. Arrivals are nominal: the constraints' derates are taken off while
# the round measures, as the own port-skew check's midway between early and late cancels them,
# and with both corners read the latest arrival is the slow corner's and the earliest the fast
# one's.

proc trim_mean {pins side} {
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}

# Offsets at slow and fast from a script that returns {reference trimmed}, each a pair of means
# {slow fast}.
proc trim_offsets {script} {
    lassign [uplevel #0 $script] reference trimmed
    return [list [expr {[lindex $reference 0] - [lindex $trimmed 0]}] [expr {[lindex $reference 1] - [lindex $trimmed 1]}]]
}

proc trim_worst {offsets} {
    return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trim_sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# One buffer between an input and its net, beside the input's cell. Returns the buffer.
proc trim_insert {input master name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slot [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_*]]
    if {[[[$input getInst] getMaster] isBlock]} {
        # above a partition's clock pin, which lies on its north edge
        set box [$input getBBox]
        set y [expr {double([$box yMax]) / $dbu + 8.0 + 3.78 * ($slot / 8)}]
    } else {
        set box [[$input getInst] getBBox]
        set y [expr {double([$box yMin]) / $dbu + 3.78 * (1 + $slot / 8)}]
    }
    set x [expr {double([$box xMin]) / $dbu + ($slot % 8) * 6.24}]
    set pin [trim_sta_pin $input]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name ${name}_$slot -net_name ${name}_${slot}_clk
    # insert_buffer may add a number to the names, so the buffer is the input's new driver
    set driver [trim_driver [$input getNet]]
    if {$driver eq "NULL" || ![string match ${name}_${slot}* [[$driver getInst] getName]]} {
        error "no buffer ${name}_$slot drives [[$input getInst] getName] after insert_buffer"
    }
    return [$driver getInst]
}

# The buffer that drives an input, taken out: the input goes back on the buffer's input net.
proc trim_remove {input} {
    set driver [trim_driver [$input getNet]]
    set inst [$driver getInst]
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "[$inst getName] drives more than [[$input getInst] getName]"
    }
    set above [[$inst findITerm A] getNet]
    $input disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $above
}

# A buffer at an input may come out when it drives the input alone and is named like one of the
# patterns: the CTS stage's chain there, or an earlier trim's buffers.
proc trim_removable {input patterns} {
    set driver [trim_driver [$input getNet]]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [llength [[$input getNet] getITerms]] != 2 || [llength [[$input getNet] getBTerms]]} {
        return 0
    }
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set ::trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# THE TRIM AT ONE INPUT
# Measured on the parasitics that the session holds: the nets that the trim adds have none, and
# they are a few microns long beside the input. One step at a time, where the larger of the two
# offsets is positive a buffer (sg13g2_buf_8) goes in beside the input, and where it is negative
# the buffer that drives the input comes out, if it is one of the CTS stage's or an earlier
# trim's (named like the patterns); a step stands only if it lowers the larger offset. The
# buffer that then drives the input, if it may come out, and the input's own cell, where it is
# a buffer, then take the size of sg13g2_buf_1 to sg13g2_buf_16 that leaves the larger offset
# smallest. A buffer chain does not scale between the corners as the tree's wires do, so where
# the two pull apart the larger one decides, and the round prints both. Returns the number of
# buffers added less those taken out.
proc trim_input {input script name patterns} {
    lappend patterns ${name}_*
    set offsets [trim_offsets $script]
    set worst [trim_worst $offsets]
    set label "[[$input getInst] getName]/[[$input getMTerm] getName]"
    puts [format "TRIM %s start: %+.3f ns at slow, %+.3f ns at fast" $label {*}$offsets]
    set change 0
    for {set step 0} {$step < 16} {incr step} {
        lassign $offsets slow fast
        set larger [expr {abs($slow) >= abs($fast) ? $slow : $fast}]
        if {$larger > 0} {
            trim_insert $input sg13g2_buf_8 $name
            set next [trim_offsets $script]
            if {[trim_worst $next] < $worst - 0.001} {
                incr change
            } else {
                trim_remove $input
                break
            }
        } elseif {[trim_removable $input $patterns]} {
            # the input moves to the buffer's input net, and back if that is no better
            set net [$input getNet]
            set buffer [[trim_driver $net] getInst]
            $input disconnect
            $input connect [[$buffer findITerm A] getNet]
            set next [trim_offsets $script]
            $input disconnect
            $input connect $net
            if {[trim_worst $next] < $worst - 0.001} {
                trim_remove $input
                set next [trim_offsets $script]
                incr change -1
            } else {
                break
            }
        } else {
            break
        }
        set offsets $next
        set worst [trim_worst $next]
    }
    set cells {}
    if {[trim_removable $input $patterns]} {
        lappend cells [[trim_driver [$input getNet]] getInst]
    }
    if {[string match sg13g2_buf_* [[[$input getInst] getMaster] getName]]} {
        lappend cells [$input getInst]
    }
    foreach cell $cells {
        set best [list $worst [[$cell getMaster] getName]]
        foreach master $::trim_sizes {
            $cell swapMaster [[ord::get_db] findMaster $master]
            set next [trim_offsets $script]
            if {[trim_worst $next] < [lindex $best 0] - 0.001} {
                set best [list [trim_worst $next] $master]
            }
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        set offsets [trim_offsets $script]
        set worst [trim_worst $offsets]
        puts "TRIM [$cell getName] is a [lindex $best 1]"
    }
    puts [format "TRIM %s: %+d buffers, %+.3f ns at slow, %+.3f ns at fast on the session's parasitics" \
        $label $change {*}$offsets]
    return $change
}
