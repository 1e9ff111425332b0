# ----------------------------------------------------------------------
# eco_extract.tcl   Parasitics of the routed block for the ECO
# ----------------------------------------------------------------------

# Extraction drops the wires' patches from the database in memory, so it
# runs in a session of its own and the ECO session never extracts before it
# writes its database.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_ODB)

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
