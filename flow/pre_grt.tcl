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

# Layer values of this stage's estimate: the kit's, with resistance (vias
# included) times 1.029 and capacitance times 1.097, fitted by fit_rc.py to
# the far-sink delay of P25's extracted nets of 16 loads and more
# (fit_rc_p25.txt). Set here, they reach only this stage's estimate and
# repair, and the clock tree keeps the kit's M5.
set_layer_rc -layer M2 -resistance 4.758e-02 -capacitance 2.025e-01
set_layer_rc -layer M3 -resistance 3.739e-02 -capacitance 1.689e-01
set_layer_rc -layer M4 -resistance 2.090e-02 -capacitance 2.079e-01
set_layer_rc -layer M5 -resistance 1.987e-02 -capacitance 1.883e-01
set_layer_rc -layer M6 -resistance 1.221e-02 -capacitance 1.933e-01
set_layer_rc -layer M7 -resistance 1.290e-02 -capacitance 1.613e-01
set_layer_rc -via   V1 -resistance 1.770e-02
set_layer_rc -via   V2 -resistance 1.770e-02
set_layer_rc -via   V3 -resistance 1.770e-02
set_layer_rc -via   V4 -resistance 1.215e-02
set_layer_rc -via   V5 -resistance 1.215e-02
set_layer_rc -via   V6 -resistance 8.440e-03
set_layer_rc -via   V7 -resistance 8.440e-03

# Setup is repaired at global route to 45 ps above the clock's edge. In P23
# the repair brought the worst group, the R1 to R2 stage of the ready-time
# prediction, to -0.05 ps on the global-route estimate, and the routed
# wires, extracted with the kit's rules, took it to -47.4 ps (Run record,
# section 21). The margin applies to this stage's repair only; the stage
# runs in a process of its own, so later stages do not see it.
set ::env(SETUP_SLACK_MARGIN) 45

# Hold is repaired here to the scan hop margin on every endpoint. The tree
# stage already gave functional endpoints the full margin, and at the full
# margin this repair would buffer the scan hops again.
set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
