source $::env(SCRIPTS_DIR)/util.tcl

# expected pins: the pin table and the two supplies
set table [open $::env(CEB_PINS)]
gets $table
set expected {VDD VSS}
while {[gets $table line] >= 0} {
  lappend expected [lindex [split $line ,] 0]
}
close $table
set expected [lsort $expected]

proc pin_difference {found expected} {
  set missing {}
  foreach pin $expected {
    if {$pin ni $found} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $found {
    if {$pin ni $expected} {
      lappend extra $pin
    }
  }
  return "[llength $found] pins, expected [llength $expected], missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

# abstract with the kit's LEF
log_cmd read_lef $::env(TECH_LEF)
log_cmd read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  log_cmd read_lef $lef
}
log_cmd read_lef $::env(CEB_LEF)

set master [[ord::get_db] findMaster ceb]
if {$master == "NULL"} {
  utl::error FLW 950 "no macro ceb in $::env(CEB_LEF)"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$lef_pins ne $expected} {
  utl::error FLW 951 "macro ceb has [pin_difference $lef_pins $expected]"
}
puts "readback: macro ceb [$master getType] [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um with [llength $lef_pins] pins"

# timing views
foreach lib $::env(CEB_LIBS) {
  log_cmd read_liberty $lib
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/ceb]
  if {$cell eq ""} {
    utl::error FLW 952 "no cell ceb in library $library of $lib"
  }
  # bus ports are listed beside their bits, so only the bits are counted
  set lib_pins {}
  foreach pin [get_lib_pins $library/ceb/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $expected} {
    utl::error FLW 953 "cell $library/ceb has [pin_difference $lib_pins $expected]"
  }
  puts "readback: cell $library/ceb with [llength $lib_pins] pins"
}
