rtl/sines_pkg.sv
rtl/flit_fifo.sv
rtl/host_port.sv
tests/unit/host_port_tb.sv
