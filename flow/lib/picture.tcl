# Layout picture from a stage DEF (run in openroad)

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macros only: the supply rails and rows would hide the placement.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
