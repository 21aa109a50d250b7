rtl/sines_pkg.sv
tests/models/ICGx4_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_ctrl.sv
rtl/probe_swd.sv
rtl/probe_jtag.sv
rtl/probe_dp.sv
rtl/probe_sync.sv
rtl/ap_bank.sv
tests/unit/probe_tb.sv
