foreach name {CEB_LIBERTY CEB_ODB CEB_SPEF CEB_SDC CEB_LATENCY} {
  if {![info exists ::env($name)]} {
    error "clock_latency: $name is not set"
  }
}
foreach file [list {*}$::env(CEB_LIBERTY) $::env(CEB_ODB) $::env(CEB_SPEF) $::env(CEB_SDC)] {
  if {![file readable $file]} {
    error "clock_latency: $file does not exist"
  }
}

suppress_message STA 1212
foreach library $::env(CEB_LIBERTY) {
  read_liberty $library
}
read_db $::env(CEB_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CEB_SPEF)] 1]
read_spef $::env(CEB_SPEF)
sta::set_path_divider /

# the helper that the constraints source measures the mean arrival on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(CEB_SDC)
set_propagated_clock [all_clocks]

# latency of every register, midway between early and late, as the port budgets take it
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "clock_latency: [get_full_name $pin] has [dict size $corners] corners, not one"
    }
    dict set registers [get_full_name [$pin instance]] [list $clock [expr {[lindex [dict values $corners] 0] * 1e9}]]
  }
}
if {![dict size $registers]} {
  error "clock_latency: no register has a propagated clock"
}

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
