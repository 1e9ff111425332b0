# ----------------------------------------------------------------------
# report_timing.tcl   Worst setup slack by path class
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# After the tree, the budgets follow its arrivals and the clocks propagate
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}

set macro_cells [get_cells -quiet -filter "ref_name == fakeregfile_32x46"]
set macro_in    [get_pins -quiet -of_objects $macro_cells -filter "direction == input"]
set registers   [all_registers -edge_triggered]
set reg_data    [all_registers -edge_triggered -data_pins]
set reg_clocks  [all_registers -edge_triggered -clock_pins]
set inputs      [all_inputs -no_clocks]

set classes [list \
    in2reg     [list -from $inputs     -to $reg_data] \
    reg2reg    [list -from $reg_clocks -to $reg_data] \
    reg2out    [list -from $reg_clocks -to [all_outputs]] \
    in2out     [list -from $inputs     -to [all_outputs]] \
    reg2macro  [list -from $reg_clocks -to $macro_in] \
    in2macro   [list -from $inputs     -to $macro_in] \
    macro2reg  [list -from $macro_cells -to $reg_data] \
    macro2out  [list -from $macro_cells -to [all_outputs]] \
]

puts [format "%-10s %10s  %-45s %s" class "slack_ps" startpoint endpoint]
foreach {class selection} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {![llength $paths]} {
        puts [format "%-10s %10s" $class "none"]
        continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    puts [format "%-10s %10.1f  %-45s %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
