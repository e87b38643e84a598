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
