source flow/common/settings.tcl
source flow/common/partition_grid.tcl
set design strip_engine

read_kit
read_db $build_dir/floorplan.odb
read_constraints sdc/$design.func.sdc

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_mem\.u_mem[0-3]\.u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_mem\.u_mem[0-3]\.u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_mem\.u_mem[0-3]\.u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, drawn exactly as the top expects them.
# pdngen counts a strap's offset from the core edge to its centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name core -voltage_domains CORE -pins $partition_grid_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $partition_grid_layer -width $partition_grid_width \
    -pitch $partition_grid_pitch -spacing $partition_grid_spacing \
    -offset [expr {$partition_grid_offset + $partition_grid_width / 2 - $core_x}] -nets $partition_grid_nets -extend_to_boundary

# Two cut columns a stack carry the rail current with margin, and a narrow stack leaves the
# Metal2 and Metal4 tracks under the strap free for signals.
add_pdn_connect -grid core -layers [list Metal1 $partition_grid_layer] -max_columns 2

# MACRO GRID
# Metal5 straps cross every Metal4 supply pin of the macro. VDD straps centred 19.4 um above the
# macro's lower edge and every 40 um from there meet the periphery pins (VDD!) in either
# orientation, and the array pins (VDDARRAY!).
define_pdn_grid -name macro -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 5.0 -pitch 40.0 -spacing 15.0 -offset 16.9 -nets {VDD VSS}
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers [list Metal5 $partition_grid_layer]

pdngen

# CHECKS
# The supply pins must be exactly the straps that the top draws on. pdngen adds a short
# pin box at each end of a strap, inside the full-height one.
set expected [partition_grid_straps]
set die_top [[$block getDieArea] yMax]
set found {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $partition_grid_layer} {
                    error "$net has a pin on [[$box getTechLayer] getName]"
                }
                if {[$box yMin] == 0 && [$box yMax] == $die_top} {
                    lappend found [list $net [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box xMax]) / $dbu}]]]
                }
            }
        }
    }
}
set found [lsort -real -index 1 $found]
if {$found ne $expected} {
    error "supply pins differ from flow/common/partition_grid.tcl: $found"
}
puts "CHECK [llength $found] TopMetal1 supply pins as in partition_grid.tcl"

check_constraints $reports/pdn_constraints.rpt
check_supplies $reports/pdn_grid 1
check_macros

finish_stage pdn
