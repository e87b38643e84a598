# the eight channel buffers stand in one column in the middle of the core, channel 0 at the south;
# channel 2j is mirrored so that its pins face up, channel 2j+1 faces down, and each pair shares a
# pin channel for the pin registers and capture flops of both
set pin_channel 80.0
set pair_gap 40.0
set side_halo 10.0
set pin_halo 4.0
set row_height 3.78
set site_width 0.48

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# buffers by channel, from the instance names gen_channel[K].u_buffer.u_sram
set buffers [lrepeat 8 {}]
foreach inst [$block getInsts] {
  if {[regexp {^gen_channel\\?\[([0-7])\\?\]\.u_buffer\.u_sram$} [$inst getName] -> channel]} {
    lset buffers $channel $inst
  }
}
if {[lsearch $buffers {}] >= 0} {
  utl::error FLW 910 "a channel buffer gen_channel\[K\].u_buffer.u_sram is missing"
}
set master [[lindex $buffers 0] getMaster]
set buffer_width [ord::dbu_to_microns [$master getWidth]]
set buffer_height [ord::dbu_to_microns [$master getHeight]]

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

set column_height [expr {8 * $buffer_height + 4 * $pin_channel + 3 * $pair_gap}]
set x [snap_up [expr {($core_x0 + $core_x1 - $buffer_width) / 2}] $core_x0 $site_width]
set y [snap_up [expr {($core_y0 + $core_y1 - $column_height) / 2}] $core_y0 $row_height]

for {set channel 0} {$channel < 8} {incr channel} {
  set inst [lindex $buffers $channel]
  if {$channel % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
    set y [snap_up [expr {$y + $buffer_height + $pin_channel}] $core_y0 $row_height]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set y [snap_up [expr {$y + $buffer_height + $pair_gap}] $core_y0 $row_height]
  }
  $inst setPlacementStatus FIRM
}

# keep-outs: hard halos beside each buffer and along its pin edge; the gaps behind the pairs and at
# the column's ends stay free for repair buffers only
proc blockage {block x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

set previous_top $core_y0
for {set channel 0} {$channel < 8} {incr channel} {
  set box [[lindex $buffers $channel] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  blockage $block [expr {$x0 - $side_halo}] $y0 $x0 $y1 0
  blockage $block $x1 $y0 [expr {$x1 + $side_halo}] $y1 0
  if {$channel % 2 == 0} {
    blockage $block [expr {$x0 - $side_halo}] $y1 [expr {$x1 + $side_halo}] [expr {$y1 + $pin_halo}] 0
    blockage $block [expr {$x0 - $side_halo}] $previous_top [expr {$x1 + $side_halo}] $y0 1
  } else {
    blockage $block [expr {$x0 - $side_halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $side_halo}] $y0 0
  }
  set previous_top $y1
}
blockage $block [expr {$x0 - $side_halo}] $previous_top [expr {$x1 + $side_halo}] $core_y1 1
