# Picture of the top from a stage DEF

source [file dirname [info script]]/setup.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS) [list $lane_lef]] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply nets and taps would hide the cells. The renderer leaves out cells under a
# few pixels, so a placement is drawn at 0.2 um a pixel. A routed layout is drawn
# coarser, which keeps the file small.
set resolution 0.2
if {[info exists ::env(FLOW_IMAGE_RESOLUTION)]} {
    set resolution $::env(FLOW_IMAGE_RESOLUTION)
}
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap} {
    lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(FLOW_IMAGE)
