// Sines-DTM, the packetized multi-drop debug transport of the I/O die.
module sines_dtm
  import sines_pkg::*;
#(
  parameter int OUTSTANDING = 8
) (
  // CLOCKS AND RESETS
  input  logic core_clk,
  input  logic fab_clk,
  input  logic cfg_clk,
  input  logic probe_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic cfg_rst_n,
  input  logic probe_rst_n,

  // SCAN
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,

  // DIE LINK 0
  output logic dl0_tx_valid,
  input  logic dl0_tx_ready,
  output logic [63:0] dl0_tx_data,
  output logic [6:0] dl0_tx_seq,
  output logic [15:0] dl0_tx_crc,
  input  logic dl0_rx_valid,
  output logic dl0_rx_ready,
  input  logic [63:0] dl0_rx_data,
  input  logic [6:0] dl0_rx_seq,
  input  logic [15:0] dl0_rx_crc,
  output logic dl0_so_valid,
  output logic dl0_so_init,
  output logic dl0_so_nak,
  output logic [6:0] dl0_so_ack_seq,
  output logic [7:0] dl0_so_cmd_credits,
  output logic [7:0] dl0_so_rsp_credits,
  output logic [7:0] dl0_so_crc,
  input  logic dl0_si_valid,
  input  logic dl0_si_init,
  input  logic dl0_si_nak,
  input  logic [6:0] dl0_si_ack_seq,
  input  logic [7:0] dl0_si_cmd_credits,
  input  logic [7:0] dl0_si_rsp_credits,
  input  logic [7:0] dl0_si_crc,

  // DIE LINK 1
  output logic dl1_tx_valid,
  input  logic dl1_tx_ready,
  output logic [63:0] dl1_tx_data,
  output logic [6:0] dl1_tx_seq,
  output logic [15:0] dl1_tx_crc,
  input  logic dl1_rx_valid,
  output logic dl1_rx_ready,
  input  logic [63:0] dl1_rx_data,
  input  logic [6:0] dl1_rx_seq,
  input  logic [15:0] dl1_rx_crc,
  output logic dl1_so_valid,
  output logic dl1_so_init,
  output logic dl1_so_nak,
  output logic [6:0] dl1_so_ack_seq,
  output logic [7:0] dl1_so_cmd_credits,
  output logic [7:0] dl1_so_rsp_credits,
  output logic [7:0] dl1_so_crc,
  input  logic dl1_si_valid,
  input  logic dl1_si_init,
  input  logic dl1_si_nak,
  input  logic [6:0] dl1_si_ack_seq,
  input  logic [7:0] dl1_si_cmd_credits,
  input  logic [7:0] dl1_si_rsp_credits,
  input  logic [7:0] dl1_si_crc,

  // DIE LINK 2
  output logic dl2_tx_valid,
  input  logic dl2_tx_ready,
  output logic [63:0] dl2_tx_data,
  output logic [6:0] dl2_tx_seq,
  output logic [15:0] dl2_tx_crc,
  input  logic dl2_rx_valid,
  output logic dl2_rx_ready,
  input  logic [63:0] dl2_rx_data,
  input  logic [6:0] dl2_rx_seq,
  input  logic [15:0] dl2_rx_crc,
  output logic dl2_so_valid,
  output logic dl2_so_init,
  output logic dl2_so_nak,
  output logic [6:0] dl2_so_ack_seq,
  output logic [7:0] dl2_so_cmd_credits,
  output logic [7:0] dl2_so_rsp_credits,
  output logic [7:0] dl2_so_crc,
  input  logic dl2_si_valid,
  input  logic dl2_si_init,
  input  logic dl2_si_nak,
  input  logic [6:0] dl2_si_ack_seq,
  input  logic [7:0] dl2_si_cmd_credits,
  input  logic [7:0] dl2_si_rsp_credits,
  input  logic [7:0] dl2_si_crc,

  // DIE LINK 3
  output logic dl3_tx_valid,
  input  logic dl3_tx_ready,
  output logic [63:0] dl3_tx_data,
  output logic [6:0] dl3_tx_seq,
  output logic [15:0] dl3_tx_crc,
  input  logic dl3_rx_valid,
  output logic dl3_rx_ready,
  input  logic [63:0] dl3_rx_data,
  input  logic [6:0] dl3_rx_seq,
  input  logic [15:0] dl3_rx_crc,
  output logic dl3_so_valid,
  output logic dl3_so_init,
  output logic dl3_so_nak,
  output logic [6:0] dl3_so_ack_seq,
  output logic [7:0] dl3_so_cmd_credits,
  output logic [7:0] dl3_so_rsp_credits,
  output logic [7:0] dl3_so_crc,
  input  logic dl3_si_valid,
  input  logic dl3_si_init,
  input  logic dl3_si_nak,
  input  logic [6:0] dl3_si_ack_seq,
  input  logic [7:0] dl3_si_cmd_credits,
  input  logic [7:0] dl3_si_rsp_credits,
  input  logic [7:0] dl3_si_crc,

  // DIE LINK 4
  output logic dl4_tx_valid,
  input  logic dl4_tx_ready,
  output logic [63:0] dl4_tx_data,
  output logic [6:0] dl4_tx_seq,
  output logic [15:0] dl4_tx_crc,
  input  logic dl4_rx_valid,
  output logic dl4_rx_ready,
  input  logic [63:0] dl4_rx_data,
  input  logic [6:0] dl4_rx_seq,
  input  logic [15:0] dl4_rx_crc,
  output logic dl4_so_valid,
  output logic dl4_so_init,
  output logic dl4_so_nak,
  output logic [6:0] dl4_so_ack_seq,
  output logic [7:0] dl4_so_cmd_credits,
  output logic [7:0] dl4_so_rsp_credits,
  output logic [7:0] dl4_so_crc,
  input  logic dl4_si_valid,
  input  logic dl4_si_init,
  input  logic dl4_si_nak,
  input  logic [6:0] dl4_si_ack_seq,
  input  logic [7:0] dl4_si_cmd_credits,
  input  logic [7:0] dl4_si_rsp_credits,
  input  logic [7:0] dl4_si_crc,

  // DIE LINK 5
  output logic dl5_tx_valid,
  input  logic dl5_tx_ready,
  output logic [63:0] dl5_tx_data,
  output logic [6:0] dl5_tx_seq,
  output logic [15:0] dl5_tx_crc,
  input  logic dl5_rx_valid,
  output logic dl5_rx_ready,
  input  logic [63:0] dl5_rx_data,
  input  logic [6:0] dl5_rx_seq,
  input  logic [15:0] dl5_rx_crc,
  output logic dl5_so_valid,
  output logic dl5_so_init,
  output logic dl5_so_nak,
  output logic [6:0] dl5_so_ack_seq,
  output logic [7:0] dl5_so_cmd_credits,
  output logic [7:0] dl5_so_rsp_credits,
  output logic [7:0] dl5_so_crc,
  input  logic dl5_si_valid,
  input  logic dl5_si_init,
  input  logic dl5_si_nak,
  input  logic [6:0] dl5_si_ack_seq,
  input  logic [7:0] dl5_si_cmd_credits,
  input  logic [7:0] dl5_si_rsp_credits,
  input  logic [7:0] dl5_si_crc,

  // DIE LINK 6
  output logic dl6_tx_valid,
  input  logic dl6_tx_ready,
  output logic [63:0] dl6_tx_data,
  output logic [6:0] dl6_tx_seq,
  output logic [15:0] dl6_tx_crc,
  input  logic dl6_rx_valid,
  output logic dl6_rx_ready,
  input  logic [63:0] dl6_rx_data,
  input  logic [6:0] dl6_rx_seq,
  input  logic [15:0] dl6_rx_crc,
  output logic dl6_so_valid,
  output logic dl6_so_init,
  output logic dl6_so_nak,
  output logic [6:0] dl6_so_ack_seq,
  output logic [7:0] dl6_so_cmd_credits,
  output logic [7:0] dl6_so_rsp_credits,
  output logic [7:0] dl6_so_crc,
  input  logic dl6_si_valid,
  input  logic dl6_si_init,
  input  logic dl6_si_nak,
  input  logic [6:0] dl6_si_ack_seq,
  input  logic [7:0] dl6_si_cmd_credits,
  input  logic [7:0] dl6_si_rsp_credits,
  input  logic [7:0] dl6_si_crc,

  // DIE LINK 7
  output logic dl7_tx_valid,
  input  logic dl7_tx_ready,
  output logic [63:0] dl7_tx_data,
  output logic [6:0] dl7_tx_seq,
  output logic [15:0] dl7_tx_crc,
  input  logic dl7_rx_valid,
  output logic dl7_rx_ready,
  input  logic [63:0] dl7_rx_data,
  input  logic [6:0] dl7_rx_seq,
  input  logic [15:0] dl7_rx_crc,
  output logic dl7_so_valid,
  output logic dl7_so_init,
  output logic dl7_so_nak,
  output logic [6:0] dl7_so_ack_seq,
  output logic [7:0] dl7_so_cmd_credits,
  output logic [7:0] dl7_so_rsp_credits,
  output logic [7:0] dl7_so_crc,
  input  logic dl7_si_valid,
  input  logic dl7_si_init,
  input  logic dl7_si_nak,
  input  logic [6:0] dl7_si_ack_seq,
  input  logic [7:0] dl7_si_cmd_credits,
  input  logic [7:0] dl7_si_rsp_credits,
  input  logic [7:0] dl7_si_crc,

  // LOCAL ACCESS PORT
  output logic lap_tx_valid,
  input  logic lap_tx_ready,
  output logic [63:0] lap_tx_data,
  output logic lap_tx_last,
  output logic lap_tx_abort,
  input  logic lap_rx_valid,
  output logic lap_rx_ready,
  input  logic [63:0] lap_rx_data,
  input  logic lap_rx_last,
  input  logic [7:0] lap_cmd_credits,
  input  logic [7:0] lap_rsp_credits,
  output logic [7:0] lap_out_cmd_credits,
  output logic [7:0] lap_out_rsp_credits,

  // AXI4 SLAVE
  input  logic [3:0] axi_awid,
  input  logic [63:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_awlock,
  input  logic [3:0] axi_awcache,
  input  logic [2:0] axi_awprot,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0] axi_wstrb,
  input  logic axi_wlast,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [3:0] axi_arid,
  input  logic [63:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  input  logic axi_arlock,
  input  logic [3:0] axi_arcache,
  input  logic [2:0] axi_arprot,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [3:0] axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,
  output logic axi_rvalid,
  input  logic axi_rready,

  // REGISTER PORT
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_err,

  // PROBE
  input  logic probe_swd_sel,
  input  logic probe_swdio_tms,
  output logic probe_swdio_out,
  output logic probe_swdio_oe,
  input  logic probe_tdi,
  output logic probe_tdo,
  output logic probe_tdo_oe,
  output logic probe_sticky_err
);

  // CORE CLOCK REGIONS AND RESETS
  logic clk_free;
  logic core_rst;
  logic [NUM_REGIONS-1:0] region_clk;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake_req;
  logic [NUM_LINKS-1:0] link_en;
  logic lap_en;

  clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .wake_req(wake_req),
    .clk_free(clk_free),
    .region_clk(region_clk),
    .region_en(region_en),
    .link_en(link_en),
    .lap_en(lap_en),
    .rst(core_rst)
  );

  logic fab_rst;
  logic cfg_rst;
  logic probe_rst;

  reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .scan_mode(scan_mode),
    .rst(fab_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst(cfg_rst)
  );

  reset_sync u_probe_reset_sync (
    .clk(probe_clk),
    .rst_n(probe_rst_n),
    .scan_mode(scan_mode),
    .rst(probe_rst)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // SWITCH PORTS
  logic [NUM_PORTS-1:0][1:0] in_valid;
  flit_t [NUM_PORTS-1:0][1:0] in_flit;
  flit_t [NUM_PORTS-1:0] out_flit;
  logic [NUM_PORTS-1:0] out_ready;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_cmd_limit;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_rsp_limit;
  logic [NUM_PORTS-1:0] out_up;
  logic [NUM_PORTS-1:0] route_req;
  logic [NUM_PORTS-1:0] out_dead;
  logic switch_busy;
  logic sw_discard_valid;
  logic [DIE_W-1:0] sw_discard_die;
  logic [TAG_W-1:0] sw_discard_tag;
  logic [1:0] sw_discard_status;
  logic [15:0] discards;

  // LINK STATUS
  logic [NUM_LINKS-1:0] link_reinit;
  logic [NUM_LINKS-1:0] link_wake;
  logic [NUM_LINKS-1:0] link_rx_held;
  logic [NUM_LINKS-1:0] link_rx_ready;
  logic [NUM_LINKS-1:0][15:0] link_crc_errors;
  logic [NUM_LINKS-1:0][15:0] link_replays;

  // REGISTERS
  logic sdevice_en;
  logic dbg_en;
  logic ctrl_load;
  logic [15:0] rsp_timeout;
  logic [15:0] dead_timeout;
  logic cfg_wake;

  // PROBE ACCESS
  logic probe_valid;
  logic [3:0] probe_ap;
  logic [7:0] probe_addr;
  logic probe_write;
  logic [31:0] probe_wdata;
  logic probe_rdbuff;
  logic probe_done;
  logic [31:0] probe_rdata;
  logic probe_err;
  logic access_valid;
  logic [3:0] access_ap;
  logic [7:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_rdbuff;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_err;
  logic probe_sync_wake;
  logic probe_in_reset;

  // COMMAND QUEUES
  logic dbgq_wr_valid;
  logic [FLIT_W-1:0] dbgq_wr_flit;
  logic [7:0] dbgq_free;
  logic dbgq_rd_valid;
  logic [FLIT_W-1:0] dbgq_rd_flit;
  logic dbgq_rd_pop;
  logic dbgq_wake;
  logic dlq_wr_valid;
  logic [FLIT_W-1:0] dlq_wr_flit;
  logic [7:0] dlq_free;
  logic dlq_rd_valid;
  logic [FLIT_W-1:0] dlq_rd_flit;
  logic dlq_rd_pop;
  logic dlq_wake;

  // TAGS AND RETIREMENT
  logic [NUM_DIES-1:0] tag_ready;
  logic [NUM_DIES-1:0][TAG_W-1:0] tag_next;
  logic tag_take;
  logic [DIE_W-1:0] tag_take_die;
  logic tag_take_owner;
  logic hp_discard_valid;
  logic [DIE_W-1:0] hp_discard_die;
  logic hp_discard_owner;
  logic [1:0] hp_discard_status;
  logic hp_discard_starved;
  logic [NUM_DIES-1:0] die_up;
  logic [NUM_DIES-1:0] die_reinit;
  logic [NUM_DIES-1:0] die_dead;
  logic ap_ret_valid;
  logic [1:0] ap_ret_status;
  logic [FLIT_W-1:0] ap_ret_data;
  logic dl_ret_valid;
  logic [1:0] dl_ret_status;
  logic dl_pending;
  logic [15:0] timeouts;
  logic scoreboard_busy;
  logic ap_bank_busy;
  logic host_port_busy;

  // DOWNLOAD
  logic fifo_valid;
  logic [1:0] fifo_kind;
  logic fifo_last;
  logic fifo_err;
  logic [FLIT_W-1:0] fifo_payload;
  logic fifo_pop;
  logic burst_done;
  logic axi_wake;
  logic fab_in_reset;
  logic dl_draining;
  logic download_busy;
  logic [15:0] dl_errors;
  logic [31:0] dl_status;
  logic [15:0] stray_responses;
  logic lap_busy;
  logic lap_ready;

  // CROSS-REGION HANDSHAKES
  // A transfer between two regions is seen by both sides only in a cycle in which both clocks run.
  logic [NUM_PORTS-1:0] port_en;
  logic [NUM_PORTS-1:0][1:0] sw_in_valid;
  logic [NUM_PORTS-1:0][1:0] sw_in_pop;
  logic [NUM_PORTS-1:0] sw_out_valid;
  logic [NUM_PORTS-1:0] sw_out_ready;
  logic [NUM_PORTS-1:0] port_out_valid;
  logic [NUM_PORTS-1:0][1:0] port_in_pop;
  logic host_dl_en;
  logic dlq_rd_valid_host;
  logic dlq_rd_pop_host;
  logic dl_ret_valid_download;
  logic access_done_free;
  logic fifo_pop_free;
  logic burst_done_free;

  assign port_en[PORT_HOST] = region_en[REGION_HOST] & region_en[REGION_SWITCH];
  assign port_en[PORT_LAP] = region_en[REGION_SWITCH];
  for (genvar link_index = 0; link_index < NUM_LINKS; link_index++) begin : g_port_en
    if (link_index < 4) begin : g_north
      assign port_en[PORT_LINK0 + link_index] = region_en[REGION_NORTH] & region_en[REGION_SWITCH];
    end else begin : g_south
      assign port_en[PORT_LINK0 + link_index] = region_en[REGION_SOUTH] & region_en[REGION_SWITCH];
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    assign sw_in_valid[port] = in_valid[port] & {2{port_en[port]}};
    assign port_in_pop[port] = sw_in_pop[port] & {2{port_en[port]}};
    assign port_out_valid[port] = sw_out_valid[port] & port_en[port];
    assign sw_out_ready[port] = out_ready[port] & port_en[port];
  end

  assign host_dl_en = region_en[REGION_HOST] & region_en[REGION_DOWNLOAD];
  assign dlq_rd_valid_host = dlq_rd_valid & host_dl_en;
  assign dlq_rd_pop_host = dlq_rd_pop & host_dl_en;
  assign dl_ret_valid_download = dl_ret_valid & host_dl_en;
  assign access_done_free = access_done & region_en[REGION_HOST];
  assign fifo_pop_free = fifo_pop & region_en[REGION_DOWNLOAD];
  assign burst_done_free = burst_done & region_en[REGION_DOWNLOAD];

  // Die 0 is the local access port, dies 1 to 8 sit on links 0 to 7.
  assign die_up[0] = out_up[PORT_LAP];
  assign die_reinit[0] = 1'b0;
  assign die_dead[0] = out_dead[PORT_LAP];
  for (genvar die = 1; die < NUM_DIES; die++) begin : g_die
    assign die_up[die] = out_up[PORT_LINK0 + die - 1];
    assign die_reinit[die] = link_reinit[die - 1];
    assign die_dead[die] = out_dead[PORT_LINK0 + die - 1];
  end

  // READY PINS
  // The reset pin itself drops the receive readies, since the reset reaches the registers behind them only at
  // the next edge. The enables beside them reset to asleep and hold them low until the core leaves reset.
  assign dl0_rx_ready = link_rx_ready[0] & core_rst_n;
  assign dl1_rx_ready = link_rx_ready[1] & core_rst_n;
  assign dl2_rx_ready = link_rx_ready[2] & core_rst_n;
  assign dl3_rx_ready = link_rx_ready[3] & core_rst_n;
  assign dl4_rx_ready = link_rx_ready[4] & core_rst_n;
  assign dl5_rx_ready = link_rx_ready[5] & core_rst_n;
  assign dl6_rx_ready = link_rx_ready[6] & core_rst_n;
  assign dl7_rx_ready = link_rx_ready[7] & core_rst_n;
  assign lap_rx_ready = lap_ready & core_rst_n;

  // WAKE REQUESTS
  assign wake_req[REGION_NORTH] = |link_wake[3:0] | |route_req[5:2];
  assign wake_req[REGION_SOUTH] = |link_wake[7:4] | |route_req[9:6];
  // A link that re-initializes wakes the switch, so that its credit counts for that output are cleared.
  assign wake_req[REGION_SWITCH] = switch_busy | lap_busy | lap_rx_valid | |in_valid | |link_reinit
                                 | |link_rx_held | dl0_rx_valid | dl1_rx_valid | dl2_rx_valid | dl3_rx_valid
                                 | dl4_rx_valid | dl5_rx_valid | dl6_rx_valid | dl7_rx_valid;
  assign wake_req[REGION_HOST] = probe_sync_wake | cfg_wake | dbgq_wake | dlq_rd_valid | route_req[PORT_HOST]
                               | scoreboard_busy | ap_bank_busy | host_port_busy;
  assign wake_req[REGION_DOWNLOAD] = axi_wake | dl_pending | download_busy | dlq_wake;

  // PROBE
  probe_dp u_probe_dp (
    .clk(probe_clk),
    .rst(probe_rst),
    .swd_sel(probe_swd_sel),
    .swdio_tms(probe_swdio_tms),
    .swdio_out(probe_swdio_out),
    .swdio_oe(probe_swdio_oe),
    .tdi(probe_tdi),
    .tdo(probe_tdo),
    .tdo_oe(probe_tdo_oe),
    .sticky_err(probe_sticky_err),
    .acc_valid(probe_valid),
    .acc_ap(probe_ap),
    .acc_addr(probe_addr),
    .acc_write(probe_write),
    .acc_wdata(probe_wdata),
    .acc_rdbuff(probe_rdbuff),
    .acc_done(probe_done),
    .acc_rdata(probe_rdata),
    .acc_err(probe_err)
  );

  probe_sync u_probe_sync (
    .probe_clk(probe_clk),
    .probe_rst(probe_rst),
    .core_clk(clk_free),
    .core_rst(core_rst),
    .host_en(region_en[REGION_HOST]),
    .p_valid(probe_valid),
    .p_ap(probe_ap),
    .p_addr(probe_addr),
    .p_write(probe_write),
    .p_wdata(probe_wdata),
    .p_rdbuff(probe_rdbuff),
    .p_done(probe_done),
    .p_rdata(probe_rdata),
    .p_err(probe_err),
    .c_valid(access_valid),
    .c_ap(access_ap),
    .c_addr(access_addr),
    .c_write(access_write),
    .c_wdata(access_wdata),
    .c_rdbuff(access_rdbuff),
    .c_done(access_done_free),
    .c_rdata(access_rdata),
    .c_err(access_err),
    .wake(probe_sync_wake),
    .probe_in_reset(probe_in_reset)
  );

  // HOST REGION
  ap_bank u_ap_bank (
    .clk(region_clk[REGION_HOST]),
    .rst(core_rst),
    .acc_valid(access_valid),
    .acc_ap(access_ap),
    .acc_addr(access_addr),
    .acc_write(access_write),
    .acc_wdata(access_wdata),
    .acc_rdbuff(access_rdbuff),
    .acc_done(access_done),
    .acc_rdata(access_rdata),
    .acc_err(access_err),
    .sdevice_en(sdevice_en),
    .dbg_en(dbg_en),
    .ctrl_load(ctrl_load),
    .q_wr_valid(dbgq_wr_valid),
    .q_wr_flit(dbgq_wr_flit),
    .q_free(dbgq_free),
    .ret_valid(ap_ret_valid),
    .ret_status(ap_ret_status),
    .ret_data(ap_ret_data),
    .busy(ap_bank_busy)
  );

  cmd_queue u_cmdq_dbg (
    .clk(region_clk[REGION_HOST]),
    .rst(core_rst),
    .rd_en(region_en[REGION_HOST]),
    .wr_valid(dbgq_wr_valid),
    .wr_flit(dbgq_wr_flit),
    .free(dbgq_free),
    .rd_valid(dbgq_rd_valid),
    .rd_flit(dbgq_rd_flit),
    .rd_pop(dbgq_rd_pop),
    .wake(dbgq_wake)
  );

  host_port u_host_port (
    .clk(region_clk[REGION_HOST]),
    .rst(core_rst),
    .dbg_valid(dbgq_rd_valid),
    .dbg_flit(dbgq_rd_flit),
    .dbg_pop(dbgq_rd_pop),
    .dl_valid(dlq_rd_valid_host),
    .dl_flit(dlq_rd_flit),
    .dl_pop(dlq_rd_pop),
    .dl_draining(dl_draining),
    .tag_ready(tag_ready),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_die(tag_take_die),
    .tag_take_owner(tag_take_owner),
    .die_dead(die_dead),
    .die_up(die_up),
    .rsp_timeout(rsp_timeout),
    .discard_valid(hp_discard_valid),
    .discard_die(hp_discard_die),
    .discard_owner(hp_discard_owner),
    .discard_status(hp_discard_status),
    .discard_starved(hp_discard_starved),
    .sw_valid(in_valid[PORT_HOST][CLASS_CMD]),
    .sw_flit(in_flit[PORT_HOST][CLASS_CMD]),
    .sw_pop(port_in_pop[PORT_HOST][CLASS_CMD]),
    .busy(host_port_busy)
  );

  scoreboard #(.OUTSTANDING(OUTSTANDING)) u_scoreboard (
    .clk(region_clk[REGION_HOST]),
    .rst(core_rst),
    .tag_ready(tag_ready),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_die(tag_take_die),
    .tag_take_owner(tag_take_owner),
    .rsp_valid(port_out_valid[PORT_HOST]),
    .rsp_flit(out_flit[PORT_HOST]),
    .rsp_ready(out_ready[PORT_HOST]),
    .sw_discard_valid(sw_discard_valid),
    .sw_discard_die(sw_discard_die),
    .sw_discard_tag(sw_discard_tag),
    .sw_discard_status(sw_discard_status),
    .hp_discard_valid(hp_discard_valid),
    .hp_discard_die(hp_discard_die),
    .hp_discard_owner(hp_discard_owner),
    .hp_discard_status(hp_discard_status),
    .hp_discard_starved(hp_discard_starved),
    .die_up(die_up),
    .die_reinit(die_reinit),
    .rsp_timeout(rsp_timeout),
    .ap_ret_valid(ap_ret_valid),
    .ap_ret_status(ap_ret_status),
    .ap_ret_data(ap_ret_data),
    .dl_ret_valid(dl_ret_valid),
    .dl_ret_status(dl_ret_status),
    .dl_ret_en(host_dl_en),
    .dl_pending(dl_pending),
    .timeouts(timeouts),
    .stray_responses(stray_responses),
    .busy(scoreboard_busy)
  );

  cfg_regs #(.OUTSTANDING(OUTSTANDING)) u_cfg_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .clk_free(clk_free),
    .clk(region_clk[REGION_HOST]),
    .core_rst(core_rst),
    .host_en(region_en[REGION_HOST]),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .sdevice_en(sdevice_en),
    .dbg_en(dbg_en),
    .ctrl_load(ctrl_load),
    .rsp_timeout(rsp_timeout),
    .dead_timeout(dead_timeout),
    .die_up(die_up),
    .probe_in_reset(probe_in_reset),
    .fab_in_reset(fab_in_reset),
    .link_crc_errors(link_crc_errors),
    .link_replays(link_replays),
    .discards(discards),
    .stray_responses(stray_responses),
    .timeouts(timeouts),
    .dl_errors(dl_errors),
    .wake(cfg_wake)
  );

  // DOWNLOAD REGION
  axi_slave u_axi_slave (
    .fab_clk(fab_clk),
    .fab_rst(fab_rst),
    .fab_rst_n(fab_rst_n),
    .core_clk(clk_free),
    .core_rst(core_rst),
    .core_en(region_en[REGION_DOWNLOAD]),
    .scan_en(scan_en),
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
    .rready(axi_rready),
    .fifo_valid(fifo_valid),
    .fifo_kind(fifo_kind),
    .fifo_last(fifo_last),
    .fifo_err(fifo_err),
    .fifo_payload(fifo_payload),
    .fifo_pop(fifo_pop_free),
    .burst_done(burst_done_free),
    .dl_status(dl_status),
    .wake(axi_wake),
    .fab_in_reset(fab_in_reset)
  );

  download u_download (
    .clk(region_clk[REGION_DOWNLOAD]),
    .rst(core_rst),
    .fifo_valid(fifo_valid),
    .fifo_kind(fifo_kind),
    .fifo_last(fifo_last),
    .fifo_err(fifo_err),
    .fifo_payload(fifo_payload),
    .fifo_pop(fifo_pop),
    .burst_done(burst_done),
    .q_wr_valid(dlq_wr_valid),
    .q_wr_flit(dlq_wr_flit),
    .q_free(dlq_free),
    .draining(dl_draining),
    .ret_valid(dl_ret_valid_download),
    .ret_status(dl_ret_status),
    .errors(dl_errors),
    .status(dl_status),
    .busy(download_busy)
  );

  cmd_queue u_cmdq_dl (
    .clk(region_clk[REGION_DOWNLOAD]),
    .rst(core_rst),
    .rd_en(region_en[REGION_DOWNLOAD]),
    .wr_valid(dlq_wr_valid),
    .wr_flit(dlq_wr_flit),
    .free(dlq_free),
    .rd_valid(dlq_rd_valid),
    .rd_flit(dlq_rd_flit),
    .rd_pop(dlq_rd_pop_host),
    .wake(dlq_wake)
  );

  // SWITCH REGION
  crossbar u_switch (
    .clk(region_clk[REGION_SWITCH]),
    .rst(core_rst),
    .in_valid(sw_in_valid),
    .in_flit(in_flit),
    .in_pop(sw_in_pop),
    .out_valid(sw_out_valid),
    .out_flit(out_flit),
    .out_ready(sw_out_ready),
    .out_cmd_limit(out_cmd_limit),
    .out_rsp_limit(out_rsp_limit),
    .out_up(out_up),
    .dead_timeout(dead_timeout),
    .route_req(route_req),
    .out_dead(out_dead),
    .discard_valid(sw_discard_valid),
    .discard_die(sw_discard_die),
    .discard_tag(sw_discard_tag),
    .discard_status(sw_discard_status),
    .discards(discards),
    .busy(switch_busy)
  );

  // The host port sends commands only, and the scoreboard sinks every response.
  assign in_valid[PORT_HOST][CLASS_RSP] = 1'b0;
  assign in_flit[PORT_HOST][CLASS_RSP] = '0;
  assign out_cmd_limit[PORT_HOST] = '0;
  assign out_rsp_limit[PORT_HOST] = '0;
  assign out_up[PORT_HOST] = 1'b1;

  lap_port u_lap_port (
    .clk(region_clk[REGION_SWITCH]),
    .rst(core_rst),
    .region_en(lap_en),
    .tx_valid(lap_tx_valid),
    .tx_ready(lap_tx_ready),
    .tx_data(lap_tx_data),
    .tx_last(lap_tx_last),
    .tx_abort(lap_tx_abort),
    .rx_valid(lap_rx_valid),
    .rx_ready(lap_ready),
    .rx_data(lap_rx_data),
    .rx_last(lap_rx_last),
    .cmd_credits(lap_cmd_credits),
    .rsp_credits(lap_rsp_credits),
    .out_cmd_credits(lap_out_cmd_credits),
    .out_rsp_credits(lap_out_rsp_credits),
    .sw_rx_valid(in_valid[PORT_LAP]),
    .sw_rx_flit(in_flit[PORT_LAP]),
    .sw_rx_pop(port_in_pop[PORT_LAP]),
    .sw_tx_valid(port_out_valid[PORT_LAP]),
    .sw_tx_flit(out_flit[PORT_LAP]),
    .sw_tx_ready(out_ready[PORT_LAP]),
    .peer_cmd_limit(out_cmd_limit[PORT_LAP]),
    .peer_rsp_limit(out_rsp_limit[PORT_LAP]),
    .link_up(out_up[PORT_LAP]),
    .busy(lap_busy)
  );

  // DIE LINKS
  link #(.LINK_ID(0)) u_link0 (
    .clk(region_clk[REGION_NORTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[0]),
    .tx_valid(dl0_tx_valid),
    .tx_ready(dl0_tx_ready),
    .tx_data(dl0_tx_data),
    .tx_seq(dl0_tx_seq),
    .tx_crc(dl0_tx_crc),
    .rx_valid(dl0_rx_valid),
    .rx_ready(link_rx_ready[0]),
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
    .si_crc(dl0_si_crc),
    .sw_rx_valid(in_valid[2]),
    .sw_rx_flit(in_flit[2]),
    .sw_rx_pop(port_in_pop[2]),
    .sw_tx_valid(port_out_valid[2]),
    .sw_tx_flit(out_flit[2]),
    .sw_tx_ready(out_ready[2]),
    .peer_cmd_limit(out_cmd_limit[2]),
    .peer_rsp_limit(out_rsp_limit[2]),
    .link_up(out_up[2]),
    .link_reinit(link_reinit[0]),
    .wake(link_wake[0]),
    .rx_held(link_rx_held[0]),
    .crc_errors(link_crc_errors[0]),
    .replays(link_replays[0])
  );

  link #(.LINK_ID(1)) u_link1 (
    .clk(region_clk[REGION_NORTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[1]),
    .tx_valid(dl1_tx_valid),
    .tx_ready(dl1_tx_ready),
    .tx_data(dl1_tx_data),
    .tx_seq(dl1_tx_seq),
    .tx_crc(dl1_tx_crc),
    .rx_valid(dl1_rx_valid),
    .rx_ready(link_rx_ready[1]),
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
    .si_crc(dl1_si_crc),
    .sw_rx_valid(in_valid[3]),
    .sw_rx_flit(in_flit[3]),
    .sw_rx_pop(port_in_pop[3]),
    .sw_tx_valid(port_out_valid[3]),
    .sw_tx_flit(out_flit[3]),
    .sw_tx_ready(out_ready[3]),
    .peer_cmd_limit(out_cmd_limit[3]),
    .peer_rsp_limit(out_rsp_limit[3]),
    .link_up(out_up[3]),
    .link_reinit(link_reinit[1]),
    .wake(link_wake[1]),
    .rx_held(link_rx_held[1]),
    .crc_errors(link_crc_errors[1]),
    .replays(link_replays[1])
  );

  link #(.LINK_ID(2)) u_link2 (
    .clk(region_clk[REGION_NORTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[2]),
    .tx_valid(dl2_tx_valid),
    .tx_ready(dl2_tx_ready),
    .tx_data(dl2_tx_data),
    .tx_seq(dl2_tx_seq),
    .tx_crc(dl2_tx_crc),
    .rx_valid(dl2_rx_valid),
    .rx_ready(link_rx_ready[2]),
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
    .si_crc(dl2_si_crc),
    .sw_rx_valid(in_valid[4]),
    .sw_rx_flit(in_flit[4]),
    .sw_rx_pop(port_in_pop[4]),
    .sw_tx_valid(port_out_valid[4]),
    .sw_tx_flit(out_flit[4]),
    .sw_tx_ready(out_ready[4]),
    .peer_cmd_limit(out_cmd_limit[4]),
    .peer_rsp_limit(out_rsp_limit[4]),
    .link_up(out_up[4]),
    .link_reinit(link_reinit[2]),
    .wake(link_wake[2]),
    .rx_held(link_rx_held[2]),
    .crc_errors(link_crc_errors[2]),
    .replays(link_replays[2])
  );

  link #(.LINK_ID(3)) u_link3 (
    .clk(region_clk[REGION_NORTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[3]),
    .tx_valid(dl3_tx_valid),
    .tx_ready(dl3_tx_ready),
    .tx_data(dl3_tx_data),
    .tx_seq(dl3_tx_seq),
    .tx_crc(dl3_tx_crc),
    .rx_valid(dl3_rx_valid),
    .rx_ready(link_rx_ready[3]),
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
    .si_crc(dl3_si_crc),
    .sw_rx_valid(in_valid[5]),
    .sw_rx_flit(in_flit[5]),
    .sw_rx_pop(port_in_pop[5]),
    .sw_tx_valid(port_out_valid[5]),
    .sw_tx_flit(out_flit[5]),
    .sw_tx_ready(out_ready[5]),
    .peer_cmd_limit(out_cmd_limit[5]),
    .peer_rsp_limit(out_rsp_limit[5]),
    .link_up(out_up[5]),
    .link_reinit(link_reinit[3]),
    .wake(link_wake[3]),
    .rx_held(link_rx_held[3]),
    .crc_errors(link_crc_errors[3]),
    .replays(link_replays[3])
  );

  link #(.LINK_ID(4)) u_link4 (
    .clk(region_clk[REGION_SOUTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[4]),
    .tx_valid(dl4_tx_valid),
    .tx_ready(dl4_tx_ready),
    .tx_data(dl4_tx_data),
    .tx_seq(dl4_tx_seq),
    .tx_crc(dl4_tx_crc),
    .rx_valid(dl4_rx_valid),
    .rx_ready(link_rx_ready[4]),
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
    .si_crc(dl4_si_crc),
    .sw_rx_valid(in_valid[6]),
    .sw_rx_flit(in_flit[6]),
    .sw_rx_pop(port_in_pop[6]),
    .sw_tx_valid(port_out_valid[6]),
    .sw_tx_flit(out_flit[6]),
    .sw_tx_ready(out_ready[6]),
    .peer_cmd_limit(out_cmd_limit[6]),
    .peer_rsp_limit(out_rsp_limit[6]),
    .link_up(out_up[6]),
    .link_reinit(link_reinit[4]),
    .wake(link_wake[4]),
    .rx_held(link_rx_held[4]),
    .crc_errors(link_crc_errors[4]),
    .replays(link_replays[4])
  );

  link #(.LINK_ID(5)) u_link5 (
    .clk(region_clk[REGION_SOUTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[5]),
    .tx_valid(dl5_tx_valid),
    .tx_ready(dl5_tx_ready),
    .tx_data(dl5_tx_data),
    .tx_seq(dl5_tx_seq),
    .tx_crc(dl5_tx_crc),
    .rx_valid(dl5_rx_valid),
    .rx_ready(link_rx_ready[5]),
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
    .si_crc(dl5_si_crc),
    .sw_rx_valid(in_valid[7]),
    .sw_rx_flit(in_flit[7]),
    .sw_rx_pop(port_in_pop[7]),
    .sw_tx_valid(port_out_valid[7]),
    .sw_tx_flit(out_flit[7]),
    .sw_tx_ready(out_ready[7]),
    .peer_cmd_limit(out_cmd_limit[7]),
    .peer_rsp_limit(out_rsp_limit[7]),
    .link_up(out_up[7]),
    .link_reinit(link_reinit[5]),
    .wake(link_wake[5]),
    .rx_held(link_rx_held[5]),
    .crc_errors(link_crc_errors[5]),
    .replays(link_replays[5])
  );

  link #(.LINK_ID(6)) u_link6 (
    .clk(region_clk[REGION_SOUTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[6]),
    .tx_valid(dl6_tx_valid),
    .tx_ready(dl6_tx_ready),
    .tx_data(dl6_tx_data),
    .tx_seq(dl6_tx_seq),
    .tx_crc(dl6_tx_crc),
    .rx_valid(dl6_rx_valid),
    .rx_ready(link_rx_ready[6]),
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
    .si_crc(dl6_si_crc),
    .sw_rx_valid(in_valid[8]),
    .sw_rx_flit(in_flit[8]),
    .sw_rx_pop(port_in_pop[8]),
    .sw_tx_valid(port_out_valid[8]),
    .sw_tx_flit(out_flit[8]),
    .sw_tx_ready(out_ready[8]),
    .peer_cmd_limit(out_cmd_limit[8]),
    .peer_rsp_limit(out_rsp_limit[8]),
    .link_up(out_up[8]),
    .link_reinit(link_reinit[6]),
    .wake(link_wake[6]),
    .rx_held(link_rx_held[6]),
    .crc_errors(link_crc_errors[6]),
    .replays(link_replays[6])
  );

  link #(.LINK_ID(7)) u_link7 (
    .clk(region_clk[REGION_SOUTH]),
    .clk_free(clk_free),
    .rst(core_rst),
    .region_en(link_en[7]),
    .tx_valid(dl7_tx_valid),
    .tx_ready(dl7_tx_ready),
    .tx_data(dl7_tx_data),
    .tx_seq(dl7_tx_seq),
    .tx_crc(dl7_tx_crc),
    .rx_valid(dl7_rx_valid),
    .rx_ready(link_rx_ready[7]),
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
    .si_crc(dl7_si_crc),
    .sw_rx_valid(in_valid[9]),
    .sw_rx_flit(in_flit[9]),
    .sw_rx_pop(port_in_pop[9]),
    .sw_tx_valid(port_out_valid[9]),
    .sw_tx_flit(out_flit[9]),
    .sw_tx_ready(out_ready[9]),
    .peer_cmd_limit(out_cmd_limit[9]),
    .peer_rsp_limit(out_rsp_limit[9]),
    .link_up(out_up[9]),
    .link_reinit(link_reinit[7]),
    .wake(link_wake[7]),
    .rx_held(link_rx_held[7]),
    .crc_errors(link_crc_errors[7]),
    .replays(link_replays[7])
  );

endmodule
