# Lane floorplan: outline, macros, taps and pins

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_checked_sdc $::env(FLOW_SDC)
set_kit_parasitics
check_constrained 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Macros by role
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail_flow "expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

set page_buffer [find_macro u_page_buf]
set count_tables [lmap index {0 1 2 3} { find_macro u_count_table_$index }]
set banks {}
for {set index 0} {$index < 16} {incr index} {
    lappend banks [find_macro u_bank_$index]
}
set macros [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$macros != 21} {
    fail_flow "expected 21 macros in the lane, found $macros"
}

# Cell area budget
# The outline is sized for the cells at the end of the flow, not at placement: the
# placed area grows by hold buffers on the macro inputs and the scan links, the
# clock tree and the area that the timing ECO may add.
set synth_area 0.0
set scan_growth 0.0
set flops 0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area [$master getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
                incr macro_inputs
            }
        }
        continue
    }
    set synth_area [expr {$synth_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
        incr flops
        set scan_growth [expr {$scan_growth + [master_area SDFHx${size}_ASAP7_75t_$vt] - $area}]
    }
}
set placed_area [expr {($synth_area + $scan_growth) * $placement_growth}]
set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area $hold_buffer_cell]}]
set scan_hold_area [expr {$flops * $scan_hold_buffers_per_flop * [master_area $hold_buffer_cell]}]
set clock_area [expr {ceil(double($flops) / $flops_per_clock_buffer) * [master_area $clock_buffer_cell]}]
set eco_area [expr {$eco_allowance * $placed_area}]
set final_area [expr {$placed_area + $hold_area + $scan_hold_area + $clock_area + $eco_area}]

