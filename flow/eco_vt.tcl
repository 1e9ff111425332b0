# ----------------------------------------------------------------------
# eco_vt.tcl   Threshold-voltage swaps on the rerouted block
# ----------------------------------------------------------------------

# The ECO stage's repair sizes cells on the extracted wires of the routed
# block, and the router then routes the nets of the cells whose shapes
# changed, and moves neighbours. In P29 those new wires took back 21.9 ps of
# the 20 ps margin, and setup missed by 5.4 ps at sign-off. This session
# repairs what is left on the extraction of the rerouted block, with
# threshold-voltage swaps only. A swap keeps the cell's outline and its pin
# and obstruction shapes on the routing and cut layers (runs, trial e7), so
# no wire changes, and the extraction that the repair reads stays the
# block's. Every swapped cell is checked for that, and the session fails on
# a cell whose shapes changed.

source $::env(SCRIPTS_DIR)/load.tcl

proc report_corners {} {
    foreach corner $::env(CORNERS) {
        puts "eco_vt: corner $corner"
        report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
    }
    report_tns -digits 1
}

load_design $::env(ECO_VT_INPUT_ODB) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $results/$::env(ECO_VT_SPEF)
}
report_corners

# Worst hold slack at any corner, in ps
proc worst_hold {} {
    return [worst_slack -min]
}
proc worst_setup {} {
    return [worst_slack -max]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

source [file join [file dirname [info script]] eco_shapes.tcl]

# The margin covers the difference between this extraction and sign-off's
# own of the final block: 3.5 ps on the worst path in P29 (-1.9 ps here,
# -5.4 ps at sign-off).
set vt_setup_margin 10

file delete $results/5_5_eco_vt_swaps.txt

# The resizer marks the nets of a swapped cell for the global router, which
# must therefore hold the block's routes (as in eco.tcl). The global routes
# are not rebuilt at the end, since no net changes.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set hold_before [worst_hold]
set setup_before [worst_setup]
puts [format "eco_vt: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

if {$setup_before >= $vt_setup_margin} {
    puts "eco_vt: setup slack is above the margin, no swap"
    close [open $results/5_5_eco_vt_swaps.txt w]
    exit 0
}

log_cmd global_route -start_incremental

# Flops at both ends of the paths below the margin are swapped first, from
# LVT or RVT to the SLVT scan flop of the same drive (SDFHx1 at the slow
# corner: about 10 ps less from the clock to QN and 3 ps less setup). The
# flow's list of cells not to use holds SDF*, so the repair below never
# touches a flop. Only scan flops (SDFH) change; synchroniser and cleared
# flops keep their masters. The swaps are checked for shapes and undone for
# hold with the others below.
proc eco_vt_flop_master {name} {
    if {[regexp {^(SDFHx[0-9]+)_ASAP7_75t_(L|R)$} $name -> base vt]} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}
proc eco_vt_flops {margin} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -sort_by_slack \
                  -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    # Instances first, since a swap leaves the path ends stale. A port has
    # no instance in the block.
    set flops [dict create]
    foreach path_end $ends {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            set inst "NULL"
            catch {set inst [sta::sta_to_db_inst [$pin instance]]}
            if {$inst ne "NULL" && $inst ne ""} {
                dict set flops [$inst getName] $inst
            }
        }
    }
    set count 0
    foreach inst [dict values $flops] {
        set to [eco_vt_flop_master [[$inst getMaster] getName]]
        if {$to eq ""} {
            continue
        }
        set master [[ord::get_db] findMaster $to]
        if {$master eq "NULL"} {
            error "eco_vt: no master $to"
        }
        $inst swapMaster $master
        incr count
    }
    puts [format "eco_vt: %d path ends below %.1f ps, %d flops at their ends swapped to SLVT; worst setup %.1f ps, worst hold %.1f ps" \
              [llength $ends] $margin $count [worst_setup] [worst_hold]]
    return $count
}
eco_vt_flops $vt_setup_margin

# ECO_VT_SEQUENCE is for the check's test only: a sequence with sizing must
# fail the shape check below.
set sequence vt_swap
if {[info exists ::env(ECO_VT_SEQUENCE)] && $::env(ECO_VT_SEQUENCE) ne ""} {
    set sequence $::env(ECO_VT_SEQUENCE)
}
log_cmd repair_timing -setup -setup_margin $vt_setup_margin -repair_tns 100 -sequence $sequence \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "eco_vt: $name was added by the repair"
    }
    set before [dict get $masters $name]
    if {[$before getName] ne [[$inst getMaster] getName]} {
        if {[master_shapes $before] ne [master_shapes [$inst getMaster]]} {
            error "eco_vt: $name changed from [$before getName] to [[$inst getMaster] getName], whose shapes differ"
        }
        lappend swapped $inst
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "eco_vt: the repair removed cells"
}

# A swap to a faster flavour can take hold slack. Swaps are undone, worst
# first, while the worst hold slack is below both its value before the
# swaps and the ECO's hold margin.
set eco_hold_margin 6
set floor [expr {min($hold_before, $eco_hold_margin)}]
set undone 0
while {[worst_hold] < $floor && [llength $swapped] > 0} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
    set on_path {}
    foreach pin [[$path path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} {
            lappend on_path [$inst getName]
        }
    }
    set found 0
    foreach inst $swapped {
        if {[$inst getName] in $on_path} {
            set found 1
            $inst swapMaster [dict get $masters [$inst getName]]
            set swapped [lsearch -all -inline -not -exact $swapped $inst]
            incr undone
        }
    }
    if {!$found} {
        break
    }
}

puts [format "eco_vt: %d cells swapped, %d swaps undone for hold; worst setup %.1f ps, worst hold %.1f ps" \
    [llength $swapped] $undone [worst_setup] [worst_hold]]
report_corners

# The resizer drops the wires of a resized cell's nets, and may read those
# nets on estimates. The swaps are therefore written out, and
# eco_vt_apply.tcl makes them on the block as it was read, in a session of
# its own, keeping every wire.
set stream [open $results/5_5_eco_vt_swaps.txt w]
foreach inst $swapped {
    set line "[$inst getName] [[dict get $masters [$inst getName]] getName] [[$inst getMaster] getName]"
    puts "eco_vt: swap $line"
    puts $stream $line
}
close $stream
