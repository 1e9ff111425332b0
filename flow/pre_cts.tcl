# ----------------------------------------------------------------------
# pre_cts.tcl   Register file clock pins held off the tree builder
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from
# the flops. Each bank's clock pins are taken off their net here and put
# back on the leaf net of a flop of the same gated clock after the tree.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin has no net"
        }

        # Nearest flop on the same net
        set box [$inst getBBox]
        set best ""
        set best_distance 1e12
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[[$sink getMTerm] getName] ne "CLK"} continue
            if {![regexp {^(SDFH|DFFHQN)x} [[$sink_inst getMaster] getName]]} continue
            set sink_box [$sink_inst getBBox]
            set distance [expr {abs([$sink_box xMin] - [$box xMin]) + abs([$sink_box yMin] - [$box yMin])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$sink_inst getName]
            }
        }
        if {$best eq ""} {
            error "pre_cts: no flop shares the clock of [$inst getName]/$pin"
        }

        $iterm disconnect
        lappend ::macro_clock_pins [list [$inst getName] $pin $best]
    }
}

puts "pre_cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
