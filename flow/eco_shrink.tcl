# ----------------------------------------------------------------------
# eco_shrink.tcl   Area recovery on cells with setup slack to spare
# ----------------------------------------------------------------------
# Sourced by eco.tcl on the routed block, with the extracted wires read,
# after the setup repair and before the hold repair.
#
# The end utilization must stay within 60% of the core (the floorplan
# check). P35's placement and tree stages left the block at 60.4%, with
# the repair of placement and the tree stage sizing up many cells; the ECO
# stage then adds its hold buffers. This step gives cells whose
# outputs have at least eco_shrink_slack ps of setup slack at the slow
# corner a smaller size of their own family and Vt flavour, largest saving
# first, until the design area is at or below the target share of the core
# area. Each cell takes the smallest size that keeps that slack and a slew
# of at most eco_shrink_slew ps at each of its outputs, timed at once on
# the extracted wires of its nets; a cell that no smaller size serves
# keeps its master. Only masters already placed in the block are used, so
# that every new master has a pin access group (eco.tcl), and no flop,
# latch, clock gate, clock tree cell or cell on a clock net changes.
# A smaller cell is slower and loads its drivers less, so the hold repair
# that follows sees it.

proc eco_shrink_family {name} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAP|DECAP|FILL|TIE)} $name]} {
        return ""
    }
    if {![regexp {^([A-Za-z0-9]+?)x(\d+f?)_ASAP7_75t_(L|SL|R)$} $name -> base drive vt]} {
        return ""
    }
    return "$base $vt"
}

proc eco_shrink_area {slack_min slew_max target_pct placed_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set core_um2 [expr {double([$core dx]) * [$core dy] / 1e6}]
    set target [expr {$core_um2 * $target_pct / 100.0}]
    set area_um2 [expr {[rsz::design_area] * 1e12}]
    puts "eco_shrink: design area [format %.1f $area_um2] um2,\
        [format %.2f [expr {100.0 * $area_um2 / $core_um2}]]% of the core, target [format %.2f $target_pct]%"
    if {$area_um2 <= $target} {
        return 0
    }
    # The sizes of each family and flavour among the placed masters
    set sizes [dict create]
    foreach name [dict keys $placed_master] {
        set family [eco_shrink_family $name]
        if {$family eq ""} {
            continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {$banned || [get_lib_cells -quiet */$name] eq ""} {
            continue
        }
        set master [$db findMaster $name]
        dict lappend sizes $family [list [expr {double([$master getWidth]) * [$master getHeight]}] $name]
    }
    # Candidates: cells with the slack asked at every output, with the
    # smaller sizes of their family, smallest first
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set master [$inst getMaster]
        set family [eco_shrink_family [$master getName]]
        if {$family eq "" || ![dict exists $sizes $family]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set smaller {}
        foreach size [lsort -real -index 0 [dict get $sizes $family]] {
            if {[lindex $size 0] < $area} {
                lappend smaller [lindex $size 1]
            }
        }
        if {[llength $smaller] == 0} {
            continue
        }
        set ok 1
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
                set ok 0
                break
            }
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} {
                    set ok 0
                    break
                }
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF" || $slack < $slack_min} {
                    set ok 0
                    break
                }
                lappend outputs [get_full_name $pin]
            }
        }
        if {!$ok || [llength $outputs] == 0} {
            continue
        }
        set smallest [$db findMaster [lindex $smaller 0]]
        set saving [expr {($area - double([$smallest getWidth]) * [$smallest getHeight]) / 1e6}]
        lappend candidates [list $saving [$inst getName] [$master getName] $smaller $outputs]
    }
    set shrunk 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$area_um2 <= $target} {
            break
        }
        lassign $candidate saving name old smaller outputs
        set taken ""
        foreach small $smaller {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$small] 0]
            set good 1
            foreach pin $outputs {
                if {[get_property [get_pins $pin] slack_max] < $slack_min
                    || [get_property [get_pins $pin] slew_max] > $slew_max} {
                    set good 0
                }
            }
            if {$good} {
                set taken $small
                break
            }
        }
        if {$taken eq ""} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
            incr kept
            continue
        }
        set area_um2 [expr {[rsz::design_area] * 1e12}]
        incr shrunk
    }
    puts "eco_shrink: [llength $candidates] cells with $slack_min ps to spare, $shrunk shrunk,\
        $kept kept; design area [format %.1f $area_um2] um2,\
        [format %.2f [expr {100.0 * $area_um2 / $core_um2}]]% of the core"
    return $shrunk
}
