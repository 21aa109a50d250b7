source $::env(LAYOUT_TOOL_HOOK)

# ROUTING LAYERS
# Signals use M2 to M7 and the clock nets M5 to M7, as the tree was built for. A quarter of each layer's
# tracks is held back from the global router for the detailed router's pin access and the grid's vias.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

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
}
