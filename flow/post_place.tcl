# ----------------------------------------------------------------------
# post_place.tcl   Supply pins of cells added during placement
# ----------------------------------------------------------------------

# Port and repair buffers come without supply connections, and the
# stock flow connects them only at the final report.
global_connect
