# FUNCTIONAL ECO ON THE FROZEN DATABASE
# Used by both levels' functional_eco.tcl, together with the timing ECO's procedures.

# Cells with outputs, none of which drives a load. Spares are dont_touch and never count.
proc eco_dead_cells {block} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount])} {
                set loaded 1
                break
            }
        }
        if {$outputs && !$loaded} {
            lappend dead [$inst getName]
        }
    }
    return $dead
}

# Gates that the edits left without loads go, and then the gates that fed only them. Cells
# that had no load in the frozen database stay. Returns the number of cells removed.
proc eco_sweep {block frozen_dead} {
    set kept [dict create]
    foreach name $frozen_dead {
        dict set kept $name 1
    }
    set removed 0
    while {1} {
        set dead {}
        foreach name [eco_dead_cells $block] {
            if {![dict exists $kept $name]} {
                lappend dead $name
            }
        }
        if {![llength $dead]} break
        foreach name $dead {
            odb::dbInst_destroy [$block findInst $name]
            incr removed
        }
    }
    set empty {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net getITermCount] && ![$net getBTermCount]} {
            lappend empty $net
        }
    }
    foreach net $empty {
        odb::dbNet_destroy $net
    }
    return $removed
}

# The database and the views that the finish stage writes, into the ECO's build folder
proc eco_outputs {block} {
    set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    write_db $::build_dir/final.odb
    write_def $::build_dir/final.def
    write_verilog -remove_cells $fill $::build_dir/final.v
    set counts [dict create]
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    set channel [open $::build_dir/final_cells.txt w]
    dict for {master count} $counts {
        puts $channel "$master $count"
    }
    close $channel
    set channel [open $::build_dir/final_ports.txt w]
    foreach bterm [$block getBTerms] {
        puts $channel [$bterm getName]
    }
    close $channel
}
