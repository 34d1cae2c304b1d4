# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

# The technology and cell LEFs are the platform's, which sign-off also reads.
set kit_lefs [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $kit_ref/sg13g2_sram/lef/$sram_cell.lef]

# Liberty: the platform's copies of the cells (revision 0.1.3), which sign-off reads. The kit's
# own (0.1.4) timed the partition's worst path 0.13 ns slower than sign-off on the same
# parasitics. The SRAM's is the kit's: the platform's copy gives its outputs a max_capacitance
# of 6.4e-14 pF, which stops repair_design (RSZ-0169), where the kit's and sign-off's give 0.064.
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C
                                     typ typ_1p20V_25C typ_1p20V_25C} {
    set corner_libs($corner) [list \
        $platform_dir/lib/sg13g2_stdcell_$suffix.lib \
        $kit_ref/sg13g2_sram/lib/${sram_cell}_$sram_suffix.lib]
}

# The platform's GDS of the cells and the kit's of the SRAM, which the stream merges by name.
set kit_gds [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $kit_ref/sg13g2_sram/gds/$sram_cell.gds]

# Clock gates come from the RTL only. The bus holder and dfrbp_2 stay out, as in the kit's platform.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The thread count comes from the command line (-threads), so that each level pins its own.
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# PIN LISTS
# A timer pin's handle names its address, so a list sorted on handles changes order from one
# session to the next. Each list that the flow walks in order is sorted on the pins' names
# instead, once each: a rebuild then repeats the same steps. Seen on the partition's clock tree
# stage, whose port groups came in another order in one of several runs of the same inputs.
proc pins_by_name {pins} {
    set named {}
    foreach pin $pins {
        lappend named [list [get_full_name $pin] $pin]
    }
    return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
}

# DESIGN LOADING
proc read_kit {{corners {slow fast}}} {
    foreach lef $::kit_lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Sign-off extracts once with the kit's rules and reads the capacitance 12% higher at the slow
# corner and 12% lower at the fast one (its max and min RC; the resistance stays). The flow's
# estimates and its extraction take the same factors, corner by corner, so that repair sees the
# loads that sign-off times.
array set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

# The platform's layer values hold for every corner; each defined corner then gets them again
# with its capacitance factor.
proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    set text [exec cat $::platform_dir/setRC.tcl]
    foreach corner [sta::scenes] {
        set scale $::corner_cap_scale($corner)
        foreach line [split $text \n] {
            set line [string trim $line]
            if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Reads a nominal SPEF into every corner, with the corner's capacitance factor in its C_UNIT
# line, as sign-off does. The scaled copies are deleted afterwards.
proc read_corner_spefs {spef} {
    set text [exec cat $spef]
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    foreach corner [sta::scenes] {
        set copy $spef.$corner
        set out [open $copy w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::corner_cap_scale($corner) PF"]
        close $out
        read_spef -corner $corner $copy
        file delete $copy
    }
}

# The kit's cells allow a fanout of 8, which the resizer does not read from the Liberty.
proc set_repair_limits {} {
    set_dont_use $::dont_use_cells
    set_max_fanout 8 [current_design]
}

# CHECKS
# STA only warns on a name that matches nothing, and the flow must stop there.
proc read_constraints {sdc} {
    tee -variable log [list read_sdc $sdc]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $unmatched]} {
        puts stderr [join $unmatched \n]
        error "$sdc names [llength $unmatched] objects that match nothing"
    }
}

# check_setup prints nothing for a clean design. The scan flops' SCD and SCE pins stay
# unconnected until the chains are stitched after placement, so only those are let through.
proc check_constraints {report} {
    tee -file $report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set waiting 0
    set findings {}
    foreach line [split [exec cat $report] \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        if {[regexp {/(SCD|SCE)$} $line]} {
            set pin [get_pins -quiet $line]
            if {[llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
                incr waiting
                continue
            }
        }
        lappend findings $line
    }
    puts "CHECK $waiting unconnected scan pins wait for the chains"
    if {[llength $findings]} {
        puts stderr [join [lrange $findings 0 50] \n]
        error "check_setup reports [llength $findings] problems, see $report"
    }
}

# check_power_grid sees only the pins that are on the net, so floating supply pins are counted first.
proc check_supplies {report {floorplan 0}} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins are on no net: [lrange $floating 0 9]"
    }
    set options {}
    if {$floorplan} {
        lappend options -floorplanning
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $report.$net {*}$options} message]} {
            error "supply $net is not connected: $message"
        }
    }
}

# Macros lie inside the core, on the site and row grid, and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            lappend faults "$name is off the site and row grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        lappend faults "the design has no macro"
    }
    if {[llength $faults]} {
        error "macro placement: [join $faults {; }]"
    }
}

# Extraction with the platform's rules, which have one model for every corner. The database and DEF
# must be written first, because extraction drops the router's patches.
proc extract_corners {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc finish_stage {stage} {
    write_db $::build_dir/$stage.odb
    puts "STAGE $stage DONE"
}
