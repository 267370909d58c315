# Lane partition settings

# Floorplan
set utilization_target 0.46
set aspect_limit 1.3
set core_margin 1.08
set pin_channel 12.0
set row_halo 0.54
# The obstructions of two macros back to back are wide metal, which wants 72 nm
# of spacing, and each macro is snapped down to the site grid by up to 54 nm.
set macro_back_gap 0.13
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
# Cells in a pin channel reach the grid along their rails to the nearest M5
# strap. At the M6 pitch a channel could hold a single strap up to 9 um from the
# end of its rails, so the M5 straps run at half that pitch.
set strap_pitch_m5 5.4
set strap_width_m5 0.12
set strap_width_m6 0.288

# Scan
set scan_chains 8
set scan_band 10.8

# Placement
set place_density 0.62

# Clock tree
# The leaf slew limit applies at the slow corner, where slews ran about 1.5 times
# the typical ones that are held to the kit's 60 ps.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sink_slew 60
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 40

# Timing repair
# Hold is repaired to 20 ps of slack at both corners, which covers what
# extracted wires and flat timing with the top take off.
set setup_margin 10
set hold_margin 20

# Routing
set route_adjustment 0.25

# Fill
# Plain fill only, because decap cells placed after routing can meet the wires'
# spacing. Each threshold voltage of the netlist needs fill of its own implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
