read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesized cells and the macros at 53% and is twice as wide as it is tall. Its height is
# a whole number of rows and its width a whole number of sites, and the margin to the die edge is the same.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_width [expr {round(sqrt(2 * $core_area) / $site_width) * $site_width}]
set core_height [expr {round($core_width / 2 / $row_height) * $row_height}]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set outline [open $::env(FLOW_OUTLINE) w]
puts $outline "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $outline "export CORE_AREA = [format %.3f $margin] [format %.3f $margin] [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
close $outline
puts "outline: [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros in a core of [format %.3f $core_width] x [format %.3f $core_height] um"
