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
if {[info exists ::env(CEB_ECO_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CEB_ECO_SPEF_SLOW)
  read_spef -corner fast $::env(CEB_ECO_SPEF_FAST)
} else {
  read_spef $::env(CEB_ECO_SPEF)
}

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

# ports that meet logic directly (scan ports stitched after the port buffers, tie-driven outputs)
# get a buffer of their own beside the pin
proc port_buffer {block port master} {
  set net [$port getNet]
  set name [$port getName]
  set buffer [odb::dbInst_create $block $master "port_buffer_[string map {[ _ ] {}} $name]"]
  set inner [odb::dbNet_create $block "port_buffered_[string map {[ _ ] {}} $name]"]
  # the port keeps its net, whose name the netlist writer gives to the port
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# an output port that an earlier round moved to a net of another name gets its name back, so
# that the netlist does not join the port to the old net of that name
foreach port [$block getBTerms] {
  set named [$block findNet [$port getName]]
  set net [$port getNet]
  if {$named ne "NULL" && $net ne "NULL" && [$named getId] != [$net getId]} {
    $named rename "port_driven_[string map {[ _ ] {}} [$port getName]]"
    $net rename [$port getName]
    utl::info FLW 952 "net of port [$port getName] renamed"
  }
}

set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|antennanp)} $master]} {
      set direct 1
    }
  }
  if {$direct} {
    port_buffer $block $port $port_master
    incr port_count
  }
}
utl::info FLW 951 "$port_count ports given a buffer"

repair_design -slew_margin 20 -cap_margin 20 -verbose

# repair_design estimates its own wires, so the drivers of the pins over their slew or
# capacitance limit on the extracted parasitics are made one size stronger
proc stronger {master} {
  set sizes {buf_1 buf_4 buf_2 buf_8 buf_4 buf_8 buf_8 buf_16 inv_1 inv_4 inv_2 inv_8 inv_4 inv_8 inv_8 inv_16}
  if {[regexp {^sg13g2_((buf|inv)_\d+)$} $master -> size]} {
    if {[dict exists $sizes $size]} {
      return sg13g2_[dict get $sizes $size]
    }
    return ""
  }
  if {[regexp {^(sg13g2_\w+)_1$} $master -> stem] && [[ord::get_db] findMaster ${stem}_2] ne "NULL"} {
    return ${stem}_2
  }
  return ""
}
set report [sta::with_output_to_variable report_text {
  report_check_types -max_slew -max_capacitance -violators
}]
set drivers {}
foreach line [split $report_text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    dict set drivers [regsub {/[^/]*$} [get_full_name $driver] ""] 1
  }
}
set resized 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set target [stronger [[$inst getMaster] getName]]
  if {$target ne ""} {
    replace_cell $name $target
    incr resized
  }
}
utl::info FLW 953 "[dict size $drivers] drivers of pins over their limits, $resized made stronger"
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
set rounds 0
while {[check_antennas] && $rounds < 4} {
  repair_antennas
  detailed_route -output_drc $::env(CEB_ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(CEB_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(CEB_ECO_OUT)/6_1_fill.sdc
