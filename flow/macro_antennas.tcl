# the channel buffers' abstracts carry no antenna data, so check_antennas cannot see a long net
# that ends on a macro gate; a diode goes beside every macro input driven by logic, and beside
# every gate that a macro output drives
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::ceb_diode_count 0

proc place_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "macro_antenna_$::ceb_diode_count"]
  incr ::ceb_diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # macro inputs: beside the pin
    if {[$iterm isInputSignal]} {
      if {[driven_by_tie $net]} {
        continue
      }
      set box [$iterm getBBox]
      place_diode $block $diode_master $net [$box xMin] [$box yMin]
      continue
    }

    # macro outputs: beside each gate on the net
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        set box [[$sink getInst] getBBox]
        place_diode $block $diode_master $net [$box xMin] [$box yMin]
      }
    }
  }
}
utl::info FLW 930 "$::ceb_diode_count antenna diodes beside the channel buffers' pins"

global_connect
detailed_placement
check_placement
