# ROUTE CLOSURE
# The router stops a call once its violation count no longer falls. A fresh session that goes on from the saved
# wires closed the last violations beside the SRAM pins where further calls in the routing session did not, so
# this stage makes up to four such calls.
read_db $::env(FLOW_DB)
source $::env(FLOW_PLATFORM)/setRC.tcl

proc route_violations {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

set report $::env(FLOW_DRC)
set calls 0
while {$calls < 4 && ($calls == 0 || [route_violations $report] > 0)} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  incr calls
}
puts "route closure: [route_violations $report] violations after $calls calls"
write_db $::env(FLOW_DB)
