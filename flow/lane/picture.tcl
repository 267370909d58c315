# Picture of the routed lane (run in openroad)

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Supply nets, fill and taps would hide the signal wires. The picture is drawn
# 540 pixels wide, which keeps the file small enough to commit.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Fill\ cell Instances/Physical/Welltap Instances/Physical/Endcap} {
    lappend options -display_option [list $control false]
}
save_image -width 540 {*}$options $::env(FLOW_IMAGE)
