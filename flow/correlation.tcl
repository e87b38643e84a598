define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CEB_ODB)

if {$::env(CEB_RC) eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(LAYER_PARASITICS_FILE)
}

# the estimates tell clock nets from the constraints, so these come first
set ::clock_tree_built 1
source $::env(CEB_SDC)
set_propagated_clock [all_clocks]

set spef [file join $::env(CEB_OUT) $::env(CEB_ROW)]
switch $::env(CEB_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.spef
    read_spef $spef.spef
  }
  extracted_corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef ${spef}_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef ${spef}_fast.spef
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef
  }
  signoff {
    read_spef -corner slow [file join $::env(CEB_SIGNOFF_PARASITICS) slow_1p08V_125C.spef]
    read_spef -corner fast [file join $::env(CEB_SIGNOFF_PARASITICS) fast_1p32V_m40C.spef]
  }
  default {
    utl::error FLW 970 "unknown source of parasitics $::env(CEB_PARASITICS)"
  }
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup [expr {1e9 * [sta::worst_slack_scene $slow max]}]
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold [expr {1e9 * [sta::worst_slack_scene $fast min]}]
puts [format "correlation: %s setup %.3f tns %.2f hold %.3f" $::env(CEB_ROW) $setup $tns $hold]
