# ----------------------------------------------------------------------
# interface_shift.sdc   Functional ports held by the tester
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock  [at_mean_arrival clk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$core_clock -max $core_budget [get_ports {disp_uop_* flush_id* res_tag_*}]
set_input_delay  {*}$core_clock -min 0            [get_ports {disp_uop_* flush_id* res_tag_*}]
set_output_delay {*}$core_clock -max $core_budget [get_ports {iss_uop_* cred_return*}]
set_output_delay {*}$core_clock -min 0            [get_ports {iss_uop_* cred_return*}]
