# ----------------------------------------------------------------------
# macros.tcl   Register file banks above their issue ports
# ----------------------------------------------------------------------

set macro_master   fakeregfile_32x46
set band_offset_um 14.0
set channel_um     7.0

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Banks by query
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} {
        error "macros: $name is a [[$inst getMaster] getName], outside the macro set"
    }
    if {![regexp {u_queue_?\[?(\d+)\]?[./].*u_bank_(even|odd)[./]u_sram$} $name -> queue bank]} {
        error "macros: $name is no queue bank"
    }
    if {[dict exists $banks $queue $bank]} {
        error "macros: queue $queue has two $bank banks"
    }
    dict set banks $queue $bank $inst
}
set count 0
dict for {queue pair} $banks { incr count [dict size $pair] }
if {$count != 12 || [dict size $banks] != 6} {
    error "macros: found $count banks in [dict size $banks] queues, expected 12 in 6"
}

# Pair placement
set master   [[ord::get_db] findMaster $macro_master]
set width_um [expr {[$master getWidth] / double($dbu)}]
set y_um     [expr {[$core yMin] / double($dbu) + $band_offset_um}]

foreach queue [lsort -integer [dict keys $banks]] {
    set pins [get_ports -quiet iss_uop_$queue]
    if {![llength $pins]} {
        error "macros: no iss_uop_$queue pins"
    }
    set sum 0
    foreach port $pins {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set sum [expr {$sum + [$box xCenter]}]
    }
    set centre_um [expr {$sum / double([llength $pins]) / $dbu}]

    # Even bank mirrored, so that both banks face their pins into the channel
    set even [dict get $banks $queue even]
    set odd  [dict get $banks $queue odd]
    place_macro -macro_name [$even getName] -orientation MY \
        -location [list [expr {$centre_um - $channel_um / 2 - $width_um}] $y_um]
    place_macro -macro_name [$odd getName] -orientation R0 \
        -location [list [expr {$centre_um + $channel_um / 2}] $y_um]
    puts [format "macros: queue %d pair centred at %.3f um" $queue $centre_um]
}
