rtl/sines_pkg.sv
rtl/ap_bank.sv
rtl/axi_crossing.sv
rtl/axi_slave.sv
rtl/cfg_regs.sv
rtl/clock_ctrl.sv
rtl/clock_gate.sv
rtl/cmd_queue.sv
rtl/crossbar.sv
rtl/crossbar_arbiter.sv
rtl/download.sv
rtl/flit_fifo.sv
rtl/host_port.sv
rtl/lap_port.sv
rtl/link.sv
rtl/link_rx.sv
rtl/link_tx.sv
rtl/probe_dp.sv
rtl/probe_jtag.sv
rtl/probe_swd.sv
rtl/probe_sync.sv
rtl/reset_sync.sv
rtl/scoreboard.sv
rtl/sines_dtm.sv
rtl/sram_2p_128x64.sv
rtl/sram_2p_64x64.sv
rtl/sram_sp_256x64.sv
rtl/sync_2ff.sv
