# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
create_clock -name probe_clk -period 20000 [get_ports probe_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -setup 600 [get_clocks probe_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The scan controls are held low in functional mode. The layout flow sets LAYOUT_SCAN_FREE to leave scan_en
# free, so that the shift paths also get their hold repair.
if {![info exists ::env(LAYOUT_SCAN_FREE)] || !$::env(LAYOUT_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the layout alone, scan_en changes only between shift and capture, so its tree has the 60% of a
  # shift cycle that shift mode leaves it, not a core cycle.
  set_max_delay 6000 -from [get_ports scan_en]
}
# Scan mode holds every reset synchronizer released, so it stays low in functional timing.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Core clock ports (die links, local access port, core reset, scan controls and chains 0 to 15)
set core_outside [at_mean_arrival core_clk]
set_port_budget $core_outside 470 {dl*}
set_port_budget $core_outside 330 {lap_*}
set core_control {core_rst_n scan_en scan_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside 376.4 $core_control

# Fabric clock ports (AXI slave, fab reset and chain 16)
set fab_outside [at_mean_arrival fab_clk]
set_port_budget $fab_outside 500 {axi_*}
set_port_budget $fab_outside 500 {fab_rst_n scan_in[16] scan_out[16]}

# Register clock ports (register port, cfg reset and chain 17)
set cfg_outside [at_mean_arrival cfg_clk]
set_port_budget $cfg_outside 1600 {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_err}
set_port_budget $cfg_outside 1600 {cfg_rst_n scan_in[17] scan_out[17]}

# Probe clock ports
# The debug pins count from the probe clock pin, because the probe clock arrives with its data. The host drives
# SWDIO, TMS and TDI from the falling edge and samples SWDIO on it, so those pins count from the falling edge and
# keep half a period less 9 ns inside. TDO is sampled on the rising edge.
set_port_budget {-clock probe_clk -clock_fall} 9000 {probe_swd_sel probe_swdio_tms probe_tdi probe_swdio_out probe_swdio_oe}
set_port_budget {-clock probe_clk} 9000 {probe_tdo probe_tdo_oe probe_sticky_err}
# The probe reset comes in with the debug pins, so it also counts from the probe clock pin, with 40% of the
# period as a reset. Its least delay of 0 then lies ahead of the synchronizer's clock, and hold repair pads it.
set_port_budget {-clock probe_clk} 8000 {probe_rst_n}
set probe_outside [at_mean_arrival probe_clk]
set_port_budget $probe_outside 8000 {scan_in[18] scan_out[18]}

# RESET PINS TO READY OUTPUTS
# Each receive and AXI ready output is also gated by its domain's reset pin, so that it falls as the reset is
# asserted, before the first clock edge in reset clears the ready registers. The reset pin is asserted
# asynchronously and these paths have no clock edge to meet, so they are not timed. The pin's release does not
# pass the gate, because the registers behind it hold the ready low until the domain is out of reset. The
# testbench asserts every ready low from the fall of its reset pin to the end of the reset.
set_false_path -from [get_ports core_rst_n] -to [get_ports {dl*_rx_ready lap_rx_ready}]
set_false_path -from [get_ports fab_rst_n] -to [get_ports {axi_awready axi_wready axi_arready}]
