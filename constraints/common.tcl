# DRIVERS AND LOADS
# Every input is driven as from a drive-4 buffer in the adapter or pad ring, and every output sees about
# 4 fF of pin and wire there. The cell is named without its library, so the same line serves every corner.
# The hand-off timing views leave the driver out, because a timing model would count its delay into every
# arc from the clock port.
if {![info exists ::env(VIEW_UNDRIVEN_PORTS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# CLOCK DOMAIN CROSSINGS
# Each crossing is bounded to one core period of wire and logic, whatever the clocks' phases, and has no hold
# check, because the receiving side samples it only through a synchronizer or once a handshake says it is stable.
set crossing_bound 941

# The probe side raises its AP access request with address and write data held stable until the core side
# acknowledges, and passes its reset status the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks probe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks probe_clk] -to [get_clocks core_clk]

# The core side returns the acknowledge with read data and error held stable until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks probe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks probe_clk]

# The register port request and its address and write data stay stable until the core side acknowledges.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The register acknowledge returns with read data and error held stable until cfg_req falls.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The AXI FIFO passes its write pointer in Gray code through synchronizers, and a word is read only after
# the pointer that covers it has crossed. The fab reset status crosses by a held handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The FIFO read pointer returns in Gray code, the burst-done count returns through the response crossing,
# and the core reset status crosses by a held handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# PORT BUDGETS
# Each group of ports gets its budget as the largest delay outside the block, and no least delay.
proc set_port_budget {outside budget patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
