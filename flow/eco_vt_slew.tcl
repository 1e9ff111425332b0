# ----------------------------------------------------------------------
# eco_vt_slew.tcl   Slew repair by threshold-voltage swaps
# ----------------------------------------------------------------------
# Sourced by eco_vt_apply.tcl on the rerouted block, with its extracted
# wires read, after eco_shapes.tcl.
#
# A pin whose slew is above a share of its limit at any corner has the
# driver of its net swapped to the next faster flavour (LVT to SLVT) with
# the same shapes, so that no wire changes. Each round reads the
# parasitics again after its swaps; the repair ends after its last round,
# or when no pin is above the share, or when no driver can be swapped. A pin
# left above the share is listed, and sign-off judges it. A faster driver
# takes hold slack on the paths through it; the caller reports hold after
# the repair.

# The slow corner's Liberty limit on this block's cells, in ps (the SDC's
# unit). The search lowers it by a design limit and sets it back.
set eco_vt_slew_limit 320

# Pins above share times the limit, as {pin slew limit} in ps, from the
# violators report of each corner with the design limit at share times the
# Liberty's. A line of the report that is not understood fails the session.
proc eco_vt_slew_pins {share} {
    set_max_transition [expr {$::eco_vt_slew_limit * $share}] [current_design]
    set pins {}
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_slew -violators -digits 2
        set text [sta::redirect_string_end]
        foreach pin [eco_vt_slew_parse $text] {
            lappend pins $pin
        }
    }
    set_max_transition $::eco_vt_slew_limit [current_design]
    return $pins
}

proc eco_vt_slew_parse {text} {
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} \
                  $line - pin limit slew slack]} {
            error "eco_vt_slew: unparsed line of the slew report: $line"
        }
        lappend pins [list $pin $slew $limit]
    }
    return $pins
}

proc eco_vt_slew_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Returns the swaps made, as {instance from to}. reload is the name of a
# proc that reads the parasitics of the block again.
proc eco_vt_slew_repair {share rounds reload} {
    set faster {_ASAP7_75t_L _ASAP7_75t_SL}
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set over [eco_vt_slew_pins $share]
        puts "eco_vt_slew: round $round, [llength $over] pin checks above [expr {round($share * 100)}]% of the limit"
        if {[llength $over] == 0} {
            break
        }
        set drivers [dict create]
        foreach entry $over {
            lassign $entry pin_name slew limit
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                puts "eco_vt_slew: $pin_name ($slew ps) is a port, left as it is"
                continue
            }
            set driver ""
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        set driver $candidate
                    }
                }
            }
            if {$driver eq ""} {
                puts "eco_vt_slew: $pin_name ($slew ps) has no driving cell pin, left as it is"
                continue
            }
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {![dict exists $drivers [$inst getName]]} {
                dict set drivers [$inst getName] [list $inst $pin_name $slew]
            }
        }
        set count 0
        dict for {name entry} $drivers {
            lassign $entry inst pin_name slew
            set from [[$inst getMaster] getName]
            set to ""
            foreach {slower quicker} $faster {
                if {[string match "*$slower" $from]} {
                    set to "[string range $from 0 end-[string length $slower]]$quicker"
                }
            }
            set master [expr {$to eq "" ? "NULL" : [[ord::get_db] findMaster $to]}]
            if {$master eq "NULL" || [eco_vt_slew_dont_use $to]
                || [master_shapes [$inst getMaster]] ne [master_shapes $master]} {
                puts "eco_vt_slew: $pin_name ($slew ps): driver $name ($from) has no faster flavour with its shapes, left as it is"
                continue
            }
            $inst swapMaster $master
            lappend swaps [list $name $from $to]
            puts "eco_vt_slew: $pin_name ($slew ps): driver $name from $from to $to"
            incr count
        }
        if {$count == 0} {
            break
        }
        $reload
    }
    return $swaps
}
