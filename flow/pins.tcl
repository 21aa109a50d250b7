set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set west_width [expr {[[odb::dbIntProperty_find $block west_column_width] getValue] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# Pins of one edge take turns on two layers, each on its own track, so neighbours stand at least two tracks
# apart on a layer. Names are placed in the order given, west to east or north to south.
proc place_pin_row {names edge layers start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_length 0.4
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "west"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set wanted [expr {round(($start + ($index + 0.5) * $step) * $dbu)}]
    set track [expr {max(0, min([llength $tracks] - 1, round(($wanted - $first) / double($pitch))))}]
    while {[info exists used($layer_name,$track)]} {
      incr track
    }
    set used($layer_name,$track) 1
    set best [lindex $tracks $track]
    set along [expr {$best / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $along] \
          -pin_size [list $pin_length $width]
      }
      north {
        place_pin -pin_name $name -layer $layer_name -location [list $along [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] \
          -pin_size [list $width $pin_length]
      }
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $along [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] \
          -pin_size [list $width $pin_length]
      }
    }
    incr index
  }
}

# Port bits of a field in index order, a scalar port alone.
proc field_bits {field} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $field} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $field} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $field"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# DIE LINKS
# Links 0 to 3 on the north edge and 4 to 7 on the south edge, west to east, each over its own column
# and in the adapter's pin order.
set link_fields {
  tx_valid tx_ready tx_data tx_seq tx_crc rx_valid rx_ready rx_data rx_seq rx_crc
  so_valid so_init so_nak so_ack_seq so_cmd_credits so_rsp_credits so_crc
  si_valid si_init si_nak si_ack_seq si_cmd_credits si_rsp_credits si_crc
}
set column_width [expr {($core_urx - $core_llx - $west_width) / 4.0}]
set column_margin 1.0
for {set link 0} {$link < 8} {incr link} {
  set names {}
  foreach field $link_fields {
    lappend names {*}[field_bits dl${link}_$field]
  }
  set column [expr {$link % 4}]
  set start [expr {$core_llx + $west_width + $column * $column_width + $column_margin}]
  set end [expr {$start + $column_width - 2 * $column_margin}]
  if {$link < 4} {
    place_pin_row $names north {M5 M7} $start $end
  } else {
    place_pin_row $names south {M5 M7} $start $end
  }
}

# WEST EDGE
# North to south: probe, register port, scan, the other clocks and resets, then core_clk at the middle of the
# edge, then the local access port and the AXI slave, whose logic lies in the middle and south of the column.
set upper {}
foreach field {probe_swd_sel probe_swdio_tms probe_swdio_out probe_swdio_oe probe_tdi probe_tdo probe_tdo_oe
               probe_sticky_err probe_clk probe_rst_n
               cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata cfg_err cfg_clk cfg_rst_n
               scan_en scan_mode scan_in scan_out fab_clk fab_rst_n core_rst_n} {
  lappend upper {*}[field_bits $field]
}
set lower {}
foreach field {lap_tx_valid lap_tx_ready lap_tx_data lap_tx_last lap_tx_abort lap_rx_valid lap_rx_ready
               lap_rx_data lap_rx_last lap_cmd_credits lap_rsp_credits lap_out_cmd_credits lap_out_rsp_credits
               axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot
               axi_awvalid axi_awready axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready
               axi_bid axi_bresp axi_bvalid axi_bready
               axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot
               axi_arvalid axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready} {
  lappend lower {*}[field_bits $field]
}

set edge_margin 2.0
set middle [expr {($die_lly + $die_ury) / 2.0}]
set clock_gap 1.0
place_pin_row [list core_clk] west {M4} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [lreverse $upper] west {M4 M6} [expr {$middle + $clock_gap}] [expr {$die_ury - $edge_margin}]
place_pin_row [lreverse $lower] west {M4 M6} [expr {$die_lly + $edge_margin}] [expr {$middle - $clock_gap}]

# Unplaced ports
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] has no place"
  }
}
