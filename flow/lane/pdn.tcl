# Lane power grid, M1 to M6

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/setup.tcl

read_kit_views
load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, upright M5 straps and level M6 straps. The M6 straps are the
# lane's supply pins, where the top's M7 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $strap_pitch_m5 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The memories draw their supply as level M4 bars across the whole macro. Dense
# M5 straps over each macro cross every bar and rise to the core grid's M6 straps.
# The grid's halo is narrower than the rows' so that the core straps reach past
# the last rail beside a macro.
set grid_halo 0.2
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
