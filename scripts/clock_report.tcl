set clock_name core_clk
set gate_cells {ICG*}
set regions {north south switch host download}
set report_lines {}
set handoff_lines {}
set failures 0

proc say {line} {
  lappend ::report_lines $line
}

proc judge {name value limit sense} {
  if {$sense eq "max"} {
    set pass [expr {$value <= $limit}]
  } else {
    set pass [expr {$value >= $limit}]
  }
  if {!$pass} {
    incr ::failures
  }
  say [format "%s %s %.1f (%s %.1f)" [expr {$pass ? "PASS" : "FAIL"}] $name $value $sense $limit]
}

proc write_lines {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Latest rise arrival of the clock at a pin, in ps. The SDC's late derate applies, so the figures are on the
# safe side of the slow corner.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Follows a clock pin back through buffers, inverters and local gates to a regional gate or to the port.
proc branch_of {pin} {
  global branch_memo gate_cells clock_name
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] has no net"
  }
  set key [get_full_name $net]
  if {[info exists branch_memo($key)]} {
    return $branch_memo($key)
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    set port [get_full_name [get_ports -of_objects $net]]
    if {$port ne $clock_name} {
      error "clock net $key reaches port $port"
    }
    set branch_memo($key) free
    return free
  }
  set drivers {}
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      lappend drivers $candidate
    }
  }
  if {[llength $drivers] != 1} {
    error "clock net $key has [llength $drivers] drivers"
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  if {[string match $gate_cells $master]} {
    if {[regexp {u_clock_ctrl\.u_gate_([a-z]+)\.} $name -> region]} {
      set branch_memo($key) $region
      return $region
    }
    set upstream [get_pins $name/CLK]
  } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
    set upstream {}
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate direction] eq "input"} {
        lappend upstream $candidate
      }
    }
  } else {
    error "clock net $key is driven by $name ($master), which is neither a buffer nor a clock gate"
  }
  set branch [branch_of [lindex $upstream 0]]
  set branch_memo($key) $branch
  return $branch
}

if {[catch {
  source [file join [file dirname [info script]] read_layout.tcl]
  say "design $design_source"
  say "corner $::env(CHECK_CORNER)"
  say "parasitics $parasitics"
  say "arrivals are latest rise arrivals of $clock_name with the constraints' derates"
  say ""
  report_tns > /dev/null

  # TRUNK
  # The tree builder may copy a regional gate to share out its load. The copies keep the gate's name inside
  # their own, and each of them is part of the trunk.
  set trunk {}
  foreach region $regions {
    set gates [get_cells -quiet "*u_clock_ctrl.u_gate_${region}.*"]
    if {![llength $gates]} {
      error "no clock gate found for region $region"
    }
    foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
      dict set trunk $gate [list $region [arrival [get_pins $gate/CLK]] [arrival [get_pins $gate/GCLK]]]
    }
  }

  # SINKS
  # Register clock pins come from the timer. Macro clock pins are taken from every pin of a block that the
  # clock reaches, because a write-only clock pin is not a register clock to the timer.
  set block [ord::get_db_block]
  set macro_pins {}
  set flop_pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$instance getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
        lappend macro_pins $pin
      }
    }
  }
  if {![llength $flop_pins]} {
    error "no $clock_name flops"
  }

  # BRANCHES
  foreach branch [concat $regions free] {
    dict set counts $branch flops 0
    dict set counts $branch macros 0
    dict set counts $branch low 1e9
    dict set counts $branch high -1e9
  }
  set latencies {}
  foreach kind {flops macros} pins [list $flop_pins $macro_pins] {
    foreach pin $pins {
      set branch [branch_of $pin]
      if {$branch eq "free" && $kind eq "flops"} {
        dict incr free_units [lindex [split [get_full_name $pin] ./] 0]
      }
      set latency [arrival $pin]
      lappend latencies $latency
      dict with counts $branch {
        incr $kind
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
      }
    }
  }

  set trunk_table [list [format "%-10s %-52s %10s %10s" region gate clk_ps gclk_ps]]
  dict for {gate values} $trunk {
    lassign $values region latency output
    lappend trunk_table [format "%-10s %-52s %10.1f %10.1f" $region $gate $latency $output]
  }
  say [format "%-10s %6s %12s %12s %12s" region gates clk_min_ps clk_max_ps gclk_max_ps]
  foreach region $regions {
    set inputs {}
    set outputs {}
    dict for {gate values} $trunk {
      if {[lindex $values 0] eq $region} {
        lappend inputs [lindex $values 1]
        lappend outputs [lindex $values 2]
      }
    }
    say [format "%-10s %6d %12.1f %12.1f %12.1f" $region [llength $inputs] [tcl::mathfunc::min {*}$inputs] \
      [tcl::mathfunc::max {*}$inputs] [tcl::mathfunc::max {*}$outputs]]
  }
  say ""
  say [format "%-10s %8s %8s %10s %10s" branch flops macros min_ps max_ps]
  set gated 0
  dict for {branch values} $counts {
    dict with values {
      if {$flops + $macros == 0} {
        say [format "%-10s %8d %8d %10s %10s" $branch 0 0 - -]
        continue
      }
      say [format "%-10s %8d %8d %10.1f %10.1f" $branch $flops $macros $low $high]
      if {$branch ne "free"} {
        incr gated $flops
      }
    }
  }
  say ""
  if {[info exists free_units]} {
    say "ungated flops by unit: [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $free_units] 0 15] { }]"
    say ""
  }

  # FIGURES
  set trunk_latencies [lmap gate [dict keys $trunk] {lindex [dict get $trunk $gate] 1}]
  set trunk_high [tcl::mathfunc::max {*}$trunk_latencies]
  set trunk_spread [expr {$trunk_high - [tcl::mathfunc::min {*}$trunk_latencies]}]
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
  set share [expr {100.0 * $gated / [llength $flop_pins]}]
  judge trunk_latency_ps $trunk_high 150 max
  judge trunk_spread_ps $trunk_spread 20 max
  judge insertion_delay_ps $insertion 350 max
  judge skew_ps $skew 80 max
  judge gated_flop_share_pct $share 90 min

  # HAND-OFF
  lappend handoff_lines "$clock_name latencies at the $::env(CHECK_CORNER) corner, parasitics $parasitics"
  set handoff_lines [concat $handoff_lines $trunk_table]
  write_lines $::env(CHECK_HANDOFF) $handoff_lines
} message]} {
  say "ERROR $message"
  write_lines $::env(CHECK_REPORT) $report_lines
  puts [join $report_lines "\n"]
  exit 2
}

write_lines $::env(CHECK_REPORT) $report_lines
puts [join $report_lines "\n"]
exit [expr {$failures ? 1 : 0}]
