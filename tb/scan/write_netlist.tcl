# ----------------------------------------------------------------------------
# write_netlist.tcl   Verilog and DEF of a saved database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
write_def $::env(SCAN_DEF)
