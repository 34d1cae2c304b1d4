# SCAN CHAINS
# Stitched by odb after global placement instead of by execute_dft_plan, which adds no lockup
# latches and may end a chain on a synchronizer's first stage. Every scan flop is on clk_core
# through its clock gates, so one clock serves all chains.

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_scan_chains {chains max_length strip report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops [scan_flops $block]
    set total [llength $flops]
    set length [expr {int(ceil(double($total) / $chains))}]
    if {$length > $max_length} {
        error "$total scan flops need chains of $length, over $max_length"
    }

    # Order by location: strips of $strip um from north to south, west to east and back again.
    set pitch [expr {round($strip * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        set row [expr {-($y / $pitch)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$flop getName] $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 3}]

    # The synchronizer's first stage goes right before its second, so that its output reaches only
    # the second stage, and never ends a chain.
    set stages {}
    foreach pattern {u_rst.stage1* u_rst.stage2*} {
        set found [lsearch -all -inline -glob [lmap flop $order {$flop getName}] $pattern]
        if {[llength $found] != 1} {
            error "[llength $found] scan flops match $pattern"
        }
        lappend stages [$block findInst [lindex $found 0]]
    }
    lassign $stages first second
    set order [lsearch -all -inline -not -exact $order $first]
    set position [lsearch -exact $order $second]
    if {($position + 1) % $length == 0} {
        set order [linsert [lreplace $order $position $position] [expr {$position + 1}] $second]
        set position [expr {$position + 1}]
    }
    set order [linsert $order $position $first]

    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        error "scan_en has no net"
    }
    set lines {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set last [lindex $members end]
        if {[string match {u_rst.stage1*} [$last getName]]} {
            error "chain $chain ends on the reset synchronizer's first stage"
        }

        # scan_in to the first SCD, each Q to the next SCD
        set in_bterm [$block findBTerm "scan_in\[$chain\]"]
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_bterm connect $previous
        }
        foreach flop $members {
            foreach pin {SCD SCE} {
                if {[[$flop findITerm $pin] getNet] ne "NULL"} {
                    error "[$flop getName]/$pin is already connected"
                }
            }
            [$flop findITerm SCD] connect $previous
            [$flop findITerm SCE] connect $scan_en
            set previous [[$flop findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm Q] connect $previous
            }
        }

        # The tie that held scan_out low gives way to the last Q. Its port buffer stays.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set port_buffer [net_driver $out_net]
        if {$port_buffer eq "NULL" || [[$port_buffer getMaster] getName] ne "sg13g2_buf_1"} {
            error "scan_out\[$chain\] is not driven by a port buffer"
        }
        set input [$port_buffer findITerm A]
        set tie_net [$input getNet]
        set tie [net_driver $tie_net]
        if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
            error "scan_out\[$chain\] is not tied low"
        }
        $input disconnect
        $input connect $previous
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        lassign [inst_centre [lindex $members 0]] x0 y0
        lassign [inst_centre $last] x1 y1
        lappend lines [format "%-12s %4d flops  first %-40s (%7.1f, %7.1f)  last %-40s (%7.1f, %7.1f)" \
            "chain $chain" [llength $members] [[lindex $members 0] getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [$last getName] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    set channel [open $report w]
    puts $channel "$total scan flops in $chains chains of at most $length"
    puts $channel [join $lines \n]
    close $channel
    puts "SCAN $total flops in $chains chains of at most $length"
}

# The flow leaves scan_en and test_mode free, so that their ports get buffers and the shift paths
# get hold repair. Sign-off holds them in each mode. Their own paths keep only the hold check,
# because neither switches at speed.
proc free_test_controls {} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max [expr {0.5 * [get_property [get_clocks clk_core] period]}] $ports
    set_input_delay {*}$outside -min 0.0 $ports
    set_false_path -setup -from $ports
}
