# LIBRARIES
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# DESIGN
# A DEF gives placement and wires. A netlist alone is timed with ideal wires, which serves the test cases.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set design_source $::env(CHECK_DEF)
  if {![file exists $design_source]} {
    error "no layout $design_source"
  }
  read_def $design_source
} else {
  set design_source $::env(CHECK_NETLIST)
  if {![file exists $design_source]} {
    error "no netlist $design_source"
  }
  read_verilog $design_source
  link_design $::env(CHECK_TOP)
}

# CONSTRAINTS
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "no parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $::env(CHECK_RC)
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX)

    # The extraction reaches the timer only through a parasitics file, so it is written and read back.
    set spef [file join [file dirname $::env(CHECK_REPORT)] [file rootname [file tail $::env(CHECK_REPORT)]].spef]
    write_spef $spef
    read_spef $spef

    source [file join [file dirname [info script]] parasitic_annotation.tcl]
    check_annotation "from the extraction"
    set parasitics "extracted from the routed layout with the kit's rules"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} else {
  set parasitics "none (ideal wires)"
}
