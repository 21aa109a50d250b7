set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts "floorplan: core $core_width x $core_height um"

# WEST COLUMN
# The column holds the host and download logic with its six macros at WEST_COLUMN_DENSITY, and takes at
# least WEST_COLUMN_MIN_SHARE of the core width. Synthesis names only registers by their unit, so the logic of
# the column is taken as the cell area in proportion to its registers.
set west_units {u_probe_dp u_probe_sync u_ap_bank u_cmdq_dbg u_cmdq_dl u_host_port u_scoreboard u_cfg_regs
                u_axi_slave u_download u_clock_ctrl u_fab_reset_sync u_cfg_reset_sync u_probe_reset_sync}
set cell_area 0.0
set west_macro_area 0.0
set registers 0
set west_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set west [expr {[lindex [split [$inst getName] .] 0] in $west_units}]
  if {[$master isBlock]} {
    if {$west} {
      set west_macro_area [expr {$west_macro_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr registers
    if {$west} {
      incr west_registers
    }
  }
}
set west_area [expr {$cell_area * $west_registers / double(max($registers, 1)) + $west_macro_area}]
set west_width [expr {max($::env(WEST_COLUMN_MIN_SHARE) * $core_width,
                          $west_area / $::env(WEST_COLUMN_DENSITY) / $core_height)}]
puts "floorplan: west column $west_width um for [format %.0f $west_area] um2 of cells and macros"
odb::dbIntProperty_create $block west_column_width [expr {round($west_width * $dbu)}]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# CLOCK ROOT
# The five regional gates sit together in a fence at the core_clk pin, so that the trunk to each gate is short
# and alike. Their wake flops, with the inverters to the enables, are placed freely: a wake flop's request comes
# from ports across the core, while the enable that it drives has about 500 ps to spare. Fenced beside the
# gates, the south wake flop missed setup by 37.8 ps at placement, 45 ps of it in the wire from its logic. The
# floorplan check holds each wake flop within the specification's 250 um of its gate.
set root_cells {}
set wake_cells {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match u_clock_ctrl.u_gate_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  lappend root_cells $inst
  # The wake flop reaches the enable through the inverter after its QN, and maybe through buffers that
  # synthesis or repair put on its other loads.
  set net [[$inst findITerm ENA] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|DFF|SDF)} [[$driver getMaster] getName]]} {
      error "floorplan: the enable of [$inst getName] comes from no wake flop"
    }
    lappend root_cells $driver
    lappend wake_cells $driver
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    error "floorplan: the enable of [$inst getName] comes from no wake flop"
  }
}
if {$gates != 5} {
  error "floorplan: found $gates regional gates, expected 5"
}
set root_area 0.0
foreach inst $root_cells {
  set master [$inst getMaster]
  set root_area [expr {$root_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set root_height [expr {round(sqrt($root_area / 0.4 / 2) * $dbu)}]
set root_width [expr {2 * $root_height}]
set root_x [expr {[$core xMin] + round(1.0 * $dbu)}]
set root_y [expr {$clock_y - $root_height / 2}]
# The fence keeps the room of all root cells, since the clock tree step adds the root buffer to it.
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region $root_x $root_y [expr {$root_x + $root_width}] [expr {$root_y + $root_height}]
foreach inst $root_cells {
  if {[lsearch -exact $wake_cells $inst] < 0} {
    $region addInst $inst
  }
}
puts "floorplan: [expr {[llength $root_cells] - [llength $wake_cells]}] regional gates fenced at the core_clk pin"

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]
