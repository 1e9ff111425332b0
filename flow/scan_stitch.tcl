# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ----------------------------------------------------------------------

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global
global block syncs source_cache port_buffer_master core_box

set block [ord::get_db_block]
set db    [ord::get_db]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_L in the libraries"
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set west [[$::block getDieArea] xMin]
    foreach bpin [$bterm getBPins] {
        if {[[$bpin getBBox] xMin] != $west} {
            error "scan_stitch: port $name is not on the west edge"
        }
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: port $name has no net"
    }
    return $net
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "scan_stitch: no scan_in port"
}
if {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    error "scan_stitch: more scan_out than scan_in ports"
}
set scan_enable [port_net scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_net($chain)  [port_net "scan_in\[$chain\]"]
    set out_net($chain) [port_net "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Expected flops from the synthesis netlist
# ----------------------------------------------------------------------

# Every flop that synthesis placed outside a synchroniser must be
# in a chain. The synchroniser modules are kept, each with its own name.
set netlist_file [open $::env(RESULTS_DIR)/1_2_yosys.v]
set module     ""
set expected   0
set sync_flops 0
set async_flops 0
set syncs      {}
foreach line [split [read $netlist_file] \n] {
    if {[regexp {^\s*module\s+\\?(\S+)} $line -> module]} continue
    if {[regexp {^\s*\\?sync_cell\S*\s+\\?(\S+)\s*\(} $line -> sync]} {
        lappend syncs $sync
        continue
    }
    if {[regexp {^\s*DFFASRHQNx\d_ASAP7_75t_\w+\s} $line]} {
        incr async_flops
        continue
    }
    if {![regexp {^\s*DFFHQNx\d_ASAP7_75t_\w+\s} $line]} continue
    if {[string match sync_cell* $module]} {
        incr sync_flops
    } else {
        incr expected
    }
}
close $netlist_file

proc in_synchroniser {name} {
    foreach sync $::syncs {
        if {[string first "$sync/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Clock and scan enable of every flop
# ----------------------------------------------------------------------

# Walks from an input pin back through buffers, inverters and clock
# gates, and returns where it ended (a port, an open net or another
# cell) with the inversion count.
proc source_port {iterm through_gates} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list open "open pin" 0]
    }
    set key "$net $through_gates"
    if {[info exists ::source_cache($key)]} {
        return $::source_cache($key)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set result [list port [[lindex $bterms 0] getName] 0]
    } else {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        set result [list open "undriven net [$net getName]" 0]
        if {$driver ne "NULL"} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB\d)} $master]} {
                set result [source_port [$inst findITerm A] $through_gates]
            } elseif {[regexp {^INV} $master]} {
                lassign [source_port [$inst findITerm A] $through_gates] kind origin inversions
                set result [list $kind $origin [expr {$inversions + 1}]]
            } elseif {$through_gates && [regexp {^ICG} $master]} {
                set result [source_port [$inst findITerm CLK] $through_gates]
            } else {
                set result [list cell "[$inst getName] ($master)" 0]
            }
        }
    }
    set ::source_cache($key) $result
    return $result
}

set flops   {}
set domains [dict create]
set kept    0
set async_kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    # A flop with an asynchronous clear has no scan form and stays out of
    # the chains
    if {[string match DFFASRHQN* $master]} {
        incr async_kept
        continue
    }
    if {[string match DFFHQN* $master]} {
        if {![in_synchroniser $name]} {
            error "scan_stitch: plain flop $name outside a synchroniser"
        }
        incr kept
        continue
    }
    if {![string match SDFH* $master]} continue

    lassign [source_port [$inst findITerm SE] 0] kind origin inversions
    if {$kind ne "port" || $origin ne "scan_en" || $inversions % 2} {
        error "scan_stitch: SE of $name comes from $origin, not scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: SI of $name is already connected"
    }
    lassign [source_port [$inst findITerm CLK] 1] kind origin inversions
    if {$kind ne "port"} {
        error "scan_stitch: clock of $name comes from $origin"
    }
    set domain [expr {$inversions % 2 ? "~$origin" : $origin}]

    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains $domain [expr {[llength $flops] - 1}]
}

set total [llength $flops]
if {$total != $expected} {
    error "scan_stitch: $total scan flops, the synthesis netlist has $expected outside synchronisers"
}
if {$async_kept != $async_flops} {
    error "scan_stitch: $async_kept flops with an asynchronous clear, the synthesis netlist has $async_flops"
}
puts "scan_stitch: $async_kept flops with an asynchronous clear kept out of the chains"
if {$kept != $sync_flops} {
    error "scan_stitch: $kept synchroniser flops, the synthesis netlist has $sync_flops"
}

# The domain with the most flops fills the stripes, every other
# domain is one segment at the start of a chain.
set core_domain ""
dict for {domain members} $domains {
    if {$core_domain eq "" || [llength $members] > [llength [dict get $domains $core_domain]]} {
        set core_domain $domain
    }
}
set core_flops [lmap index [dict get $domains $core_domain] {lindex $flops $index}]
set segments   [dict remove $domains $core_domain]
if {[dict size $segments] > $chain_count} {
    error "scan_stitch: [dict size $segments] clock domains beside $core_domain, more than the chains"
}

# ----------------------------------------------------------------------
# Chain lengths and stripes
# ----------------------------------------------------------------------

set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain) [expr {$base + ($chain < $extra)}]
}

