# Lane partition, scan shift mode (times in ps, capacitance in fF)

# clk_core runs at the tester's 100 MHz while the chains shift.
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Test controls
# scan_en is held high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in test, so every clock gate is open and each chain shifts on every edge.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets
# The functional ports keep the shares of the functional mode, so that no port is left
# untimed while the chains shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set top_share [expr {0.55 * $shift_period}]

# Page input
set page_inputs [get_ports {pg_valid pg_last pg_data[*]}]
set_input_delay {*}$outside -max $top_share $page_inputs
set_input_delay {*}$outside -min 0 $page_inputs
set_output_delay {*}$outside -max $top_share [get_ports pg_ready]
set_output_delay {*}$outside -min 0 [get_ports pg_ready]

# Output words
set word_outputs [get_ports {ow_valid ow_last ow_data[*] ow_addr[*]}]
set_output_delay {*}$outside -max $top_share $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs
set_input_delay {*}$outside -max $top_share [get_ports ow_free]
set_input_delay {*}$outside -min 0 [get_ports ow_free]

# Control and status
set control_inputs [get_ports {rst_core_n lane_en}]
set_input_delay {*}$outside -max $top_share $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $top_share [get_ports lane_busy]
set_output_delay {*}$outside -min 0 [get_ports lane_busy]

# Scan chains
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
