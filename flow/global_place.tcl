# ----------------------------------------------------------------------
# global_place.tcl   Global placement with the window anchored
# ----------------------------------------------------------------------

utl::set_metrics_stage "globalplace__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc

set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

set block   [ord::get_db_block]
set dbu     [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core    [$block getCoreArea]
set density [place_density_with_lb_addon]

# Quadratic placement from the core centre
log_cmd global_placement -skip_nesterov_place -force_center_initial_place -density $density

# ----------------------------------------------------------------------
# Window area
# ----------------------------------------------------------------------

set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set band_height [expr {[$core yMax] - $macro_top}]

lassign $::env(WINDOW_AREA) unit east_from east_to north_from north_to
set x_from [expr {[$core xMin] + $east_from * [$core dx]}]
set x_to   [expr {[$core xMin] + $east_to * [$core dx]}]
set y_from [expr {$macro_top + $north_from * $band_height}]
set y_to   [expr {$macro_top + $north_to * $band_height}]

set members {}
foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend members [list $inst $x $y]
    }
}
set count [llength $members]
if {$count == 0} {
    error "global_place: no registers of $unit"
}

# ----------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------

# The registers are spread over the area on a grid, in the order of their
# quadratic positions, and every ANCHOR_STEP-th one stays firm while the
# block spreads. Seeded positions alone do not hold, because the first
# spreading iterations pull every cell back to the centre, and the window
# then leaves on whichever side the netlist happens to favour.
set columns [expr {int(ceil(sqrt($count * ($x_to - $x_from) / double($y_to - $y_from))))}]
set rows    [expr {int(ceil($count / double($columns)))}]
set step    $::env(ANCHOR_STEP)
set by_x    [lsort -integer -index 1 $members]
set anchors {}
set index   0
for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    set row 0
    foreach member [lsort -integer -index 2 $slice] {
        set inst [lindex $member 0]
        $inst setLocation \
            [expr {round($x_from + ($column + 0.5) * ($x_to - $x_from) / $columns)}] \
            [expr {round($y_from + ($row + 0.5) * ($y_to - $y_from) / $rows)}]
        if {$index % $step == 0} {
            $inst setPlacementStatus FIRM
            lappend anchors $inst
        }
        incr row
        incr index
    }
}
puts [format "global_place: %d registers of %s over (%.1f, %.1f) to (%.1f, %.1f) um, %d anchors" \
    $count $unit [expr {$x_from / $dbu}] [expr {$y_from / $dbu}] [expr {$x_to / $dbu}] \
    [expr {$y_to / $dbu}] [llength $anchors]]

# ----------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------

# GPL_KEEP_OVERFLOW: the timing-driven iterations keep their buffering in
# the netlist only below this overflow. GPL_REWEIGHT_OVERFLOW: the overflows
# (in percent) at which the timing-driven iterations run. GPL_NET_WEIGHT_MAX:
# the weight of the worst net in those iterations.
set timing_args {}
if {[info exists ::env(GPL_KEEP_OVERFLOW)] && $::env(GPL_KEEP_OVERFLOW) ne ""} {
    lappend timing_args -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)
}
if {[info exists ::env(GPL_REWEIGHT_OVERFLOW)] && $::env(GPL_REWEIGHT_OVERFLOW) ne ""} {
    lappend timing_args -timing_driven_net_reweight_overflow $::env(GPL_REWEIGHT_OVERFLOW)
}

if {[info exists ::env(GPL_NET_WEIGHT_MAX)] && $::env(GPL_NET_WEIGHT_MAX) ne ""} {
    lappend timing_args -timing_driven_net_weight_max $::env(GPL_NET_WEIGHT_MAX)
}
log_cmd global_placement -skip_initial_place -density $density \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -routability_driven -timing_driven {*}$timing_args \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)

foreach inst $anchors {
    $inst setPlacementStatus PLACED
}

log_cmd estimate_parasitics -placement
report_metrics 3 "global place" false false

source_step_tcl POST GLOBAL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
