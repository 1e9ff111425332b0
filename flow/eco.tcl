# ----------------------------------------------------------------------
# eco.tcl   Setup, slew and hold repair on the routed block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc report_corners {} {
    foreach corner $::env(CORNERS) {
        puts "eco: corner $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
        report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 1
    }
    report_tns -digits 1
}

load_design $::env(ECO_INPUT_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

# Extracted by eco_extract.tcl in a session of its own, with the kit's one
# set of rules. The file is read for each corner with -corner, since a
# single read, as in the stock final report, can leave fast-corner hold off
# sign-off's.
# Nets that the repair below changes lose their extracted wires and are
# timed on placement estimates from then on, with the kit's wire values
# (the fitted values of layer_rc.tcl overestimate short nets, as noted in
# post_cts.tcl). Without an estimate they were timed without wires, which
# the routed result took back (P31: the repair read -58.0 ps, the routed
# result -57.1 ps only after Vt swaps on unchanged nets). The estimate is
# made first, so that the extracted wires replace it on every routed net.
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $results/5_4_eco_before.spef
}

report_corners

# ----------------------------------------------------------------------
# Cells as routed
# ----------------------------------------------------------------------

log_cmd remove_fillers

set routed_master [dict create]
set placed_master [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set routed_master [$inst getName] $master
    dict set placed_master $master 1
}

# The net on each pin, so that a pin swap, which changes no master and no
# pin count, still sends its nets to the router.
proc pin_nets {inst} {
    set conn {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend conn [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $conn
}
set routed_conn [dict create]
foreach inst [$block getInsts] {
    dict set routed_conn [$inst getName] [pin_nets $inst]
}

set routed_pins [dict create]
foreach net [$block getNets] {
    dict set routed_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# The repair may only use masters that are already placed in the block, since
# only their pin access is stored with the routed block.
set unplaced {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE" && ![dict exists $placed_master [$master getName]]} {
            lappend unplaced [$master getName]
        }
    }
}
set_dont_use $unplaced

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Margins of the repair on the routed block, against the 20% and 20 ps of
# placement, the tree and global routing: the parasitics are now extracted
# from the wires themselves, and what is left is the difference to the
# sign-off extraction and to the block seen inside a top, a few ps of hold.
# A repair that finds nothing to do leaves the block as routed. The hold
# margin is 10 ps: in P35 the repair reached +6.3 ps with a margin of 6 ps,
# and after its router a scan hop read -0.9 ps at FF, 7.2 ps less.
set eco_slew_margin 5
set eco_cap_margin  5
set eco_hold_margin 10
set eco_setup_margin 20

source [file join [file dirname [file normalize [info script]]] eco_skew.tcl]
source [file join [file dirname [file normalize [info script]]] eco_shrink.tcl]

# Capture flops whose outputs have slack to give take their clock later
# (eco_skew.tcl), where they are within 10 ps of a setup miss at the slow
# corner: up to two BUFx2 after their leaf, about 17 ps each at the slow
# corner (P31, trial t6: 33 ps for two), where the paths from their outputs
# have 100 ps of setup slack and their inputs 45 ps of hold slack, so that
# the hold repair has little to do. Each clock stays within 45 ps of the
# mean arrival, counting 17 ps a stage, against sign-off's 55.5 ps (5% of
# the period) for port registers. The bound of 10 ps, not 0: in trial t9 a
# flop at +5.6 ps, which sizing could not lift above +8.1 ps, set the
# repair's result once the misses had a later clock.
eco_skew_late_capture slow 10 100 45 BUFx2_ASAP7_75t_L 2 17 45
report_corners

# No net is split by a new buffer: on this block, whose nets are laid on
# the layers by their resistance, such splits left the repair's own view
# worse, not better (runs/runs.rst, section 33).
log_cmd repair_design -verbose -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Setup is repaired on the extracted wires, because the global-route
# estimate misses the resistance of the routed trees of large nets (P24).
# The repair only sizes cells and swaps their threshold voltage: it splits
# or joins no net, so the wires of every net stay usable and only the nets
# on cells whose shapes changed are routed again. Pin swaps are left out, because the
# resizer drops the extracted wires of a swapped cell's nets and reads them
# on the global-route estimate. In P25 that hid 26 ps on the BUFx24 net of
# 56 loads, so the repair read +10.1 ps where the same wires gave -12.2 ps;
# without pin swaps the repair read -2.4 ps on those wires, in its own view
# and after the extraction was read again. Buffering
# on this block also stops on nets whose incremental global routes don't
# reach every pin (RSZ-0074, trial g1). The margin covers what the new
# wires take back. With 10 ps the repair reached +10.1 ps, and the
# extraction of the routed result read -5.5 ps in P28 and -5.1 ps in trial
# e8, which kept the wires of Vt swaps: the rerouted nets and the
# neighbours that the router moved took back 15.6 and 15.2 ps. The margin is
# therefore 20 ps (eco_setup_margin, set above); on P28's routed wires the
# repair reached +20.0 ps with 537 resizes, 342 of them Vt swaps (trial e8d,
# not routed).
log_cmd repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

report_corners

# The resizer drops the extracted wires of every net on a cell that it
# sizes and times those nets on estimates, which read the long nets of the
# slow paths short. In P38 the repair read +20.0 ps, and its router took
# the block to -33.7 ps. The same netlist, timed on the route stage's
# extracted wires for every net that kept its name (estimates only for the
# new nets), read -32.0 ps on the worst path, and the rerouted block's own
# extraction -33.7 ps, within 0.5 ps on every stage's wire but three (2.5
# to 3.2 ps): the loss lay in the repair's view, not in the new wires (Run
# record, section 35). The extracted wires are therefore read again after
# the repair, and the repair runs again on them, up to eco_setup_rounds
# times, until the worst setup slack on the wires read again is within
# 1 ps of the margin.
set eco_setup_rounds 4
proc eco_read_wires {} {
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
    }
}
proc eco_setup_on_wires {label margin rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        eco_read_wires
        set worst [worst_slack -max]
        puts [format "eco: %s, round %d, worst setup on the extracted wires %.1f ps" $label $round $worst]
        if {$worst >= $margin - 1.0} {
            return $worst
        }
        log_cmd repair_timing -setup -setup_margin $margin -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
    }
    eco_read_wires
    set worst [worst_slack -max]
    puts [format "eco: %s, after %d rounds, worst setup on the extracted wires %.1f ps" $label $rounds $worst]
    return $worst
}
eco_setup_on_wires "setup repair" $eco_setup_margin $eco_setup_rounds
report_corners

