# ----------------------------------------------------------------------
# final_report_pre.tcl   Resistance of the M8 and M9 straps
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
