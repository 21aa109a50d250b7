set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the tree below a net, each with the register and macro clock pins that it drives.
proc clock_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]] && ![$master isBlock]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACRO CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pins, on the input net of the nearest leaf buffer
# of the branch that it was on before the tree. Hung on the nearest leaf net instead, an SRAM was up to 43 um
# from the leaf's driver and 80 ps later than the registers. Its two clock pins take 50 fF, so the leaf is
# the tree's largest buffer.
set macros {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend macros $inst_name [list $pin_name $net_name]
}
set ::macro_leaves {}
set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet [lindex $pins 0 1]]] {
    foreach driver [[lindex $leaf 0] getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [pin_center $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq "" || ![string match BUF* [[$best getMaster] getName]]} {
    error "clock tree: no leaf buffer below [lindex $pins 0 1] for $inst_name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]] clock_macro_leaf_$index]
  # The net takes a name of its own, because a netlist reader refuses a cell and a net of one name.
  set net [odb::dbNet_create $block clock_macro_leaf_net_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::macro_leaves [list $buffer $iterms]
  puts [format "clock tree: %s has its own leaf buffer beside %s (%.1f um away)" $inst_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
estimate_parasitics -placement

# CLOCK ARRIVALS
# A clock pin's latest arrival, and the mean over a branch's registers, macros aside, at the slow corner.
proc pin_arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock tree: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc mean_latency {driver_net} {
  set total 0.0
  set count 0
  foreach leaf [clock_leaves $driver_net] {
    foreach iterm [lindex $leaf 1] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set total [expr {$total + [pin_arrival $iterm]}]
      incr count
    }
  }
  if {!$count} {
    error "clock tree: branch [$driver_net getName] has no registers"
  }
  expr {$total / $count}
}

# MACRO CLOCK LEAD
# The SRAMs need 50 ps of hold on every input at every corner, and their registers launch with about 30 ps
# of clock to output at the fast corner, so on a leaf of their own beside the registers' leaves each SRAM
# input needed about 60 ps of hold buffers: R6 carried 2,834 of them. Their input paths had at least 123 ps
# of setup slack at SS, and their reads 500 ps. Each SRAM's leaf buffer therefore moves up its branch, to the
# tree net that brings its clock pins nearest CTS_MACRO_CLOCK_LEAD before the mean arrival of the branch's
# registers at the slow corner, and never above the branch's own net. This comes before the branches are
# balanced, so that the padding at each branch's root delays its SRAMs with its registers and counts the load
# that an SRAM's leaf adds higher up the tree. The whole tree's skew, macros counted, must stay within the
# specification's 80 ps, which the clock check holds.
set branch_nets [concat {*}[dict values $::clock_branches]]
foreach leaf $::macro_leaves {
  lassign $leaf buffer iterms
  set input [$buffer findITerm A]
  # The nets from the leaf buffer's input up to its branch's net.
  set ladder [list [$input getNet]]
  while {[lsearch -exact $branch_nets [[lindex $ladder end] getName]] < 0} {
    set driver ""
    foreach iterm [[lindex $ladder end] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "clock tree: the tree above [$buffer getName] is no buffer chain"
    }
    lappend ladder [[$driver findITerm A] getNet]
  }
  set branch [lindex $ladder end]
  set target [expr {[mean_latency $branch] - $::env(CTS_MACRO_CLOCK_LEAD)}]
  set best ""
  set best_gap 0
  set start [pin_arrival [lindex $iterms 0]]
  foreach net $ladder {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival [lindex $iterms 0]]
    set gap [expr {abs($arrival - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
      set best_arrival $arrival
    }
    if {$arrival < $target} break
  }
  $input disconnect
  $input connect $best
  puts [format "clock tree: %s on %s, %.1f ps to %.1f ps (target %.1f ps)" [$buffer getName] [$best getName] \
    $start $best_arrival $target]
}
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder does not balance the branches of a clock against each other. Each earlier branch gets
# buffers between its gate or root buffer and its tree, until its mean latency at the slow corner comes within
# CTS_BALANCE_TOLERANCE of the latest branch. Note that the estimate still reads the long branches about 40%
# slower than extraction does, so the routed branches come out within about 60 ps at SS, not within the
# tolerance.
# The padding goes next to the branch's first tree buffers, so that each pad buffer drives a short net.
set ::clock_pads {}
proc pad_branch {net} {
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
      lassign [pin_center $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu * [llength $loads])}] [expr {$y / double($dbu * [llength $loads])}]]
  lappend ::clock_pads [insert_buffer -buffer_cell $::env(CTS_PAD_CELL) -load_pins $loads -location $location \
    -buffer_name clock_pad -net_name clock_pad_net]
}

# The last pad buffer comes out again where it overshoots the latest branch by more than it was short.
proc unpad_branch {} {
  set pad [sta::sta_to_db_inst [lindex $::clock_pads end]]
  set ::clock_pads [lrange $::clock_pads 0 end-1]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

dict for {port branches} $::clock_branches {
  if {[llength $branches] < 2} continue
  set latencies {}
  foreach name $branches {
    dict set latencies $name [mean_latency [$block findNet $name]]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {name latency} $latencies {
    set net [$block findNet $name]
    set now $latency
    set count 0
    while {$target - $now >= $::env(CTS_BALANCE_TOLERANCE)} {
      pad_branch $net
      estimate_parasitics -placement
      set before $now
      set now [mean_latency $net]
      if {$now - $before < 1.0} {
        error "clock tree: a pad buffer added [format %.1f [expr {$now - $before}]] ps to branch $name"
      }
      if {$now - $target > $target - $before} {
        unpad_branch
        estimate_parasitics -placement
        set now [mean_latency $net]
        break
      }
      incr count
    }
    puts [format "clock tree: %s branch %s padded by %d buffers, %.1f ps to %.1f ps (latest %.1f ps)" \
      $port $name $count $latency $now $target]
  }
}
foreach pad $::clock_pads {
  set_dont_touch $pad
}
foreach port [dict keys $::clock_branches] {
  set root [$block findInst ${port}_free_root]
  if {$root ne "NULL"} {
    set_dont_touch [sta::db_to_sta_inst $root]
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built, so the constraints are
# read again. The stock step has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
