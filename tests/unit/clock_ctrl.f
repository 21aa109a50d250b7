rtl/sines_pkg.sv
tests/models/ICGx4_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_ctrl.sv
tests/unit/clock_ctrl_tb.sv
