# ----------------------------------------------------------------------
# checks.tcl   Constraint, macro, placement and supply checks
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set failures 0
proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# The committed SDC, so that a name which matches nothing shows
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set messages [utl::redirectStringEnd]
puts "check: constraints begin"
puts $messages
puts "check: constraints end"
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set stage $::env(CHECK_STAGE)

# Scan inputs stay open until the chains are stitched after global
# placement, so an open SI pin is no finding at the floorplan. Every other
# line of check_setup is.
utl::redirectStringBegin
check_setup -verbose
set findings [split [utl::redirectStringEnd] \n]

set open_scan 0
puts "check: setup begin"
foreach line $findings {
    set name [string trim $line]
    if {[string match */SI $name]} {
        set pin [sta::find_pin $name]
        if {$stage eq "floorplan" && $pin ne "NULL" && [sta::Pin_net $pin] eq "NULL"} {
            incr open_scan
            continue
        }
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
    if {$name ne ""} {
        puts $line
    }
}
puts "check: setup end"
puts "check: $open_scan open scan inputs"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set inst
}]

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM PLACED}} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }

    # Signal pins on their layer's tracks
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} continue
                set tracks [$block findTrackGrid $layer]
                if {$tracks eq "NULL"} continue
                set pin_box [$iterm getBBox]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                    set lines  [$tracks getGridY]
                } else {
                    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                    set lines  [$tracks getGridX]
                }
                if {$centre ni $lines} {
                    fail "macro pin $name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                }
                break
            }
            break
        }
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

if {$stage eq "place"} {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        fail "$unplaced instances are not placed"
    }
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    fail "$floating supply pins are not connected"
}

set grid_args [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no $net net"
    } elseif {[catch {check_power_grid -net $net {*}$grid_args} message]} {
        fail "check_power_grid $net: $message"
    }
}

puts "check: done, $failures failures"
if {$failures} {
    exit 1
}
