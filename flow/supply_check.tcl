# every supply pin on its net, and each net's grid connected to its pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 901 "$unconnected supply pins are unconnected"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
