foreach name {CEB_LIBERTY CEB_ODB} {
  if {![info exists ::env($name)]} {
    error "clock_leaves: $name is not set"
  }
}
foreach file [list {*}$::env(CEB_LIBERTY) $::env(CEB_ODB)] {
  if {![file readable $file]} {
    error "clock_leaves: $file does not exist"
  }
}

suppress_message STA 1212
foreach library $::env(CEB_LIBERTY) {
  read_liberty $library
}
read_db $::env(CEB_ODB)
set block [ord::get_db_block]

# flip-flop clock pins, with the SRAM macros' clock pins kept apart
set register_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set instance [$iterm getInst]
  if {[[$instance getMaster] isBlock]} {
    dict lappend macro_pins $instance $iterm
  } else {
    dict set register_pins $iterm 1
  }
}
if {![dict size $register_pins]} {
  error "clock_leaves: no register clock pin found"
}
if {![dict size $macro_pins]} {
  error "clock_leaves: no SRAM clock pin found"
}

# A load counts only if the cell passes the clock on, that is when an output of it drives a net
# with a load. The tree builder's dummy loads (output open) and antenna diodes end the net, so
# they are allowed on a leaf net.
proc passes_on {instance} {
  foreach iterm [$instance getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc cell_label {instance} {
  return "[$instance getName] ([[$instance getMaster] getName])"
}

# leaf nets
set nets {}
dict for {iterm _} $register_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock_leaves: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  dict lappend nets [$net getName] $iterm
}
set offending {}
dict for {name pins} $nets {
  set net [$block findNet $name]
  set others {}
  foreach iterm [$net getITerms] {
    if {[dict exists $register_pins $iterm] || ![$iterm isInputSignal]} {
      continue
    }
    if {[passes_on [$iterm getInst]]} {
      lappend others [cell_label [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend others "port [$bterm getName]"
    }
  }
  set others [lsort -unique $others]
  if {[llength $others]} {
    lappend offending [format "net %s: %d register clock pins, also drives %d: %s" \
      $name [llength $pins] [llength $others] [join $others ", "]]
  }
}
foreach line [lsort $offending] {
  puts $line
}

# each channel buffer SRAM on its own branch: sram_clock_buffer_K drives net sram_clock_K, which
# reaches the clock pins of gen_channel[K].u_buffer.u_sram and no other cell that passes it on
set branch_faults {}
dict for {macro pins} $macro_pins {
  set macro_name [$macro getName]
  if {![regexp {^gen_channel\\?\[([0-9]+)\\?\]\.u_buffer\.u_sram$} $macro_name -> channel]} {
    lappend branch_faults "macro $macro_name is not a channel buffer SRAM"
    continue
  }
  set branch "sram_clock_$channel"
  foreach iterm $pins {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {$net eq "NULL" || [$net getName] ne $branch} {
      lappend branch_faults "$macro_name/[[$iterm getMTerm] getName] is on $net_name, not on $branch"
    }
  }
  set net [$block findNet $branch]
  if {$net eq "NULL"} {
    lappend branch_faults "no net $branch"
    continue
  }

  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [lsearch -exact $pins $iterm] < 0 && [passes_on [$iterm getInst]]} {
      lappend loads "[cell_label [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "sram_clock_buffer_$channel"} {
    lappend branch_faults "$branch is driven by [join [lmap driver $drivers { cell_label $driver }] {, }], not by sram_clock_buffer_$channel alone"
  } elseif {![get_property [get_lib_cells -of_objects [get_cells sram_clock_buffer_$channel]] is_buffer]} {
    lappend branch_faults "sram_clock_buffer_$channel is a [[[lindex $drivers 0] getMaster] getName], not a buffer"
  }
  if {[llength $loads]} {
    lappend branch_faults "$branch also drives [join [lsort $loads] {, }]"
  }
}
foreach fault [lsort $branch_faults] {
  puts "SRAM branch: $fault"
}

puts [format "%d register clock pins on %d nets, %d SRAM macros" [dict size $register_pins] [dict size $nets] [dict size $macro_pins]]
if {[llength $offending] || [llength $branch_faults]} {
  puts "clock-leaf-nets FAIL: [llength $offending] nets drive register clock pins and cells that pass the clock on, [llength $branch_faults] SRAM branch faults"
  exit 1
}
puts "clock-leaf-nets PASS: every register clock pin on a leaf net, every SRAM on its own branch"
