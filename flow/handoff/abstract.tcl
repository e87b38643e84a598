source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(CEB_ODB)

# each layer the block draws on is blocked over the whole block, which leaves TopMetal2 to the chip
log_cmd write_abstract_lef -bloat_occupied_layers $::env(CEB_LEF)
