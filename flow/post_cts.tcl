# root buffers at the clock pins: the tree builder puts its root at the centre of the sinks, and
# the port's own driver would otherwise carry the wire from the pin to it
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach port_name {clk_evt clk_link} {
  set port_net [$block findNet $port_name]
  set pin_box [[$block findBTerm $port_name] getBBox]
  set root [odb::dbInst_create $block $root_master "${port_name}_root_buffer"]
  set root_net [odb::dbNet_create $block "${port_name}_root"]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] == 0} {
    set x [ord::microns_to_dbu 12.0]
  } else {
    set x [expr {[$pin_box xMax] - [ord::microns_to_dbu 12.0] - [$root_master getWidth]}]
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED

  # the sinks more than 500 um from the pin get a repeater every 500 um at most
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [$root_net getITerms] {
    lassign [$iterm getAvgXY] found item_x item_y
    if {[$iterm isInputSignal] && abs($item_x - $x) + abs($item_y - $y) > [ord::microns_to_dbu 500.0]} {
      lappend far $iterm
      set far_x [expr {max($far_x, $item_x)}]
      set far_y $item_y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set stages [expr {int(ceil(double(abs($far_x - $x) + abs($far_y - $y)) / [ord::microns_to_dbu 500.0]))}]
  set driven [odb::dbNet_create $block "${port_name}_trunk"]
  $driven setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $driven
  }
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set repeater [odb::dbInst_create $block $root_master "${port_name}_trunk_buffer_$stage"]
    set feed [expr {$stage == 1 ? $root_net : [odb::dbNet_create $block "${port_name}_trunk_$stage"]}]
    if {$stage > 1} {
      $feed setSigType CLOCK
    }
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $driven
    $repeater setLocation [expr {int($x + ($far_x - $x) * $stage / $stages)}] [expr {int($y + ($far_y - $y) * $stage / $stages)}]
    $repeater setPlacementStatus PLACED
    set driven $feed
  }
}
global_connect

# register clock pins only on leaf nets: the tree builder leaves a cluster of one or two registers
# on the net that drives the leaf buffers, so each such register moves to the nearest leaf net
# below it that has room, or to a new leaf buffer
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_limit 8
set moved_pins 0
set new_leaves 0

proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]
}

proc register_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[clock_cell [$iterm getInst]]} {
        return -1
      }
      incr count
    }
  }
  return $count
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    if {![clock_cell [$iterm getInst]]} {
      lappend registers $iterm
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [register_sinks [$output getNet]] >= 0} {
      lappend leaves [$output getNet]
    }
  }
  if {[llength $registers] == 0 || [llength [$net getITerms]] == [llength $registers] + 1} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set target ""
    set nearest 1e12
    foreach leaf $leaves {
      if {[register_sinks $leaf] >= $leaf_limit} {
        continue
      }
      foreach other [$leaf getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set target $leaf
        }
      }
    }
    if {$target eq ""} {
      set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_extra_$new_leaves"]
      set target [odb::dbNet_create $block "clknet_leaf_extra_$new_leaves"]
      $target setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $target
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend leaves $target
      incr new_leaves
    }
    $iterm disconnect
    $iterm connect $target
    incr moved_pins
  }
}
global_connect
utl::info FLW 925 "$moved_pins register clock pins moved to leaf nets, $new_leaves leaf buffers added"

# port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair that the flow skipped
set ::clock_tree_built 1
source $::env(CEB_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated clk_evt tree: nets reached from the port through tree buffers only
set block [ord::get_db_block]
set tree_nets {}
set queue [list [$block findNet clk_evt]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tree_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return 0.0
}

proc distance_to_net {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found item_x item_y
    if {$found} {
      set nearest [expr {min($nearest, abs($item_x - $x) + abs($item_y - $y))}]
    }
  }
  return [ord::dbu_to_microns [expr {int($nearest)}]]
}

# channel buffer clock branch: flow/cts_prepare.tcl took the macros' clock pins off the tree. Each
# macro gets one buffer in its pin channel, fed from the tree net that brings its clock pins closest
# to the lead below the mean arrival of its pin registers and capture flops at the slow corner,
# because the macro's input hold at that corner exceeds a register's clock to output by up to 1 ns
set sram_clock_lead 1.0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set tree_arrival {}
foreach net $tree_nets {
  dict set tree_arrival [$net getName] [tree_net_arrival $net]
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_name [$macro getName]
  set pin_names {}
  foreach pin_name {A_CLK B_CLK} {
    if {[[$macro findITerm $pin_name] getNet] eq "NULL"} {
      lappend pin_names $pin_name
    }
  }
  if {[llength $pin_names] == 0} {
    continue
  }

  # pin registers and capture flops
  set registers {}
  foreach start [get_fanin -to [get_pins "$macro_name/A_DIN* $macro_name/A_ADDR* $macro_name/B_ADDR* $macro_name/A_MEN $macro_name/B_MEN"] -startpoints_only -flat] {
    lappend registers [get_full_name [get_cells -of_objects $start]]
  }
  foreach end [get_fanout -from [get_pins "$macro_name/B_DOUT*"] -endpoints_only -flat] {
    lappend registers [get_full_name [get_cells -of_objects $end]]
  }
  set total 0.0
  set count 0
  foreach register [lsort -unique $registers] {
    if {[llength [get_pins -quiet $register/CLK]] == 1} {
      set total [expr {$total + [rise_arrival $register/CLK]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 922 "$macro_name: no pin registers found"
  }
  set target [expr {$total / $count - $sram_clock_lead}]

  # buffer between the two clock pins, in the pin channel
  set box [$macro getBBox]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    lassign [[$macro findITerm $pin_name] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pin_names]}]
    set y [expr {$y + $pin_y / [llength $pin_names]}]
  }
  set offset [ord::microns_to_dbu 8.0]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset / 2}]
  }
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  regexp {\[([0-9]+)\\?\]} $macro_name -> channel
  set buffer_name "sram_clock_buffer_$channel"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_$channel"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $branch
  }

  # the nearest tree nets that arrive early enough, measured in turn
  set candidates {}
  foreach net $tree_nets {
    set arrival [dict get $tree_arrival [$net getName]]
    if {$arrival < $target - 0.7 || $arrival > $target - 0.15 || [$net getITermCount] > 8} {
      continue
    }
    lappend candidates [list [distance_to_net $net $x $y] $net]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 924 "$macro_name: no tree net arrives near [format %.3f $target] ns"
  }
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $macro_name/[lindex $pin_names 0]] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_net
  estimate_parasitics -placement
  utl::info FLW 923 [format "%s: clock from %s, %.3f ns at the pins, target %.3f ns over %d registers" \
    $macro_name [$best_net getName] [rise_arrival $macro_name/[lindex $pin_names 0]] $target $count]
}
global_connect

# fanout and slew on the enables that the gate copies share, then setup and hold at both corners,
# then legalize the repair buffers
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
