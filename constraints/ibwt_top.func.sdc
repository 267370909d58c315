# Top level, functional mode (times in ps, capacitance in fF)

# The timing ECO sets CLK_CORE_PERIOD to 1176, as a Tcl or environment variable.
if {[info exists ::CLK_CORE_PERIOD]} {
    set core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
} else {
    set core_period 1219.5
}
set reg_period 10000

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
# 3% of the period, rounded up to 0.1 ps so that it is never below the limit
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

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
# The lanes' register files count here in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Input stream and output stream
# The upstream decoder and the downstream receiver sit next to the block and
# take 40% of the period.
set core_outside [at_mean_arrival clk_core]
set stream_share [expr {0.40 * $core_period}]
set stream_inputs [get_ports {in_tvalid in_tlast in_tdata[*] out_tready}]
set stream_outputs [get_ports {in_tready out_tvalid out_tlast out_tuser out_tdata[*]}]
set_input_delay {*}$core_outside -max $stream_share $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_share $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set reg_outside [at_mean_arrival clk_reg]
set reg_share [expr {0.50 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max $reg_share $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_share $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan chains
# The chains are timed here too, so that no port is left without a delay. Their
# real budget is checked in the shift mode.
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

# Clock domain crossings
# clk_core and clk_reg are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held stable by the register handshake, so only the wire and
# logic delay is bounded, to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Asynchronous resets
# rst_core_n and rst_reg_n are asynchronous to both clocks and reach only the
# first flops of their synchronizers. Each gets a zero delay on its own clock, so
# that its path is timed at all, and the bound of one core period replaces that
# clock's period, so that both flops see the edge in the same cycle. Hold is not
# checked.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
