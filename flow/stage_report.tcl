define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set out $::env(FLOW_OUT)
file mkdir $out

# SAVED VIEWS
write_def $out/sines_dtm.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/sines_dtm.v

# PARASITICS
# A routed layout is extracted with the kit's rules, anything earlier is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $out/sines_dtm.spef
  read_spef -corner slow $out/sines_dtm.spef
  read_spef -corner fast $out/sines_dtm.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TIMING
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $out/worst_hold_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/worst_hold_paths_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
set summary [open $out/timing_summary.txt w]
puts $summary "parasitics $parasitics"
foreach corner {slow fast} {
  foreach clock {core_clk fab_clk cfg_clk probe_clk} {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
      if {[llength $paths]} {
        puts $summary [format "%s %s worst %s slack %.1f ps" $corner $clock $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
  }
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    puts $summary [format "%s worst %s slack %.1f ps" $corner $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "total negative hold slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set summary [open $out/timing_summary.txt a]
puts $summary [format "standard cells %d, %.0f um2" $cells $cell_area]
close $summary
