source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_host -period 10.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.2604 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_host}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_host}]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Function mode holds the scan enable low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Function mode holds test mode low, so the reset synchronizers and the macro enables work.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# IMAGE LINK
set core_outside [at_mean_arrival clk_core]
set image_budget [expr {0.65 * 8.68}]
set image_inputs [get_ports {img_data[*] img_valid}]
set_input_delay {*}$core_outside -max $image_budget $image_inputs
set_input_delay {*}$core_outside -min 0.0 $image_inputs
set_output_delay {*}$core_outside -max $image_budget [get_ports img_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports img_ready]

# CANDIDATE LINK
set host_outside [at_mean_arrival clk_host]
set candidate_budget [expr {0.45 * 10.0}]
set candidate_outputs [get_ports {cand_data[*] cand_valid cand_last}]
set_output_delay {*}$host_outside -max $candidate_budget $candidate_outputs
set_output_delay {*}$host_outside -min 0.0 $candidate_outputs
set_input_delay {*}$host_outside -max $candidate_budget [get_ports cand_ready]
set_input_delay {*}$host_outside -min 0.0 [get_ports cand_ready]

# BIST, TEST AND RESET PORTS
set core_budget [expr {0.40 * 8.68}]
set host_budget [expr {0.40 * 10.0}]

# Chains 0 to 70 shift on clk_core and chain 71 on clk_host
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_inputs [concat [get_ports {bist_start scan_en test_mode rst_core_n}] $core_scan_in]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [concat [get_ports {bist_done bist_fail}] $core_scan_out]
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set host_inputs [get_ports {rst_host_n scan_in[71]}]
set_input_delay {*}$host_outside -max $host_budget $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max $host_budget [get_ports {scan_out[71]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[71]}]

# RESETS
# The resets are asserted asynchronously and reach only the reset synchronizers, whose
# release is retimed there. Recovery is bounded by one period of the own clock, and
# removal is not checked because the assertion has no clock relation. The input delay
# counts from the register at the mean arrival, whose latency the bound does not ignore,
# so the mean arrival is added to the period (one corner per session at sign-off, the
# slow one in the flow).
set core_reset_pins [get_pins {u_core_reset.*/RESET_B}]
set core_reset_bound [expr {8.68 + [mean_clock_arrival clk_core slow]}]
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins

# The host reset is bounded in the same way, by one clk_host period.
set host_reset_pins [get_pins {u_host_reset.*/RESET_B}]
set host_reset_bound [expr {10.0 + [mean_clock_arrival clk_host slow]}]
set_max_delay $host_reset_bound -ignore_clock_latency -from [get_ports rst_host_n] -to $host_reset_pins
set_false_path -hold -from [get_ports rst_host_n] -to $host_reset_pins

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_host are asynchronous. Every crossing enters the first stage of a
# synchronizer. As the specification states (Crossings), each crossing is constrained by
# set_max_delay -ignore_clock_latency of one clk_core period with set_false_path -hold,
# so that no bit of a Gray pointer reaches its synchronizer a whole sampling period
# after another.
proc bound_crossing {capture period} {
    set launch [get_fanin -to $capture -startpoints_only -only_cells -flat]
    set_max_delay $period -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
}

# write pointer and core alive flag into clk_host
bound_crossing [get_pins {u_cand_fifo.u_write_sync.stage[0]*/D}] 8.68
bound_crossing [get_pins {u_cand_fifo.u_core_alive_sync.stage[0]*/D}] 8.68

# release pointer and host alive flag into clk_core
bound_crossing [get_pins {u_cand_fifo.u_release_sync.stage[0]*/D}] 8.68
bound_crossing [get_pins {u_cand_fifo.u_host_alive_sync.stage[0]*/D}] 8.68

# port-B BIST request into clk_host and its acknowledge into clk_core
bound_crossing [get_pins {u_mbist_portb.u_request_sync.stage[0]*/D}] 8.68
bound_crossing [get_pins {u_mbist.u_ack_sync.stage[0]*/D}] 8.68
