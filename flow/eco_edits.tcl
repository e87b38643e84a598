# netlist edits of the post-route repair that the resizer's commands don't make: clock pins moved
# to a nearer leaf of their tree, and buffers beside drivers that can't be made stronger

proc db_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# the tree builder leaves some register clock pins on upper-level nets, one of them 750 um from its
# buffer (run release_1_1: 160 ps of clock slew at typical against 150 ps). A pin whose clock slew
# at the slow corner, which is higher than at typical, is over the typical limit moves to the
# nearest leaf net of the same tree that has room under the fanout limit of 8
proc move_clock_pins {block limit} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+__leaf)_(.+)$} [$net getName] -> tree]} {
      dict lappend leaves $tree $net
    }
  }
  set moved {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![regexp {^clknet_\d+_\d+_\d+_(.+)$} [$net getName] -> tree] || ![dict exists $leaves $tree]} {
      utl::warn FLW 960 "[get_full_name $pin]: clock slew [format %.3f $slew] ns on [$net getName], which is no upper tree level; left alone"
      continue
    }
    set here [db_location $iterm]
    set best ""
    set best_distance [distance $here [db_location [net_driver $net]]]
    foreach leaf [dict get $leaves $tree] {
      set driver [net_driver $leaf]
      if {$driver eq "" || [llength [$leaf getITerms]] > 8} {
        continue
      }
      set leaf_distance [distance $here [db_location $driver]]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 961 "[get_full_name $pin]: clock slew [format %.3f $slew] ns, and no leaf of its tree is nearer; left alone"
      continue
    }
    utl::info FLW 962 [format "%s: clock slew %.3f ns on %s, moved to %s (%.0f um from its buffer)" \
      [get_full_name $pin] $slew [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    $iterm disconnect
    $iterm connect $best
    lappend moved $net $best
  }
  return $moved
}

# a driver that has no stronger size (a one-size cell, an SRAM output) gets a buffer beside its
# pin, which takes over the net and its loads, so that the driver sees only the short stub
proc buffer_drivers {block drivers} {
  set core [$block getCoreArea]
  set count 0
  set touched {}
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set macro [[$inst getMaster] isBlock]
    set master [[ord::get_db] findMaster [expr {$macro ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set name [string map {[ _ ] {} . _ / _ \\ {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $master "eco_buffer_$name"]
    set stub [odb::dbNet_create $block "eco_driven_$name"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    lassign [db_location $iterm] x y
    if {$macro} {
      # the buffer goes just outside the macro edge that the pin lies on
      set box [$inst getBBox]
      set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
      switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
        bottom { set y [expr {[$box yMin] - 6000}] }
        top { set y [expr {[$box yMax] + 2000}] }
        left { set x [expr {[$box xMin] - 6000}] }
        right { set x [expr {[$box xMax] + 2000}] }
      }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName] through [$buffer getName]"
    lappend touched $net $stub
    incr count
  }
  utl::info FLW 964 "$count drivers given a buffer"
  return $touched
}

# endpoints under the hold limit get a delay cell ahead of their pin, where setup has room for it
proc delay_hold_endpoints {limit setup_room} {
  # path ends go stale once the netlist changes, so the pins are taken first
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [[$path_end path] pin] [sta::time_sta_ui [$path_end slack]]
  }
  set count 0
  foreach {pin hold} $misses {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_room} {
      utl::info FLW 965 [format "%s: hold %.3f ns, setup %.3f ns, left to the repair" [get_full_name $pin] $hold $setup]
      continue
    }
    lassign [db_location $iterm] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_delay_$count
    utl::info FLW 966 [format "%s: hold %.3f ns, a delay cell added" [get_full_name $pin] $hold]
    incr count
  }
  utl::info FLW 967 "$count delay cells at hold misses"
  return $count
}
