# LIBRARIES AND LAYOUT
# The slow corner, with the routed layout's DEF and its extracted parasitics. The DEF serves every timer,
# where a database may be readable by one only.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach library [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(SEARCH_DEF)
read_spef $::env(SEARCH_SPEF)

# CONSTRAINTS
# SEARCH_FORM=written reads the SDC as it stands, none drops every set_max_delay and set_false_path, and
# unreferenced reads the port budgets against the clock edge, without a reference pin.
set form $::env(SEARCH_FORM)
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$form ne "unreferenced"}]
if {$form eq "none"} {
  rename set_max_delay written_set_max_delay
  rename set_false_path written_set_false_path
  proc set_max_delay {args} {}
  proc set_false_path {args} {}
}
source constraints/func.sdc
set ::clock_tree_built 1
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

proc milliseconds {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  expr {[clock milliseconds] - $start}
}

# FULL UPDATE
puts "form $form: full update [milliseconds {report_checks -path_delay max -format end}] ms"

# CLOCK PAIRS
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from eq $to} {
      continue
    }
    set bounded 0
    set clocked 0
    set time [milliseconds {
      set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 -endpoint_path_count 1]
    }]
    foreach end $ends {
      if {[$end is_path_delay]} {
        incr bounded
      } else {
        incr clocked
      }
    }
    puts "pair [get_name $from] to [get_name $to]: $bounded bounded, $clocked clocked, $time ms"
  }
}

# SINGLE PORTS
# One search for each port, as a port-by-port audit makes it: from an input, to an output.
foreach name $::env(SEARCH_PORTS) {
  set port [get_ports $name]
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set time [milliseconds {set ends [find_timing_paths -path_delay min_max $option $port]}]
  puts "port $name ([get_property $port direction]): [llength $ends] ends, $time ms"
}
