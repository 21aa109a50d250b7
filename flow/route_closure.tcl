# ROUTE CLOSURE
# Each call runs in a session of its own and goes on from the saved wires, because a fresh session closed the
# last violations beside the SRAM pins where further calls in the routing session did not. The make rule
# repeats the call until the layout is clean.
read_db $::env(FLOW_DB)
source $::env(FLOW_PLATFORM)/setRC.tcl

set report $::env(FLOW_DRC)
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

# RESULT
set violations 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route closure: $violations violations, $unrouted unrouted nets"
write_db $::env(FLOW_DB)
