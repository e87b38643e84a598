define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CEB_ODB)
source $::env(LAYER_PARASITICS_FILE)
set failures {}

# names that match nothing, recorded while the constraints are read
proc matched {command args} {
  set objects [::unmatched_$command {*}$args]
  if {[llength $objects] == 0} {
    lappend ::failures "no match: $command $args"
  }
  return $objects
}
foreach command {get_ports get_pins get_cells get_clocks} {
  rename $command ::unmatched_$command
  interp alias {} $command {} matched $command
}
source $::env(CEB_SDC)
foreach command {get_ports get_pins get_cells get_clocks} {
  interp alias {} $command {}
  rename ::unmatched_$command $command
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $::env(CEB_REPORT).unconstrained
set file [open $::env(CEB_REPORT).unconstrained]
foreach line [split [read $file] "\n"] {
  if {[string match "  *" $line]} {
    lappend failures "unconstrained endpoint: [string trim $line]"
  }
}
close $file

# macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is outside the core"
  } elseif {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# the cells are not on their rows until legalization, so the grid check covers the grid and the macros
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# timing per clock at the slow corner, parasitics from the placement
estimate_parasitics -placement
set report [open $::env(CEB_REPORT) w]
foreach clock [all_clocks] {
  set wns ""
  set tns 0.0
  foreach end [find_timing_paths -to $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set holds {}
  foreach corner {fast slow} {
    set worst ""
    foreach path [find_timing_paths -to $clock -path_delay min -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend holds $worst
  }
  puts $report [format "clock %s setup_wns %.3f setup_tns %.3f hold_wns_fast %.3f hold_wns_slow %.3f" \
    [get_name $clock] $wns $tns {*}$holds]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} > $::env(CEB_REPORT).paths
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack > $::env(CEB_REPORT).hold

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flow check passed: $::env(CEB_SDC)"
