# ----------------------------------------------------------------------
# clocks_shift.sdc   Tester clocks while the scan chains shift
# ----------------------------------------------------------------------

# Both clocks come from the tester at 10 ns and in phase, so paths
# between them are timed as synchronous.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
