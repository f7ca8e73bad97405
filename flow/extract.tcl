# Parasitics of a routed database

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that writes nothing else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPD_EXTRACT).odb $::env(DPD_EXTRACT).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) $::env(DPD_EXTRACT).spef]
