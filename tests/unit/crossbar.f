rtl/sines_pkg.sv
rtl/flit_fifo.sv
rtl/crossbar_arbiter.sv
rtl/crossbar.sv
rtl/host_port.sv
rtl/lap_port.sv
tests/unit/crossbar_tb.sv
