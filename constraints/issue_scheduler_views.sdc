# ----------------------------------------------------------------------
# issue_scheduler_views.sdc   Functional mode for the timing model
# ----------------------------------------------------------------------

# The neighbours' drivers and loads and the derates are left out, because
# the model's arcs would otherwise carry the driving cell of every input and
# the top applies its own derates.
source constraints/clocks_func.sdc

set_case_analysis 0 [get_ports scan_en]

source constraints/interface_func.sdc
source constraints/interface_test.sdc
source constraints/exceptions_reset.sdc
source constraints/exceptions_crossing.sdc
