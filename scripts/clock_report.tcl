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

# Midway between the earliest and latest rise arrival at a register clock pin, in ps, with the constraints'
# derates. Every register here takes the rising edge, so a rise that arrives after the fall has come through
# an inverted clock and would carry half a period. Such a pin stops the check.
proc middle_arrival {pin} {
  set name [get_full_name $pin]
  foreach property {arrival_min_rise arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no $property at $name"
    }
    set times($property) $value
  }
  if {$times(arrival_max_rise) > $times(arrival_max_fall)} {
    error "the clock reaches $name inverted"
  }
  return [expr {($times(arrival_min_rise) + $times(arrival_max_rise)) / 2.0}]
}

# Register clock pins of one clock as {pin {arrival slew}}, macros and clock gates aside.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $pin]
    set clocks [lmap other [get_property $pin clocks] {get_full_name $other}]
    if {$clocks ne [list $clock]} {
      error "$name is reached by the clocks $clocks"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict set sinks $name [list [middle_arrival $pin] $slew]
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[catch {
  set port_clocks $::env(CHECK_CLOCKS)
  source [file join [file dirname [info script]] read_layout.tcl]

  # A given parasitics file is read as it is, so a file of another layout would leave most nets unannotated.
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    source [file join [file dirname [info script]] parasitic_annotation.tcl]
    check_annotation "in $::env(CHECK_SPEF)"
  }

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
  say ""

  # PORT REGISTERS
  # Registers that capture from an input port or launch to an output port, found by the timer. Inputs give the
  # capturing register of each checked path. A path under set_max_delay is left out, because the crossing
  # bounds ignore clock latency. Outputs with an output delay give every register in their fan-in.
  set inputs [all_inputs -no_clocks]
  set capturing {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set capturing [get_full_name [get_property $end endpoint_clock_pin]] 1
  }
  set outputs [all_outputs]
  set timed_outputs {}
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend timed_outputs [get_property $end endpoint]
    }
  }
  set launching {}
  if {[llength $timed_outputs]} {
    foreach pin [get_fanin -to $timed_outputs -flat -startpoints_only] {
      dict set launching [get_full_name $pin] 1
    }
  }
  set port_side [dict merge $capturing $launching]
  say [format "port paths: %d register clock pins capture from %d inputs, %d of %d outputs are timed to an output delay" \
    [dict size $capturing] [llength $inputs] [llength $timed_outputs] [llength $outputs]]

  # PORT REGISTER SPREAD
  # The SDC's port budgets count from the mean arrival over every register of the clock, so the port registers'
  # distance from that mean is what the other side of the port sees. Their distance from their own mean is
  # judged as well, and the larger of the two must stay within the smaller of 5% of the period and 30 ps.
  say "port registers: arrival midway between the earliest and latest rise arrival at the clock pin, with the constraints' derates"
  say "mean_ps over every register of the clock, port_mean_ps, min_ps and max_ps over the port registers"
  say "deviation_ps is the larger distance of a port register from either mean, bound_ps the smaller of 5% of the period and 30 ps"
  say ""
  say [format "%-10s %7s %7s %9s %12s %9s %9s %12s %9s %9s %-7s" \
    clock sinks ports mean_ps port_mean_ps min_ps max_ps deviation_ps bound_ps larger_ps verdict]
  set clock_sinks {}
  set port_figures {}
  set worst_lines {}
  set arrival_lines [list [format "%-10s %10s %s" clock arrival_ps pin]]
  foreach clock $port_clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      error "the constraints define no clock $clock"
    }
    set period [get_property [get_clocks $clock] period]
    set share_bound [expr {0.05 * $period}]
    set bound [expr {min($share_bound, 30.0)}]
    set larger [expr {max($share_bound, 30.0)}]
    set sinks [clock_sinks $clock]
    dict set clock_sinks $clock $sinks
    set ports {}
    dict for {pin values} $sinks {
      if {[dict exists $port_side $pin]} {
        dict set ports $pin [lindex $values 0]
      }
    }
    if {![dict size $ports]} {
      say [format "%-10s %7d %7d %9s %12s %9s %9s %12s %9.1f %9.1f %-7s" \
        $clock [dict size $sinks] 0 - - - - - $bound $larger FAIL]
      dict set port_figures $clock {}
      continue
    }
    dict for {pin time} $ports {
      lappend arrival_lines [format "%-10s %10.1f %s" $clock $time $pin]
    }
    set mean_all [mean [lmap {pin values} $sinks {lindex $values 0}]]
    set mean_ports [mean [dict values $ports]]
    set deviation -1
    dict for {pin time} $ports {
      set distance [expr {max(abs($time - $mean_all), abs($time - $mean_ports))}]
      if {$distance > $deviation} {
        set deviation $distance
        set worst $pin
      }
    }
    set times [dict values $ports]
    say [format "%-10s %7d %7d %9.1f %12.1f %9.1f %9.1f %12.1f %9.1f %9.1f %-7s" $clock [dict size $sinks] \
      [dict size $ports] $mean_all $mean_ports [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $deviation $bound $larger [expr {$deviation <= $bound ? "PASS" : "FAIL"}]]
    lappend worst_lines [format "%-10s farthest port register %s at %.1f ps" $clock $worst [dict get $ports $worst]]
    dict set port_figures $clock [list $deviation $bound]
  }
  say ""
  if {[llength $worst_lines]} {
    foreach line $worst_lines {
      say $line
    }
    say ""
  }
  set arrival_list [file rootname $::env(CHECK_REPORT)]_port_registers.txt
  write_lines $arrival_list $arrival_lines
  say "every port register's arrival is listed in $arrival_list"
  say ""
  dict for {clock figures} $port_figures {
    if {![llength $figures]} {
      judge port_registers_$clock 0 1 min
      continue
    }
    judge port_deviation_${clock}_ps {*}$figures max
  }
  say ""

  # CLOCK PIN SLEW
  # Judged at the typical corner only. The other corners print it for information.
  set typical [expr {$::env(CHECK_CORNER) eq "typical"}]
  set slew_limit 60
  say [format "%-10s %7s %13s %9s %-7s %s" clock pins max_slew_ps limit_ps verdict pin]
  set slew_figures {}
  dict for {clock sinks} $clock_sinks {
    if {![dict size $sinks]} {
      say [format "%-10s %7d %13s %9d %-7s" $clock 0 - $slew_limit [expr {$typical ? "FAIL" : "-"}]]
      dict set slew_figures $clock {}
      continue
    }
    set slowest ""
    set high -1
    dict for {pin values} $sinks {
      if {[lindex $values 1] > $high} {
        set high [lindex $values 1]
        set slowest $pin
      }
    }
    set verdict [expr {!$typical ? "-" : $high <= $slew_limit ? "PASS" : "FAIL"}]
    say [format "%-10s %7d %13.1f %9d %-7s %s" $clock [dict size $sinks] $high $slew_limit $verdict $slowest]
    dict set slew_figures $clock $high
  }
  say ""
  if {$typical} {
    dict for {clock high} $slew_figures {
      if {$high eq ""} {
        judge clock_pins_$clock 0 1 min
      } else {
        judge clock_pin_slew_${clock}_ps $high $slew_limit max
      }
    }
  } else {
    say "clock pin slew is judged at the typical corner only"
  }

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
