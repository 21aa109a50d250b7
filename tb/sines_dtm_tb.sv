`timescale 1ns/1ps

module sines_dtm_tb;
  import sines_pkg::*;
  import endpoint_pkg::*;

  localparam int WORKLOAD_COMMANDS = 400; // commands from each source in the full-load window

  // CLOCKS
  real core_period;
  logic core_clk;
  logic fab_clk;
  logic cfg_clk;
  logic probe_clk;
  bit probe_clk_run;
  bit probe_clk_locked;
  int probe_half_cycles;
  longint core_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    probe_half_cycles = int'($ceil(10.0 / core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever begin
      #0.625;
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #2.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // The probe clock can be stopped low, as a probe does between transfers. It can also run from the falling
  // edges of the core clock, an odd number of core periods to its own with each phase at least 10 ns, so that
  // its transfers fall on known core cycles.
  initial begin
    probe_clk = 1'b0;
    probe_clk_run = 1'b1;
    probe_clk_locked = 1'b0;
    forever begin
      if (probe_clk_locked) begin
        repeat (probe_clk ? probe_half_cycles : probe_half_cycles + 1) @(negedge core_clk);
      end else begin
        #10.0;
      end
      if (probe_clk_run || probe_clk) begin
        probe_clk = ~probe_clk;
      end
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // RESETS AND SCAN
  logic core_rst_n;
  logic fab_rst_n;
  logic cfg_rst_n;
  logic probe_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;
  logic observe;

  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    probe_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    observe = 1'b0;
  end

  // Block outputs are judged only once the first core reset has acted.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      observe <= 1'b1;
    end
  end

  // DIE LINK 0
  logic dl0_tx_valid;
  logic dl0_tx_ready;
  logic [63:0] dl0_tx_data;
  logic [6:0] dl0_tx_seq;
  logic [15:0] dl0_tx_crc;
  logic dl0_rx_valid;
  logic dl0_rx_ready;
  logic [63:0] dl0_rx_data;
  logic [6:0] dl0_rx_seq;
  logic [15:0] dl0_rx_crc;
  logic dl0_so_valid;
  logic dl0_so_init;
  logic dl0_so_nak;
  logic [6:0] dl0_so_ack_seq;
  logic [7:0] dl0_so_cmd_credits;
  logic [7:0] dl0_so_rsp_credits;
  logic [7:0] dl0_so_crc;
  logic dl0_si_valid;
  logic dl0_si_init;
  logic dl0_si_nak;
  logic [6:0] dl0_si_ack_seq;
  logic [7:0] dl0_si_cmd_credits;
  logic [7:0] dl0_si_rsp_credits;
  logic [7:0] dl0_si_crc;

  // DIE LINK 1
  logic dl1_tx_valid;
  logic dl1_tx_ready;
  logic [63:0] dl1_tx_data;
  logic [6:0] dl1_tx_seq;
  logic [15:0] dl1_tx_crc;
  logic dl1_rx_valid;
  logic dl1_rx_ready;
  logic [63:0] dl1_rx_data;
  logic [6:0] dl1_rx_seq;
  logic [15:0] dl1_rx_crc;
  logic dl1_so_valid;
  logic dl1_so_init;
  logic dl1_so_nak;
  logic [6:0] dl1_so_ack_seq;
  logic [7:0] dl1_so_cmd_credits;
  logic [7:0] dl1_so_rsp_credits;
  logic [7:0] dl1_so_crc;
  logic dl1_si_valid;
  logic dl1_si_init;
  logic dl1_si_nak;
  logic [6:0] dl1_si_ack_seq;
  logic [7:0] dl1_si_cmd_credits;
  logic [7:0] dl1_si_rsp_credits;
  logic [7:0] dl1_si_crc;

  // DIE LINK 2
  logic dl2_tx_valid;
  logic dl2_tx_ready;
  logic [63:0] dl2_tx_data;
  logic [6:0] dl2_tx_seq;
  logic [15:0] dl2_tx_crc;
  logic dl2_rx_valid;
  logic dl2_rx_ready;
  logic [63:0] dl2_rx_data;
  logic [6:0] dl2_rx_seq;
  logic [15:0] dl2_rx_crc;
  logic dl2_so_valid;
  logic dl2_so_init;
  logic dl2_so_nak;
  logic [6:0] dl2_so_ack_seq;
  logic [7:0] dl2_so_cmd_credits;
  logic [7:0] dl2_so_rsp_credits;
  logic [7:0] dl2_so_crc;
  logic dl2_si_valid;
  logic dl2_si_init;
  logic dl2_si_nak;
  logic [6:0] dl2_si_ack_seq;
  logic [7:0] dl2_si_cmd_credits;
  logic [7:0] dl2_si_rsp_credits;
  logic [7:0] dl2_si_crc;

  // DIE LINK 3
  logic dl3_tx_valid;
  logic dl3_tx_ready;
  logic [63:0] dl3_tx_data;
  logic [6:0] dl3_tx_seq;
  logic [15:0] dl3_tx_crc;
  logic dl3_rx_valid;
  logic dl3_rx_ready;
  logic [63:0] dl3_rx_data;
  logic [6:0] dl3_rx_seq;
  logic [15:0] dl3_rx_crc;
  logic dl3_so_valid;
  logic dl3_so_init;
  logic dl3_so_nak;
  logic [6:0] dl3_so_ack_seq;
  logic [7:0] dl3_so_cmd_credits;
  logic [7:0] dl3_so_rsp_credits;
  logic [7:0] dl3_so_crc;
  logic dl3_si_valid;
  logic dl3_si_init;
  logic dl3_si_nak;
  logic [6:0] dl3_si_ack_seq;
  logic [7:0] dl3_si_cmd_credits;
  logic [7:0] dl3_si_rsp_credits;
  logic [7:0] dl3_si_crc;

  // DIE LINK 4
  logic dl4_tx_valid;
  logic dl4_tx_ready;
  logic [63:0] dl4_tx_data;
  logic [6:0] dl4_tx_seq;
  logic [15:0] dl4_tx_crc;
  logic dl4_rx_valid;
  logic dl4_rx_ready;
  logic [63:0] dl4_rx_data;
  logic [6:0] dl4_rx_seq;
  logic [15:0] dl4_rx_crc;
  logic dl4_so_valid;
  logic dl4_so_init;
  logic dl4_so_nak;
  logic [6:0] dl4_so_ack_seq;
  logic [7:0] dl4_so_cmd_credits;
  logic [7:0] dl4_so_rsp_credits;
  logic [7:0] dl4_so_crc;
  logic dl4_si_valid;
  logic dl4_si_init;
  logic dl4_si_nak;
  logic [6:0] dl4_si_ack_seq;
  logic [7:0] dl4_si_cmd_credits;
  logic [7:0] dl4_si_rsp_credits;
  logic [7:0] dl4_si_crc;

  // DIE LINK 5
  logic dl5_tx_valid;
  logic dl5_tx_ready;
  logic [63:0] dl5_tx_data;
  logic [6:0] dl5_tx_seq;
  logic [15:0] dl5_tx_crc;
  logic dl5_rx_valid;
  logic dl5_rx_ready;
  logic [63:0] dl5_rx_data;
  logic [6:0] dl5_rx_seq;
  logic [15:0] dl5_rx_crc;
  logic dl5_so_valid;
  logic dl5_so_init;
  logic dl5_so_nak;
  logic [6:0] dl5_so_ack_seq;
  logic [7:0] dl5_so_cmd_credits;
  logic [7:0] dl5_so_rsp_credits;
  logic [7:0] dl5_so_crc;
  logic dl5_si_valid;
  logic dl5_si_init;
  logic dl5_si_nak;
  logic [6:0] dl5_si_ack_seq;
  logic [7:0] dl5_si_cmd_credits;
  logic [7:0] dl5_si_rsp_credits;
  logic [7:0] dl5_si_crc;

  // DIE LINK 6
  logic dl6_tx_valid;
  logic dl6_tx_ready;
  logic [63:0] dl6_tx_data;
  logic [6:0] dl6_tx_seq;
  logic [15:0] dl6_tx_crc;
  logic dl6_rx_valid;
  logic dl6_rx_ready;
  logic [63:0] dl6_rx_data;
  logic [6:0] dl6_rx_seq;
  logic [15:0] dl6_rx_crc;
  logic dl6_so_valid;
  logic dl6_so_init;
  logic dl6_so_nak;
  logic [6:0] dl6_so_ack_seq;
  logic [7:0] dl6_so_cmd_credits;
  logic [7:0] dl6_so_rsp_credits;
  logic [7:0] dl6_so_crc;
  logic dl6_si_valid;
  logic dl6_si_init;
  logic dl6_si_nak;
  logic [6:0] dl6_si_ack_seq;
  logic [7:0] dl6_si_cmd_credits;
  logic [7:0] dl6_si_rsp_credits;
  logic [7:0] dl6_si_crc;

  // DIE LINK 7
  logic dl7_tx_valid;
  logic dl7_tx_ready;
  logic [63:0] dl7_tx_data;
  logic [6:0] dl7_tx_seq;
  logic [15:0] dl7_tx_crc;
  logic dl7_rx_valid;
  logic dl7_rx_ready;
  logic [63:0] dl7_rx_data;
  logic [6:0] dl7_rx_seq;
  logic [15:0] dl7_rx_crc;
  logic dl7_so_valid;
  logic dl7_so_init;
  logic dl7_so_nak;
  logic [6:0] dl7_so_ack_seq;
  logic [7:0] dl7_so_cmd_credits;
  logic [7:0] dl7_so_rsp_credits;
  logic [7:0] dl7_so_crc;
  logic dl7_si_valid;
  logic dl7_si_init;
  logic dl7_si_nak;
  logic [6:0] dl7_si_ack_seq;
  logic [7:0] dl7_si_cmd_credits;
  logic [7:0] dl7_si_rsp_credits;
  logic [7:0] dl7_si_crc;
  // LOCAL ACCESS PORT
  logic lap_tx_valid;
  logic lap_tx_ready;
  logic [63:0] lap_tx_data;
  logic lap_tx_last;
  logic lap_tx_abort;
  logic lap_rx_valid;
  logic lap_rx_ready;
  logic [63:0] lap_rx_data;
  logic lap_rx_last;
  logic [7:0] lap_cmd_credits;
  logic [7:0] lap_rsp_credits;
  logic [7:0] lap_out_cmd_credits;
  logic [7:0] lap_out_rsp_credits;

  // AXI4
  logic [3:0] axi_awid;
  logic [63:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [63:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // REGISTER PORT
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_err;

  // PROBE
  logic probe_swd_sel;
  logic probe_swdio_tms;
  logic probe_swdio_out;
  logic probe_swdio_oe;
  logic probe_tdi;
  logic probe_tdo;
  logic probe_tdo_oe;
  logic probe_sticky_err;

  // DESIGN
  sines_dtm dut (.*);

  // PEERS
  lap_model u_lap (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .observe(observe),
    .tx_valid(lap_tx_valid),
    .tx_ready(lap_tx_ready),
    .tx_data(lap_tx_data),
    .tx_last(lap_tx_last),
    .tx_abort(lap_tx_abort),
    .rx_valid(lap_rx_valid),
    .rx_ready(lap_rx_ready),
    .rx_data(lap_rx_data),
    .rx_last(lap_rx_last),
    .cmd_credits(lap_cmd_credits),
    .rsp_credits(lap_rsp_credits),
    .out_cmd_credits(lap_out_cmd_credits),
    .out_rsp_credits(lap_out_rsp_credits)
  );

  die_model #(.DIE(1)) u_die1 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl0_tx_valid),
    .tx_ready(dl0_tx_ready),
    .tx_data(dl0_tx_data),
    .tx_seq(dl0_tx_seq),
    .tx_crc(dl0_tx_crc),
    .rx_valid(dl0_rx_valid),
    .rx_ready(dl0_rx_ready),
    .rx_data(dl0_rx_data),
    .rx_seq(dl0_rx_seq),
    .rx_crc(dl0_rx_crc),
    .so_valid(dl0_so_valid),
    .so_init(dl0_so_init),
    .so_nak(dl0_so_nak),
    .so_ack_seq(dl0_so_ack_seq),
    .so_cmd_credits(dl0_so_cmd_credits),
    .so_rsp_credits(dl0_so_rsp_credits),
    .so_crc(dl0_so_crc),
    .si_valid(dl0_si_valid),
    .si_init(dl0_si_init),
    .si_nak(dl0_si_nak),
    .si_ack_seq(dl0_si_ack_seq),
    .si_cmd_credits(dl0_si_cmd_credits),
    .si_rsp_credits(dl0_si_rsp_credits),
    .si_crc(dl0_si_crc)
  );

  die_model #(.DIE(2)) u_die2 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl1_tx_valid),
    .tx_ready(dl1_tx_ready),
    .tx_data(dl1_tx_data),
    .tx_seq(dl1_tx_seq),
    .tx_crc(dl1_tx_crc),
    .rx_valid(dl1_rx_valid),
    .rx_ready(dl1_rx_ready),
    .rx_data(dl1_rx_data),
    .rx_seq(dl1_rx_seq),
    .rx_crc(dl1_rx_crc),
    .so_valid(dl1_so_valid),
    .so_init(dl1_so_init),
    .so_nak(dl1_so_nak),
    .so_ack_seq(dl1_so_ack_seq),
    .so_cmd_credits(dl1_so_cmd_credits),
    .so_rsp_credits(dl1_so_rsp_credits),
    .so_crc(dl1_so_crc),
    .si_valid(dl1_si_valid),
    .si_init(dl1_si_init),
    .si_nak(dl1_si_nak),
    .si_ack_seq(dl1_si_ack_seq),
    .si_cmd_credits(dl1_si_cmd_credits),
    .si_rsp_credits(dl1_si_rsp_credits),
    .si_crc(dl1_si_crc)
  );

  die_model #(.DIE(3)) u_die3 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl2_tx_valid),
    .tx_ready(dl2_tx_ready),
    .tx_data(dl2_tx_data),
    .tx_seq(dl2_tx_seq),
    .tx_crc(dl2_tx_crc),
    .rx_valid(dl2_rx_valid),
    .rx_ready(dl2_rx_ready),
    .rx_data(dl2_rx_data),
    .rx_seq(dl2_rx_seq),
    .rx_crc(dl2_rx_crc),
    .so_valid(dl2_so_valid),
    .so_init(dl2_so_init),
    .so_nak(dl2_so_nak),
    .so_ack_seq(dl2_so_ack_seq),
    .so_cmd_credits(dl2_so_cmd_credits),
    .so_rsp_credits(dl2_so_rsp_credits),
    .so_crc(dl2_so_crc),
    .si_valid(dl2_si_valid),
    .si_init(dl2_si_init),
    .si_nak(dl2_si_nak),
    .si_ack_seq(dl2_si_ack_seq),
    .si_cmd_credits(dl2_si_cmd_credits),
    .si_rsp_credits(dl2_si_rsp_credits),
    .si_crc(dl2_si_crc)
  );

  die_model #(.DIE(4)) u_die4 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl3_tx_valid),
    .tx_ready(dl3_tx_ready),
    .tx_data(dl3_tx_data),
    .tx_seq(dl3_tx_seq),
    .tx_crc(dl3_tx_crc),
    .rx_valid(dl3_rx_valid),
    .rx_ready(dl3_rx_ready),
    .rx_data(dl3_rx_data),
    .rx_seq(dl3_rx_seq),
    .rx_crc(dl3_rx_crc),
    .so_valid(dl3_so_valid),
    .so_init(dl3_so_init),
    .so_nak(dl3_so_nak),
    .so_ack_seq(dl3_so_ack_seq),
    .so_cmd_credits(dl3_so_cmd_credits),
    .so_rsp_credits(dl3_so_rsp_credits),
    .so_crc(dl3_so_crc),
    .si_valid(dl3_si_valid),
    .si_init(dl3_si_init),
    .si_nak(dl3_si_nak),
    .si_ack_seq(dl3_si_ack_seq),
    .si_cmd_credits(dl3_si_cmd_credits),
    .si_rsp_credits(dl3_si_rsp_credits),
    .si_crc(dl3_si_crc)
  );

  die_model #(.DIE(5)) u_die5 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl4_tx_valid),
    .tx_ready(dl4_tx_ready),
    .tx_data(dl4_tx_data),
    .tx_seq(dl4_tx_seq),
    .tx_crc(dl4_tx_crc),
    .rx_valid(dl4_rx_valid),
    .rx_ready(dl4_rx_ready),
    .rx_data(dl4_rx_data),
    .rx_seq(dl4_rx_seq),
    .rx_crc(dl4_rx_crc),
    .so_valid(dl4_so_valid),
    .so_init(dl4_so_init),
    .so_nak(dl4_so_nak),
    .so_ack_seq(dl4_so_ack_seq),
    .so_cmd_credits(dl4_so_cmd_credits),
    .so_rsp_credits(dl4_so_rsp_credits),
    .so_crc(dl4_so_crc),
    .si_valid(dl4_si_valid),
    .si_init(dl4_si_init),
    .si_nak(dl4_si_nak),
    .si_ack_seq(dl4_si_ack_seq),
    .si_cmd_credits(dl4_si_cmd_credits),
    .si_rsp_credits(dl4_si_rsp_credits),
    .si_crc(dl4_si_crc)
  );

  die_model #(.DIE(6)) u_die6 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl5_tx_valid),
    .tx_ready(dl5_tx_ready),
    .tx_data(dl5_tx_data),
    .tx_seq(dl5_tx_seq),
    .tx_crc(dl5_tx_crc),
    .rx_valid(dl5_rx_valid),
    .rx_ready(dl5_rx_ready),
    .rx_data(dl5_rx_data),
    .rx_seq(dl5_rx_seq),
    .rx_crc(dl5_rx_crc),
    .so_valid(dl5_so_valid),
    .so_init(dl5_so_init),
    .so_nak(dl5_so_nak),
    .so_ack_seq(dl5_so_ack_seq),
    .so_cmd_credits(dl5_so_cmd_credits),
    .so_rsp_credits(dl5_so_rsp_credits),
    .so_crc(dl5_so_crc),
    .si_valid(dl5_si_valid),
    .si_init(dl5_si_init),
    .si_nak(dl5_si_nak),
    .si_ack_seq(dl5_si_ack_seq),
    .si_cmd_credits(dl5_si_cmd_credits),
    .si_rsp_credits(dl5_si_rsp_credits),
    .si_crc(dl5_si_crc)
  );

  die_model #(.DIE(7)) u_die7 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl6_tx_valid),
    .tx_ready(dl6_tx_ready),
    .tx_data(dl6_tx_data),
    .tx_seq(dl6_tx_seq),
    .tx_crc(dl6_tx_crc),
    .rx_valid(dl6_rx_valid),
    .rx_ready(dl6_rx_ready),
    .rx_data(dl6_rx_data),
    .rx_seq(dl6_rx_seq),
    .rx_crc(dl6_rx_crc),
    .so_valid(dl6_so_valid),
    .so_init(dl6_so_init),
    .so_nak(dl6_so_nak),
    .so_ack_seq(dl6_so_ack_seq),
    .so_cmd_credits(dl6_so_cmd_credits),
    .so_rsp_credits(dl6_so_rsp_credits),
    .so_crc(dl6_so_crc),
    .si_valid(dl6_si_valid),
    .si_init(dl6_si_init),
    .si_nak(dl6_si_nak),
    .si_ack_seq(dl6_si_ack_seq),
    .si_cmd_credits(dl6_si_cmd_credits),
    .si_rsp_credits(dl6_si_rsp_credits),
    .si_crc(dl6_si_crc)
  );

  die_model #(.DIE(8)) u_die8 (
    .clk(core_clk),
    .observe(observe),
    .tx_valid(dl7_tx_valid),
    .tx_ready(dl7_tx_ready),
    .tx_data(dl7_tx_data),
    .tx_seq(dl7_tx_seq),
    .tx_crc(dl7_tx_crc),
    .rx_valid(dl7_rx_valid),
    .rx_ready(dl7_rx_ready),
    .rx_data(dl7_rx_data),
    .rx_seq(dl7_rx_seq),
    .rx_crc(dl7_rx_crc),
    .so_valid(dl7_so_valid),
    .so_init(dl7_so_init),
    .so_nak(dl7_so_nak),
    .so_ack_seq(dl7_so_ack_seq),
    .so_cmd_credits(dl7_so_cmd_credits),
    .so_rsp_credits(dl7_so_rsp_credits),
    .so_crc(dl7_so_crc),
    .si_valid(dl7_si_valid),
    .si_init(dl7_si_init),
    .si_nak(dl7_si_nak),
    .si_ack_seq(dl7_si_ack_seq),
    .si_cmd_credits(dl7_si_cmd_credits),
    .si_rsp_credits(dl7_si_rsp_credits),
    .si_crc(dl7_si_crc)
  );
  axi_master u_axi (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awlock(axi_awlock),
    .awcache(axi_awcache),
    .awprot(axi_awprot),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arlock(axi_arlock),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  cfg_host u_cfg_host (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err)
  );

  probe_host u_probe_host (
    .probe_clk(probe_clk),
    .probe_rst_n(probe_rst_n),
    .swd_sel(probe_swd_sel),
    .swdio_tms(probe_swdio_tms),
    .swdio_out(probe_swdio_out),
    .swdio_oe(probe_swdio_oe),
    .tdi(probe_tdi),
    .tdo(probe_tdo),
    .tdo_oe(probe_tdo_oe),
    .sticky_err(probe_sticky_err)
  );

  // HANDLES BY DIE NUMBER
  endpoint eps [9];
  link_control ctls [9];

  initial begin
    eps[0] = u_lap.ep;
    ctls[0] = u_lap.ctl;
    eps[1] = u_die1.ep;
    ctls[1] = u_die1.ctl;
    eps[2] = u_die2.ep;
    ctls[2] = u_die2.ctl;
    eps[3] = u_die3.ep;
    ctls[3] = u_die3.ctl;
    eps[4] = u_die4.ep;
    ctls[4] = u_die4.ctl;
    eps[5] = u_die5.ep;
    ctls[5] = u_die5.ctl;
    eps[6] = u_die6.ep;
    ctls[6] = u_die6.ctl;
    eps[7] = u_die7.ep;
    ctls[7] = u_die7.ctl;
    eps[8] = u_die8.ep;
    ctls[8] = u_die8.ctl;
  end

  // Link reset of a die by number, for the runs that pick a die at random.
  task automatic die_reset(input int die, input int cycles);
    case (die)
      1: u_die1.reset_die(cycles);
      2: u_die2.reset_die(cycles);
      3: u_die3.reset_die(cycles);
      4: u_die4.reset_die(cycles);
      5: u_die5.reset_die(cycles);
      6: u_die6.reset_die(cycles);
      7: u_die7.reset_die(cycles);
      8: u_die8.reset_die(cycles);
      default: bench_fail($sformatf("no die %0d to reset", die));
    endcase
  endtask

  // BENCH SERVICES
  int bench_errors;
  string test;
  longint watchdog_ns;

  function automatic void bench_fail(input string message);
    bench_errors++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [63:0] die_peek(input int die, input logic [63:0] byte_addr);
    return eps[die].peek(byte_addr);
  endfunction

  task automatic die_poke(input int die, input logic [63:0] byte_addr, input logic [63:0] word);
    eps[die].poke(byte_addr, word);
  endtask

  task automatic die_mem_write(input int die, input logic [63:0] addr, input logic [63:0] data);
    eps[die].poke(addr, data);
  endtask

  task automatic die_mem_read(input int die, input logic [63:0] addr, output logic [63:0] data);
    data = eps[die].peek(addr);
  endtask

  // Probe domain reset around a change of probe_swd_sel, with the probe clock running.
  task automatic probe_domain_reset();
    probe_clk_run = 1'b1;
    @(negedge probe_clk);
    probe_rst_n = 1'b0;
    repeat (3) @(negedge probe_clk);
    probe_rst_n = 1'b1;
    repeat (4) @(negedge probe_clk);
    u_probe_host.forget_state();
  endtask

  // Probe reset pulse of the given length in ns, with the probe clock running.
  task automatic reset_probe(input int length_ns);
    probe_clk_run = 1'b1;
    @(negedge probe_clk);
    probe_rst_n = 1'b0;
    #(real'(length_ns));
    @(negedge probe_clk);
    probe_rst_n = 1'b1;
    repeat (4) @(negedge probe_clk);
  endtask

  task automatic die_set_late(input int die, input int extra_cycles);
    eps[die].late_cycles = extra_cycles;
  endtask

  task automatic die_set_mute(input int die, input bit mute);
    eps[die].mute = mute;
  endtask

  task automatic die_set_dead(input int die, input bit dead);
    ctls[die].dead = dead;
  endtask

  function automatic int die_last_cmd(input int die, output logic [63:0] header, output logic [63:0] address);
    header = eps[die].last_header;
    address = eps[die].last_address;
    return eps[die].commands;
  endfunction

  // Waits for a condition on the dies. Fails with the message after the limit.
  task automatic wait_links_up(input int limit);
    int count;
    bit all_up;
    count = 0;
    do begin
      @(posedge core_clk);
      count++;
      all_up = 1;
      for (int die = 1; die < 9; die++) begin
        all_up &= ctls[die].up;
      end
    end while (!all_up && count < limit);
    if (!all_up) begin
      bench_fail($sformatf("links not up %0d cycles after reset", limit));
    end
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int count;
    bit quiet;
    count = 0;
    do begin
      @(posedge core_clk);
      count++;
      quiet = 1;
      for (int die = 0; die < 9; die++) begin
        quiet &= ctls[die].quiet;
      end
    end while (!quiet && count < limit);
    if (!quiet) begin
      for (int die = 0; die < 9; die++) begin
        if (!ctls[die].quiet) begin
          $display("die %0d busy: answers %0d requests %0d to send %0d", die, eps[die].answers.size(),
                   eps[die].requests.num(), eps[die].send_lengths.size());
        end
      end
      bench_fail($sformatf("%s: traffic not settled after %0d cycles", what, limit));
    end
  endtask

  task automatic reset_all();
    probe_clk_run = 1'b1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    probe_rst_n = 1'b0;
    #100.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    probe_rst_n = 1'b1;
    core_cycles(10);
  endtask

  // AXI DOWNLOAD
  logic [63:0] download_image [logic [63:0]];        // {die, byte address} -> word
  bit unchecked_dies [9];                            // dies that also took beats of bursts cut by a reset
  int download_lines [9];
  int full_bank_die [$];
  logic [39:0] full_bank_line [$];
  logic [2:0] expected_b [$];                        // {check, resp}
  int b_received;

  function automatic logic [63:0] download_key(input int die, input logic [63:0] address);
    return {4'(die), address[59:3], 3'b000};
  endfunction

  function automatic logic [63:0] download_address(input int die, input logic [63:0] address);
    return {8'h00, 6'd0, 4'(die), address[45:0]};
  endfunction

  // Write responses come back in burst order.
  initial begin
    logic [3:0] id;
    logic [1:0] resp;
    bit ok;
    b_received = 0;
    forever begin
      u_axi.wait_response(id, resp, 1000, ok);
      if (ok) begin
        b_received++;
        if (expected_b.size() == 0) begin
          bench_fail($sformatf("write response %0d/%0d with no burst outstanding", id, resp));
        end else if (expected_b[0][2] && expected_b[0][1:0] != resp) begin
          bench_fail($sformatf("write response %0d, expected %0d", resp, expected_b[0][1:0]));
          void'(expected_b.pop_front());
        end else begin
          void'(expected_b.pop_front());
        end
      end
    end
  end

  // Lines of one die, in bursts of burst_beats. The last line may be cut after line_beats words.
  task automatic download(input int die, input logic [63:0] first_byte, input int lines, input int burst_beats,
                          input int last_line_beats);
    int total;
    int done;
    int length;
    logic [63:0] address;
    logic [63:0] word;
    bit ok;
    total = (lines - 1) * 8 + last_line_beats;
    done = 0;
    while (done < total) begin
      length = total - done < burst_beats ? total - done : burst_beats;
      address = first_byte + 64'(8 * done);
      for (int i = 0; i < length; i++) begin
        word = {$urandom(), $urandom()};
        u_axi.put_beat(word, 8'hFF);
        download_image[download_key(die, address + 64'(8 * i))] = word;
      end
      expected_b.push_back({1'b1, 2'd0});
      u_axi.write_burst(4'(die), download_address(die, address), length, 3'd3, 2'd1, ok);
      if (!ok) begin
        bench_fail("download burst not taken");
      end
      done += length;
    end
    download_lines[die] += lines;
    if (last_line_beats < 8) begin
      for (int i = last_line_beats; i < 8; i++) begin
        download_image[download_key(die, first_byte + 64'(8 * ((lines - 1) * 8 + i)))] = '0;
      end
    end
  endtask

  task automatic download_commit();
    bit ok;
    u_axi.put_beat('0, 8'hFF);
    expected_b.push_back({1'b1, 2'd0});
    u_axi.write_burst(4'd15, 64'h0100_0000_0000_0000, 1, 3'd3, 2'd1, ok);
    if (!ok) begin
      bench_fail("commit not taken");
    end
  endtask

  task automatic download_full_bank(input int die, input logic [63:0] first_byte);
    full_bank_die.push_back(die);
    full_bank_line.push_back(first_byte[45:6]);
    download(die, first_byte, 32, 64, 8);
  endtask

  task automatic wait_b_done(input int limit);
    int count;
    count = 0;
    while (expected_b.size() > 0 && count < limit) begin
      @(posedge fab_clk);
      count++;
    end
    if (expected_b.size() > 0) begin
      bench_fail($sformatf("%0d write responses missing", expected_b.size()));
    end
  endtask

  // Download packets drain after the write responses, so wait for every line to land.
  task automatic wait_downloads(input int limit);
    int count;
    bit done;
    count = 0;
    do begin
      done = 1;
      for (int d = 0; d < 9; d++) begin
        done &= eps[d].download_packets >= download_lines[d];
      end
      if (!done) begin
        core_cycles(1);
        count++;
      end
    end while (!done && count < limit);
    core_cycles(20);
  endtask

  function automatic void check_download_image();
    int die;
    int wrong;
    wrong = 0;
    foreach (download_image[key]) begin
      die = int'(key[63:60]);
      if (eps[die].peek({4'd0, key[59:0]}) != download_image[key]) begin
        wrong++;
        if (wrong < 5) begin
          bench_fail($sformatf("die %0d word %h holds %h, download wrote %h", die, {4'd0, key[59:0]},
                               eps[die].peek({4'd0, key[59:0]}), download_image[key]));
        end
      end
    end
    for (int d = 0; d < 9; d++) begin
      if (eps[d].download_packets != download_lines[d] && !(unchecked_dies[d] && eps[d].download_packets > download_lines[d]))
      begin
        bench_fail($sformatf("die %0d took %0d download packets, %0d lines were written", d,
                             eps[d].download_packets, download_lines[d]));
      end
    end
    if (wrong > 0) begin
      bench_fail($sformatf("%0d download words wrong", wrong));
    end
  endfunction

  // Mean cycles between the headers of each full bank at the link pins.
  function automatic real download_packet_cycles();
    longint first;
    longint last;
    longint span;
    int gaps;
    int found;
    span = 0;
    gaps = 0;
    foreach (full_bank_die[b]) begin
      found = 0;
      first = 0;
      last = 0;
      foreach (ctls[full_bank_die[b]].download_line[i]) begin
        if (ctls[full_bank_die[b]].download_line[i] == full_bank_line[b]) begin
          first = ctls[full_bank_die[b]].download_cycle[i];
          found++;
        end
        if (ctls[full_bank_die[b]].download_line[i] == full_bank_line[b] + 40'd31) begin
          last = ctls[full_bank_die[b]].download_cycle[i];
          found++;
        end
      end
      if (found != 2) begin
        bench_fail($sformatf("full bank of die %0d at line %h not seen whole at the pins", full_bank_die[b],
                             full_bank_line[b]));
      end else begin
        span += last - first;
        gaps += 31;
      end
    end
    return gaps > 0 ? real'(span) / real'(gaps) : 0.0;
  endfunction

  // DIE TRAFFIC
  typedef struct packed {
    logic [3:0] dest;
    logic [63:0] address;
    logic [63:0] data;
  } written_t;

  written_t die_writes [$];
  int forwarded;

  // Commands from one die (or the local access port) to others, each answered and checked.
  task automatic die_traffic(input int src, input int targets [$], input int count, input int window,
                             input int min_gap = 4, input int max_gap = 20);
    int dest;
    logic [63:0] address;
    logic [63:0] data;
    written_t entry;
    for (int i = 0; i < count; i++) begin
      dest = targets[$urandom_range(targets.size() - 1)];
      address = 64'h0000_0040_0000_0000 + 64'(src) * 64'h1_0000 + 64'(8 * i);
      while (eps[src].requests.num() >= window) begin
        core_cycles(1);
      end
      if ($urandom_range(1) == 0) begin
        data = {$urandom(), $urandom()};
        void'(eps[src].request(4'(dest), TYPE_AP_WRITE, address, data, '0, 1'b0));
        entry.dest = 4'(dest);
        entry.address = address;
        entry.data = data & 64'h0000_0000_FFFF_FFFF;
        die_writes.push_back(entry);
      end else begin
        address += 64'h8000;
        void'(eps[src].request(4'(dest), TYPE_AP_READ, address, '0, eps[dest].peek(address), 1'b1));
      end
      forwarded++;
      core_cycles($urandom_range(max_gap, min_gap));
    end
  endtask

  function automatic void abandon_requests();
    for (int die = 0; die < 9; die++) begin
      eps[die].lost_requests += eps[die].requests.num();
      eps[die].requests.delete();
      eps[die].reinit_seen = 1;
    end
  endfunction

  // Commands from a die toward a dead output are discarded at the switch and never answered.
  function automatic int abandon_requests_to(input int src, input int dest);
    logic [4:0] tags [$];
    foreach (eps[src].requests[tag]) begin
      if (eps[src].requests[tag].dest == 4'(dest)) begin
        tags.push_back(tag);
      end
    end
    foreach (tags[i]) begin
      eps[src].requests.delete(tags[i]);
    end
    eps[src].lost_requests += tags.size();
    return tags.size();
  endfunction

  // Nothing in the run cut a packet, so no die may have discarded one.
  function automatic void check_no_aborted(input string what);
    for (int die = 0; die < 9; die++) begin
      if (eps[die].aborted_packets != 0) begin
        bench_fail($sformatf("%s: die %0d discarded %0d aborted packets, none was cut", what, die,
                             eps[die].aborted_packets));
      end
    end
  endfunction

  function automatic void check_die_writes();
    foreach (die_writes[i]) begin
      if ((eps[die_writes[i].dest].peek(die_writes[i].address) & 64'h0000_0000_FFFF_FFFF) != die_writes[i].data)
      begin
        bench_fail($sformatf("die %0d word %h holds %h after a forwarded write of %h", die_writes[i].dest,
                             die_writes[i].address, eps[die_writes[i].dest].peek(die_writes[i].address),
                             die_writes[i].data));
      end
    end
  endfunction

  // IDLE WINDOW
  bit idle_watch;
  int idle_activity;

  always @(posedge core_clk) begin
    if (idle_watch) begin
      if (dl0_tx_valid | dl1_tx_valid | dl2_tx_valid | dl3_tx_valid | dl4_tx_valid | dl5_tx_valid | dl6_tx_valid
          | dl7_tx_valid | dl0_so_valid | dl1_so_valid | dl2_so_valid | dl3_so_valid | dl4_so_valid
          | dl5_so_valid | dl6_so_valid | dl7_so_valid | lap_tx_valid | axi_bvalid | axi_rvalid | cfg_ack) begin
        idle_activity++;
      end
    end
  end

  // RUNS
  `include "probe_tests.svh"
  `include "reset_edge_tests.svh"
  `include "tag_tests.svh"
  `include "switch_tests.svh"

  // PROBE TRAFFIC
  task automatic probe_connect();
    logic [31:0] data;
    u_probe_host.swd_line_reset();
    probe_dp_read(PROBE_DP_DPIDR, data);
    if (data != PROBE_DPIDR_VALUE) begin
      bench_fail($sformatf("DPIDR reads %h", data));
    end
  endtask

  task automatic run_workload();
    real sustained_start;
    real sustained_end;
    real idle_start;
    real idle_end;
    real packet_cycles;
    bit downloads_done;
    int step;
    int lap_targets [$];
    reset_all();
    wait_links_up(2000);
    core_cycles(50);
    probe_connect();
    downloads_done = 0;
    lap_targets = '{1, 3, 6};
    sustained_start = $realtime;
    sustained_end = 0;
    fork
      begin
        download_full_bank(2, 64'h0000_0000_1000_0000);
        download_full_bank(5, 64'h0000_0000_2000_0000);
        download_full_bank(8, 64'h0000_0012_3456_0000);
        download_full_bank(2, 64'h0000_0000_1000_0800);
        download_full_bank(5, 64'h0000_0000_2000_1000);
        download_full_bank(8, 64'h0000_0000_0000_0000);
        download(5, 64'h0000_0000_3000_0000, 11, 32, 3);
        download_commit();
        wait_b_done(20000);
        if (sustained_end == 0) begin
          sustained_end = $realtime;
        end
        downloads_done = 1;
      end
      begin
        step = 0;
        while (!downloads_done || step < 4) begin
          probe_workload_step(step);
          step++;
        end
      end

      // Full load, with every die and the local access port sending back to back while the download and the
      // probe run. The power window ends when the first source has sent its share or the download has ended.
      begin
        fork
          die_traffic(1, '{3, 4, 0}, WORKLOAD_COMMANDS, 6, 0, 2);
          die_traffic(3, '{1, 6, 7}, WORKLOAD_COMMANDS, 6, 0, 2);
          die_traffic(4, '{6, 7, 0}, WORKLOAD_COMMANDS, 6, 0, 2);
          die_traffic(6, '{1, 3, 4}, WORKLOAD_COMMANDS, 6, 0, 2);
          die_traffic(7, '{0, 1, 4}, WORKLOAD_COMMANDS, 6, 0, 2);
          die_traffic(0, lap_targets, WORKLOAD_COMMANDS, 6, 0, 2);
        join_any
        if (!downloads_done) begin
          sustained_end = $realtime;
        end
        wait fork;
      end
    join
    wait_quiet(20000, "workload");
    wait_downloads(20000);
    check_download_image();
    check_die_writes();
    check_no_aborted("workload");
    packet_cycles = download_packet_cycles();
    $display("FIGURE download_packet_cycles %0.2f", packet_cycles);
    if (packet_cycles > 9.0) begin
      bench_fail($sformatf("download packets leave a full bank every %0.2f cycles, more than 9", packet_cycles));
    end
    $display("workload: %0d forwarded commands, %0d probe steps, %0d AXI beats, %0d wait cycles", forwarded, step,
             u_axi.beats_sent, u_axi.wait_cycles);

    // Idle window
    core_cycles(600);
    idle_start = $realtime;
    idle_activity = 0;
    idle_watch = 1;
    core_cycles(3000);
    idle_watch = 0;
    idle_end = $realtime;
    if (idle_activity > 0) begin
      bench_fail($sformatf("%0d cycles of activity at the pins in the idle window", idle_activity));
    end
    $display("FIGURE sustained_start_ns %0.1f", sustained_start);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // REGISTER PORT
  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    logic err;
    u_cfg_host.read(address, data, err);
    if (err) begin
      bench_fail($sformatf("register read of %h answered with cfg_err", address));
    end
  endtask

  task automatic cfg_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic err;
    u_cfg_host.write(address, data, err);
    if (err) begin
      bench_fail($sformatf("register write of %h answered with cfg_err", address));
    end
  endtask

  // A probe read that is expected to fail (error status), with the sticky error then cleared.
  task automatic probe_read_fails(input int die, input logic [63:0] address, input string why);
    logic [31:0] data;
    logic ok;
    u_probe_host.mem_read32(die, address, data, ok);
    if (ok) begin
      bench_fail($sformatf("probe read of die %0d at %h succeeded (%h), expected an error: %s", die, address, data,
                           why));
    end else if (data != '0) begin
      bench_fail($sformatf("failed probe read of die %0d returned %h, not 0", die, data));
    end
  endtask

  task automatic probe_read_checked(input int die, input logic [63:0] address, input string why);
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] seen;
    logic ok;
    word = die_peek(die, address);
    seen = address[2] ? word[63:32] : word[31:0];
    u_probe_host.mem_read32(die, address, data, ok);
    if (!ok || data != seen) begin
      bench_fail($sformatf("probe read of die %0d at %h: ok %0d, read %h, die holds %h (%s)", die, address, ok, data,
                           seen, why));
    end
  endtask

  // Traffic between dies while the run does its own work. Every request is checked.
  task automatic background_traffic(input int count);
    fork
      die_traffic(1, '{3, 6, 0}, count, 4);
      die_traffic(3, '{1, 4, 7}, count, 4);
      die_traffic(6, '{7, 1, 8}, count, 4);
      die_traffic(0, '{4, 6, 8}, count, 4);
    join
  endtask

  task automatic wait_link_idle(input int die, input int limit);
    int count;
    count = 0;
    while (!ctls[die].quiet && count < limit) begin
      core_cycles(1);
      count++;
    end
  endtask

  // LINK ERRORS
  task automatic run_link_errors();
    logic [31:0] counts;
    longint drop_cycle;
    int count_before;
    reset_all();
    wait_links_up(2000);
    probe_connect();
    cfg_write_reg(8'h18, 32'd0);
    fork
      background_traffic(60);
      begin
        // Damaged flits and damaged headers toward the block
        core_cycles(100);
        ctls[1].corrupt_flits = 2;
        ctls[3].corrupt_flits = 1;
        ctls[3].corrupt_headers_only = 1;
        core_cycles(200);

        // Nak in mid-packet from the die
        ctls[6].force_drops = 1;
        ctls[6].drop_body_only = 1;
        core_cycles(200);

        // Lost nak, so the replay timer must resend
        ctls[4].force_drops = 1;
        ctls[4].suppress_nak = 1;
        core_cycles(200);

        // Damaged and lost status frames in both directions
        ctls[7].damage_frames = 1;
        ctls[8].lose_frames = 1;
        ctls[1].ignore_frames = 1;
        core_cycles(100);
      end
    join
    wait_quiet(4000, "link errors");
    check_die_writes();
    if (ctls[1].naks_received == 0 || ctls[1].nak_replays == 0) begin
      bench_fail("no nak for the damaged flits from die 1");
    end
    if (ctls[3].naks_received == 0) begin
      bench_fail("no nak for the damaged header from die 3");
    end
    if (ctls[6].crc_drops == 0 || ctls[6].duplicates + ctls[6].flits_received == 0) begin
      bench_fail("no replay after the nak in mid-packet");
    end
    cfg_read(8'h18, counts);
    if (counts[7:0] < 8'd2 || counts[15:8] == 8'd0) begin
      bench_fail($sformatf("ERR_COUNT %h after three damaged flits and replays", counts));
    end

    // Replay timer after a lost nak, with traffic toward die 4 alone
    count_before = eps[4].commands;
    ctls[4].force_drops = 1;
    ctls[4].suppress_nak = 1;
    drop_cycle = core_cycle;
    void'(eps[1].request(4'd4, TYPE_AP_READ, 64'h0000_0040_7000_0000, '0, eps[4].peek(64'h0000_0040_7000_0000), 1'b1));
    while (eps[4].commands == count_before && core_cycle - drop_cycle < 1000) begin
      core_cycles(1);
    end
    if (eps[4].commands == count_before) begin
      bench_fail("lost nak: the replay timer never resent the dropped flit");
    end

    // Credits returned while the link region sleeps, with 30 of 32 flits used and then freed
    wait_quiet(2000, "before the sleeping-link credit case");
    ctls[8].stall = 1;
    for (int i = 0; i < 10; i++) begin
      void'(eps[0].request(4'd8, TYPE_AP_WRITE, 64'h0000_0040_7100_0000 + 64'(8 * i), 64'(i), '0, 1'b0));
    end
    core_cycles(800);
    ctls[8].stall = 0;
    core_cycles(800);
    for (int i = 10; i < 22; i++) begin
      void'(eps[0].request(4'd8, TYPE_AP_WRITE, 64'h0000_0040_7100_0000 + 64'(8 * i), 64'(i), '0, 1'b0));
    end
    wait_quiet(3000, "credits returned to a sleeping link");

    // Window
    // The status frames of dies 6 and 8 are lost while 64 flits wait for each of them (32 commands and 32
    // answers), all within the credits of the last frame delivered.
    fill_window(6, '{0, 1, 2, 3}, '{1, 2});
    fill_window(8, '{0, 4, 5, 7}, '{3, 4});
    core_cycles(600);
    for (int die = 6; die <= 8; die += 2) begin
      ctls[die].lose_frames = 0;
      ctls[die].frame_request = 1;
      if (ctls[die].window_peak < 63) begin
        bench_fail($sformatf("die %0d saw at most %0d unacknowledged flits, the window of 63 was not reached", die,
                             ctls[die].window_peak));
      end
    end
    wait_quiet(4000, "traffic after a full window");

    // Replays on every link with a stalling adapter
    stalled_replays(4);
    check_die_writes();

    // Replays toward die 1 over aborted packets
    aborted_replays(4);
    check_die_writes();

    // Credits returned in two damaged frames in a row
    credit_frames_damaged(2, 5, 1);

    // Slots held by an aborted answer and by a lost answer of the local access port
    tag_other_losses(5);

    $display("link errors: CRC drops at dies %0d/%0d, naks %0d/%0d/%0d, timer replays %0d, ERR_COUNT %h",
             ctls[1].crc_drops, ctls[6].crc_drops, ctls[1].naks_received, ctls[3].naks_received,
             ctls[6].naks_sent, ctls[4].timer_replays, counts);
  endtask

  // Each round drops one flit at every die while its tx_ready is low half the time, so the replayed flits
  // back up behind the transmit register. The naks are lost in every other round, so the replay timer resends.
  task automatic stalled_replays(input int rounds);
    logic [63:0] address;
    logic [63:0] data;
    written_t entry;
    int drops_before [9];
    int errors_before;
    int rounds_done;
    for (int die = 1; die < 9; die++) begin
      drops_before[die] = ctls[die].crc_drops;
    end
    rounds_done = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int die = 1; die < 9; die++) begin
        ctls[die].ready_pct = 50;
        ctls[die].force_drops = 1;
        ctls[die].drop_body_only = round % 4 >= 2;
        ctls[die].suppress_nak = round % 2;
      end

      // Packets toward each die back to back, so that the flits after the dropped one are in flight
      for (int die = 1; die < 9; die++) begin
        for (int i = 0; i < 4; i++) begin
          address = 64'h0000_0040_7300_0000 + 64'(round) * 64'h1000 + 64'(8 * i);
          data = {$urandom(), $urandom()};
          if (!eps[0].request(4'(die), TYPE_AP_WRITE, address, data, '0, 1'b0)) begin
            bench_fail($sformatf("no tag for a write to die %0d", die));
          end
          entry.dest = 4'(die);
          entry.address = address;
          entry.data = data & 64'h0000_0000_FFFF_FFFF;
          die_writes.push_back(entry);
        end
      end

      // Later rounds need the tags of this one.
      errors_before = bench_errors;
      wait_quiet(4000, "replays with a stalling adapter");
      if (bench_errors != errors_before) begin
        break;
      end
      rounds_done++;
    end
    for (int die = 1; die < 9; die++) begin
      ctls[die].ready_pct = 100;
      ctls[die].force_drops = 0;
      ctls[die].drop_body_only = 0;
      ctls[die].suppress_nak = 0;
      if (ctls[die].crc_drops - drops_before[die] < rounds_done) begin
        bench_fail($sformatf("die %0d dropped %0d flits in %0d rounds, so its link did not replay each round", die,
                             ctls[die].crc_drops - drops_before[die], rounds_done));
      end
    end
  endtask

  // Each round replays toward die 1 a window that holds a packet sent with an aborted header and a packet cut by a
  // peer reset, both between good writes. The first flit of the round is dropped at die 1 and its nak is lost, so
  // the replay timer resends every flit of the round. Die 1's adapter takes a flit in only a quarter of the
  // cycles, so that the replayed flits queue up behind the transmit register.
  task automatic aborted_replays(input int rounds);
    logic [63:0] header;
    logic [63:0] body [$];
    logic [63:0] base;
    logic [63:0] cut_address;
    logic [63:0] aborted_address;
    int aborted_before;
    int drops_before;
    int duplicates_before;
    int seen_before;
    int errors_before;
    int count;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet(2000, "before a replay over aborted packets");
      base = 64'h0000_0040_7400_0000 + 64'(round) * 64'h1000;
      cut_address = base + 64'h800;
      aborted_address = base + 64'h808;
      aborted_before = eps[1].aborted_packets;
      drops_before = ctls[1].crc_drops;
      duplicates_before = ctls[1].duplicates;
      errors_before = bench_errors;
      ctls[1].ready_pct = 25;
      ctls[1].force_drops = 1;
      ctls[1].suppress_nak = 1;

      // Die 3: good, aborted header, good
      queue_die_write(3, 1, base);
      header = '0;
      header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_AP_WRITE;
      header[HDR_CLASS] = CLASS_CMD;
      header[HDR_DEST_MSB:HDR_DEST_LSB] = 4'd1;
      header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'd3;
      header[HDR_TAG_MSB:HDR_TAG_LSB] = 5'(31 - round);
      header[HDR_LEN_MSB:HDR_LEN_LSB] = body_flits(TYPE_AP_WRITE);
      header[HDR_SIZE_MSB:HDR_SIZE_LSB] = 3'd2;
      header[HDR_PROT_MSB:HDR_PROT_LSB] = 7'h43;
      header[HDR_STRB_MSB:HDR_STRB_LSB] = access_strobes(3'd2, aborted_address);
      body = '{aborted_address, 64'h0000_0000_DEAD_0000 + 64'(round)};
      ctls[3].abort_headers.push_back(header);
      eps[3].queue_packet(CLASS_CMD, header, body);
      queue_die_write(3, 1, base + 64'h8);

      // Die 2: a write cut after its header, so the block pads the other two flits as aborted
      core_cycles(8);
      header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'd2;
      header[HDR_STRB_MSB:HDR_STRB_LSB] = access_strobes(3'd2, cut_address);
      body = '{cut_address, 64'h0000_0000_BEEF_0000 + 64'(round)};
      seen_before = ctls[2].header_out_data.size();
      ctls[2].tx_gap = 5;
      eps[2].queue_packet(CLASS_CMD, header, body);
      count = 0;
      while (ctls[2].header_out_data.size() == seen_before && count < 1000) begin
        core_cycles(1);
        count++;
      end
      if (count == 1000) begin
        bench_fail("the block did not take the header of the write from die 2");
      end
      core_cycles(3);
      die_reset(2, 10);
      ctls[2].tx_gap = 0;

      // Local access port: good writes behind the padding
      queue_die_write(0, 1, base + 64'h10);
      queue_die_write(0, 1, base + 64'h18);
      wait_links_up(2000);
      wait_quiet(4000, "replay over aborted packets");

      // Checks
      if (eps[1].aborted_packets - aborted_before != 2) begin
        bench_fail($sformatf("die 1 discarded %0d aborted packets in a replayed round, expected 2",
                             eps[1].aborted_packets - aborted_before));
      end
      if (eps[1].peek(cut_address) != pattern(1, cut_address)
          || eps[1].peek(aborted_address) != pattern(1, aborted_address)) begin
        bench_fail($sformatf("die 1 executed an aborted write in a replayed round (%h, %h)", eps[1].peek(cut_address),
                             eps[1].peek(aborted_address)));
      end
      if (ctls[1].crc_drops - drops_before != 1) begin
        bench_fail($sformatf("die 1 dropped %0d flits in a replayed round, expected 1",
                             ctls[1].crc_drops - drops_before));
      end
      if (ctls[1].duplicates - duplicates_before < 17) begin
        bench_fail($sformatf("only %0d flits followed the drop at die 1 before its replay, expected at least 17",
                             ctls[1].duplicates - duplicates_before));
      end
      ctls[1].ready_pct = 100;
      ctls[1].force_drops = 0;
      ctls[1].suppress_nak = 0;
      check_die_writes();
      if (bench_errors != errors_before) begin
        break;
      end
    end
  endtask

  task automatic queue_die_write(input int src, input int dest, input logic [63:0] address);
    logic [63:0] data;
    written_t entry;
    data = {$urandom(), $urandom()};
    if (!eps[src].request(4'(dest), TYPE_AP_WRITE, address, data, '0, 1'b0)) begin
      bench_fail($sformatf("no tag for a write from die %0d to die %0d", src, dest));
    end
    entry.dest = 4'(dest);
    entry.address = address;
    entry.data = data & 64'h0000_0000_FFFF_FFFF;
    die_writes.push_back(entry);
  endtask

  // Sixteen reads toward the die from the sources and sixteen reads by the die from the targets, so 32 command
  // flits and 32 answer flits wait for the die while its status frames are lost.
  task automatic fill_window(input int die, input int sources [$], input int targets [$]);
    logic [63:0] address;
    ctls[die].window_peak = 0;
    ctls[die].lose_frames = 1000000;
    for (int i = 0; i < 16; i++) begin
      address = 64'h0000_0040_7200_0000 + 64'(8 * i);
      void'(eps[sources[i % sources.size()]].request(4'(die), TYPE_AP_READ, address, '0, eps[die].peek(address), 1'b1));
      void'(eps[die].request(4'(targets[i % targets.size()]), TYPE_AP_READ, address, '0,
                             eps[targets[i % targets.size()]].peek(address), 1'b1));
    end
  endtask

  // LINK INITIALIZATION
  task automatic run_init();
    int reinits [9];
    int count_before;
    logic [31:0] data;
    logic ok;
    reset_all();
    wait_links_up(2000);
    probe_connect();

    // Core reset in mid-traffic
    for (int die = 1; die < 9; die++) begin
      reinits[die] = ctls[die].reinits;
    end
    fork
      background_traffic(30);
      begin
        core_cycles(300);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(20);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Commands toward a link that is not up yet are discarded, so those requests are given up.
        wait_links_up(2000);
        core_cycles(200);
        abandon_requests();
      end
    join
    wait_links_up(2000);
    for (int die = 1; die < 9; die++) begin
      if (ctls[die].reinits == reinits[die]) begin
        bench_fail($sformatf("die %0d link did not re-initialize after the core reset", die));
      end
    end
    core_cycles(100);
    die_writes.delete();
    background_traffic(10);
    wait_quiet(4000, "traffic after a core reset");
    check_die_writes();
    u_probe_host.forget_state();
    probe_connect();

    // An answer whose header alone is aborted is discarded whole, so the read times out. Its slot stays
    // quarantined until the die reset below.
    cfg_write_reg(8'h0C, 32'd300);
    ctls[3].abort_host_answers = 1;
    probe_read_fails(3, 64'h0000_0000_6000_0100, "answer with an aborted header");
    if (ctls[3].abort_host_answers != 0) begin
      bench_fail("die 3 sent no answer with an aborted header");
    end
    cfg_write_reg(8'h0C, 32'd4096);

    // Peer reset with a host read outstanding at that die
    eps[3].late_cycles = 3000;
    count_before = eps[3].host_commands;
    fork
      probe_read_fails(3, 64'h0000_0000_6000_0000, "die 3 reset with the read outstanding");
      begin
        for (int i = 0; i < 20000 && eps[3].host_commands == count_before; i++) begin
          core_cycles(1);
        end
        core_cycles(20);
        die_reset(3, 30);
      end
    join
    eps[3].late_cycles = 0;
    wait_links_up(2000);
    probe_read_checked(3, 64'h0000_0000_6000_0008, "after die 3 re-initialized");

    // Late answers
    // The timed-out slot must not take a newer answer. No other traffic runs here, so the late answer is the
    // only packet discarded between the clear and the read of ERR_COUNT.
    cfg_write_reg(8'h0C, 32'd300);
    cfg_write_reg(8'h18, 32'd0);
    eps[4].late_cycles = 2500;
    probe_read_fails(4, 64'h0000_0000_6100_0000, "late answer past the response timeout");
    eps[4].late_cycles = 0;
    for (int i = 1; i < 5; i++) begin
      probe_read_checked(4, 64'h0000_0000_6100_0000 + 64'(8 * i), "while a late answer is still coming");
    end
    core_cycles(2600);
    probe_read_checked(4, 64'h0000_0000_6100_0100, "after the late answer arrived");
    cfg_read(8'h18, data);
    if (data[23:16] != 8'd1) begin
      bench_fail($sformatf("ERR_COUNT %h counts %0d discards after one late answer, expected 1", data,
                           data[23:16]));
    end

    // A download whose answers come late, so its slots time out and stay quarantined
    eps[4].late_cycles = 400;
    cfg_write_reg(8'h0C, 32'd200);
    download_full_bank(4, 64'h0000_0000_6200_0000);
    wait_b_done(20000);
    wait_quiet(20000, "late download answers");
    eps[4].late_cycles = 0;
    cfg_write_reg(8'h0C, 32'd4096);
    wait_downloads(20000);
    check_download_image();

    // Peer reset in mid-packet on every link. The forwarded part must end aborted at its full length, because the
    // destination frames packets by len alone and a short padding would break the next packet.
    for (int src = 1; src < 9; src++) begin
      cut_incoming_packet(src, (src + 4) % 8 + 1);
    end

    // Slots held by lost and late answers
    tag_lost_answer(6, 2);
  endtask

  task automatic cut_incoming_packet(input int src, input int dest);
    int count_before;
    int aborted_before;
    int count;
    logic [63:0] body [$];
    logic [63:0] header;
    count_before = ctls[dest].header_in_data.size();
    aborted_before = eps[dest].aborted_packets;
    ctls[src].tx_gap = 5;
    header = '0;
    header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_DL_WRITE;
    header[HDR_DEST_MSB:HDR_DEST_LSB] = 4'(dest);
    header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(src);
    header[HDR_LEN_MSB:HDR_LEN_LSB] = 4'd8;
    for (int k = 0; k < 8; k++) begin
      body.push_back(64'hABCD_0000_0000_0000 + 64'(k));
    end
    eps[src].queue_packet(CLASS_CMD, header, body);
    count = 0;
    while (ctls[dest].header_in_data.size() == count_before && count < 2000) begin
      core_cycles(1);
      count++;
    end
    if (count == 2000) begin
      bench_fail($sformatf("the packet from die %0d to die %0d was not forwarded", src, dest));
    end
    core_cycles(4);
    die_reset(src, 10);
    ctls[src].tx_gap = 0;
    wait_links_up(2000);
    wait_quiet(2000, "truncated packet");
    if (eps[dest].aborted_packets - aborted_before != 1) begin
      bench_fail($sformatf("die %0d discarded %0d aborted packets after die %0d reset mid-packet, expected 1", dest,
                           eps[dest].aborted_packets - aborted_before, src));
    end
    die_writes.delete();
    die_traffic(src, '{dest}, 6, 2);
    wait_quiet(2000, "traffic after a truncated packet");
    check_die_writes();
  endtask

  // FORWARDING LATENCY
  // Latency of the headers that src sent to dest, from the rx pins to the tx pins.
  function automatic int worst_latency(input int src, input int dest, input int skip, output int count);
    int worst;
    int seen;
    worst = 0;
    count = 0;
    seen = 0;
    foreach (ctls[src].header_out_data[i]) begin
      if (ctls[src].header_out_data[i][HDR_DEST_MSB:HDR_DEST_LSB] == 4'(dest)
          && ctls[src].header_out_data[i][HDR_CLASS] == CLASS_CMD) begin
        foreach (ctls[dest].header_in_data[j]) begin
          if (ctls[dest].header_in_data[j] == ctls[src].header_out_data[i]) begin
            seen++;
            if (seen > skip) begin
              count++;
              if (int'(ctls[dest].header_in_cycle[j] - ctls[src].header_out_cycle[i]) > worst) begin
                worst = int'(ctls[dest].header_in_cycle[j] - ctls[src].header_out_cycle[i]);
              end
            end
          end
        end
      end
    end
    return worst;
  endfunction

  task automatic clear_header_logs();
    for (int die = 0; die < 9; die++) begin
      ctls[die].header_in_cycle.delete();
      ctls[die].header_in_data.delete();
      ctls[die].header_out_cycle.delete();
      ctls[die].header_out_data.delete();
    end
  endtask

  // A train of packets, one every `spacing` cycles, so both ports stay awake.
  task automatic packet_train(input int src, input int dest, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      void'(eps[src].request(4'(dest), TYPE_AP_READ, 64'h0000_0040_8000_0000 + 64'(8 * i), '0,
                             eps[dest].peek(64'h0000_0040_8000_0000 + 64'(8 * i)), 1'b1));
      core_cycles(spacing);
    end
  endtask

  task automatic check_latency(input int src, input int dest, input int skip, input int bound, input string what);
    int worst;
    int count;
    worst = worst_latency(src, dest, skip, count);
    $display("forwarding %0d -> %0d %s: %0d headers, worst %0d cycles", src, dest, what, count, worst);
    if (count == 0) begin
      bench_fail($sformatf("forwarding %0d -> %0d %s: no header measured", src, dest, what));
    end else if (worst > bound) begin
      bench_fail($sformatf("forwarding %0d -> %0d %s takes %0d cycles, bound %0d", src, dest, what, worst, bound));
    end
  endtask

  task automatic run_forwarding();
    int lap_in_worst;
    int lap_in_count;
    int lap_out_worst;
    int lap_out_count;
    reset_all();
    wait_links_up(2000);
    probe_connect();

    // Awake ports, north to north, north to south, south to north, to and from the local access port. The local
    // access port sits in the switch region, so an unmeasured stream from die 7 to die 2 keeps that region awake.
    // The two trains of the local access port run one after the other, because the answers of each would
    // otherwise share the port with the other's commands.
    clear_header_logs();
    fork
      packet_train(1, 3, 12, 10);
      packet_train(2, 7, 12, 10);
      packet_train(8, 4, 12, 10);
      packet_train(5, 0, 12, 10);
      packet_train(7, 2, 64, 2);
    join
    wait_quiet(2000, "awake forwarding into the local access port");
    fork
      packet_train(0, 6, 12, 10);
      packet_train(7, 2, 64, 2);
    join
    wait_quiet(2000, "awake forwarding");
    check_latency(1, 3, 2, 5, "between awake ports");
    check_latency(2, 7, 2, 5, "between awake ports");
    check_latency(8, 4, 2, 5, "between awake ports");
    lap_in_worst = worst_latency(5, 0, 2, lap_in_count);
    lap_out_worst = worst_latency(0, 6, 2, lap_out_count);

    // Sleeping source, two cycles more
    core_cycles(800);
    clear_header_logs();
    packet_train(6, 2, 1, 1);
    wait_quiet(2000, "sleeping source");
    check_latency(6, 2, 0, 7, "from a sleeping source");

    // Sleeping destination region, awake source. The packet follows the source's last one by a few cycles, so that
    // it waits behind no other packet at its input.
    core_cycles(800);
    clear_header_logs();
    packet_train(3, 1, 8, 8);
    core_cycles(4);
    packet_train(3, 8, 1, 1);
    wait_quiet(2000, "sleeping destination");
    check_latency(3, 8, 0, 5, "into a sleeping region");
    $display("forwarding 5 -> 0 into the local access port: %0d headers, worst %0d cycles", lap_in_count,
             lap_in_worst);
    $display("forwarding 0 -> 6 from the local access port: %0d headers, worst %0d cycles", lap_out_count,
             lap_out_worst);
    if (lap_in_count == 0 || lap_in_worst > 5 || lap_out_count == 0 || lap_out_worst > 5) begin
      bench_fail("forwarding to or from the local access port exceeds 5 cycles between awake ports");
    end

    // Three dies that keep their inputs full toward one output take it in turn, north and south at once
    turns_train(TYPE_AP_READ);
    turns_train(TYPE_AP_WRITE);

    // Every packet length, and header-only packets back to back
    forwarding_lengths();
    header_only_rate();

    // Download into a sleeping block
    core_cycles(1500);
    download_full_bank(2, 64'h0000_0000_7000_0000);
    download(2, 64'h0000_0000_7000_0800, 3, 8, 8);
    download_commit();
    wait_b_done(20000);
    wait_quiet(10000, "download into a sleeping block");
    wait_downloads(20000);
    check_download_image();
  endtask

  // Reads and writes leave different idle cycles between grants, so the arbiter is seen at both spacings.
  task automatic turns_train(input logic [3:0] kind);
    logic [63:0] address;
    clear_header_logs();
    for (int i = 0; i < 12; i++) begin
      address = 64'h0000_0040_8000_0000 + 64'(8 * i);
      for (int src = 1; src < 4; src++) begin
        if (kind == TYPE_AP_READ) begin
          void'(eps[src].request(4'd4, kind, address, '0, eps[4].peek(address), 1'b1));
          void'(eps[src + 4].request(4'd8, kind, address, '0, eps[8].peek(address), 1'b1));
        end else begin
          void'(eps[src].request(4'd4, kind, address + 64'h100, 64'(src), '0, 1'b0));
          void'(eps[src + 4].request(4'd8, kind, address + 64'h100, 64'(src), '0, 1'b0));
        end
      end
    end
    wait_quiet(2000, "three sources toward one output");
    check_turns(4, '{1, 2, 3}, 12);
    check_turns(8, '{5, 6, 7}, 12);
  endtask

  // Round robin toward one output. While a source still has packets left, each other source passes it at most
  // twice.
  function automatic void check_turns(input int dest, input int sources [$], input int count);
    int left [9];
    int passed [9];
    int src;
    bit listed;
    string order;
    order = "";
    foreach (sources[k]) begin
      left[sources[k]] = count;
      passed[sources[k]] = 0;
    end
    foreach (ctls[dest].header_in_data[i]) begin
      src = int'(ctls[dest].header_in_data[i][HDR_SRC_MSB:HDR_SRC_LSB]);
      listed = 0;
      foreach (sources[k]) begin
        listed |= sources[k] == src;
      end
      if (ctls[dest].header_in_data[i][HDR_CLASS] == CLASS_CMD && listed) begin
        order = {order, $sformatf(" %0d", src)};
        left[src]--;
        passed[src] = 0;
        foreach (sources[k]) begin
          if (sources[k] != src && left[sources[k]] > 0) begin
            passed[sources[k]]++;
            if (passed[sources[k]] == 2 * (sources.size() - 1) + 1) begin
              bench_fail($sformatf("die %0d waited while %0d packets from other dies passed it toward die %0d",
                                   sources[k], passed[sources[k]], dest));
            end
          end
        end
      end
    end
    $display("turns toward die %0d:%s", dest, order);
    foreach (sources[k]) begin
      if (left[sources[k]] != 0) begin
        bench_fail($sformatf("die %0d received %0d of %0d packets from die %0d", dest, count - left[sources[k]],
                             count, sources[k]));
      end
    end
  endfunction

  // CREDITS AND DEAD DIES
  task automatic run_credits();
    int responses_before;
    logic [63:0] data;
    logic [1:0] resp;
    bit ok;
    reset_all();
    wait_links_up(2000);
    probe_connect();

    // Command credits toward die 3 used up while responses to die 3 still flow
    ctls[3].stall_commands = 1;
    fork
      die_traffic(1, '{3}, 14, 14);
      die_traffic(4, '{3}, 14, 14);
      begin
        core_cycles(300);
        responses_before = eps[3].responses;
        die_traffic(3, '{1, 4, 6}, 20, 8);
        core_cycles(200);
        if (eps[3].responses - responses_before < 20) begin
          bench_fail($sformatf("die 3 got %0d of 20 responses while its command credits were used up",
                               eps[3].responses - responses_before));
        end
        ctls[3].stall_commands = 0;
      end
    join
    wait_quiet(4000, "command credits returned");
    check_die_writes();

    // A dead die costs only its own accesses
    cfg_write_reg(8'h10, 32'd300);
    ctls[5].dead = 1;
    die_writes.delete();

    // The first write fills the path behind the output register, so the read after it is granted and still
    // waits at its header when the output dies, and its charge is given back.
    void'(eps[1].request(4'd5, TYPE_AP_WRITE, 64'h0000_0040_9000_0000, 64'd1, '0, 1'b0));
    for (int i = 1; i < 12; i++) begin
      void'(eps[1].request(4'd5, TYPE_AP_READ, 64'h0000_0040_9000_0000 + 64'(8 * i), '0, '0, 1'b0));
    end
    core_cycles(100);
    probe_read_fails(5, 64'h0000_0000_6300_0000, "die 5 takes no flits");

    // A debug command toward the dead die is discarded while the download queue holds a line that waits for a
    // tag of die 6, whose answers come late. The discard retires the debug access, not the download.
    u_probe_host.mem_setup(5, 64'h0000_0000_6300_0010, ok);
    eps[6].late_cycles = 3000;
    download(6, 64'h0000_0000_6500_0000, 24, 64, 8);
    download_commit();
    for (int i = 0; i < 20000 && eps[6].download_packets < download_lines[6] - 16; i++) begin
      core_cycles(1);
    end
    probe_read_fails(5, 64'h0000_0000_6300_0010, "die 5 is dead and a download line waits for a tag");
    if (eps[6].download_packets >= download_lines[6]) begin
      bench_fail("the download to die 6 ended before the debug command was discarded");
    end
    wait_b_done(20000);
    wait_downloads(20000);
    eps[6].late_cycles = 0;
    check_download_image();
    probe_read_checked(2, 64'h0000_0000_6300_0000, "while die 5 is dead");
    fork
      die_traffic(6, '{1, 7}, 10, 4);
    join
    core_cycles(300);
    if (eps[6].requests.num() != 0) begin
      bench_fail("traffic between live dies stalled behind the dead die");
    end
    u_axi.read_burst(4'd1, 64'h0100_0000_0000_0008, 1, data, resp, ok);
    if (!ok || resp != 2'd0 || data != 64'h5344_544D_0001_0000) begin
      bench_fail($sformatf("DL_ID read %h/%0d while die 5 is dead", data, resp));
    end

    // The die comes back. Die 1's commands that the switch discarded toward it are never answered, so die 1 gives
    // them up before it sends again.
    ctls[5].dead = 0;
    core_cycles(2000);
    probe_read_checked(5, 64'h0000_0000_6300_0008, "after die 5 took flits again");
    if (abandon_requests_to(1, 5) == 0) begin
      bench_fail("no command from die 1 was discarded while die 5 was dead");
    end

    // Credits toward die 5 after its dead spell. Die 5 stops draining, so eleven writes of three flits need one
    // credit more than its receive buffer holds, and the last one waits until it drains again.
    ctls[5].stall = 1;
    die_writes.delete();
    for (int i = 0; i < 11; i++) begin
      written_t entry;
      entry.dest = 4'd5;
      entry.address = 64'h0000_0040_9100_0000 + 64'(8 * i);
      entry.data = {32'd0, $urandom()};
      void'(eps[2].request(4'd5, TYPE_AP_WRITE, entry.address, entry.data, '0, 1'b0));
      die_writes.push_back(entry);
    end
    core_cycles(150);
    ctls[5].stall = 0;
    wait_quiet(4000, "writes toward die 5 after it stalled");
    check_die_writes();

    // A die that stops taking flits as soon as its link is up. The first packet toward it (a download line) is cut
    // when the output goes dead and is discarded whole, and the packets after it keep their framing.
    cut_download_line();
    cfg_write_reg(8'h10, 32'd8192);

    // A download line that waits for a tag of a die whose slots are all held delays no debug access to another die
    held_download_line();

    // Slots held by a die that never answers and by a cut line
    tag_silent_die(7, 2);
    tag_cut_line(8, 2);

    // Long packets under a stream of short ones, and a dead output toward a small response buffer
    starved_packets();
    port_line_under_load(2);
    small_response_buffer(6, '{2, 3, 0});
    small_response_buffer(0, '{2, 3, 5});

    // Reservations held when an output dies
    reservations_of_dead_output();
  endtask

  task automatic read_dl_status(output logic [63:0] status);
    logic [1:0] resp;
    bit ok;
    u_axi.read_burst(4'd1, 64'h0100_0000_0000_0000, 1, status, resp, ok);
    if (!ok || resp != 2'd0) begin
      bench_fail($sformatf("DL_STATUS read answered %0d (taken %0d)", resp, ok));
    end
  endtask

  // The local access port answers twelve download lines so late that they time out. While the first eight hold
  // every slot of die 0, the ninth waits for a tag, and a debug read of die 2 must go past it. Once the response
  // timeout is shortened, the ninth line and those after it are discarded for want of a tag, and so is a debug read
  // of die 0. The discarded lines are sent again after the late answers have freed the slots.
  task automatic held_download_line();
    logic [63:0] first_byte;
    logic [63:0] held_byte;
    logic [63:0] held_words [32];
    logic [63:0] status_before;
    logic [63:0] status;
    logic [31:0] counts;
    int lines_before;
    bit ok;
    first_byte = 64'h0000_0000_6800_0000;
    held_byte = first_byte + 64'h200;
    u_probe_host.mem_setup(2, 64'h0000_0000_6800_2000, ok);
    u_probe_host.mem_setup(0, first_byte + 64'h1000, ok);
    foreach (held_words[i]) begin
      held_words[i] = eps[0].peek(held_byte + 64'(8 * i));
    end
    cfg_write_reg(8'h18, 32'd0);
    read_dl_status(status_before);
    lines_before = eps[0].download_packets;

    // The tag wait limit is raised so that the ninth line keeps waiting through the debug read of die 2
    cfg_write_reg(8'h0C, 32'd16000);
    eps[0].late_cycles = 20000;
    download(0, first_byte, 12, 96, 8);
    download_commit();
    for (int i = 0; i < 2000 && eps[0].download_packets < lines_before + 8; i++) begin
      core_cycles(1);
    end

    probe_read_checked(2, 64'h0000_0000_6800_2000, "while a download line waits for a tag of die 0");
    read_dl_status(status);
    if (eps[0].download_packets != lines_before + 8 || status[7:0] != status_before[7:0]) begin
      bench_fail($sformatf({"die 0 took %0d download lines and %0d retired with an error by the end of the debug ",
                            "read of die 2, expected 8 and none"}, eps[0].download_packets - lines_before,
                           status[7:0] - status_before[7:0]));
    end

    // The eight slots time out one after another within 2000 cycles of the shortened response timeout
    cfg_write_reg(8'h0C, 32'd200);
    fork
      probe_read_fails(0, first_byte + 64'h1000, "die 0 has had no free slot for the response timeout");
      core_cycles(2000);
    join

    // Lines 1 to 8 time out, and lines 9 to 12 and the debug read are discarded without reaching die 0
    read_dl_status(status);
    cfg_read(8'h18, counts);
    if (eps[0].download_packets != lines_before + 8) begin
      bench_fail($sformatf("die 0 took %0d download lines while its slots were held, expected 8",
                           eps[0].download_packets - lines_before));
    end
    if (status[7:0] - status_before[7:0] != 8'd12) begin
      bench_fail($sformatf("DL_STATUS %h counts %0d more download lines with an error, expected 12", status,
                           status[7:0] - status_before[7:0]));
    end
    if (counts[31:24] != 8'd13) begin
      bench_fail($sformatf("ERR_COUNT %h counts %0d timeouts, expected 8 by the response timeout and 5 discards",
                           counts, counts[31:24]));
    end
    foreach (held_words[i]) begin
      if (eps[0].peek(held_byte + 64'(8 * i)) != held_words[i]) begin
        bench_fail($sformatf("die 0 word %h was written by a discarded download line", held_byte + 64'(8 * i)));
      end
    end

    // The late answers free the quarantined slots and are counted as responses without a command
    cfg_write_reg(8'h0C, 32'd4096);
    eps[0].late_cycles = 0;
    wait_quiet(25000, "late answers of die 0");
    cfg_read(8'h18, counts);
    if (counts[23:16] != 8'd8 || counts[31:24] != 8'd13) begin
      bench_fail($sformatf("ERR_COUNT %h after the late answers, expected 8 discarded responses and 13 timeouts",
                           counts));
    end

    // The discarded lines are downloaded again
    download_lines[0] -= 4;
    download(0, held_byte, 4, 32, 8);
    download_commit();
    wait_b_done(5000);
    wait_downloads(40000);
    check_download_image();
    read_dl_status(status);
    if (status[7:0] - status_before[7:0] != 8'd12) begin
      bench_fail($sformatf("DL_STATUS %h counts %0d download lines with an error after the lines were sent again",
                           status, status[7:0] - status_before[7:0]));
    end
    probe_read_checked(0, first_byte + 64'h1008, "after the late answers freed its slots");
  endtask

  task automatic cut_download_line();
    int aborted_before;
    bit ok;
    cfg_write_reg(8'h10, 32'd300);
    aborted_before = eps[4].aborted_packets;
    die_reset(4, 10);
    core_cycles(20);
    wait_links_up(2000);
    ctls[4].dead = 1;
    for (int i = 0; i < 8; i++) begin
      u_axi.put_beat('0, 8'hFF);
    end
    expected_b.push_back({1'b1, 2'd0});
    u_axi.write_burst(4'd4, download_address(4, 64'h0000_0000_6400_0000), 8, 3'd3, 2'd1, ok);
    download_commit();
    wait_b_done(5000);
    core_cycles(1500);
    ctls[4].dead = 0;
    core_cycles(500);
    probe_read_checked(4, 64'h0000_0000_6400_0040, "after the cut download line");
    die_writes.delete();
    die_traffic(1, '{4}, 6, 2);
    wait_quiet(4000, "traffic after a cut download line");
    check_die_writes();
    if (eps[4].aborted_packets - aborted_before != 1) begin
      bench_fail($sformatf("die 4 discarded %0d aborted packets after one download line was cut, expected 1",
                           eps[4].aborted_packets - aborted_before));
    end
  endtask

  // DOMAIN RESETS
  task automatic run_resets();
    logic [31:0] data;
    logic err;
    logic ok;
    int count_before;
    int writes_seen;
    reset_all();
    wait_links_up(2000);
    probe_connect();
    cfg_write_reg(8'h0C, 32'd1234);

    // Core reset alone in mid-download, with SLVERR or OKAY for the bursts in flight
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          expected_b.push_back({1'b0, 2'd0});
          download_unchecked(6, 64'h0000_0000_4000_0000 + 64'(512 * i), 64);
        end
      end
      begin
        core_cycles(200);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(30);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // Register and probe accesses in the first cycle after the core reset, with die 0 reachable at once
        u_probe_host.forget_state();
        fork
          begin
            u_cfg_host.read(8'h00, data, err);
            if (err || data != 32'h5344_0100) begin
              bench_fail($sformatf("ID read right after the core reset: %h err %0d", data, err));
            end
          end
          begin
            probe_after_reset("core");
          end
        join
      end
    join
    wait_b_done(20000);
    wait_links_up(2000);
    download_full_bank(7, 64'h0000_0000_4100_0000);
    wait_b_done(20000);
    wait_quiet(10000, "download after a core reset");
    wait_downloads(20000);
    check_download_image();
    check_no_stale(6, 64'h0000_0000_4000_0000, 512);
    u_probe_host.forget_state();
    probe_connect();
    probe_read_checked(1, 64'h0000_0000_4200_0000, "after the core reset");

    // Fab reset alone in mid-download, with no response for those bursts and no stale word later
    fork
      begin
        expected_b.push_back({1'b0, 2'd0});
        download_unchecked(8, 64'h0000_0000_4300_0000, 128);
      end
      begin
        core_cycles(60);
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        repeat (4) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    expected_b.delete();
    probe_after_reset("fab");
    download_commit();
    download(8, 64'h0000_0000_4400_0000, 4, 16, 8);
    download_commit();
    wait_b_done(20000);
    wait_quiet(10000, "download after a fab reset");
    wait_downloads(20000);
    check_download_image();
    check_no_stale(8, 64'h0000_0000_4300_0000, 128);

    // Cfg reset alone during a request, with the registers keeping their values
    cfg_write_reg(8'h0C, 32'd1234);
    fork
      u_cfg_host.read(8'h08, data, err);
      begin
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    cfg_read(8'h0C, data);
    if (data != 32'd1234) begin
      bench_fail($sformatf("RSP_TIMEOUT %0d after a cfg reset, written 1234", data));
    end
    probe_after_reset("cfg");

    // Probe reset alone while an AP read is pending in the core
    // The read completes there and its result is dropped.
    eps[2].late_cycles = 1500;
    count_before = eps[2].host_commands;
    begin
      logic [31:0] unused;
      logic [2:0] ack;
      u_probe_host.mem_setup(2, 64'h0000_0000_4500_0000, ok);
      u_probe_host.ap_read_posted(2, 8'h0C, unused, ack);
    end
    for (int i = 0; i < 5000 && eps[2].host_commands == count_before; i++) begin
      core_cycles(1);
    end
    if (eps[2].host_commands == count_before) begin
      bench_fail("the posted AP read never reached die 2");
    end
    reset_probe(60);
    eps[2].late_cycles = 0;
    u_probe_host.forget_state();
    probe_after_reset("probe");
    probe_read_checked(2, 64'h0000_0000_4500_0008, "right after the probe reset");

    // Short core reset while probe_clk is stopped, with the pending write done at most once
    eps[4].late_cycles = 200;
    count_before = eps[4].commands;
    fork
      begin
        u_probe_host.mem_write32(4, 64'h0000_0000_4600_0000, 32'h1234_5678, ok);
      end
      begin
        for (int i = 0; i < 20000 && eps[4].commands == count_before; i++) begin
          core_cycles(1);
        end
        probe_clk_run = 1'b0;
        core_cycles(20);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_cycles(50);
        probe_clk_run = 1'b1;
      end
    join
    eps[4].late_cycles = 0;
    wait_links_up(2000);
    writes_seen = eps[4].commands - count_before;
    if (writes_seen > 1) begin
      bench_fail($sformatf("the probe write reached die 4 %0d times across a short core reset", writes_seen));
    end
    probe_after_reset("core");
    probe_read_checked(4, 64'h0000_0000_4600_0008, "after a short core reset with probe_clk stopped");

    // Register and probe accesses cut by a core reset, ready outputs in reset, and CTRL/STAT over JTAG
    test_cfg_write_across_reset();
    test_probe_write_across_reset();
    test_ready_in_reset();
    test_ctrl_stat_jtag(3);
  endtask

  // Download beats whose landing is not checked (bursts cut by a reset).
  logic [63:0] unchecked_words [logic [63:0]];

  task automatic download_unchecked(input int die, input logic [63:0] first_byte, input int beats);
    logic [63:0] word;
    bit ok;
    unchecked_dies[die] = 1;
    for (int i = 0; i < beats; i++) begin
      word = {$urandom(), $urandom()};
      u_axi.put_beat(word, 8'hFF);
      unchecked_words[download_key(die, first_byte + 64'(8 * i))] = word;
    end
    u_axi.write_burst(4'(die), download_address(die, first_byte), beats, 3'd3, 2'd1, ok);
  endtask

  function automatic bit stale_free(input int die, input logic [63:0] address, input logic [63:0] word);
    return unchecked_words.exists(download_key(die, address)) && unchecked_words[download_key(die, address)] == word;
  endfunction

  // Every word of a range cut by a reset holds its old contents, a written beat or zero padding.
  function automatic void check_no_stale(input int die, input logic [63:0] first_byte, input int beats);
    logic [63:0] word;
    logic [63:0] address;
    for (int i = 0; i < beats; i++) begin
      address = first_byte + 64'(8 * i);
      word = eps[die].peek(address);
      if (word != pattern(die, address) && word != '0 && !stale_free(die, address, word)) begin
        bench_fail($sformatf("die %0d word %h holds %h, which no beat wrote", die, address, word));
      end
    end
  endfunction

  // DOWNLOAD CASES
  task automatic axi_read_check(input logic [63:0] address, input int beats, input logic [63:0] mask,
                                input logic [63:0] expected, input logic [1:0] expected_resp, input string what);
    logic [63:0] data;
    logic [1:0] resp;
    bit ok;
    u_axi.read_burst(4'd3, address, beats, data, resp, ok);
    if (!ok || resp != expected_resp || (data & mask) != (expected & mask)) begin
      bench_fail($sformatf("%s: read %h resp %0d, expected %h resp %0d", what, data, resp, expected, expected_resp));
    end
  endtask

  task automatic bad_burst(input int die, input logic [63:0] first_byte, input int beats, input logic [2:0] size,
                           input logic [1:0] burst, input logic [7:0] strb);
    bit ok;
    for (int i = 0; i < beats; i++) begin
      u_axi.put_beat({$urandom(), $urandom()}, strb);
    end
    expected_b.push_back({1'b1, 2'd2});
    u_axi.write_burst(4'd9, download_address(die, first_byte), beats, size, burst, ok);
    if (!ok) begin
      bench_fail("bad burst not taken");
    end
  endtask

  task automatic run_download();
    logic [63:0] status;
    logic [63:0] data;
    logic [1:0] resp;
    bit ok;
    reset_all();
    wait_links_up(2000);

    // Status and identification reads
    axi_read_check(64'h0100_0000_0000_0008, 4, '1, 64'h5344_544D_0001_0000, 2'd0, "DL_ID");
    axi_read_check(64'h0100_0000_0000_0000, 1, 64'h0000_0001_FF03_FFFF, 64'd0, 2'd0, "DL_STATUS after reset");
    axi_read_check(64'h0100_0000_0000_0010, 2, '1, 64'd0, 2'd2, "unmapped read");
    axi_read_check(64'h0000_0000_0000_0000, 1, '1, 64'd0, 2'd2, "read of the download window");

    // Commit with nothing filled
    download_commit();
    wait_b_done(5000);

    // Beats that are not stored
    bad_burst(1, 64'h0000_0000_8000_0000, 4, 3'd3, 2'd1, 8'h0F);
    bad_burst(1, 64'h0000_0000_8000_0000, 4, 3'd2, 2'd1, 8'hFF);
    bad_burst(1, 64'h0000_0000_8000_0000, 4, 3'd3, 2'd0, 8'hFF);
    bad_burst(10, 64'h0000_0000_8000_0000, 4, 3'd3, 2'd1, 8'hFF);
    wait_b_done(5000);
    u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
    if (status[15:8] != 8'd16) begin
      bench_fail($sformatf("DL_STATUS %h: %0d beats not stored, expected 16", status, status[15:8]));
    end

    // Other control writes are answered SLVERR
    u_axi.put_beat('0, 8'hFF);
    expected_b.push_back({1'b1, 2'd2});
    u_axi.write_burst(4'd2, 64'h0100_0000_0000_0008, 1, 3'd3, 2'd1, ok);
    wait_b_done(5000);

    // A partial bank, the lines counted, then a break in the sequence that closes it
    download(1, 64'h0000_0000_8100_0000, 5, 40, 8);
    wait_b_done(5000);
    repeat (50) @(posedge fab_clk);
    u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
    if (status[31:24] != 8'd5) begin
      bench_fail($sformatf("DL_STATUS %h: %0d lines in the filling bank, expected 5", status, status[31:24]));
    end
    download(1, 64'h0000_0000_8200_0000, 2, 16, 8);
    download(3, 64'h0000_0000_8200_0000, 2, 16, 4);
    download_commit();

    // A later beat to the same word breaks the sequence, so the first copy of the line is sent padded and the
    // second copy lands after it
    download(6, 64'h0000_0000_8300_0000, 1, 8, 5);
    download(6, 64'h0000_0000_8300_0000, 2, 16, 8);
    download_commit();

    // Full banks back to back in single 256-beat bursts, with a slow die, so both banks fill
    ctls[4].ready_pct = 30;
    download(4, 64'h0000_0000_8400_0000, 32, 256, 8);
    download(4, 64'h0000_0000_8400_0800, 32, 256, 8);
    download(4, 64'h0000_0000_8400_1000, 32, 256, 8);
    u_axi.read_burst(4'd3, 64'h0100_0000_0000_0000, 1, status, resp, ok);
    if (status[17:16] == 2'b00) begin
      bench_fail($sformatf("DL_STATUS %h shows no bank draining during a full-bank download", status));
    end
    wait_b_done(40000);
    wait_quiet(20000, "download cases");
    ctls[4].ready_pct = 100;
    wait_downloads(20000);
    check_download_image();
    $display("download: %0d AXI wait cycles", u_axi.wait_cycles);
  endtask

  // PROBE AND REGISTER RUNS
  task automatic run_probe();
    reset_all();
    wait_links_up(2000);
    probe_test_swd();
    test_ctrl_stat_swd(2);
  endtask

  task automatic run_registers();
    reset_all();
    wait_links_up(2000);
    core_cycles(100);
    cfg_test();
    probe_test_jtag();
    probe_test_burst();
  endtask

  // MAIN
  function automatic int model_errors();
    int total;
    total = u_axi.errors + u_cfg_host.error_count + u_probe_host.error_count + probe_errors;
    for (int die = 0; die < 9; die++) begin
      total += eps[die].errors + ctls[die].errors;
    end
    return total;
  endfunction

  initial begin
    bench_errors = 0;
    forwarded = 0;
    idle_watch = 0;
    idle_activity = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    #0.001;
    case (test)
      "workload": run_workload();
      "link_errors": run_link_errors();
      "init": run_init();
      "forwarding": run_forwarding();
      "credits": run_credits();
      "resets": run_resets();
      "download": run_download();
      "probe": run_probe();
      "registers": run_registers();
      default: bench_fail($sformatf("no run named %s", test));
    endcase
    core_cycles(20);
    if (bench_errors == 0 && model_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d bench errors, %0d model errors", bench_errors, model_errors());
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
      watchdog_ns = 400000;
    end
    #(real'(watchdog_ns));
    $display("BENCH FAIL watchdog: run %s still going at %0d ns", test, watchdog_ns);
    $error("watchdog");
    $finish;
  end

endmodule
