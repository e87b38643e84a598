if {![info exists ::env(CEB_LIMITS)] || ![file readable $::env(CEB_LIMITS)]} {
  error "clock_insertion: CEB_LIMITS names no readable limits file"
}
source $::env(CEB_LIMITS)
dict for {clock limit} $clock_insertion_limit_ns {
  if {![string is double -strict $limit]} {
    error "clock_insertion: limit '$limit' of $clock is not a number"
  }
}

source [file join [file dirname [info script]] register_latency.tcl]

set clocks [lsort -unique [lmap entry [dict values $registers] { lindex $entry 0 }]]
foreach clock $clocks {
  if {![dict exists $clock_insertion_limit_ns $clock]} {
    error "clock_insertion: registers on $clock, which has no limit"
  }
}

# the mean is checked against the constraints' helper, which averages the same pins
set over 0
dict for {clock limit} $clock_insertion_limit_ns {
  set latencies {}
  dict for {instance entry} $registers {
    lassign $entry register_clock latency
    if {$register_clock eq $clock} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "clock_insertion: no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set reference [mean_clock_arrival $clock]
  if {abs($mean - $reference) > 0.001} {
    error [format "clock_insertion: mean arrival of %s is %.4f ns here and %.4f ns from mean_clock_arrival" $clock $mean $reference]
  }

  if {$mean > $limit} {
    set verdict over
    incr over
  } else {
    set verdict within
  }
  puts [format "%-8s registers %5d  minimum %.3f  mean %.3f  maximum %.3f ns  limit %.2f ns  %s" \
    $clock [llength $latencies] [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] $limit $verdict]
}

if {$over} {
  puts "clock-insertion FAIL: $over of [dict size $clock_insertion_limit_ns] clocks over their mean insertion delay limit"
  exit 1
}
puts "clock-insertion PASS: [dict size $clock_insertion_limit_ns] clocks within their mean insertion delay limit"
