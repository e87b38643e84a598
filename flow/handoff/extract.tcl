source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(CEB_ODB)

log_cmd define_process_corner -ext_model_index 0 $::env(CEB_CORNER)
log_cmd extract_parasitics -ext_model_file $::env(CEB_RCX_RULES)
log_cmd write_spef $::env(CEB_SPEF)
