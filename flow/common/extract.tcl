# Parasitics of a routed stage with the kit's extraction rules, written as SPEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb $::env(EXTRACT_STAGE).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
