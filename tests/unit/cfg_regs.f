rtl/sines_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_ctrl.sv
rtl/cfg_regs.sv
tests/unit/cfg_regs_tb.sv
