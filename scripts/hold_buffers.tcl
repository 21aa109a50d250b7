# HOLD BUFFER CLASSES
# Classes every hold buffer of a layout by the path that it delays, and writes the count, area and clock
# arrivals of each class. Hold buffers are the cells that hold repair named hold<N>. They are taken in chains,
# a chain being the buffers that follow one another from one driver, and each chain is classed by the worst
# hold path through its first buffer at the fast corner, where hold binds:
#   scan shift   the path ends on a scan flop's SI pin
#   SRAM pins    the path ends on a macro input
#   ports        the path starts at an input port or ends at an output port
#   functional   register to register, by the launching and capturing clock region
# A region is the clock gate or clock port that a register's clock pin hangs below. The clock arrival
# difference is the capture clock's late arrival on that path less the launching register's early clock
# arrival (both with the fast corner's derates), or less the port's arrival, which counts from the mean.
# Timer properties come in picoseconds, path times in seconds.
#
# Inputs (environment): HOLD_DB, HOLD_SPEF, HOLD_SDC, HOLD_SLOW_LIBS, HOLD_FAST_LIBS, HOLD_PLATFORM, HOLD_OUT.
# Every hold buffer must be classed; a chain without a timed path fails the script.

define_corners slow fast
foreach library $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
# The layout's repair saw scan_en free, so the shift paths are timed here too.
set ::env(LAYOUT_SCAN_FREE) 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(HOLD_PLATFORM)/setRC.tcl
read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  regexp {^hold(_eco)?[0-9]+$} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# REGIONS
# A clock pin's region: up the tree's buffers and inverters to a regional gate, another clock gate's clock or
# a clock port.
set region_cache [dict create]
proc clock_region {net} {
  global region_cache
  set name [$net getName]
  if {[dict exists $region_cache $name]} {
    return [dict get $region_cache $name]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "hold buffers: clock net $name has no driver"
  }
  if {[string match *dbBTerm* $driver]} {
    set region [string map {_clk ""} [$driver getName]]
    if {$region eq "core"} {
      set region "ungated"
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^u_clock_ctrl\.u_gate_([a-z]+)\.} [$inst getName] -> gate]} {
        set region $gate
      } else {
        set region [clock_region [[$inst findITerm CLK] getNet]]
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set region [clock_region [[$inst findITerm A] getNet]]
    } else {
      error "hold buffers: clock net $name is driven by $master"
    }
  }
  dict set region_cache $name $region
  return $region
}

proc pin_region {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      if {[$iterm getNet] ne "NULL"} {
        return [clock_region [$iterm getNet]]
      }
    }
  }
  error "hold buffers: no clock pin on [get_full_name $pin]"
}

proc clock_pin_arrival {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set value [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
      }
    }
  }
  error "hold buffers: no clock arrival at [get_full_name $pin]"
}

# CHAINS
set buffers {}
set area [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  lappend buffers $inst
  set master [$inst getMaster]
  dict set area [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {![llength $buffers]} {
  error "hold buffers: the layout holds no cell named hold<N>"
}
set heads {}
set chain_of [dict create]
foreach inst $buffers {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [string match *dbITerm* $driver] && [is_hold_buffer [$driver getInst]]} continue
  lappend heads $inst
}
# Each chain takes every hold buffer below its head.
proc chain_members {inst} {
  set members [list $inst]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
      lappend members {*}[chain_members [$iterm getInst]]
    }
  }
  return $members
}

# CLASSES
set out $::env(HOLD_OUT)
file mkdir $out
set detail [open $out/hold_chains.txt w]
puts $detail "# head buffers area_um2 class launch capture slack_ps arrival_difference_ps startpoint endpoint"
set classes [dict create]
set classed 0
foreach head $heads {
  set members [chain_members $head]
  set chain_area 0.0
  foreach member $members {
    set chain_area [expr {$chain_area + [dict get $area [$member getName]]}]
  }
  set pin [sta::db_to_sta_pin [$head findITerm Y]]
  set paths [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "hold buffers: no hold path through [$head getName]"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  # A register launches at its clock pin's early arrival, a port at its own arrival, which counts from the
  # reference register's clock.
  if {$start_port} {
    set launch_arrival [get_property [lindex [get_property $path points] 0] arrival]
  } else {
    set launch_arrival [clock_pin_arrival $start]
  }
  set capture_arrival [sta::time_sta_ui [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
  set difference [expr {$capture_arrival - $launch_arrival}]
  set end_inst [expr {$end_port ? "" : [sta::sta_to_db_inst [get_cells -of_objects $end]]}]
  set launch -
  set capture -
  if {!$end_port && [[$end_inst getMaster] isBlock]} {
    set class "SRAM pins"
    if {!$start_port} {
      set launch [pin_region $start]
    }
  } elseif {$start_port || $end_port} {
    set class ports
  } elseif {[get_property [get_pins $end_name] lib_pin_name] eq "SI"} {
    set class "scan shift"
    set launch [pin_region $start]
    set capture [pin_region $end]
  } else {
    set launch [pin_region $start]
    set capture [pin_region $end]
    set class "functional $launch to $capture"
  }
  if {$class eq "SRAM pins" && !$start_port} {
    set capture [pin_region $end]
  }
  dict lappend classes $class [list [llength $members] $chain_area $difference]
  incr classed [llength $members]
  puts $detail [format "%s %d %.3f {%s} %s %s %.1f %.1f %s %s" [$head getName] [llength $members] $chain_area \
    $class $launch $capture [sta::time_sta_ui [$path slack]] $difference $start_name $end_name]
}
close $detail
if {$classed != [llength $buffers]} {
  error "hold buffers: $classed of [llength $buffers] buffers lie in chains"
}

# SUMMARY
set summary [open $out/hold_buffers.txt w]
puts $summary [format "%d hold buffers in %d chains, %.1f um2" [llength $buffers] [llength $heads] \
  [tcl::mathop::+ {*}[dict values $area]]]
puts $summary [format "%-36s %8s %7s %9s %12s %12s" class buffers chains area_um2 mean_diff_ps max_diff_ps]
foreach class [lsort [dict keys $classes]] {
  set count 0
  set class_area 0.0
  set differences {}
  foreach chain [dict get $classes $class] {
    lassign $chain members chain_area difference
    incr count $members
    set class_area [expr {$class_area + $chain_area}]
    lappend differences $difference
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  puts $summary [format "%-36s %8d %7d %9.1f %12.1f %12.1f" $class $count [llength $differences] $class_area \
    $mean [tcl::mathfunc::max {*}$differences]]
}
close $summary
puts "hold buffers: [llength $buffers] classed, see $out/hold_buffers.txt"
