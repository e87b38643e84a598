set block [ord::get_db_block]
set strip_width [ord::microns_to_dbu 50.0]

# the clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set inst ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set inst [$term getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan registers of each clock, in a serpentine over 50 um wide upright strips
set registers(clk_evt) {}
set registers(clk_link) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists registers($clock)]} {
    utl::error FLW 920 "scan register [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set strip [expr {$x / $strip_width}]
  set key [expr {$strip % 2 ? -$y : $y}]
  lappend registers($clock) [list $strip $key $inst]
}

# the register that a synchronizer's first stage feeds
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 921 "synchronizer first stage [$inst getName] feeds no register"
}

# a synchronizer's first stage moves to just before its second stage, so that its output
# reaches nothing but the second stage in every mode
proc chain_order {entries} {
  set ordered {}
  set first_stages {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {[string match "*sync_stage1*" [$inst getName]]} {
      dict set first_stages [second_stage $inst] $inst
    } else {
      lappend ordered $inst
    }
  }
  set result {}
  foreach inst $ordered {
    if {[dict exists $first_stages $inst]} {
      lappend result [dict get $first_stages $inst]
      dict unset first_stages $inst
    }
    lappend result $inst
  }
  if {[dict size $first_stages] > 0} {
    utl::error FLW 922 "synchronizer stages out of the chains: [dict keys $first_stages]"
  }
  return $result
}

# chains 0 to 6 split the clk_evt registers into equal runs, chain 7 takes the clk_link ones;
# no chain mixes clocks
set evt_order [chain_order $registers(clk_evt)]
set evt_length [expr {([llength $evt_order] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set chains($chain) [lrange $evt_order [expr {$chain * $evt_length}] [expr {($chain + 1) * $evt_length - 1}]]
}
set chains(7) [chain_order $registers(clk_link)]

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $chains($chain) {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[llength $chains($chain)]_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # the port leaves its tie cell for the chain's last register, gated by scan_mode, so that it
  # stays 0 in functional operation as in the RTL and never shows a register without a reset
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gate_net
  $port connect $gate_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10000}]
  $gate setPlacementStatus PLACED
  if {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
    odb::dbInst_destroy [[$tie_net get1stITerm] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $chains($chain)] registers"
}

# supplies of the buffers that timing-driven placement added
global_connect
