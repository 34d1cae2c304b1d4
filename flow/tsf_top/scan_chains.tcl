# SCAN CHAINS
# The top's own flops form seven clk_core chains on scan_in/scan_out 64 to 70 and one
# clk_host chain on 71. Each domain's flops are ordered along a serpentine through the
# spine in 30 um columns and cut into chains of equal length.

set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 30.0]

set flops(clk_core) {}
set flops(clk_host) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists flops($root)]} {
        stage_fail "[$inst getName] is clocked from $root"
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops($root) [list $column $key $inst]
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first and last flop"]
set first_chain(clk_core) 64
set chain_count(clk_core) 7
set first_chain(clk_host) 71
set chain_count(clk_host) 1
foreach clock {clk_core clk_host} {
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {
        lappend ordered [lindex $entry 2]
    }
    set total [llength $ordered]
    set count $chain_count($clock)
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $ordered $start $end]
        if {[llength $members] > 500} {
            stage_fail "chain [expr {$first_chain($clock) + $chain}] has [llength $members] flops"
        }

        # A chain never ends on the first stage of a synchronizer, so the last other flop moves to its end
        set last [expr {[llength $members] - 1}]
        while {[regexp {sync\.stage\\?\[0\\?\]} [[lindex $members $last] getName]]} {
            incr last -1
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set port [expr {$first_chain($clock) + $chain}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The chain's last output takes over scan_out from the tie cell that held it low
        set output [$block findBTerm "scan_out\[$port\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $previous
        set loads [llength [$tied getBTerms]]
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        puts $report [format "%-6d %-9s %6d  %s %s" $port $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $report
puts [exec cat $reports/scan_chains.txt]
