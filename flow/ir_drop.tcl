# ----------------------------------------------------------------------
# ir_drop.tcl   Static drop of one supply net from its bumps
# ----------------------------------------------------------------------

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir_drop: $name is not set"
    }
    return $::env($name)
}

set net_name [need IR_NET]
read_db [need IR_ODB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
    error "ir_drop: no net $net_name"
}

# Sheet and cut resistances of the sign-off drop analysis (ohm per square,
# ohm per cut). The platform leaves M8 and M9 without any (PSM-0021).
foreach {layer ohms} {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
    M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
    M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401  V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

set volts [need IR_VOLTS]
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# Instance power, by names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set count 0
set handle [open [need IR_POWER]]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
        error "ir_drop: unparsed power line '$line'"
    }
    lassign $line name watts
    if {![dict exists $instances $name]} {
        error "ir_drop: no instance $name"
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
    incr count
}
close $handle
if {$count == 0} {
    error "ir_drop: no instance power in $::env(IR_POWER)"
}
puts "ir_drop: power of $count instances"

# Feed points
set text [read [set handle [open [need IR_BUMPS]]]]
close $handle
if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> list]} {
    error "ir_drop: no sources.$net_name in $::env(IR_BUMPS)"
}
set points [regexp -all -inline {\["(M\d+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
if {[llength $points] == 0} {
    error "ir_drop: sources.$net_name unparsed"
}

# The solver feeds a net over all its pins, so existing pins turn into
# plain wires and a new pin holds one square at each feed point, as wide
# as the strap under it.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_drop_feed]
}
set pin [odb::dbBPin_create $port]
set straps [dict create]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict lappend straps [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set feeds 0
foreach {all layer_name x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half ""
    if {[dict exists $straps $layer_name]} {
        foreach box [dict get $straps $layer_name] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
                break
            }
        }
    }
    if {$half eq ""} {
        error "ir_drop: feed point ($x, $y) lies on no $layer_name wire of $net_name"
    }
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr feeds
}
$pin setPlacementStatus FIRM
puts "ir_drop: $feeds feed points on $net_name"

analyze_power_grid -net $net_name -voltage_file [need IR_VOLTAGE_FILE] \
    -enable_em -em_outfile [need IR_CURRENT_FILE]

# Resistor netlist for flow/ir_split.py
if {[info exists ::env(IR_NETLIST)] && $::env(IR_NETLIST) ne ""} {
    write_pg_spice -net $net_name $::env(IR_NETLIST)
}
