set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set horizontal_pitch 0.42
set vertical_pitch 0.48

# the vertical extent of each channel's buffer
foreach inst [$block getInsts] {
  if {[regexp {^gen_channel\\?\[([0-7])\\?\]\.u_buffer\.u_sram$} [$inst getName] -> channel]} {
    set box [$inst getBBox]
    set band($channel) [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# pins in order from the first position on, on Metal3 tracks along a side edge
proc place_side {names x y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.3} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# front-end on the west edge: 20 pins a channel, centred on the channel's buffer
set front_end_pitch [expr {10 * $horizontal_pitch}]
for {set channel 0} {$channel < 8} {incr channel} {
  set names [list "fe_hit_valid\[$channel\]"]
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "fe_hit_energy\[[expr {14 * $channel + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "fe_hit_fine\[[expr {4 * $channel + $bit}]\]"
  }
  lappend names "fe_busy\[$channel\]"
  lassign $band($channel) bottom top
  set start [expr {($bottom + $top - ([llength $names] - 1) * $front_end_pitch) / 2}]
  set start [expr {round($start / $horizontal_pitch) * $horizontal_pitch}]
  place_side $names $die_x0 $start $front_end_pitch
}

# clk_evt and rst_evt_n in the gap between channels 3 and 4
set gap_bottom [lindex $band(3) 1]
set gap_top [lindex $band(4) 0]
set start [expr {round(($gap_bottom + $gap_top) / 2 / $horizontal_pitch) * $horizontal_pitch}]
place_side {clk_evt rst_evt_n} $die_x0 $start $front_end_pitch

# link side, centred on the east edge
set link_pitch [expr {8 * $horizontal_pitch}]
set names {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "cmd_data\[$bit\]"
}
lappend names cmd_valid cmd_ready rst_link_n clk_link link_evt_ready link_evt_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "link_evt_data\[$bit\]"
}
set start [expr {($die_y0 + $die_y1 - ([llength $names] - 1) * $link_pitch) / 2}]
set start [expr {round($start / $horizontal_pitch) * $horizontal_pitch}]
place_side $names $die_x1 $start $link_pitch

# scan, centred on the south edge on Metal2
set names {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_in\[$chain\]"
}
lappend names scan_en scan_mode
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_out\[$chain\]"
}
set scan_pitch [expr {20 * $vertical_pitch}]
set x [expr {($die_x0 + $die_x1 - ([llength $names] - 1) * $scan_pitch) / 2}]
set x [expr {round($x / $vertical_pitch) * $vertical_pitch}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y0] -pin_size {0.3 0.8} -force_to_die_boundary
  set x [expr {$x + $scan_pitch}]
}
