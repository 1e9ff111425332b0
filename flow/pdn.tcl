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

# M8 and M9 read 0.4 ohm per square in the drop analysis. These straps are
# at the layers' maximum width (2.0 um) and minimum spacing for long wires
# (1.0 um), a third of each layer per net. Above 1.805 um every cut from
# below and above must be at least double, which the arrays give.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.800
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 arrays at 46 nm spacing, where the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------

# Over each macro, M5 straps join its M4 supply bars to M6 straps at a
# third of the core pitch, and one M7 pair over its middle drops the M8
# current straight onto them. In P25 each bank drew its 7.3 mA sideways
# along core M6 from M7 straps up to 5 um away, and M6 took 6 of its 22 mV.
# The M5 straps stay 1 um clear of both side edges to keep the M4 pin
# escapes free.
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo {1.08 1.62 1.08 1.62}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.80 -offset 1.30
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.80 -offset 0.900
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 6.08 -offset 2.500

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078
