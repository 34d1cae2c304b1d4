source flow/tsf_top/settings.tcl

read_checkpoint cts
set ::clock_tree_built 1
require_constraints sdc/tsf_top.func.sdc
set_layer_parasitics
set_repair_limits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION DIODES
# The abstract has no antenna values, so check_antennas sees neither the gates behind the
# partition's inputs nor the drivers behind its outputs. A diode goes beside each input pin
# of a partition and beside each top-level gate that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row [expr {round(3.78 * $dbu)}]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "strip_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [expr {[$box yMax] + 2 * $row}]
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMax] [$box yMin]
            }
        }
    }
}
puts "DIODES $diodes at the partitions' pins and loads"

# LONG NET DIODES
# Repair from the global route found 3 nets, yet 45 broke the rule after detailed routing,
# all over 350 um long, and the second detailed route that their diodes needed stalled
# in one tile. Every input on a net of over 300 um therefore gets a diode before routing.
set long_net [expr {300 * $dbu}]
set partition_diodes $diodes
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $long_net} continue
    set on_partition 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_partition 1
        }
    }
    if {$on_partition} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set box [[$iterm getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
    }
}
puts "DIODES [expr {$diodes - $partition_diodes}] on the inputs of long nets"
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 keeps a third of its tracks for pin access and Metal3 half, which shortens
# detailed routing. Clocks stay off Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global_route stops on congestion without writing anything, so congestion is allowed and
# the overflow is read from its report. Detailed routing starts only from none. A full
# global route takes seconds here, so it is run again after each repair.
# Every call names its own congestion report: a call without one wrote its markers to a
# file with a garbled name in the working directory, as the router keeps the name of the
# call before it after Tcl has freed it (runs/top_clock_tree.rst).
proc route_overflow {command} {
    tee -variable log $command
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
        stage_fail "no overflow total in the global route report"
    }
    return $overflow
}
file delete $reports/groute_congestion.rpt
set overflow [route_overflow [list global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt]]
puts "GROUTE overflow $overflow"
if {$overflow} {
    write_db build/tsf_top/groute_failed.odb
    stage_fail "global routing leaves $overflow overflow, see $reports/groute_congestion.rpt"
}

# REPAIR AFTER GLOBAL ROUTE
# Setup is repaired with scan enable and test mode held as in function mode, because free
# they make the scan enable a data path into every clock gate, which no mode times and
# which took the whole repair at the clock tree stage.
estimate_parasitics -global_routing
# The constraints are read again on these parasitics, because the port delays count from
# the register nearest the mean clock arrival, which sign-off picks on its extraction.
require_constraints sdc/tsf_top.func.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
tee -file $reports/groute_before_repair.txt {report_wns -max}
tee -append -file $reports/groute_before_repair.txt {report_tns -max}
tee -append -file $reports/groute_before_repair.txt {report_wns -min}
# Hold is repaired in each mode's own case, function first and then shift. The first
# route's hold repair, run with both controls free, put 1.3 ns of delay cells on a 10 ns
# path into the FIFO data register (fifo_data[41]), which sign-off then read 2.7 ns short.
# The margins cover the difference between these estimates and sign-off's extraction, which
# read up to 28% more load on the drivers of diode-laden nets.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.3 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect
set overflow [route_overflow [list global_route -allow_congestion -verbose -congestion_report_file $reports/groute_repair_congestion.rpt]]
if {$overflow} {
    stage_fail "global routing after repair leaves $overflow overflow"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect
set overflow [route_overflow [list global_route -allow_congestion -verbose -congestion_report_file $reports/groute_antenna_congestion.rpt]]
if {$overflow} {
    stage_fail "global routing after antenna repair leaves $overflow overflow"
}

# GLOBAL ROUTE REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}
proc write_summary {path} {
    set summary [open $path w]
    puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (slow)" \
        [worst_path_slack -path_delay max -corner slow] [sta::total_negative_slack_cmd max]]
    puts $summary [format "hold WNS %.3f ns, TNS %.3f ns (fast)" \
        [worst_path_slack -path_delay min -corner fast] [sta::total_negative_slack_cmd min]]
    puts $summary "instances [llength [get_cells *]]"
    close $summary
    puts [exec cat $path]
}
write_summary $reports/groute_summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/groute_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $reports/groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_timing.txt
require_constrained
write_db build/tsf_top/groute.odb
unset_case_analysis [get_ports {scan_en test_mode}]

# DETAILED ROUTE
detailed_route \
    -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ROUTE $violations violations"

# A net that still breaks the antenna rule gets a diode and is routed again.
tee -file $reports/route_antennas.txt {check_antennas -verbose}
if {[ant::antenna_violation_count]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route \
        -output_drc $reports/route_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "ROUTE $violations violations after antenna repair"
    tee -file $reports/route_antennas.txt {check_antennas -verbose}
}
# A database with markers left still goes on to fill and the GDS, so that sign-off reports every
# check on it. The markers stay in the report and fail sign-off's routing and drc checks.
if {$violations} {
    puts "WARNING detailed routing leaves $violations violations, see $reports/route_drc.rpt"
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
require_constrained
write_db build/tsf_top/route.odb
