# ----------------------------------------------------------------------
# ports.sdc   Drivers and loads of the neighbouring blocks
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
