# ----------------------------------------------------------------------
# issue_scheduler_flow.sdc   Implementation constraints, scan enable free
# ----------------------------------------------------------------------

# Functional clocks with scan_en left unconstrained, so that the flow
# also repairs shift paths for hold and times the scan enable tree.
source constraints/clocks_func.sdc
source constraints/derates.sdc
source constraints/ports.sdc
source constraints/interface_func.sdc
source constraints/interface_test.sdc
source constraints/exceptions_reset.sdc
source constraints/exceptions_crossing.sdc
