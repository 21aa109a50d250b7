set regions {north south switch host download}
set limit_pct 15.0
set report_lines {}

proc say {line} {
  lappend ::report_lines $line
}

proc write_report {} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $::report_lines "\n"]
  close $channel
  puts [join $::report_lines "\n"]
}

# Power by group in W. The timer lists total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total.
proc group_power {} {
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    error "power by group has [llength $values] values, not 24"
  }
  set power {}
  foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    dict set power $group [lindex $values [expr {$index * 4 + 3}]]
  }
  return $power
}

# A regional gate output that the dump does not name would take the clock's full activity and hide the gating.
proc check_gates {window} {
  foreach region $::regions {
    set gates [get_cells -quiet "*u_clock_ctrl.u_gate_${region}.*"]
    if {![llength $gates]} {
      error "no clock gate found for region $region"
    }
    foreach gate [lmap cell $gates {get_full_name $cell}] {
      set origin [lindex [get_property [get_pins $gate/GCLK] activity] 2]
      if {$origin ne "vcd"} {
        error "the $window dump gives no activity to $gate/GCLK (origin $origin)"
      }
    }
  }
}

if {[catch {
  source [file join [file dirname [info script]] read_layout.tcl]
  say "design $design_source"
  say "corner $::env(CHECK_CORNER)"
  say "parasitics $parasitics"
  say "activity $::env(CHECK_ACTIVITY)"
  say ""

  # WINDOWS
  set results {}
  foreach window {full idle} {
    set dump $::env(CHECK_VCD_[string toupper $window])
    if {![file exists $dump]} {
      error "no dump $dump"
    }
    say "$window window: $::env(CHECK_WINDOW_[string toupper $window])"
    read_vcd -scope $::env(CHECK_VCD_SCOPE) $dump
    check_gates $window
    dict set results $window [group_power]
  }
  say ""

  # TABLE
  # Macros are left out, because the SRAMs' power is counted separately in the drop budget.
  say [format "%-16s %12s %12s" group full_mw idle_mw]
  foreach group {sequential combinational clock macro} {
    set full [expr {1e3 * [dict get $results full $group]}]
    set idle [expr {1e3 * [dict get $results idle $group]}]
    say [format "%-16s %12.4f %12.4f" $group $full $idle]
  }
  foreach window {full idle} {
    set cells($window) [expr {1e3 * ([dict get $results $window total] - [dict get $results $window macro])}]
  }
  say [format "%-16s %12.4f %12.4f" "standard cells" $cells(full) $cells(idle)]
  say "the macro row rests on the SRAMs' typical-only Liberty view and is an estimate"
  say ""
  if {$cells(full) <= 0} {
    error "no standard-cell power at full load"
  }

  # FIGURES
  set share [expr {100.0 * $cells(idle) / $cells(full)}]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  say [format "%s idle_power_pct %.1f (max %.1f)" $verdict $share $limit_pct]
  say [format "figure full_load_mw %.3f" $cells(full)]
  say [format "figure idle_mw %.3f" $cells(idle)]
} message]} {
  say "ERROR $message"
  write_report
  exit 2
}

write_report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
