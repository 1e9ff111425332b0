# ----------------------------------------------------------------------
# interface_test.sdc   Ring and scan port budgets, every mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Ring port, 40% of the ring clock period
set ring_clock  [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

set_input_delay  {*}$ring_clock -max $ring_budget [get_ports {ring_si ring_shift ring_load}]
set_input_delay  {*}$ring_clock -min 0            [get_ports {ring_si ring_shift ring_load}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0            [get_ports ring_so]

# Scan port, 40% of the core clock period of the mode
set scan_clock  [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$scan_clock -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_clock -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0            [get_ports scan_out*]
