rtl/sines_pkg.sv
macros/fakeregfile_128x64.v
rtl/sram_2p_128x64.sv
rtl/scoreboard.sv
tests/unit/scoreboard_tb.sv
