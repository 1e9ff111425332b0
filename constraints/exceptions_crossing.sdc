# ----------------------------------------------------------------------
# exceptions_crossing.sdc   Core and ring clock crossings, func mode
# ----------------------------------------------------------------------

# The ring clock is asynchronous to clk in functional mode and every
# crossing ends on a synchroniser or on a register qualified by one.
# The path into the ring domain is bounded to one clk period, so a
# multi-bit word held for the handshake settles within one core cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The path into the core domain is bounded to one period of clk, its
# destination, so the synchroniser's first stage sees a settled input.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
