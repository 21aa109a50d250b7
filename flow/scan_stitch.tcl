set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# Chains 0 to 15 share the core_clk flops, 16 to 18 take fab_clk, cfg_clk and probe_clk. Each domain's scan
# flops are ordered by a serpentine over rows of 5 um, and the core order is cut into 16 equal runs.
set band [expr {round(5.0 * $dbu)}]
set chains {}
set chain 0
foreach {clock count} {core_clk 16 fab_clk 1 cfg_clk 1 probe_clk 1} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set origin [$inst getLocation]
    set row [expr {[lindex $origin 1] / $band}]
    set x [lindex $origin 0]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x $inst]
  }
  if {![llength $flops]} {
    error "scan stitch: no scan flops on $clock"
  }
  set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    dict set chains $chain [lrange $ordered $first $last]
    incr chain
  }
}

# A chain never ends on a synchronizer's first stage, whose output may still be settling when it is shifted
# out. Such a flop trades places with the nearest one before it that is no first stage.
proc first_stage {inst} {
  string match *.meta* [$inst getName]
}
dict for {chain flops} $chains {
  set end [expr {[llength $flops] - 1}]
  if {[first_stage [lindex $flops $end]]} {
    for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
      if {![first_stage [lindex $flops $other]]} break
    }
    if {$other < 0} {
      error "scan stitch: chain $chain holds synchronizer first stages only"
    }
    set last [lindex $flops $end]
    lset flops $end [lindex $flops $other]
    lset flops $other $last
    dict set chains $chain $flops
  }
}

# STITCHING
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Each flop's scan input takes the previous flop's QN, the first takes scan_in, and scan_out leaves the tie
# that held it low and takes the last flop's QN. SDFH has QN only, so data invert along a chain.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_qn]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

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
