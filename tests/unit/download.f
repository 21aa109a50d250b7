rtl/sines_pkg.sv
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/sram_sp_256x64.sv
rtl/sram_2p_128x64.sv
rtl/flit_fifo.sv
rtl/cmd_queue.sv
rtl/axi_crossing.sv
rtl/axi_slave.sv
rtl/download.sv
tests/unit/download_tb.sv
