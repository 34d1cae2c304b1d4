source flow/common/settings.tcl
set design strip_engine
set view $::env(VIEW)
# The views come from the final database. The early views that CI gives the top come from
# the placed one, written into a folder of their own.
set source_db $build_dir/final.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set source_db $::env(ABSTRACT_SOURCE)
}
set abstract_dir $build_dir/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
    set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir

# LEF
if {$view eq "lef"} {
    read_kit slow
    read_db $source_db
    set raw $abstract_dir/$design.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    # The bloated obstruction reaches past the outline on the south and west and stops short of the
    # east edge. Metal1 to Metal5 are blocked exactly over the outline instead, and TopMetal1 keeps
    # only its supply pins, on which the top draws its own straps.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obstruction "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        append obstruction "    LAYER $layer ;\n     RECT $outline ;\n"
    }
    append obstruction "  END\n"
    set channel [open $raw]
    set text [read $channel]
    close $channel
    if {[regsub {  OBS\n.*?  END\n} $text $obstruction text] != 1} {
        error "no obstruction section in $raw"
    }
    set channel [open $abstract_dir/$design.lef w]
    puts -nonewline $channel $text
    close $channel
    file delete $raw
    puts "STAGE abstract lef DONE"
    exit
}

# LIBERTY
# One corner a session, because with several loaded every view takes the slow clock to output.
read_kit $view
read_db $source_db

# The clock port's driving cell would be counted into every arc of the model, so the
# view is timed from a copy of the SDC without that one line.
set channel [open sdc/$design.func.sdc]
set text [read $channel]
close $channel
set kept [regsub -all -line {^set_driving_cell .*\[get_ports clk_core\]$} $text "" text]
if {$kept != 1} {
    error "sdc/$design.func.sdc has $kept driving cells on clk_core, not one"
}
set view_sdc $abstract_dir/${design}_$view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_constraints $view_sdc
set_layer_parasitics

# extract_parasitics leaves the timer without the wires (44,272 drivers unannotated), so the
# extraction is written out and read back. Without it the views carried pin loads alone,
# and 2.72 ns of clock latency at u_rst.stage2 where sign-off reads 4.40 ns. A placed
# database has no wires to extract, and its early views take placement estimates instead.
extract_corners
set spef $abstract_dir/${design}_$view.spef
file delete $spef
write_spef $spef
if {[file exists $spef]} {
    read_corner_spefs $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
tee -file $abstract_dir/${design}_${view}_annotation.rpt {report_parasitic_annotation}
set lib $abstract_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib

# CLOCK INSERTION
# The model gives clk_core the latency of the partition's latest and earliest registers, and the
# top's tree builder aims the clock pin earlier by the max value. The top's registers talk only
# to the port registers, so both values become the port registers' mean latency at this corner.
# The port registers are the flip-flops on paths through the data pins, as in the CTS stage:
# the scan pins and the clock gates' enables are left out.
set clock_pins {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in {clk_core scan_en test_mode} || [string match scan_in* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
}
foreach port [get_ports * -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
}
set clock_pins [pins_by_name [lmap pin $clock_pins {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set pin
}]]
if {[llength $clock_pins] < 100} {
    error "only [llength $clock_pins] port registers found behind the ports"
}
set total 0.0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
}
set insertion [expr {$total / [llength $clock_pins]}]
set channel [open $lib]
set text [read $channel]
close $channel
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+(")}
set replaced [regsub -all $pattern $text [format {\1%.5f\2%.5f\3} $insertion $insertion] text]
if {$replaced != 2} {
    error "$lib has $replaced clock tree paths on clk_core, not 2"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts [format "INSERTION %s %.3f ns, the mean of %d port registers" $view $insertion [llength $clock_pins]]
puts "STAGE abstract $view DONE"
