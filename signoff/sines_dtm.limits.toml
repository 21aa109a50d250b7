# Sines-DTM, one flat level: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.5              # per rail, with 3 mW for each SRAM

[routing]
top_layer = "M7"               # M1 to M7 for signals

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["probe_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

# CLOCKS, SCAN SHIFT MODE

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE

# Resets and scan pins come first, so that cfg_rst_n and probe_rst_n are not read as interface pins.
[[timing.port]]
name = ["scan_*", "*_rst_n"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["dl*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["lap_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# The probe clock arrives from the debug pins with its data, so its budgets count from the clock pin.
[[timing.port]]
name = ["probe_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

# PORT BUDGETS, SCAN SHIFT MODE

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# THROUGHPUT

[[goal]]
figure = "bench_download_packet_cycles"
max = 9.0

# OUTLINE

# Frozen at RTL freeze: die 279.396 x 141.750 um, 2:1 and 53% utilization at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 39605
