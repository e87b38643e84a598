foreach name {CEB_LIBERTY CEB_ODB CEB_SPEF CEB_SDC} {
  if {![info exists ::env($name)]} {
    error "register_latency: $name is not set"
  }
}
foreach file [list {*}$::env(CEB_LIBERTY) $::env(CEB_ODB) $::env(CEB_SPEF) $::env(CEB_SDC)] {
  if {![file readable $file]} {
    error "register_latency: $file does not exist"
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

# latency of every register, midway between early and late, as the port budgets take it. The pins
# are the clock pins that all_registers returns, less those of the SRAM macros and of any register
# whose output is a clock, the same set that the signoff command's clock arrival figures average.
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "register_latency: [get_full_name $pin] has [dict size $corners] corners, not one"
    }
    dict set registers [get_full_name [$pin instance]] [list $clock [expr {[lindex [dict values $corners] 0] * 1e9}]]
  }
}
if {![dict size $registers]} {
  error "register_latency: no register has a propagated clock"
}
