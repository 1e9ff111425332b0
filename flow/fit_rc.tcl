# ----------------------------------------------------------------------
# fit_rc.tcl   Placement and global-route parasitics written as SPEF
# ----------------------------------------------------------------------

# Runs through the ORFS run target on a build holding 5_1_grt.odb. The
# estimates take the kit's values, which fit_rc.py scales, whatever the
# flow sets, or those of FIT_RC_LAYERS when a candidate file is tried.
foreach name {FIT_RC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fit_rc: $name is not set"
    }
}
set out $::env(FIT_RC_OUT)
file mkdir $out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FIT_RC_LAYERS)] && $::env(FIT_RC_LAYERS) ne ""} {
    source $::env(FIT_RC_LAYERS)
}
set_propagated_clock [all_clocks]

# Placement estimate
estimate_parasitics -placement -spef_file $out/placement.spef

# Global-route estimate on the stage's own guides
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
if {$guided == 0} {
    error "fit_rc: 5_1_grt.odb holds no route guides"
}
puts "fit_rc: $guided nets with guides"
estimate_parasitics -global_routing -spef_file $out/global_route.spef
report_worst_slack -max -digits 1
puts "fit_rc: done"
