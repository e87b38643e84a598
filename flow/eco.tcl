# post-route timing repair on the routed database, as a flow variant: repair on the parasitics
# that the signoff command extracted, with placement estimates for the nets that the repair
# creates or changes; legalize only new and resized cells, reroute the touched nets
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CEB_ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CEB_FLOW_DIR)/eco_edits.tcl
# placement estimates first, so that the resizer estimates every net that it creates or changes;
# the extracted parasitics then replace the estimates on all nets that exist now, and nets that
# the repair leaves alone keep them (without the estimates, new nets carried no wire at all)
proc read_extracted {} {
  estimate_parasitics -placement
  if {[info exists ::env(CEB_ECO_SPEF_SLOW)]} {
    read_spef -corner slow $::env(CEB_ECO_SPEF_SLOW)
    read_spef -corner fast $::env(CEB_ECO_SPEF_FAST)
  } else {
    read_spef $::env(CEB_ECO_SPEF)
  }
}
read_extracted

# port budgets count from this layout's mean clock arrival, as the signoff command's do, rather
# than from the one that the written constraints kept from the clock tree step
set ::clock_tree_built 1
source $::env(CEB_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc eco_slack {step} {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  utl::info FLW 954 [format "%-28s setup %.3f ns (TNS %.2f ns), hold %.3f ns" $step $setup $tns $hold]
}
proc eco_electrical {step} {
  set report [sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  utl::info FLW 955 "$step: $count pins over their slew or capacitance limit"
  return $text
}
eco_slack "extracted parasitics"
eco_electrical "extracted parasitics"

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

eco_slack "port buffers"

# the drivers of the pins over their slew or capacitance limit on the extracted parasitics are
# made one size stronger, twice; resizing keeps every net, and so its extracted parasitics
proc stronger {master} {
  set sizes {buf_1 buf_4 buf_2 buf_8 buf_4 buf_8 buf_8 buf_16 inv_1 inv_4 inv_2 inv_8 inv_4 inv_8 inv_8 inv_16}
  if {[regexp {^sg13g2_((buf|inv)_\d+)$} $master -> size]} {
    if {[dict exists $sizes $size] && "sg13g2_[dict get $sizes $size]" ni $::env(DONT_USE_CELLS)} {
      return sg13g2_[dict get $sizes $size]
    }
    return ""
  }
  if {[regexp {^(sg13g2_\w+)_1$} $master -> stem] && [[ord::get_db] findMaster ${stem}_2] ne "NULL"
      && "${stem}_2" ni $::env(DONT_USE_CELLS)} {
    return ${stem}_2
  }
  return ""
}
# the drivers are chosen with the limits 5% tighter, since the timer here read 0 pins over where
# the signoff command read one at 300.1 fF against 300 fF. The timer takes the tighter of the SDC
# and Liberty limits, so a design limit of 0.285 pF also flags strong cells whose Liberty limit
# is higher (0.3 pF times the drive strength): a capacitance counts only over 95% of that
proc make_drivers_stronger {block round} {
  set_max_capacitance 0.285 [current_design]
  set_max_transition 2.38 [current_design]
  set report_text [eco_electrical "before resize round $round, limits 5% tighter"]
  set_max_capacitance 4.8 [current_design]
  set_max_transition 2.5074 [current_design]
  set drivers {}
  set check ""
  foreach line [split $report_text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> pin_name value]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    if {$check eq "capacitance" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {_(\d+)$} $master -> drive] || $value <= 0.95 * 0.3 * $drive} {
        continue
      }
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set resized 0
  set unresized {}
  foreach driver [dict values $drivers] {
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set target ""
    if {![[$inst getMaster] isBlock]} {
      set target [stronger [[$inst getMaster] getName]]
    }
    if {$target ne ""} {
      # the timer's names escape brackets, so the instance is named through the timer
      replace_cell [get_full_name [get_cells -of_objects $driver]] $target
      incr resized
    } else {
      lappend unresized $iterm
    }
  }
  utl::info FLW 953 "round $round: [dict size $drivers] drivers of pins over their limits, $resized made stronger"
  return $unresized
}
make_drivers_stronger $block 1
set unresized [make_drivers_stronger $block 2]
eco_electrical "Liberty limits again"
set edited [buffer_drivers $block $unresized]
lappend edited {*}[move_clock_pins $block 0.150]

# edits made through odb leave nets marked for a new estimate, which the resizer's commands refuse
# (EST-0104); a fresh estimate and the extracted parasitics again clear the marks
read_extracted
eco_slack "drivers made stronger"
eco_electrical "drivers made stronger"

# hold misses get a delay cell before the repair runs, because the repair's trial moves leave the
# nets that they restore on placement estimates: one port's net then read 48 ps slower than
# extracted, and the session counted its path as repaired with no change (+0.056 ns in the
# session, -0.007 ns at sign-off)
if {[delay_hold_endpoints 0.02 0.5] > 0} {
  read_extracted
  eco_slack "delay cells at hold misses"
}

# repair_design is left out: it counts antenna diodes as fanout, which the signoff command does
# not, and its fanout buffers lengthened the matcher's broadcast nets in an earlier round

# the setup margin allows for the new nets' placement estimates: on the routed layout of run
# route_5, placement estimates of every net read the worst path at -0.017 ns, and the extracted
# wires at -0.876 ns; the second round's session read +0.111 ns where the signoff command then
# read -0.069 ns
# buffer removal merges nets, which the incremental global router cannot follow (GRT-0703)
# a later round starts from a layout whose reroutes left guides that no longer reach every pin,
# and buffering there stopped with RSZ-0074, so it sizes and swaps pins only
set buffering {}
if {![string match "*/base/*" $::env(CEB_ECO_ODB)]} {
  set buffering -skip_buffering
}
if {$::env(CEB_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal {*}$buffering -verbose
  eco_slack "setup repair"
}
repair_timing -hold -hold_margin 0.05 -verbose
eco_slack "hold repair"
eco_electrical "after the repair"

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
foreach net $edited {
  dict set touched [$net getName] $net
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
# the constraints are the input's: the session's own limits above stay out of them
file copy -force $::env(CEB_ECO_SDC) $::env(CEB_ECO_OUT)/6_1_fill.sdc
