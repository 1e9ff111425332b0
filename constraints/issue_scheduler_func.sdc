# ----------------------------------------------------------------------
# issue_scheduler_func.sdc   Functional mode, 900 MHz core clock
# ----------------------------------------------------------------------

source constraints/clocks_func.sdc

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/interface_func.sdc
source constraints/interface_test.sdc
source constraints/exceptions_reset.sdc
source constraints/exceptions_crossing.sdc
