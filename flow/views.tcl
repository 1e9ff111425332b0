# ----------------------------------------------------------------------
# views.tcl   Abstract and timing model of one corner
# ----------------------------------------------------------------------

# One corner is loaded a session, since with several loaded the fast
# model takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "6_final.odb"}]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views: one corner a session, got '$corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views

# Clock port environment
# write_timing_model adds the slew at the clock port to every arc, so a
# driving cell or input transition in the SDC would reach the top twice.
set written $views/.views_$corner.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set constraints [read $channel]
close $channel
file delete $written
foreach command {set_driving_cell set_input_transition} {
    if {[regexp -line "^$command " $constraints]} {
        error "views: $command in $::env(VIEWS_SDC), which the timing model must not see"
    }
}

# Parasitics extracted by the final stage. The kit has one set of
# extraction rules, so the one file serves both corners.
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model includes the source latency, which the top gives itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/issue_scheduler_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/issue_scheduler.lef
}
