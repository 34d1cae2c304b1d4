source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.2604 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The flow reads this file again after clock tree synthesis, with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Function mode holds the scan enable low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Function mode holds test mode low, so the reset synchronizer and the macro enables work.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_core]
set_load 0.020 [all_outputs]

# BOUNDARY
set outside [at_mean_arrival clk_core]
set boundary_max [expr {0.50 * 8.68}]

# reset and strip number
# rst_core_n comes from the top's own reset synchronizer and strip_id is tied at the top, so both take the ordinary budget.
set_input_delay {*}$outside -max $boundary_max [get_ports {rst_core_n strip_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_core_n strip_id[*]}]

# write port
set_input_delay {*}$outside -max $boundary_max [get_ports {wr_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {wr_*}]

# configuration
set_input_delay {*}$outside -max $boundary_max [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_*}]

# sequencer
set_input_delay {*}$outside -max $boundary_max [get_ports seq_start]
set_input_delay {*}$outside -min 0.0 [get_ports seq_start]
set_output_delay {*}$outside -max $boundary_max [get_ports seq_busy]
set_output_delay {*}$outside -min 0.0 [get_ports seq_busy]

# hit link
set_input_delay {*}$outside -max $boundary_max [get_ports hit_credit]
set_input_delay {*}$outside -min 0.0 [get_ports hit_credit]
set_output_delay {*}$outside -max $boundary_max [get_ports {hit_valid hit_last hit_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_last hit_data[*]}]

# BIST
set_input_delay {*}$outside -max $boundary_max [get_ports {bist_enable bist_addr[*] bist_write bist_read bist_pattern[*] bist_check}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_enable bist_addr[*] bist_write bist_read bist_pattern[*] bist_check}]
set_output_delay {*}$outside -max $boundary_max [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# scan chains
set_input_delay {*}$outside -max $boundary_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