# Macro arrangement
# From west to east: the page buffer with its pins to the east, two columns of
# count tables facing each other, then four pairs of banks in each of two rows.
# The backs of neighbouring macros stand macro_back_gap apart, too close for a
# row, so no row is cut short between them.
set page_width [expr {[[$page_buffer getMaster] getWidth] / double($dbu)}]
set page_height [expr {[[$page_buffer getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[lindex $count_tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $count_tables 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {$pin_channel + 2 * $row_halo}]
set core_width [expr {$page_width + 2 * $table_width + 8 * $bank_width + 6 * $channel + 4 * $macro_back_gap}]

# Outline
# The width is set by the macro rows. The height gives the target utilization,
# counting a tap every 25 um and two end caps in each row, and is raised where
# the aspect limit needs it.
set site_width 0.054
set row_height 0.27
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set core_height [expr {($macro_area + $final_area) / $utilization_target / $core_width}]
for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {($core_height / $row_height) * ($core_width / 25.0 + 2)}]
    set core_height [expr {($macro_area + $final_area + $taps * $tap_area) / $utilization_target / $core_width}]
}
set least_height [expr {$core_width / $aspect_limit}]
if {$core_height < $least_height} {
    puts "Outline: height raised from [format %.1f $core_height] to [format %.1f $least_height] um for the aspect limit"
    set core_height $least_height
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set expected_util [expr {($macro_area + $final_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts "Outline derivation:"
puts [format "  synthesized cells        %9.1f um2 (%d flops, %d macro inputs)" $synth_area $flops $macro_inputs]
puts [format "  scan flops               %9.1f um2" $scan_growth]
puts [format "  at placement (x%.2f)     %9.1f um2" $placement_growth $placed_area]
puts [format "  hold buffers, macros     %9.1f um2" $hold_area]
puts [format "  hold buffers, scan       %9.1f um2" $scan_hold_area]
puts [format "  clock tree               %9.1f um2" $clock_area]
puts [format "  timing ECO               %9.1f um2" $eco_area]
puts [format "  cells at the end         %9.1f um2" $final_area]
puts [format "  macros                   %9.1f um2" $macro_area]
puts [format "  tap cells                %9.1f um2" [expr {$taps * $tap_area}]]
puts [format "  core                     %.3f x %.3f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  die                      %.3f x %.3f um" $die_width $die_height]
puts [format "  final utilization        %.1f%%" [expr {100 * $expected_util}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro placement
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# A macro's lower edge goes on a multiple of macro_grid_y, where it is both on a
# row boundary and puts the M4 pins on their tracks. Otherwise place_macro moves
# it off the rows to meet the tracks. The lower edge is returned.
proc place_at {inst x y orientation} {
    set x [expr {$::core_x + floor(($x - $::core_x) / $::site_width + 1e-6) * $::site_width}]
    set y [expr {floor($y / $::macro_grid_y + 1e-6) * $::macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    expr {[$box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Page buffer, flush with the west and north core edges
# MY puts the pins, which the kit draws on the west edge, on the east edge.
set x $core_x
place_at $page_buffer $x [expr {$core_top - $page_height}] MY
set x [expr {$x + $page_width + $channel}]

# Count tables, two columns facing each other across a pin channel
# Tables 0 and 2 face east, tables 1 and 3 face west.
foreach {index column_x orientation} [list 0 $x MY 1 [expr {$x + $table_width + $channel}] R0] {
    set bottom [place_at [lindex $count_tables $index] $column_x [expr {$core_top - $table_height}] $orientation]
    place_at [lindex $count_tables [expr {$index + 2}]] $column_x [expr {$bottom - $table_height - $row_height}] $orientation
}
set x [expr {$x + 2 * $table_width + $channel + $macro_back_gap}]

# Successor banks, two rows of four facing pairs
# Banks 0 to 7 form the north row and 8 to 15 the row below it. In each pair the
# even bank faces east and the odd bank faces west across the channel.
set banks_west $x
set row_top $core_top
foreach row {0 1} {
    set row_bottom $row_top
    for {set column 0} {$column < 8} {incr column} {
        set pair [expr {$column / 2}]
        set bank_x [expr {$banks_west + $pair * (2 * $bank_width + $channel + $macro_back_gap) + ($column % 2) * ($bank_width + $channel)}]
        set bottom [place_at [lindex $banks [expr {8 * $row + $column}]] $bank_x [expr {$row_top - $bank_height}] [expr {$column % 2 ? "R0" : "MY"}]]
        set row_bottom [expr {min($row_bottom, $bottom)}]
    }
    set row_top [expr {$row_bottom - $row_height}]
}
check_macros

# Rows and taps
# Rows stop half a micron short of every macro edge, which keeps cells off the
# macro pins and leaves the grid's vias room.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo \
    -halo_width_y $row_halo

# Pins on the south edge
# Page input pins lie under the page buffer and the count tables, where the loader
# sits, and the output words under the east half of the bank rows, where the
# packer sits. At the top the distributor is to the west and the reorder to the east.
set_routing_layers -signal $signal_layers -clock $clock_layers
set south_start [format %.2f [expr {$core_x + 2}]]
set south_split [format %.2f [expr {$core_x + 0.45 * $core_width}]]
set south_middle [format %.2f [expr {$core_x + 0.55 * $core_width}]]
set south_end [format %.2f [expr {$core_x + $core_width - 2}]]
proc bus_pins {bus} {
    set bits [lsort -integer [lmap port [get_ports $bus\[*\]] {regsub {.*\[([0-9]+)\]$} [get_name $port] {\1}}]]
    lmap bit $bits {format "%s\[%d\]" $bus $bit}
}
set page_pins [concat pg_valid pg_last pg_ready [bus_pins pg_data]]
set control_pins [concat clk_core rst_core_n lane_en lane_busy scan_en test_mode [bus_pins scan_in] [bus_pins scan_out]]
set word_pins [concat ow_valid ow_last ow_free [bus_pins ow_addr] [bus_pins ow_data]]
set_io_pin_constraint -region bottom:$south_start-$south_split -pin_names $page_pins
set_io_pin_constraint -region bottom:$south_split-$south_middle -pin_names $control_pins
set_io_pin_constraint -region bottom:$south_middle-$south_end -pin_names $word_pins
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.144

# Settings for the floorplan check
set settings [open $report_dir/settings.json w]
puts $settings [format {{"level": "lane", "signal_layers": "%s", "clock_layers": "%s", "pin_layer": "%s", "utilization_target": %.3f, "expected_utilization": %.4f, "final_cell_area": %.1f, "allowance_area": %.1f, "row_halo": %.3f, "scan_chains": %d}} \
    $signal_layers $clock_layers $pin_layer $utilization_target $expected_util $final_area \
    [expr {$hold_area + $scan_hold_area + $clock_area + $eco_area}] $row_halo $scan_chains]
close $settings

save_stage 1_floorplan
