source flow/tsf_top/settings.tcl

read_checkpoint synth
require_constraints sdc/tsf_top.func.sdc

# SCAN FLOPS
# Flops become scan flops here, before the power grid, because scan_replace fails once the grid exists.
set_dft_config -max_length 500 -clock_mixing no_mix
scan_replace

# Until the chains are stitched after global placement, each scan flop takes scan_en
# and its own output, so that no scan pin floats and every endpoint stays constrained.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set scan_select [$inst findITerm SCE]
    if {$scan_data eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    $scan_select connect $scan_enable
    $scan_data connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "SCAN $scan_flops flops replaced"

# OUTLINE
set site_width 0.48
set row_height 3.78

set strip_master [[ord::get_db] findMaster strip_engine]
set strip_width [ord::dbu_to_microns [$strip_master getWidth]]
set strip_height [ord::dbu_to_microns [$strip_master getHeight]]
set fifo_master [[ord::get_db] findMaster $fifo_macro]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]

# The channels lie at 25, 50 and 75% of the die width, so each side margin is half a channel.
set channel [expr {82 * $site_width}]
set side_margin [expr {$channel / 2}]
set core_x [expr {10 * $site_width}]
set core_y $row_height
set strip_y [expr {$core_y + 4 * $row_height}]
set strip_top [expr {$strip_y + $strip_height}]
# The spine is 400 um rather than the planned 330 um. At 330 um the band between the FIFO
# macros and the partitions was left about 100 um tall, and global routing overflowed there.
set spine_minimum 400.0

set die_width [expr {4 * $strip_width + 3 * $channel + 2 * $side_margin}]
# The requirements ask for a rectangle of about 2:1, and the own aspect check holds 1.9 to
# 2.1. On the 1723.68 um partition of release 1.2 a 400 um spine gives a die 2147.04 um tall,
# 2.12:1 (trial T21c), so the spine grows until the die is at least a 2.09th of its width tall.
set spine_minimum [expr {max($spine_minimum, $die_width / 2.09 - $row_height - $strip_top)}]
set core_rows [expr {int(ceil(($strip_top + $spine_minimum - $core_y) / $row_height))}]
set core_top [expr {$core_y + $core_rows * $row_height}]
set die_height [expr {$core_top + $row_height}]
set spine_height [expr {$core_top - $strip_top}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] $core_top]

# Tracks on the cells' own grid of 0.48 um in x and 0.42 um in y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# u_strip0 to u_strip3 stand in a row below the spine, west to east, with their ports facing it.
for {set strip 0} {$strip < 4} {incr strip} {
    set name u_strip$strip
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "strip_engine"} {
        stage_fail "$name is not an instance of strip_engine"
    }
    set strip_x($strip) [expr {$side_margin + $strip * ($strip_width + $channel)}]
    place_macro -macro_name $name -location [list $strip_x($strip) $strip_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# FIFO MACROS
# Both macros sit against the north edge at the east end, pins down, so that the
# merger, the FIFO logic and the framer fill the band between them and the partitions.
set fifo_east_gap [expr {200 * $site_width}]
set fifo_gap [expr {40 * $site_width}]
set fifo_y [expr {$core_y + floor(($core_top - 2 * $row_height - $fifo_height - $core_y) / $row_height) * $row_height}]
set fifo_x(hi) [expr {$site_width * floor(($die_width - $core_x - $fifo_east_gap - $fifo_width) / $site_width)}]
set fifo_x(lo) [expr {$site_width * floor(($fifo_x(hi) - $fifo_gap - $fifo_width) / $site_width)}]
foreach half {lo hi} {
    set name u_cand_fifo.u_fifo_mem_$half.u_macro
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $fifo_macro} {
        stage_fail "$name is not an instance of $fifo_macro"
    }
    place_macro -macro_name $name -location [list $fifo_x($half) $fifo_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ROWS
# Standard cells stand only in the spine, so the channels and margins beside the partitions stay plain.
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [lindex [$row getOrigin] 1]] < $strip_top} {
        odb::dbRow_destroy $row
    }
}
# Row pieces shorter than 40 um, as between the FIFO macros, are dropped. Rows keep two
# row heights from a macro, because pdngen drops the rail via stacks of a row closer to
# the partitions' pins. Sideways they keep 3.84 um (8 sites): at 1.92 um the sign-off
# DRC found the cells' NWell 1.68 um from the FIFO macro's own NWell on its west edge,
# 29 times against the 1.8 um of rule NW.b1.
cut_rows -halo_width_x 3.84 -halo_width_y 7.56 -row_min_width 40

# PINS
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge_pins {pins edge centre pitch} {
    global die_width die_height
    set layers [expr {$edge eq "north" ? {Metal2 Metal4} : {Metal3 Metal5}}]
    set position [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west  { set location [list 0.39 $position]; set size {0.78 0.26} }
            east  { set location [list [expr {$die_width - 0.39}] $position]; set size {0.78 0.26} }
            north { set location [list $position [expr {$die_height - 0.39}]]; set size {0.26 0.78} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $pitch}]
        incr index
    }
}

