# ----------------------------------------------------------------------
# layer_rc.tcl   Kit wire values, placement estimate fitted to routing
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The placement estimate takes 1.385 times the kit's signal resistance and
# 1.161 times its capacitance, fitted by fit_rc.py to the far-sink delay of
# P25's extracted nets of 16 loads and more (fit_rc_p25.txt). With the kit's
# values those nets read 0.76 (16 to 31 loads) and 0.49 (32 and more) of
# their routed delay. Nets of fewer than 8 loads are then overestimated by
# 0.1 to 1.9 ps on average.
set_wire_rc -signal -resistance 4.475e-02 -capacitance 2.011e-01
