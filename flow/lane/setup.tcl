# Lane partition settings

# Floorplan
set utilization_target 0.46
set aspect_limit 1.3
set core_margin 1.08
set pin_channel 12.0
set row_halo 0.54
# The least multiple of the row height (0.27) that is also one of the M4 track
# pitch (0.048), from a core edge at 1.08
set macro_grid_y 2.16
set hold_buffers_per_macro_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set scan_hold_buffers_per_flop 0.3
set clock_buffer_cell BUFx4_ASAP7_75t_R
set flops_per_clock_buffer 16
set eco_allowance 0.02
# Growth of the cell area from the scan netlist to the placed one (repair buffers
# and resized drivers). The first placement of the full RTL measured 1.053.
set placement_growth 1.05

# Pins
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set strap_pitch 10.8
set strap_width_m5 0.12
set strap_width_m6 0.288

# Scan
set scan_chains 8
set scan_band 10.8

# Placement
set place_density 0.62
