# Top level, scan shift mode (times in ps, capacitance in fF)

# Both clocks run at the tester's 100 MHz while the chains shift. They come from
# one tester clock, so the shift paths between them, through the lockup latch at
# the end of the clk_reg segment, are timed as synchronous.
set shift_period 10000

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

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
# The lanes' register files count here in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Input stream and output stream
# The functional ports keep the shares of the functional mode, so that no port is
# left untimed while the chains shift.
set core_outside [at_mean_arrival clk_core]
set stream_share [expr {0.40 * $shift_period}]
set stream_inputs [get_ports {in_tvalid in_tlast in_tdata[*] out_tready}]
set stream_outputs [get_ports {in_tready out_tvalid out_tlast out_tuser out_tdata[*]}]
set_input_delay {*}$core_outside -max $stream_share $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_share $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set reg_outside [at_mean_arrival clk_reg]
set reg_share [expr {0.50 * $shift_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max $reg_share $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_share $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan chains
# Chain 0 starts with the clk_reg flops, so scan_in[0] is timed against clk_reg
# and the other chain inputs against clk_core. Timed against clk_core, scan_in[0]
# was a crossing whose hold and bound both counted from the clk_core tree.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$reg_outside -max $reg_share [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max $stream_share $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $stream_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_core_n and rst_reg_n are asynchronous to both clocks and reach only the
# first flops of their synchronizers. Each gets a zero delay on its own clock, so
# that its path is timed at all. The reset is held inactive while the chains
# shift, so the functional bound of one core period is kept. Hold is not checked.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1219.5 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