# Cells with 80 ps of setup slack or more take smaller sizes until the
# design area is at most 59.5% of the core (eco_shrink.tcl), and the slews
# and loads are repaired again. On P35's routed block, after this stage's
# repair, the step shrank 2,329 of 2,597 such cells and took the design
# area from 60.36% to 59.79% of the core (trial n8; with the hold buffers
# that follow, 59.92%). The slew bound of 250 ps keeps the cells well
# within the 320 ps limit of the repair.
eco_shrink_area 80 250 59.5 $placed_master
log_cmd repair_design -verbose -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# The shrunk cells' nets are read on their extracted wires again too
eco_setup_on_wires "after the area step" $eco_setup_margin $eco_setup_rounds
report_corners

# No hold buffer may take a setup slack below zero, so that setup, which
# misses at SS in the RTL, is not made worse by the repair.
log_cmd repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose

# ----------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------

# The outline and the pin and obstruction shapes of a master on the routing
# and cut layers, with the pins in name order. Two masters with the same
# shapes take the same wires: the kit's Vt flavours of a cell differ only in
# the obstructions on their Vt layers (runs, trial e7).
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    set boxes {}
    foreach box [$master getObstructions] {
        set shape [box_shape $box]
        if {$shape ne {}} {
            lappend boxes $shape
        }
    }
    lappend shapes [lsort $boxes]
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set shape [box_shape $box]
                if {$shape ne {}} {
                    lappend boxes $shape
                }
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
    return $shapes
}
proc box_shape {box} {
    if {[$box isVia]} {
        set layer "via [[$box getTechVia] getName]"
    } elseif {[[$box getTechLayer] getType] in {ROUTING CUT}} {
        set layer [[$box getTechLayer] getName]
    } else {
        return {}
    }
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set shapes_of [dict create]
proc shapes_of {master} {
    global shapes_of
    set name [$master getName]
    if {![dict exists $shapes_of $name]} {
        dict set shapes_of $name [master_shapes $master]
    }
    return [dict get $shapes_of $name]
}

# A resized cell whose new master has the same shapes as its routed master
# (a Vt swap) keeps its place: it stays locked in the detailed placement,
# and its nets are not counted as changed. The resizer has already dropped
# the wires of those nets, though (eco_vt.tcl found 44 nets without wires
# after 14 swaps on P29's block), so the router routes them again as nets
# without wires; the line before the router counts them. Other resized
# cells may move, and their nets are routed again.
set added   {}
set resized {}
set kept    {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_master $name]} {
        lappend added $inst
    } elseif {[dict get $routed_master $name] ne [[$inst getMaster] getName]} {
        set before [[ord::get_db] findMaster [dict get $routed_master $name]]
        if {[shapes_of $before] eq [shapes_of [$inst getMaster]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            lappend kept $inst
        } else {
            lappend resized $inst
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set kept_location [dict create]
foreach inst $kept {
    dict set kept_location [$inst getName] [$inst getLocation]
}
puts "eco: [llength $kept] resized cells keep the shapes of their routed masters, and their wires"

set removed [expr {[dict size $routed_master] + [llength $added] - [llength [$block getInsts]]}]

log_cmd detailed_placement

# ----------------------------------------------------------------------
# Pin access of new and resized cells
# ----------------------------------------------------------------------

# The router groups cells by master, orientation and the offsets of the M1
# and M2 tracks from the cell origin, and keeps one pin access index for each
# group in the database. A new or resized cell takes the index of a placed
# cell of its group, so that the router can skip its own pin access pass
# (15 minutes at four threads). A cell whose group has no placed cell makes
# the router run that pass.
proc access_group {inst steps} {
    lassign [$inst getLocation] x y
    set key [list [[$inst getMaster] getName] [$inst getOrient]]
    foreach {axis step} $steps {
        lappend key [expr {$axis eq "x" ? $x % $step : $y % $step}]
    }
    return $key
}

set steps {}
foreach name {M1 M2} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend steps x [lindex [$grid getGridPatternX $i] 2]
        }
    } else {
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend steps y [lindex [$grid getGridPatternY $i] 2]
        }
    }
}
set steps [lsort -unique -stride 2 $steps]

