# LIBRARIES AND NETLIST
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# PORTS AND MACRO PINS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend inputs $port
  }
}
set macro_pins {}
foreach instance [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}
set lines [list "netlist $::env(CHECK_NETLIST)" "[llength $inputs] inputs that are no clock source" \
  "[llength $macro_pins] macro input pins that are no clock pin"]
if {![llength $inputs] || ![llength $macro_pins]} {
  lappend lines "ERROR nothing to trace"
  set status 2
} else {

  # SAME-CYCLE PATHS
  # Every path from an input to a macro pin, constrained or not.
  set ends [find_timing_paths -from $inputs -to $macro_pins -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 100]
  set pairs {}
  foreach end $ends {
    dict set pairs "[get_full_name [get_property $end startpoint]] reaches [get_full_name [$end pin]]" 1
  }
  foreach pair [lsort [dict keys $pairs]] {
    lappend lines "FAIL $pair in the same cycle"
  }
  lappend lines "[dict size $pairs] input and macro pin pairs joined in the same cycle"
  set status [expr {[dict size $pairs] ? 1 : 0}]
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit $status
