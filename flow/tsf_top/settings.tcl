source flow/common/settings.tcl

set design tsf_top

# The top's runs are pinned to four threads so that they repeat
set_thread_count 4

# TOP-LEVEL VIEWS
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set abstract_dir $::env(TSF_TOP_ABSTRACT)
lappend kit_lefs $kit_ref/sg13g2_sram/lef/$fifo_macro.lef $abstract_dir/strip_engine.lef
lappend corner_libs(slow) $kit_ref/sg13g2_sram/lib/${fifo_macro}_slow_1p08V_125C.lib \
    $abstract_dir/strip_engine_slow.lib
lappend corner_libs(fast) $kit_ref/sg13g2_sram/lib/${fifo_macro}_fast_1p32V_m55C.lib \
    $abstract_dir/strip_engine_fast.lib

proc read_checkpoint {stage} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db build/tsf_top/$stage.odb
}

source flow/tsf_top/checks.tcl

# DATA SLEW LIMIT
# The Liberty allows 2.51 ns and 0.3 pF on a size-1 output at slow, which left long nets on
# sg13g2_buf_1 and sg13g2_o21ai_1 drivers with about 1 ns of slew (runs/top_repair.rst). The
# top's repair holds every net to 0.75 ns at slow, less each stage's slew margin. The limit is
# set here and not in the SDC, so that sign-off keeps the Liberty's.
proc set_repair_limits {} {
    set_dont_use $::dont_use_cells
    set_max_fanout 8 [current_design]
    set_max_transition 0.75 [current_design]
}

# The six supply taps of a net, {x y} in um: the outermost TopMetal2 straps at 25, 50
# and 75% of the die width, on the south and north edges
proc supply_taps {net} {
    set block [ord::get_db_block]
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2}]
            }
        }
    }
    set rows [lsort -integer -unique $rows]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    set taps {}
    foreach y [list [lindex $rows 0] [lindex $rows end]] {
        foreach share {0.25 0.50 0.75} {
            lappend taps [list [format %.2f [expr {$share * $width}]] [format %.2f [ord::dbu_to_microns $y]]]
        }
    }
    return $taps
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set next [$source findITerm CLK]
        if {$next eq "NULL"} {
            set next [$source findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    stage_fail "no clock port found behind [[$iterm getInst] getName]"
}
