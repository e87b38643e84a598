# fill cells diagonally next to a channel buffer's corners leave less than the 1.8 um of PWell
# that NW.b1 asks between their NWell and the macro's, since the NWell reaches past the cell
# outline; fill within 3 um of a buffer's outline is removed, and any other cell there is reported
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 3.0]
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    if {[$box xMax] > [$outline xMin] - $clearance && [$box xMin] < [$outline xMax] + $clearance
        && [$box yMax] > [$outline yMin] - $clearance && [$box yMin] < [$outline yMax] + $clearance} {
      if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        utl::warn FLW 941 "[$inst getName] lies within 3 um of [$macro getName]"
      }
      break
    }
  }
}
utl::info FLW 940 "$removed fill cells removed beside the channel buffers"
