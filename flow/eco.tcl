# PORT BUFFER, SETUP AND HOLD ECO
# Hold repair after the tree may move a port's loads off its buffer and then remove the buffer, which leaves a
# port that meets logic directly. Such ports get a buffer back on the routed database. The routed layout is
# then extracted. Setup paths below SETUP_ECO_MARGIN get SLVT cells, and every end point whose hold slack at
# either corner is below HOLD_ECO_MARGIN gets hold buffers in front of it: the global route's repair works on
# estimated wires, and R7's first build came out of routing with two die link inputs at -1.1 ps at FF.
read_db $::env(FLOW_DB)
define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
set ::env(LAYOUT_SCAN_FREE) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Inverters count as buffers here, as at sign-off.
proc is_buffer {iterm} {
  regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}

# PORTS WITHOUT A BUFFER
set touched {}
set port_cells {}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  # An input must reach buffers only, and an output must be driven by a buffer that drives nothing else.
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set bare [expr {[lsearch -exact [lmap iterm $iterms {is_buffer $iterm}] 0] >= 0}]
  } else {
    set bare [expr {[llength $iterms] != 1 || ![is_buffer [lindex $iterms 0]]}]
  }
  if {!$bare} continue

  # The port keeps its net, whose name the netlist gives the port, and the logic moves to a new net behind
  # the buffer.
  set logic_net [odb::dbNet_create $block port_buffer_net_$count]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $logic_net
  }
  set buffer [odb::dbInst_create $block $master port_buffer_$count]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend touched $net $logic_net
  lappend port_cells $buffer
  puts "port buffer eco: [$bterm getName] gets [$buffer getName]"
  incr count
}
puts "port buffer eco: $count ports buffered"

# PLACEMENT AND ROUTING OF NEW CELLS
# Every other cell is locked while the rows are legalized, so that only the new buffers move. The fill is
# taken out and put back around them, and the nets that they touch are routed again.
proc eco_place_and_route {new_cells touched} {
  set block [ord::get_db_block]
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : ""}
  }]]
  set fillers [lsearch -all -inline -not -exact $fillers ""]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fillers
  check_placement

  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DRC) -droute_end_iter 64 -verbose 1
}

if {$count > 0} {
  eco_place_and_route $port_cells $touched
}

# SETUP
# Every end point below SETUP_ECO_MARGIN at SS has the cells of its worst path swapped to their SLVT twins.
# A twin keeps the footprint and the pins, so no cell moves and no wire changes. Each round extracts the
# layout first; the hold rounds below then see the faster cells.
set dbu [$block getDbUnitsPerMicron]
set spef [file rootname $::env(FLOW_DB)]_eco.spef
define_process_corner -ext_model_index 0 X
proc extract_for_eco {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set swap_count 0
for {set round 1} {$round <= 3} {incr round} {
  extract_for_eco $spef
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(SETUP_ECO_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "setup eco: round $round, [llength $paths] end points below $::env(SETUP_ECO_MARGIN) ps"
  if {![llength $paths]} break
  set swapped 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      set name [[$inst getMaster] getName]
      if {![regsub {_75t_[RL]$} $name _75t_SL twin]} continue
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      lappend names [$inst getName]
    }
    puts [format "setup eco: %s at %.1f ps, %d cells to SLVT" $endpoint [sta::time_sta_ui [$path slack]] \
      [llength $names]]
    incr swapped [llength $names]
  }
  incr swap_count $swapped
  if {!$swapped} break
}
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "setup eco: %d cells swapped to SLVT, worst setup at SS %.1f ps" $swap_count \
  [sta::time_sta_ui [$worst slack]]]

# HOLD
# Each round extracts the layout as routed and puts a hold buffer in front of every end point below the
# margin at either corner, then places and routes them. A buffer goes in only where the end point keeps
# HOLD_ECO_SETUP_MARGIN of setup slack at SS.
set hold_master BUFx2_ASAP7_75t_R
set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  extract_for_eco $spef
  set failing {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(HOLD_ECO_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set failing [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]
    }
  }
  puts "hold eco: round $round, [dict size $failing] end points below $::env(HOLD_ECO_MARGIN) ps"
  if {![dict size $failing]} break
  if {$round == 4} {
    error "hold eco: end points still below the margin after three rounds"
  }
  set new_cells {}
  set touched {}
  dict for {name slack} $failing {
    set pin [get_pins $name]
    set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $::env(HOLD_ECO_SETUP_MARGIN)} {
      error "hold eco: $name is [format %.1f $slack] ps short of hold with [format %.1f [sta::time_sta_ui [$setup slack]]] ps of setup"
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_master -load_pins $pin -location $location \
      -buffer_name hold_eco -net_name hold_eco_net]]
    lappend new_cells $buffer
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    puts [format "hold eco: %s at %.1f ps gets %s" $name $slack [$buffer getName]]
  }
  incr hold_count [llength $new_cells]
  eco_place_and_route $new_cells $touched
}
file delete $spef
puts "hold eco: $hold_count hold buffers"

# The M5 blockages beside the macros' pins served the route alone (flow/route.tcl).
set blockages 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr blockages
  }
}
puts "port buffer eco: $blockages M5 blockages beside the macro pins removed"
write_db $::env(FLOW_DB)
