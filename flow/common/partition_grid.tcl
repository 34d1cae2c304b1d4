# TOPMETAL1 SUPPLY PINS
# Each strap runs the full height of strip_engine, and x counts in um from its west edge.
set partition_grid_layer     TopMetal1
set partition_grid_nets      {VDD VSS}
set partition_grid_width     6.0        ;# strap width
set partition_grid_pitch     37.8       ;# VDD to VDD
set partition_grid_offset    8.43       ;# west edge of the first VDD strap
set partition_grid_spacing   12.9       ;# VDD east edge to VSS west edge
set partition_grid_count     29         ;# straps of each net
set partition_grid_die_width 1100.16

# {net x_west x_east} of every strap, west to east
proc partition_grid_straps {} {
    set straps {}
    for {set index 0} {$index < $::partition_grid_count} {incr index} {
        set x [expr {$::partition_grid_offset + $index * $::partition_grid_pitch}]
        foreach net $::partition_grid_nets {
            lappend straps [list $net [format %.3f $x] [format %.3f [expr {$x + $::partition_grid_width}]]]
            set x [expr {$x + $::partition_grid_width + $::partition_grid_spacing}]
        }
    }
    return $straps
}
