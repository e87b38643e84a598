source $::env(SCRIPTS_DIR)/util.tcl

foreach library $::env(TYP_LIB_FILES) {
  log_cmd read_liberty $library
}
log_cmd read_db $::env(CEB_ODB)

# the same cells as in the final netlist, with their supply pins
log_cmd write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(CEB_NETLIST)
