set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set west_width [expr {[[odb::dbIntProperty_find $block west_column_width] getValue] / double($dbu)}]
set column_width [expr {($core_urx - $core_llx - $west_width) / 4.0}]

# Macro pins are all on the left edge in R0, so MY (FN) turns them east and R0 keeps them west. The lower left
# corner is given, on the site grid, and the macro is fixed.
proc place_macro {name x y orientation} {
  set block [ord::get_db_block]
  set core_llx [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  set site_width 0.054
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  place_inst -name $name -location [list $x $y] -orientation $orientation -status PLACED

  # The pins are short M4 stubs, so the macro moves by less than one M4 track, inward, until they lie on
  # the tracks.
  set inst [$block findInst $name]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set pin ""
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set pin $iterm
        }
      }
    }
    if {$pin ne ""} break
  }
  set box [$pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {(($first - $center) % $pitch + $pitch) % $pitch}]
  set core [$block getCoreArea]
  if {[[$inst getBBox] yMax] + $shift > [$core yMax]} {
    set shift [expr {$shift - $pitch}]
  }
  # Along the stubs, the pin centers go midway between the lines of the M4 cross grid and off the M5 tracks.
  # With a center on either, the router dropped its vias onto the pins beside the macro's own M4
  # obstruction and left hundreds of spacing faults there.
  set cross [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridX]
  set cross_first [lindex $cross 0]
  set cross_pitch [expr {[lindex $cross 1] - $cross_first}]
  set columns [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set column_first [lindex $columns 0]
  set column_pitch [expr {[lindex $columns 1] - $column_first}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set shift_x ""
  set steps {0}
  for {set distance 1} {$distance <= 40} {incr distance} {
    lappend steps -$distance $distance
  }
  foreach step $steps {
    set on_cross [expr {((($center_x + $step - $cross_first) % $cross_pitch) + $cross_pitch) % $cross_pitch}]
    set on_column [expr {((($center_x + $step - $column_first) % $column_pitch) + $column_pitch) % $column_pitch}]
    if {$on_cross == $cross_pitch / 2 && $on_column > 4 && $on_column < $column_pitch - 4} {
      set shift_x $step
      break
    }
  }
  if {$shift_x eq ""} {
    error "macros: no place on the track grid for $name"
  }
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift}]
  $inst setPlacementStatus FIRM
}

# The one macro whose name fits the pattern. Generate blocks may stand between a unit and its wrapper.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros fit $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros: no macro $name"
  }
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# RETRY BUFFERS
# Each link's retry buffer sits flush with the north (links 0 to 3) or south (links 4 to 7) core edge at the
# west side of its column, under the link's transmit pins, with its pins facing east into the link logic.
set column_margin 1.0
for {set link 0} {$link < 8} {incr link} {
  set name [find_macro u_link$link.*u_rb.u_macro]
  lassign [macro_size $name] width height
  set x [expr {$core_llx + $west_width + ($link % 4) * $column_width + $column_margin}]
  if {$link < 4} {
    place_macro $name $x [expr {$core_ury - $height}] MY
  } else {
    place_macro $name $x $core_lly R180
  }
}

# DOWNLOAD BANKS
# Both banks sit flush with the south core edge of the west column, pins facing each other across the
# packetizer logic, with room to their west for the AXI FIFO beside its pins.
set bank0 [find_macro u_download.*u_dl_bank0.u_macro]
set bank1 [find_macro u_download.*u_dl_bank1.u_macro]
lassign [macro_size $bank0] bank_width bank_height
place_macro $bank0 [expr {$core_llx + 0.20 * $west_width}] $core_lly MY
place_macro $bank1 [expr {$core_llx + $west_width - $bank_width - $column_margin}] $core_lly R0

# QUEUES AND RESPONSE STORES
# Two back-to-back pairs sit flush with the north core edge of the west column, the command queues beside the
# probe and AP logic and the response stores toward the switch. Each pair faces outward into its logic.
set pair_gap 1.0
set pairs [list \
  [list [find_macro u_cmdq_dbg.*u_macro] [find_macro u_cmdq_dl.*u_macro] 0.25] \
  [list [find_macro u_scoreboard.*u_rsp0.u_macro] [find_macro u_scoreboard.*u_rsp1.u_macro] 0.62]]
set gaps {}
foreach pair $pairs {
  lassign $pair west_name east_name share
  lassign [macro_size $west_name] width height
  set x [expr {$core_llx + $share * $west_width}]
  place_macro $west_name $x [expr {$core_ury - $height}] R0
  set east_x [expr {[[[$block findInst $west_name] getBBox] xMax] / double($dbu) + $pair_gap}]
  place_macro $east_name $east_x [expr {$core_ury - $height}] MY
  lappend gaps [list [expr {$east_x - $pair_gap}] [expr {$core_ury - $height}] $east_x $core_ury]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macros: no place for [$inst getName]"
  }
}

# BLOCKAGES
# The narrow gap between the macros of a pair takes no cells. Each macro's sides without pins get a soft
# keep-out, where only buffers of later repair may go, so that the placer does not crowd cells there. The pin
# side gets a narrow strip with no cells at all, so that the pin wires leave the macro over free rows.
foreach gap $gaps {
  create_blockage -region $gap
}
set keep_out 2.0
set pin_channel 1.0
set corner_width 5.0
set corner_depth 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set regions [list \
    [list $llx [expr {max($core_lly, $lly - $keep_out)}] $urx $lly] \
    [list $llx $ury $urx [expr {min($core_ury, $ury + $keep_out)}]]]
  if {$pins_east} {
    lappend regions [list [expr {max($core_llx, $llx - $keep_out)}] $lly $llx $ury]
    set channel [list $urx $lly [expr {min($core_urx, $urx + $pin_channel)}] $ury]
  } else {
    lappend regions [list $urx $lly [expr {min($core_urx, $urx + $keep_out)}] $ury]
    set channel [list [expr {max($core_llx, $llx - $pin_channel)}] $lly $llx $ury]
  }
  # Beyond the end of the pin edge that faces into the core, the pin wires turn toward the logic along the
  # macro's side: there R4's route left its last 58 violations, all within 0.5 um of a command queue's pin
  # edge and down to 10 um below its corner. A soft keep-out, as wide as the router's corridor and as deep,
  # keeps the placer's cells from that corner.
  if {$pins_east} {
    set corner_x [list $urx [expr {min($core_urx, $urx + $corner_width)}]]
  } else {
    set corner_x [list [expr {max($core_llx, $llx - $corner_width)}] $llx]
  }
  lassign $corner_x corner_x1 corner_x2
  if {$lly - $core_lly > 1.0} {
    lappend regions [list $corner_x1 [expr {max($core_lly, $lly - $corner_depth)}] $corner_x2 $lly]
  }
  if {$core_ury - $ury > 1.0} {
    lappend regions [list $corner_x1 $ury $corner_x2 [expr {min($core_ury, $ury + $corner_depth)}]]
  }
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    if {$x2 - $x1 > 0.01 && $y2 - $y1 > 0.01} {
      create_blockage -region $region -soft
    }
  }
  create_blockage -region $channel
}
