+incdir+tests/cases
rtl/sines_pkg.sv
rtl/flit_fifo.sv
macros/fakeregfile_64x64.v
rtl/sram_2p_64x64.sv
rtl/link_tx.sv
rtl/link_rx.sv
rtl/link.sv
tests/unit/link_tb.sv
