# ----------------------------------------------------------------------
# pre_grt.tcl   Layer adjustments for global routing
# ----------------------------------------------------------------------

# The stock 0.25 on every layer left M2 at 56% and M7 at 3% in run P8, and
# M2 then held most of the detailed router's violations in the trial. Lower
# layers are derated harder, so that longer wires move up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

# Setup is repaired at global route to 45 ps above the clock's edge. In P23
# the repair brought the worst group, the R1 to R2 stage of the ready-time
# prediction, to -0.05 ps on the global-route estimate, and the routed
# wires, extracted with the kit's rules, took it to -47.4 ps (Run record,
# section 21). The margin applies to this stage's repair only; the stage
# runs in a process of its own, so later stages do not see it.
set ::env(SETUP_SLACK_MARGIN) 45
