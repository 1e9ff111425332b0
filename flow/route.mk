# ----------------------------------------------------------------------
# route.mk   Routing and final report settings of the issue scheduler
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report_pre.tcl

# Setup and hold are repaired on global-route estimates, which see the long
# wires that the placement estimates miss (-103 ps to -0.05 ps in 19 minutes
# on the P22 tree, no overflow). Detailed routing stops after a fixed number
# of iterations, so that a pass ends within a working day however many
# violations remain. P11 stopped after four iterations with 193 violations;
# the later iterations work on few violations and take minutes each.
# Antennas are repaired at global route only: each repair after detailed
# routing runs the router again.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR      = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 10

# Global routing lays each net on the layers by its resistance, so that long
# nets go up to M5 to M7 (-resistance_aware, in the first route and in each
# incremental route of the stage). The ECO stage's incremental route with
# the option halved what its router took back in trial Q1 (31.9 ps where
# P35 lost 61.5 ps), and P35's route stage lost 58.8 ps between its global
# route estimate (-43.1 ps) and its routed block (-101.9 ps).
export ENABLE_RESISTANCE_AWARE      = 1
