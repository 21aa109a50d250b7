# PARASITIC ANNOTATION
# Fails unless parasitics reach the drivers of nearly every net with a load. Tie cells drive nets without
# wires, so a few such drivers stay unannotated; more than 1% means the parasitics were lost or belong to
# another layout. A net with one pin, such as an adder's unused carry output, has no wire and no load, and is
# not counted: with the hold buffers gone, R7's 1,405 of them were 1% of the nets. Runs in the router's timer
# and in OpenSTA.
proc check_annotation {what} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation count in: $annotation"
  }
  set nets 0
  set single 0
  foreach net [get_nets *] {
    incr nets
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr single
    }
  }
  set loaded [expr {$nets - $single}]
  if {$loaded <= 0 || $unannotated - $single > 0.01 * $loaded} {
    error "$unannotated drivers of $nets nets, $single of them with one pin, have no parasitics $what"
  }
}
