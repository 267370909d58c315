# Macro placement on the signal tracks, shared by the top floorplans

# A macro's signal pins must lie on the tracks of their layer, or the router
# finds no way into them. Each macro is placed where the floorplan puts it and
# then moved right (pins on a vertical layer) or up (horizontal) by whole sites
# or rows until its pins are centred on tracks.
proc place_on_track {name x y orient} {
    global block dbu site_width row_height
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    set shape [lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set step [expr {round($site_width * $dbu)}]
    } else {
        set tracks [$grid getGridY]
        set step [expr {round($row_height * $dbu)}]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    for {set move 0} {$move < $pitch} {incr move} {
        set offsets {}
        foreach iterm $pins {
            set box [$iterm getBBox]
            set center [expr {[$layer getDirection] eq "VERTICAL" ? [$box xCenter] : [$box yCenter]}]
            lappend offsets [expr {($center - $origin) % $pitch}]
        }
        if {[lsort -unique $offsets] eq {0}} {
            return
        }
        lassign [$inst getLocation] inst_x inst_y
        if {[$layer getDirection] eq "VERTICAL"} {
            $inst setLocation [expr {$inst_x + $step}] $inst_y
        } else {
            $inst setLocation $inst_x [expr {$inst_y + $step}]
        }
    }
    fail_flow "$name has pins off the [$layer getName] tracks wherever it is placed"
}
