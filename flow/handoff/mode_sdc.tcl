source $::env(SCRIPTS_DIR)/util.tcl

define_corners {*}$::env(CEB_CORNERS)
foreach corner $::env(CEB_CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    log_cmd read_liberty -corner $corner $library
  }
}
log_cmd read_db $::env(CEB_ODB)
foreach corner $::env(CEB_CORNERS) {
  log_cmd read_spef -corner $corner [file join $::env(CEB_SPEF_DIR) ceb_$corner.spef]
}

# the reference pins of the port budgets are measured on the built tree, as in the flow
set ::clock_tree_built 1
log_cmd source $::env(CEB_SDC)
set_propagated_clock [all_clocks]

log_cmd write_sdc -no_timestamp $::env(CEB_MODE_SDC)
