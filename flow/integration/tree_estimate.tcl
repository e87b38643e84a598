# clock tree figures of a database before routing: arrival at the registers at slow, and the power
# of the tree cells at typical with a workload's activity, both from placement estimates
set corner $::env(TREE_CORNER)
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
if {$corner eq "slow"} {
  read_liberty $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty ${sram_lib}_slow_1p08V_125C.lib
} else {
  read_liberty $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty ${sram_lib}_typ_1p20V_25C.lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
source constraints/ceb_func.sdc
set_propagated_clock [all_clocks]

# wire values of one corner: the slow lines of the file at slow, its plain lines at typical
set handle [open $::env(TREE_RC)]
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(layer|wire)_rc} $line]} {
    continue
  }
  if {[regexp -- {-via} $line]} {
    eval $line
  } elseif {$corner eq "slow" && [regexp -- {-corner slow } $line]} {
    eval [string map {"-corner slow " ""} $line]
  } elseif {$corner ne "slow" && ![regexp -- {-corner} $line]} {
    eval $line
  }
}
close $handle
estimate_parasitics -placement

# tree cells: from each clock port through buffers, inverters and clock gates
set block [ord::get_db_block]
set tree_cells {}
set counts [dict create]
foreach port {clk_evt clk_link} {
  set queue [list [$block findNet $port]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master]} {
        continue
      }
      dict incr counts $master
      lappend tree_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "TREE cells $counts"

if {$corner eq "slow"} {
  foreach clock {clk_evt clk_link} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
        continue
      }
      if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
      error "no register clock pins on $clock"
    }
    puts [format "ARRIVAL %s registers %d mean %.3f min %.3f max %.3f ns" $clock [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
} else {
  # the workload's activity, without the entries of another tree's cells
  namespace eval ::so {}
  set handle [open $::env(TREE_ACTIVITY)]
  set text [read $handle]
  close $handle
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {::so::activity\((clkbuf|clkload|delaybuf|sram_clock)} $line]} {
      lappend kept $line
    }
  }
  eval [join $kept \n]
  set total {0 0 0 0}
  foreach inst $tree_cells {
    set power [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
    set total [lmap sum $total part $power {expr {$sum + $part}}]
  }
  puts [format "POWER tree cells internal %.2f switching %.2f leakage %.4f total %.2f mW" {*}[lmap part $total {expr {$part * 1e3}}]]
}
