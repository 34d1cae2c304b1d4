# The sourcing check names itself in check_name, and reads its own SDC after this file.
proc fail {message} {
    puts "$::check_name FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set corner [setting CORNER]
set top [setting TOP]
set netlists [setting NETLISTS]
set parasitics [setting SPEF]

# LIBRARIES
# The cells' Liberty is the platform's copy (revision 0.1.3), as sign-off reads it. The kit's
# own (0.1.4) times the partition's worst path 0.13 ns slower.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_names(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_names(typ) {typ_1p20V_25C typ_1p20V_25C}
set corner_names(fast) {fast_1p32V_m40C fast_1p32V_m55C}
if {![info exists corner_names($corner)]} {
    fail "CORNER must be slow, typ or fast, not $corner"
}
lassign $corner_names($corner) cell_corner macro_corner
set default_libs [list $platform_libs/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend default_libs $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
set libs [setting LIBS_[string toupper $corner] $default_libs]
foreach path [concat $libs $netlists] {
    if {![file isfile $path]} {
        fail "$path does not exist"
    }
}
foreach lib $libs {
    read_liberty $lib
}

# NETLISTS
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design $top} message]} {
    fail "$top does not link: $message"
}

# PARASITICS
# Each entry is MODULE:FILE. The top's file is read as it is, and a partition's once for
# every instance of its module, under that instance's path.
if {$parasitics eq "none"} {
    puts "NOTE no parasitics: wires are ideal"
} else {
    foreach entry $parasitics {
        if {![regexp {^([^:]+):(.+)$} $entry -> module path]} {
            fail "SPEF entry $entry is not MODULE:FILE"
        }
        if {![file isfile $path]} {
            fail "$path does not exist"
        }
        if {$module eq $top} {
            read_spef $path
            continue
        }
        set copies [get_cells -quiet -hierarchical -filter "ref_name == $module"]
        if {![llength $copies]} {
            fail "$top has no instance of $module"
        }
        foreach copy $copies {
            read_spef -path [get_full_name $copy] $path
        }
    }

    # A driver whose net has no load needs no parasitics (the tree's dummy loads).
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set report [file join $scratch annotation_[pid].rpt]
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    file delete $report
    set unannotated 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "Found *" $line]} continue
        set pin [get_pins -quiet $line]
        if {[llength $pin] != 1} {
            fail "unreadable line in the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} {
            incr unannotated
            if {$unannotated <= 5} {
                puts "unannotated driver $line"
            }
        }
    }
    if {$unannotated} {
        fail "$unannotated drivers of loaded nets have no parasitics"
    }
}

set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
