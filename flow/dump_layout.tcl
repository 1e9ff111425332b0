# ----------------------------------------------------------------------
# dump_layout.tcl   Placed design written as JSON for checking
# ----------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} {
    format %.4f [expr {$value / double($::dbu)}]
}

proc box_json {box} {
    format {[%s, %s, %s, %s]} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set out [open $::env(LAYOUT_JSON) w]
puts $out "\{"
puts $out "  \"die\": [box_json [$block getDieArea]],"
puts $out "  \"core\": [box_json [$block getCoreArea]],"

# Pins
set items {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend items [format {{"name": "%s", "use": "%s", "layer": "%s", "box": %s}} \
                [$bterm getName] [$bterm getSigType] [[$shape getTechLayer] getName] [box_json $shape]]
        }
    }
}
puts $out "  \"pins\": \[\n    [join $items ",\n    "]\n  \],"

# Instances
set items {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lappend items [format {{"name": "%s", "master": "%s", "type": "%s", "orient": "%s", "status": "%s", "box": %s}} \
        [string map {\\ \\\\ \" \\\"} [$inst getName]] [$master getName] [$master getType] \
        [$inst getOrient] [$inst getPlacementStatus] [box_json [$inst getBBox]]]
}
puts $out "  \"instances\": \[\n    [join $items ",\n    "]\n  \],"

# Layers of the supply wiring
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply [$layer getName] 1
            }
        }
    }
}
set quoted [lmap name [dict keys $supply] {format {"%s"} $name}]
puts $out "  \"supply_layers\": \[[join $quoted {, }]\],"

# Top straps, where the bumps feed the grid
set items {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend items [format {{"net": "%s", "box": %s}} [$net getName] [box_json $shape]]
        }
    }
}
puts $out "  \"top_straps\": \[\n    [join $items ",\n    "]\n  \]"
puts $out "\}"
close $out
puts "dump_layout: [llength [$block getInsts]] instances to $::env(LAYOUT_JSON)"
