# The only argument is the output folder
set out_dir [lindex $argv 0]
file mkdir $out_dir

# OUTLINE AND SUPPLY PINS
# The partition's TopMetal1 straps and width come from its own grid settings, and
# the height is the planned one, on the 3.78 um row grid.
source flow/common/partition_grid.tcl
set width  $partition_grid_die_width
set height 1806.84

# PORTS
# Grouped as the partition's pin plan has them, west to east along the north edge.
# Each entry is name, direction, width and the kind of Liberty arc.
set port_groups {
    {
        bist_enable  input  1  data
        bist_addr    input  9  data
        bist_write   input  1  data
        bist_read    input  1  data
        bist_pattern input  2  data
        bist_check   input  1  data
        bist_fail    output 4  data
    } {
        wr_valid     input  1  data
        wr_addr      input  11 data
        wr_first     input  6  data
        wr_last      input  6  data
        wr_data      input  64 data
    } {
        clk_core     input  1  clock
        rst_core_n   input  1  reset
        strip_id     input  2  static
    } {
        seq_start    input  1  data
        seq_busy     output 1  data
    } {
        hit_credit   input  1  data
        hit_valid    output 1  data
        hit_last     output 1  data
        hit_data     output 24 data
    } {
        cfg_valid    input  1  data
        cfg_addr     input  3  data
        cfg_data     input  40 data
    } {
        scan_en      input  1  data
        test_mode    input  1  static
        scan_in      input  16 data
        scan_out     output 16 data
    }
}
set ports [concat {*}$port_groups]

proc bits {name size} {
    if {$size == 1} {
        return [list $name]
    }
    set result {}
    for {set i 0} {$i < $size} {incr i} {
        lappend result "$name\[$i\]"
    }
    return $result
}

set pin_count 0
foreach {name direction size kind} $ports {
    incr pin_count $size
}

# LEF
# Signal pins alternate between Metal2 and Metal4 on a 2.88 um pitch, centred on the edge
set pin_pitch [expr {6 * 0.48}]
set group_gap [expr {4 * $pin_pitch}]
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $port_groups] - 1) * $group_gap}]
set first_x [expr {$pin_pitch * round(($width - $span) / 2.0 / $pin_pitch)}]

set lef [open $out_dir/strip_engine.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO strip_engine"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN strip_engine 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

set x $first_x
set index 0
foreach group $port_groups {
    foreach {name direction size kind} $group {
        foreach bit [bits $name $size] {
            set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
            puts $lef "  PIN $bit"
            puts $lef "    DIRECTION [string toupper $direction] ;"
            puts $lef "    USE [expr {$kind eq {clock} ? {CLOCK} : {SIGNAL}}] ;"
            puts $lef "    PORT"
            puts $lef "      LAYER $layer ;"
            puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
                [expr {$x - 0.13}] [expr {$height - 0.78}] [expr {$x + 0.13}] $height]
            puts $lef "    END"
            puts $lef "  END $bit"
            incr index
            set x [expr {$x + $pin_pitch}]
        }
    }
    set x [expr {$x + $group_gap}]
}

foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $partition_grid_layer ;"
    foreach strap [partition_grid_straps] {
        lassign $strap strap_net west east
        if {$strap_net eq $net} {
            puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $west 0.0 $east $height]
        }
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# The partition routes on Metal1 to Metal5 over its whole outline
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0 0 %.3f %.3f ;" $width [expr {$height - 1.2}]]
}
puts $lef "  END"
puts $lef "END strip_engine"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# LIBERTY
# Ports are registered inside, so each arc is one flop's setup or clock to output. The
# values are estimates until the partition's own timing model replaces them.
set corners {
    slow {setup 0.30 hold 0.05 recovery 0.30 removal 0.10 clock_to_out 1.00 slew 0.15 voltage 1.08 temperature 125}
    fast {setup 0.12 hold 0.03 recovery 0.12 removal 0.05 clock_to_out 0.45 slew 0.08 voltage 1.32 temperature -40}
}

proc scalar {group value} {
    return "$group (scalar) \{ values (\"$value\"); \}"
}

