foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_def $::env(VIEW_DEF)

# CONSTRAINTS
# The ports are left undriven, so that the top's own cells and wires set their slews.
set ::env(VIEW_UNDRIVEN_PORTS) 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# VIEWS
if {$::env(VIEW_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
  write_timing_model -library_name sines_dtm_$::env(VIEW_CORNER) $::env(VIEW_OUT)
}
