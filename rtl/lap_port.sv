// Local access port of the I/O die, attached to switch port 1.
module lap_port
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic region_en,
  output logic tx_valid,
  input  logic tx_ready,
  output logic [FLIT_W-1:0] tx_data,
  output logic tx_last,
  output logic tx_abort,
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [FLIT_W-1:0] rx_data,
  input  logic rx_last,
  input  logic [CREDIT_W-1:0] cmd_credits,
  input  logic [CREDIT_W-1:0] rsp_credits,
  output logic [CREDIT_W-1:0] out_cmd_credits,
  output logic [CREDIT_W-1:0] out_rsp_credits,
  output logic [1:0] sw_rx_valid,
  output flit_t [1:0] sw_rx_flit,
  input  logic [1:0] sw_rx_pop,
  input  logic sw_tx_valid,
  input  flit_t sw_tx_flit,
  output logic sw_tx_ready,
  output logic [CREDIT_W-1:0] peer_cmd_limit,
  output logic [CREDIT_W-1:0] peer_rsp_limit,
  output logic link_up,
  output logic busy
);

  localparam int RX_COUNT_W = $clog2(RX_DEPTH + 1);
  localparam int STAGE_W = FLIT_W + 1;

  // RECEIVE PIN STAGE
  // The pins are written straight into a two-entry stage. rx_ready is registered from the stage level and
  // dropped with region_en, so no flit is offered to a clock that will not tick.
  logic ready_q;
  logic stage_push;
  logic stage_pop;
  logic stage_valid;
  logic [STAGE_W-1:0] stage_head;
  logic [1:0] stage_count;
  logic [1:0] stage_count_next;
  logic stage_last_pin;
  logic [FLIT_W-1:0] stage_data;

  assign rx_ready = ready_q & region_en;
  assign stage_push = rx_valid & rx_ready;

  flit_fifo #(
    .DEPTH(2),
    .WIDTH(STAGE_W)
  ) u_rx_stage (
    .clk(clk),
    .rst(rst),
    .push(stage_push),
    .push_data({rx_last, rx_data}),
    .pop(stage_pop),
    .head_valid(stage_valid),
    .head_data(stage_head),
    .count(stage_count)
  );

  assign {stage_last_pin, stage_data} = stage_head;
  assign stage_count_next = stage_count + {1'b0, stage_push} - {1'b0, stage_pop & stage_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= stage_count_next != 2'd2;
    end
  end

  // FRAMING
  // The header's len frames the packet. A last mark on the pin that disagrees with it aborts the packet.
  logic in_packet;
  logic [3:0] remaining;
  logic packet_class;
  logic packet_bad;
  logic flit_class;
  logic flit_last;
  logic mismatch;
  flit_t rx_flit;
  logic [1:0] rx_push;
  logic [1:0] rx_valid_buf;
  flit_t [1:0] rx_head;
  logic [1:0][RX_COUNT_W-1:0] rx_count;
  logic [1:0] rx_room;

  assign flit_class = in_packet ? packet_class : stage_data[HDR_CLASS];
  assign flit_last = in_packet ? (remaining == 4'd1) : (stage_data[HDR_LEN_MSB:HDR_LEN_LSB] == 4'd0);
  assign mismatch = stage_last_pin != flit_last;
  assign rx_flit.aborted = mismatch | (in_packet & packet_bad);
  assign rx_flit.last = flit_last;
  assign rx_flit.data = stage_data;

  assign rx_room[CLASS_CMD] = rx_count[CLASS_CMD] != RX_COUNT_W'(RX_DEPTH);
  assign rx_room[CLASS_RSP] = rx_count[CLASS_RSP] != RX_COUNT_W'(RX_DEPTH);
  assign stage_pop = stage_valid & rx_room[flit_class];
  assign rx_push[CLASS_CMD] = stage_pop & (flit_class == CLASS_CMD);
  assign rx_push[CLASS_RSP] = stage_pop & (flit_class == CLASS_RSP);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      remaining <= '0;
      packet_class <= CLASS_CMD;
      packet_bad <= 1'b0;
    end else if (stage_pop) begin
      in_packet <= ~flit_last;
      if (in_packet) begin
        remaining <= remaining - 4'd1;
        packet_bad <= packet_bad | mismatch;
      end else begin
        remaining <= stage_data[HDR_LEN_MSB:HDR_LEN_LSB];
        packet_class <= stage_data[HDR_CLASS];
        packet_bad <= mismatch;
      end
    end
  end

  // RECEIVE BUFFERS
  for (genvar c = 0; c < 2; c++) begin : g_rx
    flit_fifo #(
      .DEPTH(RX_DEPTH),
      .WIDTH(FLIT_T_W)
    ) u_buffer (
      .clk(clk),
      .rst(rst),
      .push(rx_push[c]),
      .push_data(rx_flit),
      .pop(sw_rx_pop[c]),
      .head_valid(rx_valid_buf[c]),
      .head_data(rx_head[c]),
      .count(rx_count[c])
    );
  end

  assign sw_rx_valid = rx_valid_buf & {2{region_en}};
  assign sw_rx_flit = rx_head;

  // CREDITS TO THE LOCAL AP
  // Cumulative counts start at the buffer depth and grow as flits leave toward the switch.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_cmd_credits <= CREDIT_W'(RX_DEPTH);
      out_rsp_credits <= CREDIT_W'(RX_DEPTH);
    end else begin
      if (sw_rx_pop[CLASS_CMD] & rx_valid_buf[CLASS_CMD]) begin
        out_cmd_credits <= out_cmd_credits + CREDIT_W'(1);
      end
      if (sw_rx_pop[CLASS_RSP] & rx_valid_buf[CLASS_RSP]) begin
        out_rsp_credits <= out_rsp_credits + CREDIT_W'(1);
      end
    end
  end

  // LIMITS FROM THE LOCAL AP
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_cmd_limit <= '0;
      peer_rsp_limit <= '0;
      link_up <= 1'b0;
    end else begin
      peer_cmd_limit <= cmd_credits;
      peer_rsp_limit <= rsp_credits;
      link_up <= 1'b1;
    end
  end

  // TRANSMIT REGISTER
  // A skid register behind the pin register keeps tx_ready out of the switch's output path.
  logic skid_valid;
  flit_t skid_flit;
  logic tx_free;
  logic accept;

  assign tx_free = ~tx_valid | tx_ready;
  assign sw_tx_ready = region_en & ~skid_valid;
  assign accept = sw_tx_valid & sw_tx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (tx_free) begin
      tx_valid <= skid_valid | accept;
      skid_valid <= skid_valid & accept;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // The marks are reset, because the local AP may read them as controls beside an idle tx_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_abort <= 1'b0;
      tx_last <= 1'b0;
    end else if (tx_free) begin
      if (skid_valid) begin
        {tx_abort, tx_last} <= {skid_flit.aborted, skid_flit.last};
      end else if (accept) begin
        {tx_abort, tx_last} <= {sw_tx_flit.aborted, sw_tx_flit.last};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_free) begin
      if (skid_valid) begin
        tx_data <= skid_flit.data;
      end else if (accept) begin
        tx_data <= sw_tx_flit.data;
      end
    end
    if (accept & (skid_valid | ~tx_free)) begin
      skid_flit <= sw_tx_flit;
    end
  end

  assign busy = stage_valid | |rx_valid_buf | tx_valid | skid_valid;

endmodule
