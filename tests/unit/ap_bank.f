rtl/sines_pkg.sv
rtl/ap_bank.sv
tests/unit/ap_bank_tb.sv
