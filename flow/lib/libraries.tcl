# Kit views and parasitic estimates

proc read_kit_views {{corner slow}} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
        read_lef $lef
    }
    read_kit_liberty $corner
}

proc read_kit_liberty {corner} {
    set libs $::env(FLOW_[string toupper $corner]_LIBS)
    foreach lib $libs {
        read_liberty $lib
    }
}

proc set_kit_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The kit's clock wire estimate assumes thin layers. The tree is routed on M5.
    set_wire_rc -clock -layer M5
}

proc set_kit_dont_use {} {
    set_dont_use $::env(FLOW_DONT_USE)
}
