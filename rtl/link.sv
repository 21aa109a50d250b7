// Link layer of one die link around its transmit and receive sides.
module link
  import sines_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int LINK_ID = 0,         // names the link in the hierarchy only
  // verilator lint_on UNUSEDPARAM
  // verilator lint_off VARHIDDEN
  parameter int RX_DEPTH = sines_pkg::RX_DEPTH,
  // verilator lint_on VARHIDDEN
  parameter int STATUS_INTERVAL = 16,
  parameter int STATUS_REPEATS = 2,
  parameter int REPLAY_TIMEOUT = 256,
  parameter int QUIET_CYCLES = 64
) (
  input  logic clk,
  input  logic clk_free,
  input  logic rst,
  input  logic region_en,

  // TRANSMIT PINS
  output logic tx_valid,
  input  logic tx_ready,
  output logic [FLIT_W-1:0] tx_data,
  output logic [SEQ_W-1:0] tx_seq,
  output logic [15:0] tx_crc,

  // RECEIVE PINS
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [FLIT_W-1:0] rx_data,
  input  logic [SEQ_W-1:0] rx_seq,
  input  logic [15:0] rx_crc,

  // STATUS OUT
  output logic so_valid,
  output logic so_init,
  output logic so_nak,
  output logic [SEQ_W-1:0] so_ack_seq,
  output logic [CREDIT_W-1:0] so_cmd_credits,
  output logic [CREDIT_W-1:0] so_rsp_credits,
  output logic [7:0] so_crc,

  // STATUS IN
  input  logic si_valid,
  input  logic si_init,
  input  logic si_nak,
  input  logic [SEQ_W-1:0] si_ack_seq,
  input  logic [CREDIT_W-1:0] si_cmd_credits,
  input  logic [CREDIT_W-1:0] si_rsp_credits,
  input  logic [7:0] si_crc,

  // SWITCH
  output logic [1:0] sw_rx_valid,
  output flit_t [1:0] sw_rx_flit,
  input  logic [1:0] sw_rx_pop,
  input  logic sw_tx_valid,
  input  flit_t sw_tx_flit,
  output logic sw_tx_ready,
  output logic [CREDIT_W-1:0] peer_cmd_limit,
  output logic [CREDIT_W-1:0] peer_rsp_limit,

  // LINK STATUS
  output logic link_up,
  output logic link_reinit,
  output logic wake,
  output logic rx_held,
  output logic [15:0] crc_errors,
  output logic [15:0] replays
);

  typedef enum logic [1:0] {
    INIT1 = 2'd0,
    INIT2 = 2'd1,
    UP = 2'd2
  } link_state_t;

  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);
  localparam int INTERVAL_W = $clog2(STATUS_INTERVAL);
  localparam int REPEAT_W = $clog2(STATUS_REPEATS + 1);

  // STATUS CRC COLUMNS
  function automatic logic [7:0][24:0] crc8_masks();
    logic [24:0] unit;
    logic [7:0] column;
    for (int j = 0; j < 25; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = crc8(unit);
      for (int i = 0; i < 8; i++) begin
        crc8_masks[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [7:0][24:0] STATUS_MASKS = crc8_masks();
  localparam logic [7:0] INIT_COLUMN = crc8(25'h1 << 24);
  localparam logic [7:0] NAK_COLUMN = crc8(25'h1 << 23);

  // STATUS IN, UNGATED
  logic si_valid_q;
  logic si_init_q;
  logic si_nak_q;
  logic [SEQ_W-1:0] si_ack_q;
  logic [CREDIT_W-1:0] si_cmd_q;
  logic [CREDIT_W-1:0] si_rsp_q;
  logic [7:0] si_crc_q;
  logic [7:0] frame_syndrome;
  logic frame_good;
  logic frame_differs;
  logic frame_pending;
  logic frame_wake;
  logic [1:0] peer_repeats;          // unchanged good frames since our last frame
  logic frame_init;
  logic frame_nak;
  logic [SEQ_W-1:0] frame_ack;
  logic [CREDIT_W-1:0] frame_cmd;
  logic [CREDIT_W-1:0] frame_rsp;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      si_valid_q <= 1'b0;
      si_init_q <= 1'b0;
      si_nak_q <= 1'b0;
      si_ack_q <= '0;
      si_cmd_q <= '0;
      si_rsp_q <= '0;
      si_crc_q <= '0;
    end else begin
      si_valid_q <= si_valid;
      si_init_q <= si_init;
      si_nak_q <= si_nak;
      si_ack_q <= si_ack_seq;
      si_cmd_q <= si_cmd_credits;
      si_rsp_q <= si_rsp_credits;
      si_crc_q <= si_crc;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      frame_syndrome[i] = ^({si_init_q, si_nak_q, si_ack_q, si_cmd_q, si_rsp_q} & STATUS_MASKS[i]) ^ si_crc_q[i];
    end
  end

  assign frame_good = si_valid_q & (frame_syndrome == '0);
  assign frame_differs = {si_init_q, si_nak_q, si_ack_q, si_cmd_q, si_rsp_q}
                         != {frame_init, frame_nak, frame_ack, frame_cmd, frame_rsp};

  // A frame waits here while the region sleeps, and only a changed one wakes it.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      frame_pending <= 1'b0;
      frame_wake <= 1'b0;
      frame_init <= 1'b0;
      frame_nak <= 1'b0;
      frame_ack <= '0;
      frame_cmd <= '0;
      frame_rsp <= '0;
    end else begin
      frame_pending <= frame_good | (frame_pending & ~region_en);
      frame_wake <= (frame_good & frame_differs) | (frame_wake & ~region_en);
      if (frame_good) begin
        frame_init <= si_init_q;
        frame_nak <= si_nak_q;
        frame_ack <= si_ack_q;
        frame_cmd <= si_cmd_q;
        frame_rsp <= si_rsp_q;
      end
    end
  end

  // INIT
  link_state_t state;
  link_state_t state_next;
  logic [QUIET_W-1:0] quiet;
  logic listening;                   // quiet time over
  logic take;
  logic take_i1;
  logic take_i2;
  logic take_normal;
  logic clear;
  logic up;
  logic ack_valid;

  // After a reset, frames are ignored for longer than a round trip, so none that the peer sent before
  // it saw the reset can move the init on.
  assign take = frame_pending & listening;
  assign take_i1 = take & frame_init & ~frame_nak;
  assign take_i2 = take & frame_init & frame_nak;
  assign take_normal = take & ~frame_init;
  assign up = state == UP;

  always_comb begin
    state_next = state;
    case (state)
      INIT1: begin
        if (take_i1 | take_i2) begin
          state_next = INIT2;
        end
      end
      INIT2: begin
        if (take_i2 | take_normal) begin
          state_next = UP;
        end
      end
      UP: begin
        if (take_i1) begin
          state_next = INIT1;
        end
      end
      default: state_next = INIT1;
    endcase
  end

  assign clear = up & take_i1;
  assign ack_valid = take_normal & (state != INIT1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT1;
      quiet <= QUIET_W'(QUIET_CYCLES);
      listening <= QUIET_CYCLES == 0;
      link_reinit <= 1'b0;
      peer_cmd_limit <= '0;
      peer_rsp_limit <= '0;
    end else begin
      state <= state_next;
      link_reinit <= clear;
      if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
      if (quiet == QUIET_W'(1)) begin
        listening <= 1'b1;
      end
      if (clear) begin
        peer_cmd_limit <= '0;
        peer_rsp_limit <= '0;
      end else if (ack_valid) begin
        peer_cmd_limit <= frame_cmd;
        peer_rsp_limit <= frame_rsp;
      end
    end
  end

  assign link_up = up;

  // TRANSMIT AND RECEIVE
  logic rb_wen;
  logic [5:0] rb_waddr;
  logic [FLIT_W-1:0] rb_wdata;
  logic rb_ren;
  logic [5:0] rb_raddr;
  logic [FLIT_W-1:0] rb_rdata;
  logic tx_pending;
  logic rx_pending;
  logic [SEQ_W-1:0] expected_seq;
  logic [CREDIT_W-1:0] cmd_credits;
  logic [CREDIT_W-1:0] rsp_credits;
  logic nak_request;

  link_tx #(
    .REPLAY_TIMEOUT(REPLAY_TIMEOUT)
  ) u_tx (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .up(up),
    .region_en(region_en),
    .sw_tx_valid(sw_tx_valid),
    .sw_tx_flit(sw_tx_flit),
    .sw_tx_ready(sw_tx_ready),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_seq(tx_seq),
    .tx_crc(tx_crc),
    .ack_valid(ack_valid),
    .ack_seq(frame_ack),
    .nak(frame_nak),
    .rb_wen(rb_wen),
    .rb_waddr(rb_waddr),
    .rb_wdata(rb_wdata),
    .rb_ren(rb_ren),
    .rb_raddr(rb_raddr),
    .rb_rdata(rb_rdata),
    .pending(tx_pending),
    .replays(replays)
  );

  sram_2p_64x64 u_rb (
    .clk(clk),
    .wen(rb_wen),
    .waddr(rb_waddr),
    .wdata(rb_wdata),
    .ren(rb_ren),
    .raddr(rb_raddr),
    .rdata(rb_rdata)
  );

  link_rx #(
    .RX_DEPTH(RX_DEPTH)
  ) u_rx (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .up(up),
    .region_en(region_en),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_seq(rx_seq),
    .rx_crc(rx_crc),
    .sw_rx_valid(sw_rx_valid),
    .sw_rx_flit(sw_rx_flit),
    .sw_rx_pop(sw_rx_pop),
    .expected_seq(expected_seq),
    .cmd_credits(cmd_credits),
    .rsp_credits(rsp_credits),
    .nak_request(nak_request),
    .pending(rx_pending),
    .pin_held(rx_held),
    .crc_errors(crc_errors)
  );

  // STATUS OUT
  // The frame CRC-8 starts from zero, so it is the XOR of one column per set bit. The counts' part of
  // an outgoing frame is formed from registers, and the init and nak marks join it last.
  logic [INTERVAL_W-1:0] interval;
  logic [REPEAT_W-1:0] repeats;
  logic nak_due;
  logic send_now;
  logic counts_changed;
  logic send;
  logic peer_waiting;
  logic settled;
  logic [SEQ_W-1:0] sent_ack;
  logic [CREDIT_W-1:0] sent_cmd;
  logic [CREDIT_W-1:0] sent_rsp;
  logic frame_out_init;
  logic frame_out_nak;
  logic [SEQ_W-1:0] frame_out_ack;
  logic [CREDIT_W-1:0] frame_out_cmd;
  logic [CREDIT_W-1:0] frame_out_rsp;
  logic [7:0] counts_crc;
  logic [7:0] frame_out_crc;

  assign counts_changed = {expected_seq, cmd_credits, rsp_credits} != {sent_ack, sent_cmd, sent_rsp};
  assign send = send_now | (interval == INTERVAL_W'(STATUS_INTERVAL - 1)) | peer_waiting
              | (up & (counts_changed | nak_due | nak_request));
  assign settled = up & ~counts_changed & ~nak_due & (repeats == REPEAT_W'(STATUS_REPEATS));

  // PEER REPEATS
  // A peer repeats an unchanged frame only while it stays awake, perhaps for counts of ours that reached it
  // damaged. Two such frames with none of ours sent since make the link send its counts again. A settling
  // peer sends its counts twice, once changed, so an idle link pair stays quiet.
  assign peer_waiting = up & (peer_repeats == 2'd2);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      peer_repeats <= '0;
    end else if (send & region_en) begin
      peer_repeats <= {1'b0, frame_good & ~frame_differs};
    end else if (frame_good & ~frame_differs & (peer_repeats != 2'd2)) begin
      peer_repeats <= peer_repeats + 1'b1;
    end
  end

  // Init frames carry zero counts.
  always_comb begin
    frame_out_init = ~up;
    frame_out_nak = state == INIT2;
    frame_out_ack = '0;
    frame_out_cmd = '0;
    frame_out_rsp = '0;
    if (up) begin
      frame_out_nak = nak_due | nak_request;
      frame_out_ack = expected_seq;
      frame_out_cmd = cmd_credits;
      frame_out_rsp = rsp_credits;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counts_crc[i] = ^({expected_seq, cmd_credits, rsp_credits} & STATUS_MASKS[i][22:0]);
    end
  end

  assign frame_out_crc = (counts_crc & {8{up}}) ^ (INIT_COLUMN & {8{~up}}) ^ (NAK_COLUMN & {8{frame_out_nak}});

  always_ff @(posedge clk) begin
    if (rst) begin
      so_valid <= 1'b0;
      so_init <= 1'b0;
      so_nak <= 1'b0;
      so_ack_seq <= '0;
      so_cmd_credits <= '0;
      so_rsp_credits <= '0;
      so_crc <= '0;
      interval <= '0;
      repeats <= '0;
      nak_due <= 1'b0;
      send_now <= 1'b1;
      sent_ack <= '0;
      sent_cmd <= '0;
      sent_rsp <= '0;
    end else begin
      so_valid <= send;
      send_now <= state_next != state;
      nak_due <= (nak_due | nak_request) & ~(send & up) & ~clear;
      if (send) begin
        so_init <= frame_out_init;
        so_nak <= frame_out_nak;
        so_ack_seq <= frame_out_ack;
        so_cmd_credits <= frame_out_cmd;
        so_rsp_credits <= frame_out_rsp;
        so_crc <= frame_out_crc;
        interval <= '0;
      end else begin
        interval <= interval + 1'b1;
      end
      if (~up) begin
        repeats <= '0;
      end else if (send) begin
        sent_ack <= expected_seq;
        sent_cmd <= cmd_credits;
        sent_rsp <= rsp_credits;
        if (counts_changed) begin
          repeats <= REPEAT_W'(1);
        end else if (repeats != REPEAT_W'(STATUS_REPEATS)) begin
          repeats <= repeats + 1'b1;
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk_free) disable iff (rst)
                   frame_good == (si_valid_q
                                  & (si_crc_q == crc8({si_init_q, si_nak_q, si_ack_q, si_cmd_q, si_rsp_q}))));
  assert property (@(posedge clk) disable iff (rst) listening == (quiet == '0));
  assert property (@(posedge clk) disable iff (rst)
                   frame_out_crc
                   == crc8({frame_out_init, frame_out_nak, frame_out_ack, frame_out_cmd, frame_out_rsp}));

  // WAKE
  assign wake = rx_valid | frame_wake | sw_tx_valid | tx_pending | rx_pending | send | ~settled;

endmodule
