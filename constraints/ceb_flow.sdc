set constraints_dir [file dirname [info script]]
if {[info exists ::env(CEB_CONSTRAINTS)]} {
  set constraints_dir $::env(CEB_CONSTRAINTS)
}
source $constraints_dir/ceb_clocks.sdc
source $constraints_dir/ceb_ports.sdc
source $constraints_dir/ceb_crossings.sdc

# The flow keeps data slews at or below 1.0 ns at slow. On the first routed layout with the
# release 1.2 tree, the worst path before the ECO ran through reset-tree drivers of 1.3 to 1.6 ns
# slew, which the global-route estimate read 0.5 ns more hopeful than the extraction.
set_max_transition 1.0 [current_design]

# scan_en and scan_mode stay free in the flow, so that the shift paths get hold repair as well.
# They change only while both clocks run at the 40 ns shift period, and the functional and shift
# modes hold them by case analysis, so that period bounds their paths.
set_max_delay 40.0 -from [get_ports {scan_en scan_mode}]