set access [dict create]
foreach inst $locked {
    if {[$inst getPinAccessIdx] >= 0 && $inst ni $kept} {
        dict set access [access_group $inst $steps] [$inst getPinAccessIdx]
    }
}

set pending [concat $added $resized $kept]
set ungrouped {}
foreach inst $pending {
    set key [access_group $inst $steps]
    if {[dict exists $access $key]} {
        $inst setPinAccessIdx [dict get $access $key]
    } else {
        lappend ungrouped [$inst getName]
    }
}

check_placement -verbose

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $kept {
    if {[$inst getLocation] ne [dict get $kept_location [$inst getName]]} {
        error "eco: [$inst getName] moved in the detailed placement, though it keeps its wires"
    }
}

set pin_access {-no_pin_access}
if {[llength $ungrouped] > 0} {
    set pin_access {}
    puts "eco: no pin access group for $ungrouped, full pin access"
}

# ----------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------

set changed_nets [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# A pin swap moves nets between the pins of one cell
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_conn $name] && [pin_nets $inst] ne [dict get $routed_conn $name]} {
        incr swapped
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}

# A removed buffer joins its two nets, which shows as a new pin count
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets $name]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] != $pins} {
        dict set changed_nets $name $net
    }
}

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts "eco: [llength $added] cells added, [llength $resized] resized with new shapes,\
    [llength $kept] resized with the same shapes, $removed removed,\
    $swapped with new pin connections, [dict size $changed_nets] nets to route again"

# The router's first iteration on a routed block of this size visits every
# clip of the die and needs about 35 GB (E3, e5). With ECO_ROUTE = 0
# a repair that needs new wires is not kept: the stage lists what it would
# have changed and leaves the routed block as it was, so that the misses
# stay open in the sign-off run. A repair of only resized cells that keep
# their shapes is written without the router, but the resizer has dropped
# the wires of their nets, which would stay without wires (this path has not
# run since that was found); the threshold-voltage swaps that keep wires are made by eco_vt.tcl and
# eco_vt_apply.tcl instead.
set change [expr {[llength $added] + [llength $resized] + $removed + $swapped + [dict size $changed_nets]}]
if {$change > 0 && !$::env(ECO_ROUTE)} {
    foreach inst [concat $added $resized] {
        puts "eco: not routed: [$inst getName] [[$inst getMaster] getName]"
    }
    foreach inst $kept {
        puts "eco: not kept: [$inst getName] [[$inst getMaster] getName], same shapes"
    }
    puts "eco: repair not routed (ECO_ROUTE = 0), the routed block is kept as it was"
    exit 0
}

# The router cuts every wire at the edges of its work areas, on the gcell
# grid, and the route stage's cut ends stay in the database. When a cut end
# lies on a pin of its own net and all access points of that pin are on the
# far side of the line, a later work area on the near side finds the pin
# without an access point and the router stops (DRT-1231 in P27, SI of
# u_queue_2.bypass_data_q[22]). Such nets are routed again, because the
# ECO's router returns to these lines wherever the repair leaves violations.
if {$change > 0} {
    set gcell_grid [$block getGCellGrid]
    set lines_x [dict create]
    set lines_y [dict create]
    foreach x [$gcell_grid getGridX] {
        dict set lines_x $x 1
    }
    foreach y [$gcell_grid getGridY] {
        dict set lines_y $y 1
    }

    set decoder [odb::dbWireDecoder]
    set cut_nets 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}
            || [dict exists $changed_nets [$net getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set cut 0
        set previous {}
        $decoder begin $wire
        while {!$cut} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                               $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set previous {}
                continue
            }
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {} && $previous ne $point} {
                set horizontal [expr {[lindex $previous 1] == [lindex $point 1]}]
                foreach end [list $previous $point] {
                    lassign $end x y
                    if {!($horizontal ? [dict exists $lines_x $x] : [dict exists $lines_y $y])} {
                        continue
                    }
                    foreach pin $pins {
                        lassign $pin x1 y1 x2 y2
                        if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                            set cut 1
                        }
                    }
                }
            }
            set previous $point
        }
        if {$cut} {
            dict set changed_nets [$net getName] $net
            odb::dbWire_destroy $wire
            incr cut_nets
        }
    }
    puts "eco: $cut_nets unchanged nets with a wire end on a gcell line inside a pin, routed again"
}

