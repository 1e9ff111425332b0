# ----------------------------------------------------------------------
# pins.tcl   Block pins placed from the pin order file
# ----------------------------------------------------------------------

proc port_bits {name} {
    set bits [dict create]
    foreach port [get_ports -quiet $name] {
        set full [get_full_name $port]
        set index -1
        regexp {\[(\d+)\]$} $full -> index
        dict set bits $full $index
    }
    if {![llength $bits]} {
        error "pins: no port matches $name"
    }
    set ranked [lmap {full index} $bits {list $index $full}]
    return [lmap bit [lsort -integer -index 0 $ranked] {lindex $bit 1}]
}

proc interleave {buses} {
    set ranked {}
    foreach bus $buses {
        set count [llength $bus]
        for {set index 0} {$index < $count} {incr index} {
            lappend ranked [list [expr {($index + 0.5) / $count}] [lindex $bus $index]]
        }
    }
    return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

proc nearest_track {tracks position} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $position) < abs($best - $position)} {
            set best $track
        }
    }
    return $best
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Pin order file
set pitch  [dict create]
set groups {}
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "pitch"} {
        dict set pitch [lindex $words 1] [lindex $words 2]
    } else {
        lappend groups $words
    }
}
close $order_file

# Edge geometry
set layer(south) M5
set layer(north) M5
set layer(west)  M4
set layer(east)  M4

set placed [dict create]

foreach group $groups {
    lassign $group edge centre
    set items [lrange $group 2 end]

    set ports {}
    foreach item $items {
        set buses [lmap name [split $item +] {port_bits $name}]
        lappend ports {*}[interleave $buses]
    }

    set routing_layer [$tech findLayer $layer($edge)]
    set tracks_grid   [$block findTrackGrid $routing_layer]
    set width         [expr {[$routing_layer getWidth] / double($dbu)}]
    set step          [expr {round([dict get $pitch $edge] * $dbu)}]
    lassign [split $centre /] numerator denominator
    set fraction      [expr {double($numerator) / ($denominator eq "" ? 1 : $denominator)}]

    if {$edge in {south north}} {
        set tracks [$tracks_grid getGridX]
        set middle [expr {[$core xMin] + $fraction * [$core dx]}]
        set size   [list $width 0.144]
    } else {
        set tracks [$tracks_grid getGridY]
        set middle [expr {[$core yMin] + $fraction * [$core dy]}]
        set size   [list 0.144 $width]
    }
    set first [nearest_track $tracks [expr {$middle - ([llength $ports] - 1) * $step / 2.0}]]

    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        switch $edge {
            south { set location [list [expr {$along / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list [expr {$along / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$along / double($dbu)}]] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$along / double($dbu)}]] }
        }
        if {[dict exists $placed $port]} {
            error "pins: $port is listed twice"
        }
        place_pin -pin_name $port -layer $layer($edge) -location $location \
            -pin_size $size -force_to_die_boundary
        dict set placed $port $edge
        incr index
    }
}

# Every port listed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: [$bterm getName] is not in $::env(PIN_ORDER_FILE)"
    }
}
puts "pins: [dict size $placed] placed from [file tail $::env(PIN_ORDER_FILE)]"
