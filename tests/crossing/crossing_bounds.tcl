if {[llength $argv] != 3} {
  puts stderr "usage: tclsh crossing_bounds.tcl SDC EVT_PS LINK_PS"
  exit 1
}
lassign $argv sdc evt_ps link_ps
set periods [dict create clk_evt [expr {$evt_ps / 1000.0}] clk_link [expr {$link_ps / 1000.0}]]
set bounds [dict create]

# timer commands
proc get_clocks {names} {
  return $names
}

proc get_property {object property} {
  if {$property ne "period" || ![dict exists $::periods $object]} {
    error "no $property for $object"
  }
  return [dict get $::periods $object]
}

proc get_pins {patterns} {
  return [list pins $patterns]
}

proc get_cells {patterns} {
  return [list cells $patterns]
}

proc get_ports {patterns} {
  return [list ports $patterns]
}

proc set_false_path {args} {
}

proc set_max_delay {args} {
  set value ""
  set to ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -through {
        incr i
      }
      -to {
        incr i
        set to [lindex $args $i]
      }
      -ignore_clock_latency {
      }
      default {
        if {[string index $word 0] eq "-"} {
          error "set_max_delay option $word is not known here"
        }
        set value $word
      }
    }
  }
  if {![string is double -strict $value]} {
    error "set_max_delay without a numeric value: $args"
  }
  if {[lindex $to 0] ne "pins"} {
    return
  }
  foreach pattern [lindex $to 1] {
    if {[regexp {^(.*)\.sync_stage1\*/D$} $pattern -> instance]} {
      dict set ::bounds $instance [expr {round($value * 1000.0)}]
    }
  }
}

# constraints
if {[catch {source $sdc} message]} {
  puts stderr "$sdc: $message"
  exit 1
}
if {[dict size $bounds] == 0} {
  puts stderr "$sdc: no set_max_delay to a synchronizer's first stage"
  exit 1
}
dict for {instance bound} $bounds {
  puts "+wire_bound.$instance=$bound"
}
