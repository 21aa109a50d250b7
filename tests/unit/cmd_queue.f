rtl/sines_pkg.sv
macros/fakeregfile_128x64.v
rtl/sram_2p_128x64.sv
rtl/flit_fifo.sv
rtl/cmd_queue.sv
tests/unit/cmd_queue_tb.sv
