source flow/common/settings.tcl
set design tsf_top
set view $::env(VIEW)
set out $::env(OUT)
file mkdir [file dirname $out]
set work_dir $build_dir/abstract
file mkdir $work_dir

# PARTITION AND FIFO VIEWS
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set partition_dir $::env(TSF_TOP_ABSTRACT)
lappend kit_lefs $kit_ref/sg13g2_sram/lef/$fifo_macro.lef $partition_dir/strip_engine.lef
foreach {corner suffix} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    lappend corner_libs($corner) $kit_ref/sg13g2_sram/lib/${fifo_macro}_$suffix.lib \
        $partition_dir/strip_engine_$corner.lib
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# LEF
# The chip must route nothing over the block, so every routing layer is blocked over the whole
# outline. The supply pins stay as written.
if {$view eq "lef"} {
    read_kit slow
    read_db $::env(DB)
    set raw $work_dir/$design.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obstruction "  OBS\n"
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            append obstruction "    LAYER [$layer getName] ;\n     RECT $outline ;\n"
        }
    }
    append obstruction "  END\n"
    set text [read_text $raw]
    if {[regsub {  OBS\n.*?  END\n} $text $obstruction text] != 1} {
        error "no obstruction section in $raw"
    }
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![regexp "\n  PIN $net\n\[^\n\]*\n    USE $use ;\n    PORT\n      LAYER " $text]} {
            error "$raw has no $use pin $net with shapes"
        }
    }
    write_text $out $text
    file delete $raw
    puts "STAGE abstract lef DONE"
    exit
}

# LIBERTY
# One corner a session, because with several loaded every view takes the slow clock to output.
read_kit $view
read_db $::env(DB)

# The top's SDC drives every input, the clock ports too, and write_timing_model would count
# the clock driver into every arc. The copy drives the data inputs alone. It also leaves out
# the output load, which write_timing_model would keep under its own load table, so that the
# chip's load counted twice (0.045 ns on img_ready at slow).
set text [read_text sdc/$design.func.sdc]
set replaced [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$replaced != 1} {
    error "sdc/$design.func.sdc has $replaced driving cells on all inputs, not one"
}
set replaced [regsub -all -line {^set_load .*\[all_outputs\]$} $text "" text]
if {$replaced != 1} {
    error "sdc/$design.func.sdc has $replaced loads on all outputs, not one"
}
set view_sdc $work_dir/${design}_$view.sdc
write_text $view_sdc $text

# extract_parasitics leaves the timer without the wires, so the extraction is written out and
# read back. The constraints come after it, because the port delays count from the registers'
# mean clock arrival.
set_layer_parasitics
extract_corners
set spef $work_dir/${design}_$view.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics extracted from $::env(DB)"
}
read_corner_spefs $spef
file delete $spef
tee -file $work_dir/${design}_${view}_annotation.rpt {report_parasitic_annotation}
set ::clock_tree_built 1
read_constraints $view_sdc

# CLOCK INSERTION
# Every port budget counts from the register that at_mean_arrival picks, at its late arrival
# on max paths and its early arrival on min paths. The Liberty carries those two as the
# clock's max and min clock tree path.
set clocks {clk_core clk_host}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "$clock reaches no register with a propagated arrival"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set insertion($clock,min) [get_property $pin arrival_min_rise]
    set insertion($clock,max) [get_property $pin arrival_max_rise]
    set reference($clock) [get_full_name $pin]
}

# INPUT CHECKS WITH OCV
# write_timing_model leaves the derates out, so its setup and hold values are nominal. Each
# input's values are measured again here from the worst path of each edge, as the model
# defines them: late data and early clock for setup, early data and late clock for hold. The
# data path starts at the first pin behind the port, so that the driver that the chip puts on
# the port counts once. Paths under a set_max_delay (the resets) keep the model's values.
set checks {}
set exception_ports {}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    foreach edge {rise fall} {
        foreach {delay type} {max setup_rising min hold_rising} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                if {[$end is_path_delay]} {
                    lappend exception_ports $name
                    continue
                }
                if {![$end is_check]} continue
                set clock [get_name [$end target_clk]]
                set points [get_property $end points]
                set data [expr {[$end data_arrival_time] - [get_property [lindex $points 1] arrival] * 1e-9}]
                if {$delay eq "max"} {
                    set value [expr {($data + [$end margin] - [$end target_clk_delay]) * 1e9}]
                } else {
                    set value [expr {([$end target_clk_delay] + [$end margin] - $data) * 1e9}]
                }
                set key [list $name $clock $type $edge]
                if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                    dict set checks $key $value
                }
            }
        }
    }
}

