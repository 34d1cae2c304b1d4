source flow/tsf_top/settings.tcl
source flow/common/partition_grid.tcl

read_checkpoint floorplan
require_constraints sdc/tsf_top.func.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# pdngen counts a strap's offset from the core edge to its centre line.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 on every partition supply pin. pdngen cuts its own straps about 3.2 um short
# of a block with pins on the layer, so these are drawn here, 5 um past both ends of the
# partition, and pdngen joins them to TopMetal2. Its own straps at the same places carry
# on through the spine and the south margin. Drawn over the full height instead, they made
# pdngen's trim step drop the rail via stacks of the first spine row.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set reach [ord::microns_to_dbu 5.0]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "strip_engine"} {
        continue
    }
    lappend strips [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
    set origin_x [lindex [$inst getOrigin] 0]
    foreach net {VDD VSS} {
        set columns {}
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] eq "TopMetal1"} {
                    dict set columns [$geometry xMin] [$geometry xMax]
                }
            }
        }
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        dict for {west east} $columns {
            odb::dbSBox_create $swire $top_metal1 [expr {$origin_x + $west}] [expr {[[$inst getBBox] yMin] - $reach}] \
                [expr {$origin_x + $east}] [expr {[[$inst getBBox] yMax] + $reach}] STRIPE
        }
    }
}
set strips [lsort -real -index 0 $strips]
foreach strip $strips {
    set centre [expr {[lindex $strip 0] + $partition_grid_offset + $partition_grid_width / 2 - $core_x}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $partition_grid_width -pitch $partition_grid_pitch \
        -spacing $partition_grid_spacing -offset $centre -number_of_straps $partition_grid_count \
        -nets $partition_grid_nets -extend_to_boundary
}

# TopMetal1 trunks in the three channels, and along the west and east margins inside
# the core. Each pair keeps 2.5 um from the partition edges. The margin pairs are 4 um
# per net, because pdngen wants the offset plus the whole pair to fit in the core.
set trunk_clearance 2.5
set trunk_spacing 2.36
set margin_width 4.0
set trunks [list [list [expr {[lindex $strips 0 0] - $trunk_clearance - 2 * $margin_width - $trunk_spacing}] $margin_width]]
for {set index 1} {$index < [llength $strips]} {incr index} {
    set west [lindex $strips [expr {$index - 1}] 1]
    set east [lindex $strips $index 0]
    set width [expr {0.01 * floor(($east - $west - 2 * $trunk_clearance - $trunk_spacing) / 2 / 0.01 + 1e-6)}]
    lappend trunks [list [expr {$west + $trunk_clearance}] $width]
}
lappend trunks [list [expr {[lindex $strips end 1] + $trunk_clearance}] $margin_width]
foreach trunk $trunks {
    lassign $trunk west width
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $trunk_spacing \
        -pitch [expr {2 * ($width + $trunk_spacing)}] -offset [expr {$west + $width / 2 - $core_x}] \
        -number_of_straps 1 -nets {VDD VSS} -extend_to_boundary
    puts [format "PDN TopMetal1 trunk pair from %.2f um, %.2f um per net" $west $width]
}

# TopMetal2 straps run east to west over the whole die. Each pair is 18 um per net with
# 6 um between the nets, which keeps the 5 um that TM2.bR asks of lines wider than
# 5 um, and the pitch is stretched so that the outer pairs lie on the north and south
# edges, where the taps are.
set tm2_width 18.0
set tm2_spacing 6.0
set tm2_edge 9.0
set tm2_pairs 36
set pair_height [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_pitch [expr {0.01 * floor(($core_height - 2 * $tm2_edge - $pair_height) / ($tm2_pairs - 1) / 0.01)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset [expr {$tm2_edge + $tm2_width / 2}] -number_of_straps $tm2_pairs -nets {VDD VSS} -extend_to_boundary
puts [format "PDN TopMetal2 %d pairs at a pitch of %.2f um" $tm2_pairs $tm2_pitch]

# Two cut columns a stack carry the rail current with margin and leave the Metal2 and
# Metal4 tracks under the strap free for signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# FIFO MACRO GRID
# Metal5 straps cross every Metal4 supply pin of the macro. The VDD straps at 16.9 um
# and every 40 um above meet the periphery pins (VDD!) and the array pins (VDDARRAY!).
define_pdn_grid -name fifo -macro -cells $fifo_macro -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width 5.0 -pitch 40.0 -spacing 15.0 -offset 16.9 -nets {VDD VSS}
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Six taps per net on the outermost TopMetal2 straps, at 25, 50 and 75% of the die width.
# The same points are the feed points of the sign-off IR analysis.
set report [open $reports/pdn_taps.txt w]
puts $report [format "%-4s %-10s %10s %10s" net layer x_um y_um]
foreach net {VDD VSS} {
    foreach tap [supply_taps $net] {
        puts $report [format "%-4s %-10s %10.2f %10.2f" $net TopMetal2 {*}$tap]
    }
}
close $report
puts [exec cat $reports/pdn_taps.txt]

# CHECKS
# The abstract's full-height supply pins must be the straps of flow/common/partition_grid.tcl,
# which also place the top's own straps through the spine.
set master [[ord::get_db] findMaster strip_engine]
set master_height [$master getHeight]
set pins {}
foreach net $partition_grid_nets {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry yMin] == 0 && [$geometry yMax] == $master_height} {
                lappend pins [list $net [format %.3f [ord::dbu_to_microns [$geometry xMin]]] \
                    [format %.3f [ord::dbu_to_microns [$geometry xMax]]]]
            }
        }
    }
}
if {[lsort -real -index 1 $pins] ne [partition_grid_straps]} {
    stage_fail "the abstract's supply pins differ from flow/common/partition_grid.tcl"
}
puts "CHECK [llength $pins] full-height supply pins of the abstract as in partition_grid.tcl"

