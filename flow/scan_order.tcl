# SCAN ORDER ALONG THE CLOCK TREE
# Sourced by flow/post_cts.tcl once the tree is built and balanced, before timing repair. A shift path from a
# flop to the next one's SI is a hold path with almost no logic, so every cycle of clock arrival by which the
# capturing flop trails the launching one must be padded with hold buffers. Stitched by a serpentine over the
# core before the tree, the chains crossed between the regional trees at almost every row, and R6 carried
# 3,215 hold buffers on shift paths. Here each domain's scan flops are ordered again by a walk down its clock
# tree: the flops of one leaf follow each other, so they share the tree down to that leaf and their clock
# pessimism cancels; sibling subtrees follow each other, the later-clocked first, so that where a chain passes
# to another subtree its capturing flop is clocked no later than its launching one. The order is then cut
# into the same number of chains as before, which keep their ports.
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

proc scan_order_arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "scan order: no clock arrival at [[$iterm getInst] getName]"
  }
  return $value
}

# Greedy nearest-neighbour tour over one leaf's flops, from its west-most flop.
proc scan_order_tour {insts} {
  if {![llength $insts]} {
    return {}
  }
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend left [list $x $y $inst]
  }
  set left [lsort -integer -index 0 $left]
  set tour {}
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  lappend tour [lindex $current 2]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - [lindex $current 0]) + abs([lindex $item 1] - [lindex $current 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend tour [lindex $current 2]
  }
  return $tour
}

# The scan flops below a clock net in tree order, with their mean clock arrival: {flops mean}. The tree runs
# through buffers, inverters and clock gates; macros and other sinks are passed by.
proc scan_order_walk {net members} {
  set sinks {}
  set total 0.0
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      set below [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $name] && $pin eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
    } elseif {$pin eq "CLK" && [dict exists $members [$inst getName]]} {
      lappend sinks $inst
      set total [expr {$total + [scan_order_arrival $iterm]}]
      continue
    } else {
      continue
    }
    if {$below eq "NULL"} continue
    lassign [scan_order_walk $below $members] flops mean
    if {[llength $flops]} {
      lappend subtrees [list $mean $flops]
    }
  }
  set ordered [scan_order_tour $sinks]
  foreach subtree [lsort -real -decreasing -index 0 $subtrees] {
    lassign $subtree mean flops
    lappend ordered {*}$flops
    set total [expr {$total + $mean * [llength $flops]}]
  }
  if {![llength $ordered]} {
    return [list {} 0.0]
  }
  list $ordered [expr {$total / [llength $ordered]}]
}

# The net that feeds a chain's first SI, through the scan_in port's buffers.
proc scan_entry_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "scan order: no scan input below scan_in\[$chain\]"
}

# The buffer input that takes a chain's last QN, up from the scan_out port through the buffers that serve the
# port alone. Repair may have put a buffer on the last flop's output that also drives logic; the chain leaves
# that buffer's net where a buffer of the port's own takes it, so that the logic keeps its driver. R7's first
# build took the shared buffer's input instead and moved its logic to another flop.
proc scan_exit_pin {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set above [$input getNet]
    set loads 0
    set source ""
    foreach iterm [$above getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getMaster]
      }
    }
    if {$source eq ""} break
    if {[string match SDFH* [$source getName]] || $loads > 1 || ![regexp {^BUF} [$source getName]]} {
      return $input
    }
    set net $above
  }
  error "scan order: no buffer of its own between scan_out\[$chain\] and its chain"
}

# ORDER AND STITCH
# Each chain's entry net and exit pin are found before any flop moves to another chain.
set entries {}
set exits {}
set chains 0
foreach {clock count} $::scan_domains {
  incr chains $count
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend entries [scan_entry_net $chain]
  lappend exits [scan_exit_pin $chain]
}
set old_nets {}
set chain 0
set crossings 0
foreach {clock count} $::scan_domains {
  set members {}
  foreach inst [scan_flops $clock] {
    dict set members [$inst getName] 1
  }
  lassign [scan_order_walk [[$block findBTerm $clock] getNet] $members] ordered mean
  if {[llength $ordered] != [dict size $members]} {
    error "scan order: the $clock tree reaches [llength $ordered] of its [dict size $members] scan flops"
  }
  foreach run [scan_cut $ordered $count] {
    set run [scan_fix_end $chain $run]
    foreach inst $run {
      set net [[$inst findITerm SI] getNet]
      if {$net ne "NULL"} {
        lappend old_nets [$net getName]
      }
    }
    set exit [lindex $exits $chain]
    set last [scan_join [lindex $entries $chain] $run]
    $exit disconnect
    $exit connect $last
    set previous ""
    foreach inst $run {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings
      }
      set previous $leaf
    }
    puts "scan order: chain $chain has [llength $run] flops"
    incr chain
  }
}
puts "scan order: $crossings steps between clock leaves"

# Buffers that served only the old order, which repair may have put on long shift nets, now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  set next {}
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    lappend next [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
  set old_nets $next
}
puts "scan order: $removed buffers of the old order removed"
