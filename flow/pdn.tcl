# ----------------------------------------------------------------------
# pdn.tcl   Power grid, M1 rails to M9 straps
# ----------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000

# M8 and M9 read 0.4 ohm per square in the drop analysis, and P14 dropped
# 26% through straps of 1.6 um at 21.6 um. These straps stay just under
# the width (1.805 um) above which the rules ask for double cuts, at a
# third of that pitch, and cover half of both layers.
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.800 -pitch 7.20  -offset 1.800
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.800 -pitch 7.20  -offset 1.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------

# M5 straps over each macro join its M4 supply stripes to the M6 straps.
# They stay 1 um clear of both side edges to keep the M4 pin escapes free.
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo {1.08 1.62 1.08 1.62}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.80 -offset 1.30

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