proc check_arcs {fd rise_type fall_type setup hold} {
    puts $fd "      timing () \{"
    puts $fd "        related_pin : \"clk_core\";"
    puts $fd "        timing_type : $rise_type;"
    puts $fd "        [scalar rise_constraint $setup]"
    puts $fd "        [scalar fall_constraint $setup]"
    puts $fd "      \}"
    puts $fd "      timing () \{"
    puts $fd "        related_pin : \"clk_core\";"
    puts $fd "        timing_type : $fall_type;"
    puts $fd "        [scalar rise_constraint $hold]"
    puts $fd "        [scalar fall_constraint $hold]"
    puts $fd "      \}"
}

foreach {corner values} $corners {
    dict with values {}
    set fd [open $out_dir/strip_engine_$corner.lib w]
    puts $fd "library (strip_engine_$corner) \{"
    puts $fd "  delay_model : table_lookup;"
    puts $fd "  capacitive_load_unit (1,pf);"
    puts $fd "  current_unit : \"1uA\";"
    puts $fd "  leakage_power_unit : \"1pW\";"
    puts $fd "  pulling_resistance_unit : \"1kohm\";"
    puts $fd "  time_unit : \"1ns\";"
    puts $fd "  voltage_unit : \"1V\";"
    puts $fd "  input_threshold_pct_fall : 50;"
    puts $fd "  input_threshold_pct_rise : 50;"
    puts $fd "  output_threshold_pct_fall : 50;"
    puts $fd "  output_threshold_pct_rise : 50;"
    puts $fd "  slew_lower_threshold_pct_fall : 20;"
    puts $fd "  slew_lower_threshold_pct_rise : 20;"
    puts $fd "  slew_upper_threshold_pct_fall : 80;"
    puts $fd "  slew_upper_threshold_pct_rise : 80;"
    puts $fd "  nom_process : 1;"
    puts $fd "  nom_voltage : $voltage;"
    puts $fd "  nom_temperature : $temperature;"
    puts $fd "  operating_conditions (strip_engine_$corner) \{"
    puts $fd "    process : 1;"
    puts $fd "    voltage : $voltage;"
    puts $fd "    temperature : $temperature;"
    puts $fd "  \}"
    puts $fd "  default_operating_conditions : strip_engine_$corner;"
    foreach {name direction size kind} $ports {
        if {$size > 1} {
            puts $fd "  type (${name}_type) \{"
            puts $fd "    base_type : array;"
            puts $fd "    data_type : bit;"
            puts $fd "    bit_width : $size;"
            puts $fd "    bit_from : [expr {$size - 1}];"
            puts $fd "    bit_to : 0;"
            puts $fd "    downto : true;"
            puts $fd "  \}"
        }
    }
    puts $fd "  cell (strip_engine) \{"
    puts $fd [format "    area : %.3f;" [expr {$width * $height}]]
    puts $fd "    is_macro_cell : true;"
    puts $fd "    dont_touch : true;"
    puts $fd "    dont_use : true;"
    puts $fd "    pg_pin (VDD) \{ pg_type : primary_power; voltage_name : VDD; \}"
    puts $fd "    pg_pin (VSS) \{ pg_type : primary_ground; voltage_name : VSS; \}"
    foreach {name direction size kind} $ports {
        if {$size > 1} {
            puts $fd "    bus ($name) \{"
            puts $fd "      bus_type : ${name}_type;"
        } else {
            puts $fd "    pin ($name) \{"
        }
        puts $fd "      direction : $direction;"
        if {$direction eq "input"} {
            puts $fd "      capacitance : 0.004;"
        } else {
            puts $fd "      max_capacitance : 0.3;"
        }
        switch $kind {
            clock {
                puts $fd "      clock : true;"
            }
            reset {
                check_arcs $fd recovery_rising removal_rising $recovery $removal
            }
            data {
                if {$direction eq "input"} {
                    check_arcs $fd setup_rising hold_rising $setup $hold
                } else {
                    puts $fd "      timing () \{"
                    puts $fd "        related_pin : \"clk_core\";"
                    puts $fd "        timing_type : rising_edge;"
                    puts $fd "        [scalar cell_rise $clock_to_out]"
                    puts $fd "        [scalar cell_fall $clock_to_out]"
                    puts $fd "        [scalar rise_transition $slew]"
                    puts $fd "        [scalar fall_transition $slew]"
                    puts $fd "      \}"
                }
            }
        }
        puts $fd "    \}"
    }
    puts $fd "  \}"
    puts $fd "\}"
    close $fd
}
