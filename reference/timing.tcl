set root [file normalize [file dirname [info script]]/..]
set corner $::env(REFERENCE_CORNER)
set reports $::env(REFERENCE_REPORTS)
set stdcell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {typical sky130_fd_sc_hd__tt_025C_1v80.lib slow sky130_fd_sc_hd__ss_100C_1v60.lib} $corner]

# one corner a session; the SRAM has a typical view only, which stands in at the slow corner too
read_liberty $stdcell_lib/$corner_lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(REFERENCE_NETLIST)
link_design ceb
read_sdc $root/reference/ceb_sky130.sdc

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/timing_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $reports/timing_$corner.rpt

foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set end_pin [get_property $path endpoint]
  puts [format "worst %s slack %.3f from %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name $end_pin]]
}
set registers [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach path [find_timing_paths -path_delay max -from $registers -to $capture -group_path_count 1 -sort_by_slack] {
  puts [format "worst %s register to register slack %.3f from %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from $registers -to $capture -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $reports/timing_$corner.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $reports/timing_$corner.rpt

puts "setup $corner: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
  puts [format "worst hold %s slack %.3f from %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "hold $corner: worst [sta::format_time [sta::worst_slack_cmd min] 3]"

# the SRAM inputs' 0.04 ns limit is not repaired here, since the reference is never placed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
set report [open $reports/electrical_$corner.rpt]
set violations 0
set sram_violations 0
foreach line [split [read $report] "\n"] {
  if {[string match "*VIOLATED*" $line]} {
    incr violations
    if {[string match "*u_sram/*" $line]} {
      incr sram_violations
    }
  }
}
close $report
puts "electrical $corner: $violations slew, capacitance and fanout violations, $sram_violations of them at SRAM pins"

