# ----------------------------------------------------------------------
# interface_func.sdc   Functional port budgets at 900 MHz
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# Dispatch and flush
set_input_delay {*}$core_clock -max 555 [get_ports {disp_uop_* flush_id*}]
set_input_delay {*}$core_clock -min 0   [get_ports {disp_uop_* flush_id*}]

# Result tags
set_input_delay {*}$core_clock -max 610 [get_ports res_tag_*]
set_input_delay {*}$core_clock -min 0   [get_ports res_tag_*]

# Issue ports
set_output_delay {*}$core_clock -max 500 [get_ports iss_uop_*]
set_output_delay {*}$core_clock -min 0   [get_ports iss_uop_*]

# Dispatch credits
set_output_delay {*}$core_clock -max 445 [get_ports cred_return*]
set_output_delay {*}$core_clock -min 0   [get_ports cred_return*]
