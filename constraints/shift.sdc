# CLOCKS
# Every clock shifts at 100 MHz.
foreach clock {core_clk fab_clk cfg_clk probe_clk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# In shift mode scan_en selects the scan inputs and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Scan mode holds every reset synchronizer released, so that a reset pin can't disturb the shift.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# PORT BUDGETS
# Every port gets 40% of the shift period, counted from its own clock's mean arrival.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_port_budget $core_outside 4000 {dl* lap_* core_rst_n scan_en scan_mode}
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_outside 4000 $core_chains

set fab_outside [at_mean_arrival fab_clk]
set_port_budget $fab_outside 4000 {axi_* fab_rst_n scan_in[16] scan_out[16]}

set cfg_outside [at_mean_arrival cfg_clk]
set_port_budget $cfg_outside 4000 {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_err cfg_rst_n scan_in[17] scan_out[17]}

set probe_outside [at_mean_arrival probe_clk]
set_port_budget $probe_outside 4000 {probe_swd_sel probe_swdio_tms probe_tdi probe_swdio_out probe_swdio_oe probe_tdo probe_tdo_oe probe_sticky_err probe_rst_n scan_in[18] scan_out[18]}
