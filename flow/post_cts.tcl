# ----------------------------------------------------------------------
# post_cts.tcl   Macro clocks on the tree, budgets, then repair
# ----------------------------------------------------------------------

# Each register file clock pin loads 25 fF, as much as forty flops, and
# on a shared leaf net it slowed that leaf's clock edges past the clock
# slew limit (P11). Each pin therefore gets a clock buffer of its own
# beside it, a sibling of the leaf driver of its reference flop: it is
# driven from the net above that leaf, so the bank is clocked about when
# the reference flop is.
set block [ord::get_db_block]
set db    [ord::get_db]
if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] != 24} {
    error "post_cts: expected 24 macro clock pins from pre_cts"
}
set macro_clock_master [$db findMaster BUFx12_ASAP7_75t_L]
if {$macro_clock_master eq "NULL"} {
    error "post_cts: no BUFx12_ASAP7_75t_L in the libraries"
}
set siblings 0
foreach item $::macro_clock_pins {
    lassign $item macro pin reference
    set flop [$block findInst $reference]
    if {$flop eq "NULL"} {
        error "post_cts: reference flop $reference of $macro/$pin is gone"
    }
    set leaf [[$flop findITerm CLK] getNet]
    # The net above the leaf, when a buffer of the tree drives the leaf
    set source $leaf
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^BUFx} [[$driver getMaster] getName]]} {
                set source [[$driver findITerm A] getNet]
                incr siblings
            }
        }
    }
    set bank  [$block findInst $macro]
    set iterm [$bank findITerm $pin]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
        error "post_cts: $macro/$pin has no pin shape"
    }
    # Beside the bank's pin edge, in the channel; legalised below
    set box [$bank getBBox]
    set gap 2000
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set name   "macro_clock_buf_[string map {. _ / _} $macro]_$pin"
    set buffer [odb::dbInst_create $block $macro_clock_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
global_connect
puts "post_cts: [llength $::macro_clock_pins] macro clock pins on buffers of their own,\
    $siblings beside a leaf buffer"

# Port budgets follow the tree's mean arrival, so the constraints are
# read again once the tree exists and before any timing repair.
set ::clock_tree_built 1

# The tree stage repairs on the kit's signal wire values. With the values
# fitted for placement (layer_rc.tcl), which overestimate nets of fewer than
# 16 loads by up to twice, P27's repair held at -99 ps on clock gate enables
# for 1,300 iterations without converging.
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement

# Slew and capacitance with the margins of the settings file, since routed
# wires came out longer than the placement estimates (P11: 178 pins over
# the slew limit at SS)
repair_design_helper

# Scan inputs
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] == 0} {
    error "post_cts: no scan flop SI pins found"
}

# Functional endpoints first, with the full hold margin. The scan hops are
# held out of this pass and repaired afterwards to SCAN_HOLD_SLACK_MARGIN,
# because their nets are short local wires that the estimate gets nearly
# right, and the full margin buffered hops of 0.6 ps skew (P25: 4,322 of
# the 5,005 hold buffers). The exception is removed before the SDC is
# written, so later stages and the sign-off check every SI pin as before.
set_false_path -hold -to $scan_inputs

# CTS_SETUP_REPAIR = 0 repairs hold only (see the settings file for why)
if {$::env(CTS_SETUP_REPAIR)} {
    repair_timing_helper
} else {
    repair_timing_helper -hold
}

# Scan hops
unset_path_exceptions -hold -to $scan_inputs
log_cmd repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
