# ----------------------------------------------------------------------
# views_sdc.tcl   Stand-alone SDC of one mode for the hand-off
# ----------------------------------------------------------------------

# Both corners are loaded, as in the flow's own sessions, so the
# reference pin of each port budget is the register nearest the mean
# clock arrival over both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set mode   $::env(VIEWS_MODE)
set source constraints/issue_scheduler_$mode.sdc
set ::clock_tree_built 1
read_sdc $source

# Timing with the project's files, for a reread of the written one
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

# Written constraints
set views $::env(VIEWS_DIR)
file mkdir $views
set target $views/issue_scheduler_$mode.sdc
write_sdc -no_timestamp $target.body

set channel [open $target.body]
set body [read $channel]
close $channel
file delete $target.body

# The written file must stand alone, so nothing may call back into a
# script or a helper of the session that read the project's files.
if {[regexp -line {^\s*source\s} $body]} {
    error "views_sdc: a source command in the written SDC of mode $mode"
}
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/} {
    if {[string first $word $body] >= 0} {
        error "views_sdc: '$word' in the written SDC of mode $mode"
    }
}
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
    if {![regexp "\n$command " $body]} {
        error "views_sdc: no $command in the written SDC of mode $mode"
    }
}

set rule [string repeat - 70]
set channel [open $target w]
puts $channel "# $rule"
puts $channel "# issue_scheduler_$mode.sdc   Generated hand-off constraints, do not edit"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Written by flow/views_sdc.tcl with OpenSTA's write_sdc from $source,"
puts $channel "# read on the routed block 6_final.odb with its parasitics at the corners"
puts $channel "# [join $::env(CORNERS) { and }]. Every -reference_pin is the register clock pin that"
puts $channel "# this layout has nearest the mean clock arrival."
puts $channel ""
puts -nonewline $channel $body
close $channel
puts "views_sdc: wrote $target"
