foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
if {$::env(VIEW_CORNER) ne "abstract"} {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
}
read_def $::env(VIEW_DEF)

# A hook may change the timer's settings before anything is timed, as make check-views-separate does.
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
  source $::env(TIMER_HOOK)
}

# ABSTRACT
if {$::env(VIEW_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# CONSTRAINTS
# The ports are left undriven, so that the top's own cells and wires set their slews.
set ::env(VIEW_UNDRIVEN_PORTS) 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so the one parasitics file serves every corner. A file from
# another layout leaves most nets bare, which stops the view here.
read_spef $::env(VIEW_SPEF)
source [file join [file dirname [info script]] .. scripts parasitic_annotation.tcl]
check_annotation "from $::env(VIEW_SPEF)"

# TIMING MODEL
write_timing_model -library_name sines_dtm_$::env(VIEW_CORNER) $::env(VIEW_OUT)

# The SRAMs have a typical view only, so every arc through them is an estimate at any corner. The library
# says so in its comment, which the model writes empty. The comment also tells the top that the delay arcs
# carry no derate, while setup and hold arcs already hold the block's own.
set note "Estimate: every arc through the SRAM macros rests on their typical view, at this corner too.\
  Delay arcs carry no derate, so the top must derate this cell as the block's SDC does (5% each way).\
  Setup and hold arcs hold the block's derates already, and no clock uncertainty."
set channel [open $::env(VIEW_OUT)]
set model [read $channel]
close $channel
if {[regsub {(library \([^)]*\) \{\s*comment : )"";} $model "\\1\"$note\";" model] != 1} {
  error "no empty library comment in $::env(VIEW_OUT)"
}
set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel $model
close $channel
puts "view: $::env(VIEW_OUT) marked as an estimate"
