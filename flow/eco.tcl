# post-route timing repair on the routed database, as a flow variant: repair on the final
# report's extracted parasitics, legalize only new and resized cells, reroute the touched nets
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CEB_ECO_ODB)
read_sdc $::env(CEB_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(CEB_ECO_SPEF)

set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
if {$::env(CEB_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 0.03 -verbose

# only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "[dict size $touched] nets rerouted after the repair"
global_route -end_incremental

detailed_route -output_drc $::env(CEB_ECO_REPORTS)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(CEB_ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(CEB_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(CEB_ECO_OUT)/6_1_fill.sdc
