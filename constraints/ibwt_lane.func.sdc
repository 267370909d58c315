# Lane partition, functional mode (times in ps, capacitance in fF)

# The timing ECO sets CLK_CORE_PERIOD to 1176, as a Tcl or environment variable.
if {[info exists ::CLK_CORE_PERIOD]} {
    set core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
} else {
    set core_period 1219.5
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
# 3% of the period, rounded up to 0.1 ps so that it is never below the limit
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Test controls
# scan_en is held low in functional mode, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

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
# Every functional port has a flop at the pin on both sides. The top takes 55% of the
# period, and the lane keeps the other 45% for its own side of each crossing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set top_share [expr {0.55 * $core_period}]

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
