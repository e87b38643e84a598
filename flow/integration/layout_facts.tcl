foreach name {CEB_ODB CEB_FACTS} {
  if {![info exists ::env($name)]} {
    error "layout_facts: $name is not set"
  }
}
if {![file readable $::env(CEB_ODB)]} {
  error "layout_facts: $::env(CEB_ODB) does not exist"
}

read_db $::env(CEB_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set facts [open $::env(CEB_FACTS).part w]
puts $facts "die [lmap value [[$block getDieArea] ll] { expr {$value / double($micron)} }] [lmap value [[$block getDieArea] ur] { expr {$value / double($micron)} }]"

# supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "layout_facts: no net $net_name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $facts [format "pin %s %s %.3f %.3f %.3f %.3f" $net_name [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
          [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
      }
    }
  }
}

# macro pins driven by tie cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set value driven
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {$master eq "sg13g2_tiehi"} {
        set value 1
      } elseif {$master eq "sg13g2_tielo"} {
        set value 0
      }
    }
    puts $facts "macro_pin [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] $value"
  }
}
close $facts
file rename -force $::env(CEB_FACTS).part $::env(CEB_FACTS)
