# PORT BUFFER ECO
# Hold repair after the tree may move a port's loads off its buffer and then remove the buffer, which leaves a
# port that meets logic directly. Such ports get a buffer back on the routed database.
read_db $::env(FLOW_DB)
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty $library
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Inverters count as buffers here, as at sign-off.
proc is_buffer {iterm} {
  regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}

# PORTS WITHOUT A BUFFER
set touched {}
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
  puts "port buffer eco: [$bterm getName] gets [$buffer getName]"
  incr count
}
puts "port buffer eco: $count ports buffered"

if {$count > 0} {
  # PLACEMENT
  # Every other cell is locked while the rows are legalized, so that only the new buffers move. The fill is
  # taken out and put back around them.
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : ""}
  }]]
  set fillers [lsearch -all -inline -not -exact $fillers ""]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match port_buffer_* [$inst getName]] == 0} {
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

  # ROUTING
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DRC) -droute_end_iter 64 -verbose 1
}
write_db $::env(FLOW_DB)
