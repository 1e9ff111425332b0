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

# Unit of each cell
# Synthesis flattened the netlist, so only the registers and the banks keep
# their unit's prefix. Logic cells ("_123_", clones) are given the unit of the
# nearest named cell through signal nets of at most 16 pins, so that resets,
# scan enables and broadcasts do not carry one unit across the block.
# Buffers of the flow and the clock tree stay "other".
set frontier {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[a-z0-9_]+?)[./]} $name -> prefix]} {
        set unit($inst) $prefix
        lappend frontier $inst
    } elseif {[regexp {^(_[0-9]+_|clone[0-9]+|split[0-9]*)$} $name]} {
        set traced($inst) 1
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
    set members [lmap iterm $iterms {$iterm getInst}]
    foreach inst $members {
        lappend peers($inst) $members
    }
}

while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        if {![info exists peers($inst)]} continue
        foreach members $peers($inst) {
            foreach peer $members {
                if {![info exists unit($peer)]} {
                    set unit($peer) $unit($inst)
                    lappend next $peer
                }
            }
        }
    }
    set frontier $next
}
array unset peers

# Instances
set items {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell_unit other
    if {[info exists unit($inst)] && ([info exists traced($inst)] || [string match u_* $name])} {
        set cell_unit $unit($inst)
    }
    lappend items [format {{"name": "%s", "master": "%s", "type": "%s", "unit": "%s", "orient": "%s", "status": "%s", "box": %s}} \
        [string map {\\ \\\\ \" \\\"} $name] [$master getName] [$master getType] $cell_unit \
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

# Straps from M5 up, the top ones being where the bumps feed the grid
set top {}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M5 M6 M7 M8 M9}} continue
            lappend straps [format {{"net": "%s", "layer": "%s", "box": %s}} [$net getName] $layer [box_json $shape]]
            if {$layer eq "M9"} {
                lappend top [format {{"net": "%s", "box": %s}} [$net getName] [box_json $shape]]
            }
        }
    }
}
puts $out "  \"straps\": \[\n    [join $straps ",\n    "]\n  \],"
puts $out "  \"top_straps\": \[\n    [join $top ",\n    "]\n  \]"
puts $out "\}"
close $out
puts "dump_layout: [llength [$block getInsts]] instances to $::env(LAYOUT_JSON)"
