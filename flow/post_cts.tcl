# ----------------------------------------------------------------------
# post_cts.tcl   Macro clocks on the tree, budgets, then repair
# ----------------------------------------------------------------------

# Register file clock pins onto the leaf net of their reference flop
set block [ord::get_db_block]
if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] != 24} {
    error "post_cts: expected 24 macro clock pins from pre_cts"
}
foreach item $::macro_clock_pins {
    lassign $item macro pin reference
    set flop [$block findInst $reference]
    if {$flop eq "NULL"} {
        error "post_cts: reference flop $reference of $macro/$pin is gone"
    }
    set leaf [[$flop findITerm CLK] getNet]
    [[$block findInst $macro] findITerm $pin] connect $leaf
}
puts "post_cts: [llength $::macro_clock_pins] macro clock pins on register leaf nets"

# Port budgets follow the tree's mean arrival, so the constraints are
# read again once the tree exists and before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
# CTS_SETUP_REPAIR = 0 repairs hold only (see the settings file for why)
if {$::env(CTS_SETUP_REPAIR)} {
    repair_timing_helper
} else {
    repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
