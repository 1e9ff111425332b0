# ----------------------------------------------------------------------
# eco_skew.tcl   Later clock for capture flops with slack to give
# ----------------------------------------------------------------------
# Sourced by eco.tcl on the routed block, with the extracted wires read.
#
# In P31 the setup misses at the slow corner all ended on
# u_steering.s_prefer_q (down to -54.0 ps), while the paths that those
# flops launch had 140 ps or more of setup slack and their D inputs 115 ps
# or more of hold slack at that corner. A flop of that kind can take its
# clock later: the paths into it gain what the paths out of it lose. The
# tree builder balances every leaf and ignores set_clock_latency on pins,
# so the delay is built here, after the tree, as buffers between a leaf
# net and the clock pins of such flops (useful skew).
#
# A flop qualifies when its D input ends a setup path below `limit` ps at
# the slow corner (0: a miss; the sizing repair takes the rest up to its
# margin without moving clock pins), the paths from its output have at
# least q_slack ps of setup slack and its D input at least hold_slack ps of
# hold slack (pin slacks, the worst over the loaded corners). Its clock pin
# is moved behind a chain of up to `stages` buffers of master `master`, one
# chain for each leaf net and stage count, placed at the centre of the
# moved clock pins. A flop takes only as many stages, at stage_ps ps each,
# as keep its clock within port_skew ps of the mean arrival of clk at the
# slow corner: sign-off holds registers on port paths within 5% of the
# period of that mean, and every flop is held so here, since telling the
# port registers apart took a path search of about 40 s a flop. The new nets are clock nets; the rest of the ECO stage places
# and routes them with its other changes, and its hold repair runs after
# this step.

# The mean clock arrival of clk at the slow corner, as sign-off's SDC
# helper gives it to the port budgets and the port skew check
proc eco_skew_mean {scene} {
    if {[info procs ::mean_clock_arrival] eq ""} {
        source /opt/signoff/sdc.tcl
    }
    set mean [mean_clock_arrival clk $scene]
    puts [format "eco_skew: mean clock arrival of clk at %s %.1f ps" $scene $mean]
    return $mean
}

proc eco_skew_late_capture {scene limit q_slack hold_slack master stages stage_ps port_skew} {
    set block [ord::get_db_block]
    set mean  [eco_skew_mean $scene]
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "eco_skew: no master $master"
    }
    set ends [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
    # Qualifying clock pins, by leaf net
    set by_leaf [dict create]
    set looked 0
    if {![info exists ::eco_skew_index]} {
        set ::eco_skew_index 0
    }
    # The path ends are read to names and numbers before any change, since
    # an edit of the netlist leaves them stale
    set paths {}
    foreach path_end $ends {
        set points [get_property $path_end points]
        lappend paths [list [get_full_name [get_property [lindex $points end] pin]] [get_property $path_end slack]]
    }
    foreach path $paths {
        lassign $path name path_slack
        if {![regexp {^(.*)/D$} $name - flop]} {
            continue
        }
        set pin [get_pins $name]
        incr looked
        set clock_pin [get_pins -quiet $flop/CLK]
        set out_pin   [get_pins -quiet $flop/QN]
        if {$out_pin eq ""} {
            set out_pin [get_pins -quiet $flop/Q]
        }
        if {$clock_pin eq "" || $out_pin eq ""} {
            continue
        }
        set out_slack  [get_property $out_pin slack_max]
        set hold       [get_property $pin slack_min]
        set leaf       [get_full_name [get_nets -of_objects $clock_pin]]
        set verdict    [expr {$out_slack >= $q_slack && $hold >= $hold_slack}]
        # Only as many stages as keep the clock within port_skew ps of the
        # mean arrival at the slow corner, at stage_ps a stage
        set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
        set flop_stages [expr {min($stages, int(floor(($port_skew - $offset) / $stage_ps)))}]
        if {$flop_stages < 1} {
            set verdict 0
        }
        puts [format "eco_skew: %s setup %.1f ps, from its output %.1f ps, hold %.1f ps, clock %+.1f ps from the mean, leaf %s: %s" \
                  $flop $path_slack $out_slack $hold $offset $leaf \
                  [expr {$verdict ? "$flop_stages stages" : "left"}]]
        if {$verdict} {
            dict lappend by_leaf [list $leaf $flop_stages] $flop
        }
    }
    # Pin slacks are the worst over the loaded corners
    set moved 0
    dict for {key flops} $by_leaf {
        lassign $key leaf stages
        set pins {}
        set cx 0
        set cy 0
        foreach flop $flops {
            set iterm [sta::sta_to_db_pin [get_pins $flop/CLK]]
            lassign [$iterm getAvgXY] ok x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
            lappend pins [get_pins $flop/CLK]
        }
        set cx [expr {round($cx / double([llength $flops]))}]
        set cy [expr {round($cy / double([llength $flops]))}]
        set net [get_nets $leaf]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            incr ::eco_skew_index
            set buffer_name "eco_skew_$::eco_skew_index"
            insert_buffer -buffer_cell $master -net $net -load_pins $pins \
                -buffer_name $buffer_name -net_name "${buffer_name}_net"
            # The buffer is the new driver of the first moved clock pin
            set new_net [[sta::sta_to_db_pin [get_pins [lindex $flops 0]/CLK]] getNet]
            set buffer "NULL"
            foreach iterm [$new_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "NULL" || [$new_net getName] eq $leaf} {
                error "eco_skew: insert_buffer put no $master before the clock pins on $leaf"
            }
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            $new_net setSigType CLOCK
            set net [get_nets [$new_net getName]]
        }
        incr moved [llength $flops]
        puts "eco_skew: [llength $flops] clock pins of $leaf behind $stages x $master"
    }
    puts "eco_skew: $looked flops at endpoints below $limit ps, $moved with a later clock"
    return $moved
}
