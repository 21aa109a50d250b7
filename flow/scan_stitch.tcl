source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# Each domain's scan flops are ordered by a serpentine over rows of 5 um, and the core order is cut into 16
# equal runs. Once the clock tree is built, flow/scan_order.tcl orders them again along the tree.
set band [expr {round(5.0 * $dbu)}]
set chains {}
set chain 0
foreach {clock count} $::scan_domains {
  set flops {}
  foreach inst [scan_flops $clock] {
    set origin [$inst getLocation]
    set row [expr {[lindex $origin 1] / $band}]
    set x [lindex $origin 0]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x $inst]
  }
  set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
  foreach run [scan_cut $ordered $count] {
    dict set chains $chain [scan_fix_end $chain $run]
    incr chain
  }
}

# STITCHING
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The first flop of each chain takes scan_in, and scan_out leaves the tie that held it low and takes the last
# flop's QN.
dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set net [scan_join $net $flops]

  # The last flop's output may also feed logic, so scan_out gets a buffer of its own beside the pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $scan_out_master scan_out_buffer_$chain]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan stitch: chain $chain has [llength $flops] flops"
}

# The scan_out buffers take their supplies from the grid's connection rules.
global_connect
