# ----------------------------------------------------------------------
# eco_vt_apply.tcl   Threshold-voltage swaps, kept wires and their timing
# ----------------------------------------------------------------------

# Makes the swaps that eco_vt.tcl chose on the block as it was read, as a
# change of master only, and fails when a net's wires change or a swap
# changes a cell's shapes. The parasitics that eco_vt.tcl read then stay
# the block's, and the timing is reported on them. Pins near or over the
# slew limit then have their drivers swapped to a faster flavour with the
# same shapes (eco_vt_slew.tcl), and the swaps are written to
# 5_5_eco_vt_slew.txt.

source $::env(SCRIPTS_DIR)/load.tcl

proc report_corners {} {
    foreach corner $::env(CORNERS) {
        puts "eco_vt_apply: corner $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
    }
    report_tns -digits 1
}

load_design $::env(ECO_VT_INPUT_ODB) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Wires of every net before the swaps
proc wires {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set state [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
    }
    return $state
}
set before [wires $block]

source [file join [file dirname [info script]] eco_shapes.tcl]

set stream [open $results/5_5_eco_vt_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream
set count 0
foreach line $swaps {
    if {$line eq ""} {
        continue
    }
    # Fields split on blanks, not read as a Tcl list, which would drop the
    # backslashes of a name such as a flop's u_unit.reg\[3\]$_DFF_P_
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "eco_vt_apply: unparsed line: $line"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_vt_apply: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "eco_vt_apply: $name is [[$inst getMaster] getName], not $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        error "eco_vt_apply: no master $to"
    }
    if {[master_shapes [$inst getMaster]] ne [master_shapes $master]} {
        error "eco_vt_apply: $name from $from to $to changes its shapes"
    }
    $inst swapMaster $master
    incr count
}

set after [wires $block]
set changed 0
dict for {name state} $before {
    if {[dict get $after $name] ne $state} {
        incr changed
        puts "eco_vt_apply: wires of $name changed: $state -> [dict get $after $name]"
    }
}
if {$changed > 0} {
    error "eco_vt_apply: the swaps changed the wires of $changed nets"
}
puts "eco_vt_apply: $count cells swapped, the wires of all [dict size $before] nets kept"

foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $results/$::env(ECO_VT_SPEF)
}
report_corners

# ----------------------------------------------------------------------
# Slew repair by threshold-voltage swaps (eco_vt_slew.tcl)
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] eco_vt_slew.tcl]
proc reload_parasitics {} {
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_VT_SPEF)
    }
}
set slew_swaps [eco_vt_slew_repair 0.95 2 reload_parasitics]

set after_slew [wires $block]
dict for {name state} $before {
    if {[dict get $after_slew $name] ne $state} {
        error "eco_vt_apply: the slew swaps changed the wires of $name"
    }
}
set stream [open $results/5_5_eco_vt_slew.txt w]
foreach line $slew_swaps {
    puts $stream $line
}
close $stream
puts "eco_vt_apply: [llength $slew_swaps] drivers swapped for slew, the wires of all [dict size $before] nets kept"
set left [eco_vt_slew_pins 1.0]
puts "eco_vt_apply: [llength $left] pin checks above the slew limit after the swaps"
foreach entry $left {
    puts "eco_vt_apply: slew over the limit: $entry"
}
report_corners

write_db $results/5_4_eco_vt.odb