# The changed nets are laid on the layers by their resistance
# (-resistance_aware). Without it the incremental route put long changed
# nets on M2 and M3: in P35 the net from place14021 (BUFx10, 97 um to its
# far load) ran mostly on M4 to M6 as routed and on 39 um of M2 and 45 um of
# M3 after the ECO's router, and its delay to that load went from 64.5 to
# 103.1 ps; the router took back 61.5 ps of the repair in all. On P35's
# routed block and repair, the incremental route with the option laid that
# net on 111 um of M6 and 44 um of M7 in its guides, and the changed nets'
# guides on M2 and M3 fell from 44.9% to 37.0% of their length.
log_cmd global_route -end_incremental -resistance_aware \
    -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Nets without wires that are not counted as changed: mostly the nets of
# resized cells that kept their shapes, whose wires the resizer dropped
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
        && ![dict exists $changed_nets [$net getName]] && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
puts "eco: $unwired nets without wires besides the changed ones, routed as such"

# The wires of unchanged nets are recorded, so that a net that the router
# takes apart or routes again is counted after it.
set routed_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set routed_wires [$net getName] "[$wire length] [$wire count]"
    }
}

# Since the unchanged nets have wires, the router takes its first three
# iterations in incremental mode, which routes the nets without wires and
# leaves the others out.
#
# A repair that changed no net leaves the wires as routed. The router is
# then not run, since its first iteration visits every clip of the die
# whatever the number of changed nets (E3), and the count of violations is
# read from the route stage's own report, which lists one "violation type"
# line for each. A missing report fails the stage. With no cell changed
# either, the routed block is kept as it was; with cells that kept their
# shapes, the block is written with them.
set drc_report $reports/5_4_eco_drc.rpt
file delete $drc_report
if {$change == 0} {
    set route_report $reports/5_route_drc.rpt
    if {![file exists $route_report]} {
        error "eco: no change to route, and the route stage's report $route_report is missing"
    }
    set stream [open $route_report]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "eco: no new wires, router not run; $violations violations in $route_report"
    if {$violations > 0} {
        error "eco: the routed block has violations"
    }
    if {[llength $kept] == 0} {
        puts "eco: no change, the routed block is kept as it was"
        exit 0
    }
} else {
    # ECO_ROUTE_NUM_CORES, where set, caps the router's threads; the rest
    # of the stage keeps NUM_CORES. On P38's routed block with the changes
    # of commit 24626ae the router passed 46 GB at twelve threads within its
    # first iteration and was killed on a machine of 47 GB without swap
    # space, where P38's own router peaked at 40.7 GB; eight threads took
    # about 1 GB less (Run record, section 35).
    if {[info exists ::env(ECO_ROUTE_NUM_CORES)] && $::env(ECO_ROUTE_NUM_CORES) ne ""} {
        set_thread_count [expr {min([ord::thread_count], $::env(ECO_ROUTE_NUM_CORES))}]
    }
    log_cmd detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1 {*}$pin_access
    set violations [detailed_route_num_drvs]
}

# ----------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------

set lost 0
set rerouted 0
dict for {name before} $routed_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        incr lost
        puts "eco: unchanged net without wires: $name"
    } elseif {"[$wire length] [$wire count]" ne $before} {
        incr rerouted
    }
}

set unrouted 0
dict for {name net} $changed_nets {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: changed net without wires: $name"
    }
}
puts "eco: [dict size $routed_wires] unchanged nets, $lost without wires, $rerouted routed again;\
    [dict size $changed_nets] changed nets, $unrouted without wires"
set routed [$block designIsRouted 1]
puts "eco: $violations router violations"

# ----------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the patches
if {$violations > 0 || $lost > 0 || $unrouted > 0 || !$routed} {
    write_db $results/5_4_eco_failed.odb
    error "eco: the routed block has violations or unrouted nets"
}
write_db $results/5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_after.spef
}
report_corners
