source flow/tsf_top/settings.tcl

# DATABASE
read_kit
read_verilog build/tsf_top/synth.v
link_design tsf_top

require_constraints sdc/tsf_top.func.sdc
require_constrained

# CELLS PER CLOCK DOMAIN
proc master_of {cell} {
    return [[ord::get_db] findMaster [get_property $cell ref_name]]
}

set report [open $reports/synth_domains.txt w]
puts $report [format "%-10s %8s %8s %10s" domain flops gates flop_um2]
foreach clock {clk_core clk_host} {
    set flop_count 0
    set flop_area 0.0
    foreach flop [all_registers -clock $clock -edge_triggered -cells] {
        set master [master_of $flop]
        if {[$master isBlock]} {
            continue
        }
        incr flop_count
        set flop_area [expr {$flop_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set gate_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [clock_root [$inst findITerm CLK]] eq $clock} {
            incr gate_count
        }
    }
    puts $report [format "%-10s %8d %8d %10.0f" $clock $flop_count $gate_count $flop_area]
}
set macro_count 0
foreach cell [get_cells *] {
    if {[[master_of $cell] isBlock]} {
        incr macro_count
    }
}
puts $report ""
puts $report "cells [llength [get_cells *]]"
puts $report "macros $macro_count"
puts $report "latches outside clock gates [llength [all_registers -level_sensitive -cells]]"
close $report
puts [exec cat $reports/synth_domains.txt]

write_db build/tsf_top/synth.odb
