source flow/common/settings.tcl
source flow/common/partition_grid.tcl
set design strip_engine

read_kit
read_verilog $build_dir/synth.v
link_design $design
read_constraints sdc/$design.func.sdc
set_layer_parasitics
set_repair_limits

# SCAN FLOPS
# Flops become scan flops here, before the power grid, because scan_replace fails once the grid exists.
set_dft_config -max_length 500 -clock_mixing no_mix
scan_replace

# Flops without a reset have RESET_B tied high, and each gets a tie cell of its own.
repair_tie_fanout -separation 4.8 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 4.8 [get_lib_pins */sg13g2_tielo/L_LO]

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        if {![regexp {u_mem(\d)\.} [$inst getName] -> index]} {
            error "macro [$inst getName] is not one of u_mem0 to u_mem3"
        }
        set macro($index) $inst
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[array size macro] != 4} {
    error "expected four macros, found [array size macro]"
}

# The core is sized from the netlist for 53% of the free core once routed. The clock tree,
# repair and hold buffers took the cell area from 605,117 um2 here, after scan replacement and
# the tie cells, to 667,587 um2 at the trim stage of run W20, and release 1.1's ECO rounds
# added about 4,200 um2 more, a growth of 1.11.
set routed_growth 1.11
set routed_utilization 0.53
set die_width $partition_grid_die_width
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_needed [expr {$cell_area * $routed_growth / $routed_utilization + 4 * $macro_width * $macro_height}]
set port_rows 32
set core_rows [expr {int(ceil($core_needed / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "OUTLINE cells %.0f um2, die %.2f x %.2f um" $cell_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' own grid of 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# North to south: port band, u_mem2, u_mem0, datapath band, u_mem1, register band, u_mem3.
# u_mem2 faces north into the port band, which holds its write and BIST sources, so its read
# registers share that band and u_mem0 sits back to back with it, 52 rows below.
# The south register band carries u_mem3's write bus, BIST bus and read word between its pins
# and the side channels, about 330 east-west nets, and the channel repeaters turn into it at
# both corners, so it is 84 rows of pitch (126 um) rather than the 43 um that its registers
# alone would need.
set port_band [expr {$port_rows * $row_height}]
set pair_pitch [expr {84 * $row_height}]
set back_to_back [expr {52 * $row_height}]
set macro_x [expr {round((($die_width - $macro_width) / 2) / $site_width) * $site_width}]

set macro_y(3) $margin_y
set macro_y(1) [expr {$macro_y(3) + $pair_pitch}]
set macro_y(2) [expr {$margin_y + floor(($core_height - $port_band - $macro_height) / $row_height) * $row_height}]
set macro_y(0) [expr {$macro_y(2) - $back_to_back}]
set orientation(0) R0
set orientation(1) MX
set orientation(2) MX
set orientation(3) MX

foreach index {0 1 2 3} {
    place_macro -macro_name [$macro($index) getName] -location [list $macro_x $macro_y($index)] -orientation $orientation($index) -exact
    $macro($index) setPlacementStatus FIRM
}
set datapath_band [expr {$macro_y(0) - $macro_y(1) - $macro_height}]
puts [format "OUTLINE datapath band %.2f um, side channels %.2f um" $datapath_band [expr {$macro_x - $margin_x}]]

# KEEP-OUTS
# Rows stop 3.78 um from the pin edge, so the pin escapes on Metal2 stay clear. Sideways they
# stop 3.84 um from the macro: at 1.92 um the cells' NWell came 1.68 um from the macro's NWell
# at its west edge, under the 1.8 um of NW.b1 (80 markers once the side channels took cells).
cut_rows -halo_width_x 3.84 -halo_width_y 3.78

# The macro's LEF leaves gaps in its Metal2 obstruction, which the global router takes as vertical
# tracks over the array. Metal2 and Metal4 are blocked over every macro, so that vertical wires
# take the side channels and only Metal5 crosses a macro.
set tech [$block getTech]
foreach index {0 1 2 3} {
    set box [$macro($index) getBBox]
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# CHANNELS AND BANDS
# The side channels carry the nets between the port band, the far macros and the datapath band
# on Metal2 and Metal4, and take cells at a third of their rows, so that most of those tracks
# stay free. Beside u_mem1 they take none: open, they let global placement spread datapath
# registers past u_mem1 into the south register band, and 1,861 nets' worth of overflow then
# crossed the macro. The register bands and the port band take 20% and 35%. With the outline
# set for release 1.2's smaller clock tree, a register band at 30% took 14% more cells than
# release 1.1's and the spill's nets left 919 overflow in the west channel beside u_mem1 (run
# W21).
set channel_density 33  ;# percent of the rows
set band_density 20
set port_band_density 35
set core_box [$block getCoreArea]
foreach index {0 1 2 3} {
    set box [$macro($index) getBBox]
    set west [list [expr {double([$core_box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set east [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$core_box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {$index == 1} {
        create_blockage -region $west
        create_blockage -region $east
    } else {
        create_blockage -region $west -max_density $channel_density
        create_blockage -region $east -max_density $channel_density
    }
}
# Below u_mem0 the west channel's nets turn into the datapath band, and global routing left its
# last 4 overflows in the gcells at the macro's corner. The channels' mouths there, ten rows
# deep, take cells at the channels' own density.
set mouth [expr {10 * $row_height}]
set box [$macro(0) getBBox]
set mouth_y1 [expr {double([$box yMin]) / $dbu}]
set mouth_y0 [expr {$mouth_y1 - $mouth}]
create_blockage -region [list [expr {double([$core_box xMin]) / $dbu}] $mouth_y0 [expr {double([$box xMin]) / $dbu}] $mouth_y1] -max_density $channel_density
create_blockage -region [list [expr {double([$box xMax]) / $dbu}] $mouth_y0 [expr {double([$core_box xMax]) / $dbu}] $mouth_y1] -max_density $channel_density
set top_y [expr {double([[$macro(2) getBBox] yMax]) / $dbu}]
create_blockage -region [list [expr {double([$core_box xMin]) / $dbu}] $top_y [expr {double([$core_box xMax]) / $dbu}] [expr {double([$core_box yMax]) / $dbu}]] -max_density $port_band_density
foreach {upper lower} {1 3} {
    set y0 [expr {double([[$macro($lower) getBBox] yMax]) / $dbu}]
    set y1 [expr {double([[$macro($upper) getBBox] yMin]) / $dbu}]
    create_blockage -region [list [expr {double([$core_box xMin]) / $dbu}] $y0 [expr {double([$core_box xMax]) / $dbu}] $y1] -max_density $band_density
}

# READ REGISTERS
# Each rd_word register is placed under its macro's DOUT pin, even bits in the first row outside
# the halo and odd bits in the next, and held there through global placement. The read leaves
# about 1.3 ns after the macro's clock to output, so no wire may stand in front of the register.
set core_x [expr {double([$core_box xMin]) / $dbu}]
foreach index {0 1 2 3} {
    set inst $macro($index)
    set box [$inst getBBox]
    set facing_down [expr {$orientation($index) eq "R0"}]
    set placed {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set flop ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "D"} {
                set flop [$load getInst]
            }
        }
        if {$flop eq ""} {
            error "u_mem$index/A_DOUT\[$bit\] drives no register"
        }
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] > $pin_x * $dbu || [$row_box xMax] < $pin_x * $dbu} continue
            if {$facing_down && [$row_box yMax] <= [$box yMin]} {
                lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
            } elseif {!$facing_down && [$row_box yMin] >= [$box yMax]} {
                lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
            }
        }
        set row [lindex [lsort -integer -index 0 $rows] [expr {$bit % 2}] 1]
        set x [expr {$core_x + round(($pin_x - $width / 2 - $core_x) / $site_width) * $site_width}]
        $flop setOrient [$row getOrient]
        $flop setLocation [expr {round($x * $dbu)}] [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lappend placed $flop
    }
    if {[llength $placed] != 64} {
        error "u_mem$index has [llength $placed] rd_word registers placed, not 64"
    }
    set boxes [lsort -integer -index 0 [lmap flop $placed {
        set flop_box [$flop getBBox]
        list [$flop_box xMin] [$flop_box yMin] [$flop_box xMax]
    }]]
    foreach first $boxes {
        foreach second $boxes {
            if {$first ne $second && [lindex $first 1] == [lindex $second 1] && [lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2]} {
                error "rd_word registers of u_mem$index overlap"
            }
        }
    }
}

# FETCH REGISTERS
# Each lane copies every macro's read word into its word register. The placer puts the copies of
# the far macros (u_mem2, u_mem3) half way between their rd_word registers and the shifters, which
# is in a side channel or a register band, so that both copies of a bit crossed the near macro's
# rows. They are placed instead at the datapath band's mouth, from the seventh row off the near
# macro (the channel repeaters take rows three to five), and held there through global placement,
# so one rd_word net a bit runs down each side channel. u_mem3's copies sit in the mouth of the
# channel nearer their DOUT pin. u_mem2's sit just inside u_mem0's span instead, because in the
# channel beside u_mem0, which also carries the west pins' nets and takes cells, they left 23
# of the 40 overflows of global routing.
set fetch_pitch [expr {16.8 + 2 * $site_width}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_y [$core_box yMin]
set row_orient {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] == [$core_box xMin]} {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
}
set lanes [llength [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_fetch\.word} [$inst getName] -> lane]} continue
    set lane
}]]]
foreach {index near} {2 0 3 1} {
    set near_box_y0 [[$macro($near) getBBox] yMin]
    set near_box_y1 [[$macro($near) getBBox] yMax]
    set facing_down [expr {$orientation($near) eq "R0"}]
    foreach side {west east} {
        set copies($side) {}
    }
    foreach iterm [$macro($index) getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        set side [expr {$pin_x < $die_width / 2 ? "west" : "east"}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $macro($index) || [[$load getMTerm] getName] ne "D"} continue
            foreach copy [[[[$load getInst] findITerm Q] getNet] getITerms] {
                if {[[$copy getMTerm] getName] eq "D" && [string match {*u_fetch.word*} [[$copy getInst] getName]]} {
                    lappend copies($side) [list $pin_x [$copy getInst]]
                }
            }
        }
    }
    set placed 0
    foreach side {west east} {
        if {$index == 2 && $side eq "west"} {
            set x_inner [expr {$macro_x + 12.0}]
            set x_step $fetch_pitch
            set x_limit [expr {$macro_x + $macro_width / 2 - 16.8}]
        } elseif {$index == 2} {
            set x_inner [expr {$macro_x + $macro_width - 12.0 - 16.8}]
            set x_step [expr {-$fetch_pitch}]
            set x_limit [expr {$macro_x + $macro_width / 2}]
        } elseif {$side eq "west"} {
            set x_inner [expr {$macro_x - 12.0 - 16.8}]
            set x_step [expr {-$fetch_pitch}]
            set x_limit [expr {$core_x}]
        } else {
            set x_inner [expr {$macro_x + $macro_width + 12.0}]
            set x_step $fetch_pitch
            set x_limit [expr {$die_width - $margin_x - 16.8}]
        }
        set row_index 6
        set x $x_inner
        foreach copy [lsort -real -index 0 $copies($side)] {
            if {($x_step < 0 && $x < $x_limit) || ($x_step > 0 && $x > $x_limit)} {
                incr row_index
                set x $x_inner
            }
            if {$facing_down} {
                set y [expr {$core_y + (($near_box_y0 - $core_y) / $row_dbu - $row_index - 1) * $row_dbu}]
            } else {
                set y [expr {$core_y + (($near_box_y1 - $core_y + $row_dbu - 1) / $row_dbu + $row_index) * $row_dbu}]
            }
            set flop [lindex $copy 1]
            set site_x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
            $flop setOrient [dict get $row_orient $y]
            $flop setLocation [expr {round($site_x * $dbu)}] $y
            $flop setPlacementStatus FIRM
            set x [expr {$x + $x_step}]
            incr placed
        }
    }
    if {$placed != 64 * $lanes} {
        error "u_mem$index has $placed word copies placed at the mouth, not [expr {64 * $lanes}] for $lanes lanes"
    }
}

# PINS
# All pins are on the north edge, in two blocks over the side channels, each spread over the channel
# and about 60 um of the port band beside it. Every pin net then drops straight into its channel.
# BIST and the write port are on the west, whose channels lead to the macros' write pins, and the
# scan, configuration, sequencer and hit link pins on the east. Clock, reset and strip_id stay at
# the middle of the edge, next to the reset synchronizer and the root of the tree.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set west_pins [concat bist_enable [bus bist_addr 9] bist_write bist_read [bus bist_pattern 2] bist_check [bus bist_fail 4] \
    wr_valid [bus wr_addr 11] [bus wr_first 6] [bus wr_last 6] [bus wr_data 64]]
