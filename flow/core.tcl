# core area = (synthesized cell area + eight channel buffers) / starting utilization, at the plan's
# height to width ratio; the height never drops below the buffer column and its clearances.
# The cell area is that of the logic cells: the buffers that ABC inserts, which the flow removes
# next, and the tie cells are left out.
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set buffer_area 0.0
  set buffer_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
      set buffer_area [expr {$buffer_area + $width * $height}]
      set buffer_height $height
    } elseif {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }

  set core_area [expr {($cell_area + $buffer_area) / $::env(CEB_UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(CEB_ASPECT_RATIO))}]
  set core_height [expr {$core_width * $::env(CEB_ASPECT_RATIO)}]

  # eight buffers, four 80 um pin channels, three 40 um gaps, row snapping and 20 um at each end
  set row_height 3.78
  set column_height [expr {8 * ($buffer_height + $row_height) + 4 * 80.0 + 3 * 40.0 + 2 * 20.0}]
  if {$core_height < $column_height} {
    set core_height $column_height
    set core_width [expr {$core_area / $core_height}]
  }

  set site_width 0.48
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  lassign $::env(CEB_CORE_MARGIN) margin_x margin_y
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

  puts [format "ceb core: cells %.0f um2, buffers %.0f um2, core %.2f x %.2f um" \
    $cell_area $buffer_area $core_width $core_height]
}
