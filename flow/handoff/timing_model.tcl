source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CEB_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![string match "*_${corner}_*" [file tail $library]]} {
    utl::error FLW 940 "[file tail $library] is not a $corner library"
  }
  log_cmd read_liberty $library
}
log_cmd read_db $::env(CEB_ODB)

# every cell with signal pins, the SRAM included, needs this corner's timing
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins > 0 && [get_lib_cells -quiet [$master getName]] eq ""} {
      utl::error FLW 941 "[$master getName] has no $corner timing"
    }
  }
}

log_cmd read_spef $::env(CEB_SPEF)

# The clocks stay ideal while the constraints are read, so that nothing updates the timing before
# write_timing_model. After an update its clock to output came out about 20 ps longer at fast than
# report_checks gives without derates and loads. The port budgets' reference pins are not needed,
# because write_timing_model sets the port delays aside.
log_cmd source $::env(CEB_SDC)
set_propagated_clock [all_clocks]

log_cmd write_timing_model -library_name ceb_$corner -cell_name ceb $::env(CEB_LIB)