set middle_pins [concat clk_core rst_core_n [bus strip_id 2]]
set east_pins [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16] cfg_valid [bus cfg_addr 3] [bus cfg_data 40] \
    seq_start seq_busy hit_credit hit_valid hit_last [bus hit_data 24]]

set pin_count [llength [concat $west_pins $middle_pins $east_pins]]
if {$pin_count != [llength [$block getBTerms]]} {
    error "the pin plan has $pin_count pins and the netlist [llength [$block getBTerms]]"
}
set pin_pitch [expr {4 * $site_width}]
set pin_y [expr {$die_height - 0.39}]
set layer_index 0
set pin_starts [list \
    $west_pins [expr {$margin_x + 2 * $pin_pitch}] \
    $middle_pins [expr {round($die_width / 2 / $site_width) * $site_width - 2 * $pin_pitch}] \
    $east_pins [expr {$die_width - $margin_x - (2 + [llength $east_pins]) * $pin_pitch}]]
foreach {pins x} $pin_starts {
    set first $x
    foreach pin $pins {
        set layer [lindex {Metal2 Metal4} [expr {$layer_index % 2}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $pin_y] -pin_size {0.26 0.78} -placed_status
        incr layer_index
        set x [expr {$x + $pin_pitch}]
    }
    puts [format "OUTLINE pins %s to %s from %.2f to %.2f um" [lindex $pins 0] [lindex $pins end] $first [expr {$x - $pin_pitch}]]
}

# REPORTS
report_design_area
check_constraints $reports/floorplan_constraints.rpt
check_macros

finish_stage floorplan
