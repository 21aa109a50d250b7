{
  "top": "sines_dtm",
  "files": [
    "rtl/sines_pkg.sv",
    "rtl/ap_bank.sv",
    "rtl/axi_crossing.sv",
    "rtl/axi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_queue.sv",
    "rtl/crossbar.sv",
    "rtl/crossbar_arbiter.sv",
    "rtl/download.sv",
    "rtl/flit_fifo.sv",
    "rtl/host_port.sv",
    "rtl/lap_port.sv",
    "rtl/link.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/probe_dp.sv",
    "rtl/probe_jtag.sv",
    "rtl/probe_swd.sv",
    "rtl/probe_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/scoreboard.sv",
    "rtl/sines_dtm.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "probe_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "probe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sines_dtm_tb",
    "files": [
      "tb/cfg_host.sv",
      "tb/probe_host.sv",
      "tb/axi_master.sv",
      "tb/die_model.sv",
      "tb/lap_model.sv",
      "tb/sines_dtm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=link_errors",
      "+test=init",
      "+test=forwarding",
      "+test=credits",
      "+test=resets",
      "+test=download",
      "+test=probe",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sines_dtm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_download_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MEM-AP register model",
      "AP CSW register for AHB5 and APB5"
    ]
  }
}