# Over every partition the top's TopMetal1 must cover each supply pin exactly.
proc strap_covers {net layer x0 y0 x1 y1} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq [$layer getName]
                && [$wire xMin] == $x0 && [$wire xMax] == $x1
                && [$wire yMin] <= $y0 && [$wire yMax] >= $y1} {
                return 1
            }
        }
    }
    return 0
}

set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "strip_engine"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        stage_fail "[$inst getName] is not in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        set net [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x0 [expr {$origin_x + [$geometry xMin]}]
                set x1 [expr {$origin_x + [$geometry xMax]}]
                set y0 [expr {$origin_y + [$geometry yMin]}]
                set y1 [expr {$origin_y + [$geometry yMax]}]
                if {![strap_covers $net [$geometry getTechLayer] $x0 $y0 $x1 $y1]} {
                    stage_fail "no top strap lies exactly on [$inst getName]/$net at x [ord::dbu_to_microns $x0]"
                }
                incr covered
            }
        }
    }
}
puts "CHECK $covered partition supply pins lie under top straps of their own width"

# TM2.bR: TopMetal2 lines wider than 5 um keep 5 um from any neighbour they run beside for over 50 um
set tm2_boxes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend tm2_boxes [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set tm2_boxes [lsort -integer -index 0 $tm2_boxes]
set wide [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
for {set index 1} {$index < [llength $tm2_boxes]} {incr index} {
    lassign [lindex $tm2_boxes [expr {$index - 1}]] south_y0 south_y1 south_x0 south_x1
    lassign [lindex $tm2_boxes $index] north_y0 north_y1 north_x0 north_x1
    set parallel [expr {min($south_x1, $north_x1) - max($south_x0, $north_x0)}]
    set either_wide [expr {$south_y1 - $south_y0 > $wide || $north_y1 - $north_y0 > $wide}]
    if {$either_wide && $parallel > $run && $north_y0 - $south_y1 < $wide} {
        stage_fail [format "TopMetal2 lines at y %.2f and %.2f um are closer than 5 um" \
            [ord::dbu_to_microns $south_y1] [ord::dbu_to_microns $north_y0]]
    }
}
puts "CHECK TM2.bR holds between [llength $tm2_boxes] TopMetal2 lines"

require_supplies
require_legal_macros 6
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
require_constrained

write_db build/tsf_top/pdn.odb
