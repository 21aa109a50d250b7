# SCAN CHAINS
# Procedures that the stitch after global placement (flow/scan_stitch.tcl) and the order along the clock
# tree (flow/scan_order.tcl) share. The hooks run inside the stock steps' procedures, so everything here is
# global.

# Chains 0 to 15 share the core_clk flops, 16 to 18 take fab_clk, cfg_clk and probe_clk.
set ::scan_domains {core_clk 16 fab_clk 1 cfg_clk 1 probe_clk 1}

# The scan flops of one clock.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "scan chains: no scan flops on $clock"
  }
  return $flops
}

# Cuts one domain's order into count runs of equal length.
proc scan_cut {ordered count} {
  set runs {}
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend runs [lrange $ordered $first $last]
  }
  return $runs
}

# A chain never ends on a synchronizer's first stage, whose output may still be settling when it is shifted
# out. Such a flop trades places with the nearest one before it that is no first stage.
proc scan_first_stage {inst} {
  string match *.meta* [$inst getName]
}

proc scan_fix_end {chain flops} {
  set end [expr {[llength $flops] - 1}]
  if {![scan_first_stage [lindex $flops $end]]} {
    return $flops
  }
  for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
    if {![scan_first_stage [lindex $flops $other]]} break
  }
  if {$other < 0} {
    error "scan chains: chain $chain holds synchronizer first stages only"
  }
  set last [lindex $flops $end]
  lset flops $end [lindex $flops $other]
  lset flops $other $last
  return $flops
}

# SDFH has QN only, so data invert along a chain. A flop whose QN drives nothing gets a net for the chain.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_qn]
    $iterm connect $net
  }
  return $net
}

# Joins a chain: the first flop's scan input takes the entry net, each later one the QN of the flop before
# it. Returns the net of the last QN.
proc scan_join {entry flops} {
  set net $entry
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $inst]
  }
  return $net
}
