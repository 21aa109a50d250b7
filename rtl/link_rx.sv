// Receive side of a die link with its CRC check, buffers and credit counts.
module link_rx
  import sines_pkg::*;
#(
  // verilator lint_off VARHIDDEN
  parameter int RX_DEPTH = sines_pkg::RX_DEPTH
  // verilator lint_on VARHIDDEN
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic up,
  input  logic region_en,

  // PINS
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [FLIT_W-1:0] rx_data,
  input  logic [SEQ_W-1:0] rx_seq,
  input  logic [15:0] rx_crc,

  // SWITCH INPUT
  output logic [1:0] sw_rx_valid,
  output flit_t [1:0] sw_rx_flit,
  input  logic [1:0] sw_rx_pop,

  // STATUS
  output logic [SEQ_W-1:0] expected_seq,
  output logic [CREDIT_W-1:0] cmd_credits,
  output logic [CREDIT_W-1:0] rsp_credits,
  output logic nak_request,
  output logic pending,
  output logic pin_held,
  output logic [15:0] crc_errors
);

  localparam int COUNT_W = $clog2(RX_DEPTH + 1);

  // CRC-16 of a flit as one XOR tree per bit over data and sequence, with the all-zero message's CRC
  // as its constant part.
  localparam logic [15:0] CRC_ZERO = crc16('0, '0);

  function automatic logic [15:0][SEQ_W+FLIT_W-1:0] crc16_masks();
    logic [SEQ_W+FLIT_W-1:0] unit;
    logic [15:0] column;
    for (int j = 0; j < SEQ_W + FLIT_W; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = crc16(unit[SEQ_W+FLIT_W-1:FLIT_W], unit[FLIT_W-1:0]) ^ CRC_ZERO;
      for (int i = 0; i < 16; i++) begin
        crc16_masks[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [15:0][SEQ_W+FLIT_W-1:0] CRC_MASKS = crc16_masks();

  // Pin registers
  logic rx_valid_q;
  logic rx_ready_q;
  logic rx_ready_seen;
  logic [FLIT_W-1:0] rx_data_q;
  logic [SEQ_W-1:0] rx_seq_q;
  logic [15:0] rx_crc_q;

  logic [15:0] syndrome;
  logic taken;
  logic crc_good;
  logic crc_abort;
  logic crc_error;
  logic crc_error_q;
  logic seq_match;
  logic accept;
  logic drop_error;
  logic episode;

  // Packet parse
  logic rx_in_packet;
  logic rx_class;
  logic [3:0] rx_remaining;
  logic header_class;
  logic [3:0] header_length;
  logic flit_class;
  logic flit_last;

  // Padding of a packet cut short by the init
  logic pad_active;
  logic pad_class;
  logic [3:0] pad_remaining;

  logic [1:0] push;
  logic [1:0] pad_push;
  flit_t [1:0] push_flit;
  logic [1:0] pop;
  logic [1:0] head_valid;
  logic [1:0][COUNT_W-1:0] count;
  logic [1:0] room;
  logic [1:0][CREDIT_W-1:0] credits;
  logic [1:0][CREDIT_W-1:0] held;
  logic [1:0][CREDIT_W-1:0] credits_base;
  logic [1:0][3:0] pad_left;

  // PIN REGISTERS
  // The region clock runs in every cycle in which rx_ready is high, so rx_ready_q is what the adapter saw.
  assign rx_ready = rx_ready_q & region_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
      rx_ready_q <= 1'b0;
      rx_ready_seen <= 1'b0;
      rx_data_q <= '0;
      rx_seq_q <= '0;
      rx_crc_q <= '0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_ready_q <= 1'b1;
      rx_ready_seen <= rx_ready_q;
      rx_data_q <= rx_data;
      rx_seq_q <= rx_seq;
      rx_crc_q <= rx_crc;
    end
  end

  // CHECK
  // The syndrome is zero for a good flit and all ones for an abort mark.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      syndrome[i] = ^(rx_data_q & CRC_MASKS[i][FLIT_W-1:0])
                    ^ (^(rx_seq_q & CRC_MASKS[i][SEQ_W+FLIT_W-1:FLIT_W]) ^ CRC_ZERO[i] ^ rx_crc_q[i]);
    end
  end

  assign taken = rx_valid_q & rx_ready_seen;
  assign crc_good = syndrome == '0;
  assign crc_abort = syndrome == '1;
  assign crc_error = up & ~clear & taken & ~crc_good & ~crc_abort;
  assign seq_match = rx_seq_q == expected_seq;
  assign header_class = rx_data_q[HDR_CLASS];
  assign header_length = rx_data_q[HDR_LEN_MSB:HDR_LEN_LSB];
  assign flit_class = rx_in_packet ? rx_class : header_class;
  assign flit_last = rx_in_packet ? (rx_remaining == 4'd1) : (header_length == 4'd0);

  // Flits that arrive before the padding is done are dropped as errors and come back by replay.
  assign accept = up & ~clear & taken & (crc_good | crc_abort) & seq_match & ~pad_active & room[flit_class];
  assign drop_error = crc_error | (up & ~clear & taken & (crc_good | crc_abort) & seq_match & ~accept);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      expected_seq <= '0;
      episode <= 1'b0;
      nak_request <= 1'b0;
      rx_in_packet <= 1'b0;
      rx_class <= 1'b0;
      rx_remaining <= '0;
    end else begin
      nak_request <= drop_error & ~episode;
      if (accept) begin
        expected_seq <= expected_seq + 1'b1;
        episode <= 1'b0;
        rx_in_packet <= ~flit_last;
        rx_class <= flit_class;
        rx_remaining <= rx_in_packet ? rx_remaining - 1'b1 : header_length;
      end else if (drop_error) begin
        episode <= 1'b1;
      end
    end
  end

  // PADDING
  always_ff @(posedge clk) begin
    if (rst) begin
      pad_active <= 1'b0;
      pad_class <= 1'b0;
      pad_remaining <= '0;
    end else if (clear & rx_in_packet) begin
      pad_active <= 1'b1;
      pad_class <= rx_class;
      pad_remaining <= rx_remaining;
    end else if (pad_active) begin
      pad_remaining <= pad_remaining - 1'b1;
      if (pad_remaining == 4'd1) begin
        pad_active <= 1'b0;
      end
    end
  end

  // RECEIVE BUFFERS
  for (genvar c = 0; c < 2; c++) begin : g_class
    assign room[c] = count[c] != COUNT_W'(RX_DEPTH);
    assign pad_push[c] = pad_active & (pad_class == c[0]);
    assign push[c] = (accept & (flit_class == c[0])) | pad_push[c];
    assign pop[c] = sw_rx_pop[c] & head_valid[c];
    assign sw_rx_valid[c] = head_valid[c] & region_en;

    always_comb begin
      push_flit[c].aborted = crc_abort;
      push_flit[c].last = flit_last;
      push_flit[c].data = rx_data_q;
      if (pad_active) begin
        push_flit[c].aborted = 1'b1;
        push_flit[c].last = pad_remaining == 4'd1;
        push_flit[c].data = '0;
      end
    end

    flit_fifo #(
      .DEPTH(RX_DEPTH),
      .WIDTH(FLIT_T_W)
    ) u_buffer (
      .clk(clk),
      .rst(rst),
      .push(push[c]),
      .push_data(push_flit[c]),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .head_data(sw_rx_flit[c]),
      .count(count[c])
    );

    // Flits still held after the init, padding included, are taken off the new epoch's first count. No
    // flit is accepted in the cycle of the init, so only padding can be pushed then, and the CRC check
    // stays out of this sum.
    always_comb begin
      pad_left[c] = '0;
      if (rx_in_packet & (rx_class == c[0])) begin
        pad_left[c] = rx_remaining;
      end else if (pad_active & (pad_class == c[0])) begin
        pad_left[c] = pad_remaining - 1'b1;
      end
    end
    assign held[c] = CREDIT_W'(count[c]) + CREDIT_W'(pad_push[c]) + CREDIT_W'(pad_left[c]);

    // A pop returns one credit in either case, so the pop, which arrives late from the switch, only
    // selects the incremented count.
    assign credits_base[c] = clear ? CREDIT_W'(RX_DEPTH) - held[c] : credits[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[c] <= CREDIT_W'(RX_DEPTH);
      end else if (pop[c]) begin
        credits[c] <= credits_base[c] + 1'b1;
      end else begin
        credits[c] <= credits_base[c];
      end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (rst) push[c] |-> room[c]);
    assert property (@(posedge clk) disable iff (rst) clear |-> push[c] == pad_push[c]);
  end

  assign cmd_credits = credits[CLASS_CMD];
  assign rsp_credits = credits[CLASS_RSP];
  // A flit in the pin register keeps the region awake, so that its head is visible to the switch in the
  // cycle after its buffer write.
  assign pin_held = rx_valid_q;
  assign pending = |head_valid | pad_active | crc_error_q | pin_held;

  // COUNTERS
  // The error flag is registered before the counter because it ends the CRC tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error_q <= 1'b0;
      crc_errors <= '0;
    end else begin
      crc_error_q <= crc_error;
      if (crc_error_q & (crc_errors != 16'hFFFF)) begin
        crc_errors <= crc_errors + 1'b1;
      end
    end
  end

endmodule
