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
