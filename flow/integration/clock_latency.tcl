if {![info exists ::env(CEB_LATENCY)]} {
  error "clock_latency: CEB_LATENCY is not set"
}
source [file join [file dirname [info script]] register_latency.tcl]

proc instances {pins} {
  lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]
}

proc port_registers {clock inputs outputs} {
  set found {}
  set loads [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
  set drivers [get_fanin -to [get_ports $outputs] -startpoints_only -flat]
  foreach instance [instances [concat $loads $drivers]] {
    if {![dict exists $::registers $instance]} {
      continue
    }
    lassign [dict get $::registers $instance] register_clock latency
    if {$register_clock eq $clock} {
      dict set found $instance $latency
    }
  }
  return $found
}

set port_groups {
  clk_evt {{fe_hit_valid[*] fe_hit_energy[*] fe_hit_fine[*]} {fe_busy[*]}}
  clk_link {{link_evt_ready cmd_valid cmd_data[*]} {link_evt_valid link_evt_data[*] cmd_ready}}
}

set report [open $::env(CEB_LATENCY).part w]
foreach {clock ports} $port_groups {
  set latencies [dict values [port_registers $clock {*}$ports]]
  if {![llength $latencies]} {
    error "clock_latency: no port register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set reference [mean_clock_arrival $clock]
  puts $report [format "clock %s registers %d minimum %.4f mean %.4f maximum %.4f all_registers_mean %.4f" \
    $clock [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] $reference]
}

# clock of each scan chain, from the register that its scan_in reaches
foreach port [get_ports scan_in*] {
  set clocks {}
  foreach instance [instances [get_fanout -from $port -endpoints_only -flat]] {
    if {[dict exists $registers $instance]} {
      lappend clocks [lindex [dict get $registers $instance] 0]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "clock_latency: [get_full_name $port] reaches registers of [llength $clocks] clocks ($clocks)"
  }
  puts $report "chain [get_full_name $port] [lindex $clocks 0]"
}
close $report
file rename -force $::env(CEB_LATENCY).part $::env(CEB_LATENCY)
