# LIBRARIES AND DESIGN
# Either the flat routed layout (a DEF and its parasitics), the flat routed netlist and its parasitics, or a
# netlist that holds the block's timing model. The script also runs in the open timer OpenSTA, which reads
# no LEF or DEF and has no layout database, so it is given the netlist and no LEF there.
set layout_db [expr {[info commands ord::get_db_block] ne ""}]
foreach lef [expr {[info exists ::env(BOUNDARY_LEFS)] ? $::env(BOUNDARY_LEFS) : ""}] {
  read_lef $lef
}
foreach library $::env(BOUNDARY_LIBS) {
  read_liberty $library
}
if {[info exists ::env(BOUNDARY_DEF)] && $::env(BOUNDARY_DEF) ne ""} {
  read_def $::env(BOUNDARY_DEF)
  set source "flat layout $::env(BOUNDARY_DEF)"
} else {
  read_verilog $::env(BOUNDARY_NETLIST)
  link_design $::env(BOUNDARY_TOP)
  set source "netlist $::env(BOUNDARY_NETLIST) on [join $::env(BOUNDARY_LIBS)]"
}

# A hook may change the timer's settings before anything is timed, as make check-views-separate does.
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
  source $::env(TIMER_HOOK)
  append source ", timer hook $::env(TIMER_HOOK)"
}

# CONSTRAINTS
# The ports stay undriven, as in the sessions that wrote the views. The model's delay arcs hold no derate,
# so the SDC is read whole on both sides and its derates fall on the model's cell as on the flat cells.
# The port budgets count from the clock's edge at the port on both sides, because the model has no register
# to take a reference pin from, and the clock tree is not declared built.
set ::env(VIEW_UNDRIVEN_PORTS) 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
# Two timers are compared with the derates off, so that only their delay calculation differs.
if {[info exists ::env(BOUNDARY_NO_DERATE)] && $::env(BOUNDARY_NO_DERATE)} {
  unset_timing_derate
  append source ", derates off"
}

# PARASITICS
if {[info exists ::env(BOUNDARY_SPEF)] && $::env(BOUNDARY_SPEF) ne ""} {
  read_spef $::env(BOUNDARY_SPEF)
  source [file join [file dirname [info script]] parasitic_annotation.tcl]
  check_annotation "from $::env(BOUNDARY_SPEF)"
  append source ", parasitics $::env(BOUNDARY_SPEF)"
}

# PORT SLACKS
# A port's slack is the worst of every path that starts or ends there. Clock ports are listed without one,
# because their slack also takes in the paths inside the block.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}

# Supply ports are known only from the layout database. A netlist without one has none.
proc supply_port {name} {
  if {!$::layout_db} {
    return [expr {$name in {VDD VSS}}]
  }
  set terminal [[ord::get_db_block] findBTerm $name]
  return [expr {$terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}}]
}

# A port that reaches no cell, or whose cells all see a constant of the mode's case analysis, has no path.
# The router's timer gives it no slack, while OpenSTA gives the port its own arrival against a required time
# of zero, so in OpenSTA such a port is written without slacks. In a netlist a port's net bears its name.
proc pathless_port {name} {
  if {$::layout_db} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return 1
}

set lines [list "# $source" "# corner $::env(BOUNDARY_CORNER), times in ps" "# port direction setup hold"]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[supply_port $name]} continue
  if {$name in $clock_ports} {
    lappend rows [list $name clock - -]
    continue
  }
  set row [list $name [get_property $port direction]]
  if {[pathless_port $name]} {
    lappend rows [concat $row none none]
    continue
  }
  foreach side {slack_max slack_min} {
    set value [get_property $port $side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      lappend row none
    } else {
      lappend row [format %.2f $value]
    }
  }
  lappend rows $row
}
foreach row [lsort -dictionary -index 0 $rows] {
  lappend lines [join $row]
}

set channel [open $::env(BOUNDARY_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts "boundary slack: [llength $rows] ports written to $::env(BOUNDARY_REPORT)"