# Image link on the west edge and candidate link on the east edge, centred on the spine, clock in the middle
set side_pitch [expr {8 * 0.42}]
set spine_centre [expr {0.42 * round(($strip_top + $core_top) / 2.0 / 0.42)}]
place_edge_pins [concat rst_core_n img_ready img_valid [bus img_data 0 31] clk_core [bus img_data 32 63]] \
    west $spine_centre $side_pitch
place_edge_pins [concat rst_host_n cand_ready cand_valid cand_last [bus cand_data 0 31] clk_host [bus cand_data 32 63]] \
    east $spine_centre $side_pitch

# Test and BIST pins on the north edge. Each engine's chains sit above it where the
# FIFO macros leave the edge free, and the top's own chains and controls above the middle channel.
set north_pitch [expr {6 * $site_width}]
set north_limit [expr {$fifo_x(lo) - 20.0}]
set group_span [expr {31 * $north_pitch}]
set next_east $north_limit
foreach strip {3 2 1 0} {
    set pins {}
    foreach chain [bus "" [expr {16 * $strip}] [expr {16 * $strip + 15}]] {
        lappend pins "scan_in$chain" "scan_out$chain"
    }
    set centre [expr {$strip_x($strip) + $strip_width / 2.0}]
    set centre [expr {min($centre, $next_east - $group_span / 2.0)}]
    set centre [expr {$north_pitch * round($centre / $north_pitch)}]
    place_edge_pins $pins north $centre $north_pitch
    set next_east [expr {$centre - $group_span / 2.0 - 10 * $north_pitch}]
}
set pins [list scan_en test_mode bist_start bist_done bist_fail]
foreach chain [bus "" 64 71] {
    lappend pins "scan_in$chain" "scan_out$chain"
}
place_edge_pins $pins north [expr {$north_pitch * round($die_width / 2.0 / $north_pitch)}] $north_pitch

# IMAGE LINK REGISTERS
# The pin registers of img_data and img_valid and the img_ready register are placed by
# hand in columns beside the west pins, each on the row nearest its pin, because the
# image link leaves about 2.8 ns inside the block. The register behind an input pin is
# its only sequential load, and an output pin's is its driver.
proc pin_register {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        set sequential [[[$iterm getInst] getMaster] isSequential]
        set driver [$iterm isOutputSignal]
        if {$sequential && $driver == ([$bterm getIoType] eq "OUTPUT")} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        stage_fail "$port has [llength $found] pin registers, not one"
    }
    return [lindex $found 0]
}

foreach row [$block getRows] {
    set row_orientation([lindex [$row getOrigin] 1]) [$row getOrient]
}

set register_x [expr {$core_x + 4 * $site_width}]
set register_step 0.0
set occupied {}
set placements {}
set distance_report {}
foreach port [concat img_ready img_valid [bus img_data 0 63]] {
    set inst [pin_register $port]
    set register_step [expr {max($register_step, [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 2 * $site_width)}]
    lassign [[[$block findBTerm $port] getBBox] ll] pin_x pin_y
    set pin_y [ord::dbu_to_microns $pin_y]
    set row_index [expr {int(round(($pin_y - $core_y) / $row_height - 0.5))}]
    set column 0
    while {[lsearch -exact $occupied "$row_index $column"] >= 0} {
        incr column
    }
    lappend occupied "$row_index $column"
    lappend placements [list $inst $row_index $column $port $pin_y]
}
foreach placement $placements {
    lassign $placement inst row_index column port pin_y
    set x [expr {$register_x + $column * $site_width * ceil($register_step / $site_width)}]
    set y [expr {$core_y + $row_index * $row_height}]
    if {![info exists row_orientation([ord::microns_to_dbu $y])]} {
        stage_fail "no row at y $y um for the register of $port"
    }
    $inst setOrient $row_orientation([ord::microns_to_dbu $y])
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set distance [expr {$x + abs($y + $row_height / 2 - $pin_y)}]
    if {$distance > 100.0} {
        stage_fail "the register of $port lies $distance um from its pin"
    }
    lappend distance_report [format "%-14s %-40s %6.1f um" $port [$inst getName] $distance]
}

# Constant inputs get a tie cell each, placed beside the load
repair_tie_fanout -separation 4.8 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 4.8 [get_lib_pins */sg13g2_tielo/L_LO]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# REPORTS
set report [open $reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width - 2 * $core_x}] [expr {$core_top - $core_y}]]
puts $report [format "spine %.2f um, partitions at y %.2f, channel %.2f um" $spine_height $strip_y $channel]
for {set strip 1} {$strip < 4} {incr strip} {
    set centre [expr {$strip_x($strip) - $channel / 2.0}]
    puts $report [format "channel %d centre %.2f um, %.2f%% of the die width" \
        $strip $centre [expr {100.0 * $centre / $die_width}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-32s %s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
puts $report "pin registers, distance to the pin"
puts $report [join $distance_report \n]
close $report
puts [exec cat $reports/floorplan.txt]

# CHECKS
require_constrained
require_legal_macros 6
require_supplies

write_db build/tsf_top/floorplan.odb
