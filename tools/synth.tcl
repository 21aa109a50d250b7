# LIBRARIES
# Standard cells at the slow corner first, since the first file sets the units, then the macros' typical views.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flip-flops map to DFFHQN cells, which have scan twins (DFFHQx4 has none). Scan cells come in at the
# scan swap, and the platform's weak cells are left out for congestion.
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)

# SETTINGS
# Registers pair by name with the RTL, keep their polarity, and stay even where constant or equal,
# so that the equivalence check and the sign-off structure check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_thread_count $::env(NUM_CORES)

# Flat names join the levels with a dot, as the flow's other steps expect.
set_flatten_separator .

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
set out $::env(SYNTH_OUT)
file mkdir $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -provable -stages $out/stages -removed $out/removed.tsv

# NETLIST AND REPORTS
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
