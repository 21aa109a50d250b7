foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set out $::env(FLOW_OUT)
file mkdir $out
set block [ord::get_db_block]
set failures {}

# SAVED VIEWS
write_def $out/sines_dtm.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/sines_dtm.v

# MACROS
# Every macro is fixed inside the core, only flipped, and overlaps no other macro.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# SUPPLIES
# Every supply pin is on its net, and each supply net passes the grid check.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid check of $net: $message"
  }
}

# CONSTRAINTS
# No endpoint may be left without a check, no register without a clock, no input without a delay.
with_output_to_variable text {
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  lappend failures "timing setup:\n$text"
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/worst_hold_paths.txt
set summary [open $out/timing_summary.txt w]
foreach clock {core_clk fab_clk cfg_clk probe_clk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {[llength $paths]} {
    puts $summary "$clock worst setup slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] ps"
  }
}
puts $summary "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $summary "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $summary

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "place check: passed"
