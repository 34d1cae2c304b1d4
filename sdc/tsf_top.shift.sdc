source /opt/signoff/sdc.tcl

# CLOCKS
# Both clock ports carry the 25 MHz scan clock and keep their function-mode names.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_host}]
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
# Shift mode holds the scan enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the reset synchronizers stay released and the macros stay idle.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]
set budget [expr {0.40 * 40.0}]

# Chains 0 to 70 shift on clk_core and chain 71 on clk_host
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_inputs [concat [get_ports {img_data[*] img_valid bist_start scan_en test_mode rst_core_n}] $core_scan_in]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [concat [get_ports {img_ready bist_done bist_fail}] $core_scan_out]
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set host_inputs [get_ports {cand_ready rst_host_n scan_in[71]}]
set_input_delay {*}$host_outside -max $budget $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs

set host_outputs [get_ports {cand_data[*] cand_valid cand_last scan_out[71]}]
set_output_delay {*}$host_outside -max $budget $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# RESETS
# The resets are asserted asynchronously and reach only the reset synchronizers, whose
# release is retimed there. Recovery is bounded by one scan clock period from the mean
# arrival, as in function mode, and removal is not checked because the assertion has no
# clock relation.
set core_reset_pins [get_pins {u_core_reset.*/RESET_B}]
set core_reset_bound [expr {40.0 + [mean_clock_arrival clk_core slow]}]
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins

# The host reset is bounded in the same way, by one scan clock period.
set host_reset_pins [get_pins {u_host_reset.*/RESET_B}]
set host_reset_bound [expr {40.0 + [mean_clock_arrival clk_host slow]}]
set_max_delay $host_reset_bound -ignore_clock_latency -from [get_ports rst_host_n] -to $host_reset_pins
set_false_path -hold -from [get_ports rst_host_n] -to $host_reset_pins

# CLOCK DOMAIN CROSSINGS
# While the chains shift, every synchronizer flop takes its scan input, and its data pin
# still joins the two scan clock ports, whose trees differ by about 1.5 ns. The crossings
# keep the bound of one scan period, and hold has no meaning on them, as in function mode.
proc bound_crossing {capture period} {
    set launch [get_fanin -to $capture -startpoints_only -only_cells -flat]
    set_max_delay $period -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
}

# write pointer and core alive flag into clk_host
bound_crossing [get_pins {u_cand_fifo.u_write_sync.stage[0]*/D}] 40.0
bound_crossing [get_pins {u_cand_fifo.u_core_alive_sync.stage[0]*/D}] 40.0

# release pointer and host alive flag into clk_core
bound_crossing [get_pins {u_cand_fifo.u_release_sync.stage[0]*/D}] 40.0
bound_crossing [get_pins {u_cand_fifo.u_host_alive_sync.stage[0]*/D}] 40.0

# port-B BIST request into clk_host and its acknowledge into clk_core
bound_crossing [get_pins {u_mbist_portb.u_request_sync.stage[0]*/D}] 40.0
bound_crossing [get_pins {u_mbist.u_ack_sync.stage[0]*/D}] 40.0
