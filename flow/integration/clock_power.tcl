foreach name {CEB_LIBERTY CEB_ODB CEB_SPEF CEB_TREE} {
  if {![info exists ::env($name)]} {
    error "clock_power: $name is not set"
  }
}
set inputs [list {*}$::env(CEB_LIBERTY) $::env(CEB_ODB) $::env(CEB_SPEF)]
foreach name {CEB_ACTIVITY CEB_PORTS CEB_SDC} {
  if {[info exists ::env($name)]} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    error "clock_power: $file does not exist"
  }
}

suppress_message STA 1212
foreach library $::env(CEB_LIBERTY) {
  read_liberty $library
}
read_db $::env(CEB_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CEB_SPEF)] 1]
read_spef $::env(CEB_SPEF)
sta::set_path_divider /

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CEB_TREE).part w]

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  format %.3f [expr {$value / $::micron}]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pin_shape {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  return "[join [lsort -unique $layers] ,] [box [$iterm getBBox]]"
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock_power: [pin_name $iterm] is not one pin in the timing graph"
  }
  return $pin
}

# tree cells: master pattern, clock input, output
set tree_masters {
  sg13g2_buf_* A X
  sg13g2_inv_* A Y
  sg13g2_slgcp_* CLK GCLK
}

proc tree_output {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  foreach {pattern input output} $::tree_masters {
    if {[string match $pattern $master] && $pin eq $input} {
      return $output
    }
  }
  return ""
}

# clock tree from each port, breadth first
set nets {}
set cells {}
foreach clock {clk_evt clk_link} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_power: no port $clock"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "port $clock [plain [[$bterm getNet] getName]] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  set queue [list [$bterm getNet] port:$clock]
  while {[llength $queue]} {
    set queue [lassign $queue net driver]
    lappend nets $net $driver $clock
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [tree_output $iterm]
      set kind [expr {[$master isBlock] ? "macro" : ($output ne "" ? "tree" : "cell")}]
      puts $out "load [plain [$net getName]] [pin_name $iterm] [$master getName] $kind [pin_shape $iterm]"
      if {$output eq ""} {
        continue
      }
      set output_net [[$inst findITerm $output] getNet]
      set output_name [expr {$output_net eq "NULL" ? "-" : [plain [$output_net getName]]}]
      puts $out "cell [plain [$inst getName]] [$master getName] $clock [plain [$net getName]] $output_name [box [$inst getBBox]]"
      lappend cells $inst
      if {$output_net ne "NULL"} {
        lappend queue $output_net [plain [$inst getName]]
      }
    }
  }
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    puts $out "macro [plain [$macro getName]] [[$macro getMaster] getName] [box [$macro getBBox]]"
  }
}

# arrival session: functional constraints with the clocks propagated through the built tree, as
# signoff reads them, so that the clock ports carry their driving cells
if {[info exists ::env(CEB_SDC)]} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(CEB_SDC)
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1
  foreach {net driver clock} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_output $iterm] eq ""} {
        set pin [sta_pin $iterm]
        puts $out "arrival [pin_name $iterm] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
      }
    }
  }
  puts $out end
  close $out
  file rename -force $::env(CEB_TREE).part $::env(CEB_TREE)
  exit
}

# power session: the workload's activity on every pin
if {![info exists ::env(CEB_ACTIVITY)] || ![info exists ::env(CEB_PORTS)]} {
  error "clock_power: CEB_ACTIVITY and CEB_PORTS, or CEB_SDC, must be set"
}
# the port drivers and loads of the power run set the clock port's slew
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CEB_PORTS)
# the activity file fills an array in this namespace before it sets the pins
namespace eval ::so {}
source $::env(CEB_ACTIVITY)
set scene [sta::cmd_scene]

proc activity {pin} {
  if {$pin eq ""} {
    return "0 0 none"
  }
  lassign [get_property $pin activity] density duty origin
  return "$density $duty $origin"
}

# routed wire of one net as segments and vias, in microns
proc wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_power: net [$net getName] is not routed"
  }
  set name [plain [$net getName]]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set previous {}
      } $::odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set previous [dict get $points [$decoder getJunctionValue]]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          puts $::out "seg $name [$layer getName] [um [lindex $previous 0]] [um [lindex $previous 1]] [um [lindex $point 0]] [um [lindex $point 1]]"
        }
        set previous $point
        dict set points [$decoder getJunctionId] $point
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        puts $::out "via $name [um [lindex $previous 0]] [um [lindex $previous 1]] [$bottom getName] [$top getName]"
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $previous
      } $::odb::dbWireDecoder_RECT - $::odb::dbWireDecoder_RULE - $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM {
      } default {
        error "clock_power: wire of $name has opcode $opcode"
      }
  }
}

foreach {net driver clock} $nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "clock_power: net [$net getName] is not in the timing graph"
  }
  set driver_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin [sta_pin $iterm]
      puts $out "driver [plain [$net getName]] [pin_name $iterm] [pin_shape $iterm]"
    }
  }
  if {[string match port:* $driver]} {
    set driver_pin [get_ports [string range $driver 5 end]]
  }
  puts $out "net [plain [$net getName]] $driver $clock [activity $driver_pin] [$sta_net pin_capacitance $scene max] [$sta_net wire_capacitance $scene max]"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set port [[sta_pin $iterm] liberty_port]
      puts $out "pin_cap [pin_name $iterm] [$port capacitance $scene max]"
    }
  }
  wires $net
}

foreach inst $cells {
  set cell [get_cells [$inst getName]]
  puts $out "power [plain [$inst getName]] [sta::instance_power $cell $scene]"
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    puts $out "enable [plain [$inst getName]] [activity [get_pins [$inst getName]/GATE]]"
  }
}
puts $out end
close $out
file rename -force $::env(CEB_TREE).part $::env(CEB_TREE)