set lib $out
write_timing_model -library_name ${design}_$view -cell_name $design $lib

# LIBERTY EDITS
# The model's pins are edited one block at a time. A block runs from its pin( line to the next.
proc pin_blocks {text} {
    set starts [regexp -all -indices -inline {pin\("[^"]+"\) \{} $text]
    set blocks {}
    foreach range $starts next [lrange $starts 1 end] {
        set first [lindex $range 0]
        set last [expr {$next eq "" ? [string length $text] - 1 : [lindex $next 0] - 1}]
        regexp {pin\("([^"]+)"\)} [string range $text $first $last] -> name
        lappend blocks $name $first $last
    }
    return $blocks
}

# Sets the scalar values of one timing group of a pin block, {rise value fall value}.
proc set_group_values {block related type values} {
    set head "related_pin : \"$related\";\n        timing_type : $type;\n"
    set start [string first $head $block]
    if {$start < 0 || [string first $head $block [expr {$start + 1}]] >= 0} {
        return -code error "not one $type group on $related"
    }
    set end [string first "\n      \}\n" $block $start]
    set group [string range $block $start $end]
    if {[regexp -all {_constraint\(scalar\)} $group] != [llength $values] / 2} {
        return -code error "the $type group on $related has other edges than [dict keys $values]"
    }
    foreach {edge value} $values {
        set pattern [string map [list EDGE $edge] {(EDGE_constraint\(scalar\) \{\s*values\(")[-0-9.]+(")}]
        if {[regsub $pattern $group [format {\1%.5f\2} $value] group] != 1} {
            return -code error "no $edge value in the $type group on $related"
        }
    }
    return [string replace $block $start $end $group]
}

set text [read_text $lib]
set edited {}
set last_end 0
set edited_groups 0
set kept_groups 0
set clock_pins 0
foreach {name first last} [pin_blocks $text] {
    append edited [string range $text $last_end [expr {$first - 1}]]
    set block [string range $text $first $last]
    set last_end [expr {$last + 1}]

    if {$name in $clocks} {
        foreach side {min max} {
            set value [format %.5f $insertion($name,$side)]
            set pattern [string map [list SIDE $side] {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+(")}]
            if {[regsub $pattern $block "\\1$value\\2$value\\3" block] != 1} {
                error "$lib has not one ${side}_clock_tree_path on $name"
            }
        }
        incr clock_pins
    }
    if {$name in $exception_ports} {
        incr kept_groups [regexp -all {timing_type : (setup|hold)_rising;} $block]
    }

    set groups {}
    dict for {key value} $checks {
        lassign $key port clock type edge
        if {$port eq $name} {
            dict lappend groups [list $clock $type] $edge $value
        }
    }
    dict for {group values} $groups {
        if {[catch {set_group_values $block {*}$group $values} result]} {
            error "$name in $lib: $result"
        }
        set block $result
        incr edited_groups
    }
    append edited $block
}
append edited [string range $text $last_end end]
set model_groups [regexp -all {timing_type : (setup|hold)_rising;} $text]
if {$clock_pins != [llength $clocks] || $model_groups != $edited_groups + $kept_groups} {
    error "$lib: $clock_pins clock pins found, $edited_groups of $model_groups check groups edited and $kept_groups kept"
}
write_text $lib $edited

foreach clock $clocks {
    puts [format "INSERTION %s %s min %.3f max %.3f ns at %s" $view $clock \
        $insertion($clock,min) $insertion($clock,max) $reference($clock)]
}
puts "CHECKS $view $edited_groups check groups with OCV, $kept_groups kept on [lsort -unique $exception_ports]"
puts "STAGE abstract $view DONE"
