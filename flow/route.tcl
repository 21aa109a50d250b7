source $::env(LAYOUT_TOOL_HOOK)

# ROUTING LAYERS
# Signals use M2 to M7 and the clock nets M5 to M7, as the tree was built for. Part of each layer's tracks is
# held back from the global router for the detailed router's pin access and the grid's vias: a fifth on M2
# and a quarter on M3, which reach the cell pins, and a tenth on M4 to M7, where only the macro pins, the
# grid's straps and its vias take tracks. With a quarter on every layer, R6's global route was 608 tracks
# over, most of them on M4 and M6 across the switch, where the crossbar's buses pass between the west column
# and the links.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO PIN EDGES
# Each macro's pin edge takes its buses in and out, and the detailed router left shorts and pin opens in the
# corridor beside a command queue's pin edge and below its inner corner, where the global router saw room.
# There the global router keeps half the tracks of M2 to M4, so that the buses spread before they reach it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set corridor 5.0
set beyond 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set x1 $urx
    set x2 [expr {min($core_urx, $urx + $corridor)}]
  } else {
    set x1 [expr {max($core_llx, $llx - $corridor)}]
    set x2 $llx
  }
  set y1 [expr {max($core_lly, $lly - $beyond)}]
  set y2 [expr {min($core_ury, $ury + $beyond)}]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.5
  }
  # In the 1 um strip beside the pins, where no cells stand, M5 is blocked while the layout is routed, so that
  # each pin leaves on M4 before it turns. Where M5 was free at the pin edge, the router dropped its vias right
  # beside the pins, against the ends of the macro's M4 supply bars: R6's detailed route left 346 violations
  # along one command queue's pin edge, and its route closure needed seven calls. The ECO step removes the
  # blockages once the route is closed.
  if {[$inst getOrient] in {MY R180}} {
    set strip [list $urx [expr {min($core_urx, $urx + 1.0)}]]
  } else {
    set strip [list [expr {max($core_llx, $llx - 1.0)}] $llx]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {round([lindex $strip 0] * $dbu)}] \
    [$box yMin] [expr {round([lindex $strip 1] * $dbu)}] [$box yMax]
}
