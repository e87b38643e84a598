# the channel buffers' clock pins leave the tree builder's sinks, which would balance them with the
# registers; flow/post_cts.tcl hangs them on an earlier point of the built tree
set ::ceb_sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName]/$pin_name has no clock net"
    }
    lappend ::ceb_sram_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::ceb_sram_clock_pins] channel buffer clock pins taken off the tree"

# clock gates beside their registers: a gate whose registers span more than one gate branch can
# serve is cloned, one copy for each group of registers, and every copy stands at the centre of
# its group (specification, Clock tree)
set ::branch_span 400.0
set ::branch_registers 64

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves at the median of the longer side until every group fits one branch
proc branch_groups {sinks} {
  lassign [span $sinks] width height
  if {[llength $sinks] <= $::branch_registers && $width + $height <= $::branch_span} {
    return [list $sinks]
  }
  set ordered [lsort -real -index [expr {$height > $width ? 2 : 1}] $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [branch_groups [lrange $ordered 0 [expr {$half - 1}]]] [branch_groups [lrange $ordered $half end]]]
}

set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set clones 0
set moved 0
foreach gate_cell $gate_cells {
  set gate [sta::sta_to_db_inst $gate_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # the first group keeps the gate, each further group gets a copy on a net of its own
  set groups [branch_groups $sinks]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set members [lindex $groups $group]
    if {$group == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$group"]
      foreach pin_name {CLK GATE SCE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$group"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
    $copy setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $copy setPlacementStatus PLACED
    incr moved
  }
}
global_connect
utl::info FLW 926 "[llength $gate_cells] clock gates, $clones copies added, $moved placed at the centre of their registers"
