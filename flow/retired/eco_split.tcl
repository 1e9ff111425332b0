# ----------------------------------------------------------------------
# Not part of the build and not run by CI. Kept as the ECO stage ran it up
# to run P37: it is sourced by flow/eco.tcl at commit 13a85f1 and earlier.
# ----------------------------------------------------------------------
# eco_split.tcl   Long nets of the worst setup paths split by a buffer
# ----------------------------------------------------------------------
# Sourced by eco.tcl on the routed block, with the extracted wires read.
#
# A net on a setup path whose load is far from a weak driver loses most of
# its delay on the wire: in P31 the steering loop's worst path crossed
# 45 um twice, on an OA211x2 output (62 ps in the cell, 45 ps on the wire
# to the far load) and on a BUFx6f output (27 ps on the wire). Sizing
# alone cannot mend that, since the OA211 has no larger size, and the
# resizer's buffering stops on this block when it builds trees from the
# incremental global routes (RSZ-0074, trial g1). This step therefore
# inserts one buffer for each such net and moves the far loads onto it. The
# buffer stands beside a logic driver, which then sees only its near loads
# and the buffer's input, while a strong cell drives the long wire; after a
# buffer driver it stands halfway to the far loads, as a repeater.
#
# A net is split when, on the worst path to an endpoint whose setup slack
# at the slow corner is below the margin, the delay from its driver's pin
# to the path's load pin is at least eco_split_wire ps and that load lies
# at least eco_split_distance um from the driver. The loads moved are those
# at least half as far from the driver as the path's load, and at least
# eco_split_distance um. Each net is split once; the step stops after
# eco_split_limit nets. New cells and nets are placed and routed by the
# rest of the ECO stage like its hold buffers.

proc eco_split_distance_um {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

proc eco_split_pin_xy {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco_split: no pin $pin_name in the block"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

# A buffer or an inverter of the kit, by its master's name
proc eco_split_is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Slacks, margins and point arrivals are in the SDC's unit, ps.
proc eco_split_long_nets {scene margin wire_ps distance_um master_name limit} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_split: no master $master_name"
    }
    set split [dict create]
    if {![info exists ::eco_split_index]} {
        set ::eco_split_index 0
    }
    set ends [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    puts "eco_split: [llength $ends] endpoints below $margin ps at $scene"
    # The paths are read to names and numbers before any change, since an
    # edit of the netlist leaves the path ends stale
    set paths {}
    foreach path_end $ends {
        set path {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            lappend path [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival]]
        }
        lappend paths [list [get_property $path_end slack] $path]
    }
    foreach entry $paths {
        if {[dict size $split] >= $limit} {
            break
        }
        lassign $entry path_slack points
        if {[llength $points] < 2} {
            continue
        }
        set previous_pin ""
        set previous_direction ""
        set previous_arrival 0
        foreach point $points {
            lassign $point name direction arrival
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                # A port
                set previous_pin ""
                continue
            }
            if {$previous_pin ne "" && $direction eq "input" && $previous_direction eq "output"} {
                set wire [expr {$arrival - $previous_arrival}]
                set net  [get_nets -of_objects $pin]
                set net_name [get_full_name $net]
                # A net already split, or a load already moved behind a new
                # buffer, shows as a driver and load on different nets now
                set driver_net [get_full_name [get_nets -of_objects [get_pins $previous_pin]]]
                if {$wire >= $wire_ps && ![dict exists $split $net_name] && $driver_net eq $net_name} {
                    lassign [eco_split_pin_xy $previous_pin] driver_iterm dx dy
                    lassign [eco_split_pin_xy $name] load_iterm lx ly
                    set far [eco_split_distance_um $dx $dy $lx $ly]
                    set db_net [$block findNet $net_name]
                    if {$far >= $distance_um && $db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
                        set moved {}
                        set total 0
                        foreach iterm [$db_net getITerms] {
                            if {[$iterm isOutputSignal]} {
                                continue
                            }
                            incr total
                            lassign [$iterm getAvgXY] ok x y
                            if {!$ok} {
                                continue
                            }
                            set d [eco_split_distance_um $dx $dy $x $y]
                            if {$d >= $distance_um && $d >= $far / 2.0} {
                                lappend moved [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                            }
                        }
                        if {[llength $moved] > 0} {
                            incr ::eco_split_index
                            set buffer_name "eco_split_$::eco_split_index"
                            insert_buffer -buffer_cell $master_name -net $net -load_pins $moved \
                                -buffer_name $buffer_name -net_name "${buffer_name}_net"
                            # insert_buffer may number the names, so the buffer is
                            # found as the new driver of the path's load
                            set buffer "NULL"
                            set new_net [$load_iterm getNet]
                            if {$new_net ne "NULL" && [$new_net getName] ne $net_name} {
                                foreach iterm [$new_net getITerms] {
                                    if {[$iterm isOutputSignal]} {
                                        set buffer [$iterm getInst]
                                    }
                                }
                            }
                            if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $master_name} {
                                error "eco_split: insert_buffer put no $master_name before $name on $net_name"
                            }
                            set buffer_name [$buffer getName]
                            # Beside a logic driver, which then sees only its near
                            # loads; between a buffer driver and its far loads, as a
                            # repeater, since a buffer beside a buffer would only add
                            # its own delay to the same wire.
                            set driver_cell [[$driver_iterm getInst] getMaster]
                            if {[eco_split_is_buffer $driver_cell]} {
                                set cx 0
                                set cy 0
                                foreach pin $moved {
                                    lassign [eco_split_pin_xy [get_full_name $pin]] - x y
                                    set cx [expr {$cx + $x}]
                                    set cy [expr {$cy + $y}]
                                }
                                set bx [expr {round(($dx + $cx / double([llength $moved])) / 2.0)}]
                                set by [expr {round(($dy + $cy / double([llength $moved])) / 2.0)}]
                                set where "between"
                            } else {
                                set bx $dx
                                set by $dy
                                set where "beside"
                            }
                            $buffer setLocation $bx $by
                            $buffer setPlacementStatus PLACED
                            dict set split $net_name $buffer_name
                            puts [format "eco_split: %s %s %s on %s: %.1f ps to %s at %.1f um, %d of %d loads moved, slack %.1f ps" \
                                      $buffer_name $where $previous_pin $net_name $wire $name $far \
                                      [llength $moved] $total $path_slack]
                        }
                    }
                }
            }
            set previous_pin $name
            set previous_direction $direction
            set previous_arrival $arrival
        }
    }
    puts "eco_split: [dict size $split] nets split"
    return [dict size $split]
}