# Stripes of equal count by y, south to north, give the chain of each
# segment. That chain then takes fewer core flops.
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set owner [dict create]
dict for {domain members} $segments {
    set y_sum 0
    foreach index $members {
        incr y_sum [lindex $flops $index 2]
    }
    set centre_y [expr {$y_sum / double([llength $members])}]
    set best -1
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[dict exists $owner $chain]} continue
        set low  [lindex $core_flops [expr {$chain * $core_count / $chain_count}] 2]
        set high [lindex $core_flops [expr {($chain + 1) * $core_count / $chain_count - 1}] 2]
        set distance [expr {$centre_y < $low ? $low - $centre_y : ($centre_y > $high ? $centre_y - $high : 0)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $chain
            set best_distance $distance
        }
    }
    dict set owner $best $domain
    if {$length($best) <= [llength $members]} {
        error "scan_stitch: $domain has [llength $members] flops, more than a chain of $length($best)"
    }
}

# Out east along the lower half of a group and back west along the
# upper half, so that the group starts and ends at its west side.
proc out_and_back {group} {
    set group [lsort -integer -index 2 $group]
    set half  [expr {[llength $group] / 2}]
    set east  [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set west  [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    return [concat $east $west]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain element kind domain instance"

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set summary  {}
    set core_length $length($chain)

    if {[dict exists $owner $chain]} {
        set domain  [dict get $owner $chain]
        set members [lmap index [dict get $segments $domain] {lindex $flops $index}]
        foreach item [out_and_back $members] {
            lappend elements [list flop $domain [lindex $item 0]]
        }
        lappend elements [list lockup $domain [lindex $elements end 2]]
        lappend summary "$domain [llength $members]" lockup
        incr core_length -[llength $members]
    }
    set stripe [lrange $core_flops $start [expr {$start + $core_length - 1}]]
    incr start $core_length
    foreach item [out_and_back $stripe] {
        lappend elements [list flop $core_domain [lindex $item 0]]
    }
    lappend summary "$core_domain $core_length"

    # SI of each flop on the net before it, functional loads of QN kept
    set previous $in_net($chain)
    set position 0
    set index    0
    foreach element $elements {
        lassign $element kind domain inst
        if {$kind eq "lockup"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            set box   [$inst getBBox]
            $latch setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
            set previous [output_net [$latch findITerm Q] "scan_lockup_${chain}_q"]
            puts $chain_file "$chain $index lockup $domain [$latch getName]"
            incr index
            continue
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_${chain}_$position"]
        puts $chain_file "$chain $index flop $domain [$inst getName]"
        incr index
        incr position
    }

    # Tie of the output port removed, its net taken over by the last QN.
    # Synthesis may share one tie among the ports through a buffer each,
    # and the shared tie goes with its last load.
    foreach iterm [$out_net($chain) getITerms] {
        set driver [$iterm getInst]
        set tie    $driver
        if {[regexp {^BUFx} [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            set tie ""
            foreach tie_iterm [$tie_net getITerms] {
                if {[$tie_iterm isOutputSignal]} {
                    set tie [$tie_iterm getInst]
                }
            }
            odb::dbInst_destroy $driver
            if {$tie eq "" || [llength [$tie_net getITerms]] > 1} {
                if {$tie eq "" || ![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
                    error "scan_stitch: scan_out\[$chain\] is buffered from no tie cell"
                }
                continue
            }
        }
        if {![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    if {[llength [$previous getBTerms]]} {
        error "scan_stitch: the last flop of chain $chain already drives a port"
    }
    foreach iterm [$previous getITerms] {
        $iterm disconnect
        $iterm connect $out_net($chain)
    }
    odb::dbNet_destroy $previous

    set first [lindex $elements 0 2]
    set last  [lindex $elements end 2]
    if {[in_synchroniser [$last getName]]} {
        error "scan_stitch: chain $chain ends on the synchroniser flop [$last getName]"
    }
    set chain_length($chain) $position
    puts [format "scan_stitch: chain %2d  length %4d  %-30s  first %s  last %s" $chain $position \
        [join $summary " + "] [$first getName] [$last getName]]
}
close $chain_file

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The flow buffers ports before placement, when the scan inputs have no
# load and the scan outputs a tie. Each scan port now gets a buffer of its
# own beside its pin, between the port and the chain.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} {
    error "scan_stitch: no BUFx2_ASAP7_75t_L in the libraries"
}
set core_box [$block getCoreArea]

proc port_buffer {port_name direction} {
    set bterm [$::block findBTerm $port_name]
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {$direction eq "in" && [llength $iterms] == 1 &&
        [regexp {^BUFx} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        return 0
    }
    set safe   [string map {[ _ ] ""} $port_name]
    set buffer [odb::dbInst_create $::block $::port_buffer_master "scan_port_buf_$safe"]
    set net    [odb::dbNet_create $::block "scan_port_net_$safe"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setLocation [expr {[$::core_box xMin] + 400}] $y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    if {$direction eq "in"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    return 1
}

set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr port_buffers [port_buffer "scan_in\[$chain\]" in]
    incr port_buffers [port_buffer "scan_out\[$chain\]" out]
}
puts "scan_stitch: $port_buffers scan port buffers"
global_connect

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {$open_inputs} {
    error "scan_stitch: $open_inputs SI pins still open"
}
if {$start != $core_count} {
    error "scan_stitch: [expr {$core_count - $start}] core flops left out of the chains"
}
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean     [expr {$total / double($chain_count)}]
if {$longest > 1.1 * $mean || $shortest < 0.9 * $mean} {
    error "scan_stitch: chain lengths $shortest to $longest, more than 10% off the mean $mean"
}
set latches [dict size $segments]
puts "scan_stitch: $total flops in $chain_count chains of $shortest to $longest,\
    $latches lockup [expr {$latches == 1 ? "latch" : "latches"}]"
