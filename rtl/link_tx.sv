// Transmit side of a die link with go-back-N replay from a retry buffer.
module link_tx
  import sines_pkg::*;
#(
  parameter int REPLAY_TIMEOUT = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic up,
  input  logic region_en,

  // SWITCH OUTPUT
  input  logic sw_tx_valid,
  // The peer finds a packet's end from its header, so the last mark is not sent.
  // verilator lint_off UNUSEDSIGNAL
  input  flit_t sw_tx_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic sw_tx_ready,

  // PINS
  output logic tx_valid,
  input  logic tx_ready,
  output logic [FLIT_W-1:0] tx_data,
  output logic [SEQ_W-1:0] tx_seq,
  output logic [15:0] tx_crc,

  // PEER ACKNOWLEDGE
  input  logic ack_valid,
  input  logic [SEQ_W-1:0] ack_seq,
  input  logic nak,

  // RETRY BUFFER
  output logic rb_wen,
  output logic [5:0] rb_waddr,
  output logic [FLIT_W-1:0] rb_wdata,
  output logic rb_ren,
  output logic [5:0] rb_raddr,
  input  logic [FLIT_W-1:0] rb_rdata,

  // STATUS
  output logic pending,
  output logic [15:0] replays
);

  localparam int TIMER_W = $clog2(REPLAY_TIMEOUT);
  localparam logic [SEQ_W-1:0] WINDOW = SEQ_W'(63);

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

  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] oldest_seq;
  logic [SEQ_W-1:0] unacked;
  logic [SEQ_W-1:0] ack_distance;
  logic ack_in_window;
  logic ack_moves;
  logic [SEQ_W-1:0] oldest_next;
  logic [SEQ_W-1:0] next_seq_next;
  logic [SEQ_W-1:0] ack_unacked;
  logic ack_taken;
  logic full_from_ack;
  logic full_from_oldest;
  logic window_full;
  logic [63:0] abort_mark;           // abort mark of each retry buffer entry

  // Skid register for a flit accepted while the pins stall
  logic hold_valid;
  logic [FLIT_W-1:0] hold_data;
  logic [SEQ_W-1:0] hold_seq;
  logic [15:0] hold_crc;

  logic replaying;
  logic [SEQ_W-1:0] replay_seq;
  logic read_valid;                  // a word read last cycle stands at the retry buffer's output
  logic [SEQ_W-1:0] read_seq;
  logic read_abort;
  logic read_more;
  logic read_room;

  // Replay buffer of two words read ahead, the oldest in entry 0
  logic [1:0] replay_count;
  logic replay_valid;                // replay_count != 0
  logic replay_select;               // copy of replay_valid for the CRC input only
  logic [FLIT_W-1:0] replay_data [2];
  logic [SEQ_W-1:0] replay_word_seq [2];
  logic replay_abort [2];
  logic replay_push;
  logic replay_pop;
  logic replay_end;
  logic [TIMER_W-1:0] timer;
  logic timer_expired;
  logic replay_start;
  logic replay_started;

  logic accept;
  logic advance;
  logic offer_read;
  logic offer_hold;
  logic offer_switch;
  logic offer;
  logic load_hold;
  logic load_switch;
  logic issue_read;
  logic [FLIT_W-1:0] crc_data;
  logic [SEQ_W-1:0] crc_seq;
  logic crc_abort;
  logic [15:0] flit_crc_next;
  logic [FLIT_W-1:0] offer_data;
  logic [SEQ_W-1:0] offer_seq;
  logic [15:0] offer_crc;

  // WINDOW
  assign unacked = next_seq - oldest_seq;
  assign ack_distance = ack_seq - oldest_seq;
  assign ack_in_window = ack_distance <= unacked;
  assign ack_taken = ack_valid & ack_in_window;
  assign ack_moves = ack_taken & (ack_distance != '0);
  assign oldest_next = ack_taken ? ack_seq : oldest_seq;
  assign next_seq_next = accept ? next_seq + 1'b1 : next_seq;

  // The next window is judged from both possible oldest sequences and both outcomes of the accept, so
  // that the ack check and the switch handshake only select the result.
  assign ack_unacked = next_seq - ack_seq;
  assign full_from_ack = accept ? ack_unacked == WINDOW - 1'b1 : ack_unacked == WINDOW;
  assign full_from_oldest = accept ? unacked == WINDOW - 1'b1 : unacked == WINDOW;

  // A nak replays from its ack sequence, the timer from the oldest unacknowledged flit.
  assign timer_expired = timer == TIMER_W'(REPLAY_TIMEOUT - 1);
  assign replay_start = up & ((ack_taken & nak & (ack_seq != next_seq))
                              | (timer_expired & ~replaying & (unacked != '0)));

  // OFFER
  // The next flit, its sequence and its CRC are formed without tx_ready, which arrives late from the
  // adapter and only chooses between load and hold at the transmit register.
  assign sw_tx_ready = region_en & up & ~clear & ~hold_valid & ~replaying & ~window_full;
  assign accept = sw_tx_valid & sw_tx_ready;
  assign offer_read = replay_valid & ~replay_start;
  assign offer_hold = hold_valid & ~replaying & ~replay_start;
  assign offer_switch = accept & ~hold_valid;
  assign offer = offer_read | offer_hold | offer_switch;

  // The replay and the switch share one CRC tree, because a replay takes nothing from the switch. A held
  // flit keeps the CRC it got on entry, so the skid select stays off the tree, and the tree's own select
  // comes from a copy of replay_valid that has no other load.
  assign crc_data = replay_select ? replay_data[0] : sw_tx_flit.data;
  assign crc_seq = replay_valid ? replay_word_seq[0] : next_seq;
  assign crc_abort = replay_valid ? replay_abort[0] : sw_tx_flit.aborted;

  // The sequence part and the abort mark join the data tree last.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flit_crc_next[i] = ^(crc_data & CRC_MASKS[i][FLIT_W-1:0])
                         ^ (^(crc_seq & CRC_MASKS[i][SEQ_W+FLIT_W-1:FLIT_W]) ^ CRC_ZERO[i] ^ crc_abort);
    end
  end

  // A buffered replay word implies a replay, so the registers alone choose the source.
  always_comb begin
    offer_data = sw_tx_flit.data;
    offer_seq = next_seq;
    offer_crc = flit_crc_next;
    if (replay_valid) begin
      offer_data = replay_data[0];
      offer_seq = replay_word_seq[0];
    end else if (hold_valid) begin
      offer_data = hold_data;
      offer_seq = hold_seq;
      offer_crc = hold_crc;
    end
  end

  // TRANSMIT REGISTER
  assign advance = ~tx_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tx_valid <= 1'b0;
    end else if (advance) begin
      tx_valid <= offer;
    end
  end

  // The data registers load on every advance, valid or not, so that the replay start and the switch
  // handshake stay off their enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= '0;
      tx_seq <= '0;
      tx_crc <= '0;
    end else if (advance) begin
      tx_data <= offer_data;
      tx_seq <= offer_seq;
      tx_crc <= offer_crc;
    end
  end

  // RETRY BUFFER PORTS
  // A replay read is issued from the replay buffer's registered occupancy alone. The word that stands at the
  // retry buffer's output moves into the replay buffer in the same cycle whenever the buffer has room, so a
  // new read never waits on the adapter's ready, and no port reaches a retry buffer pin in the cycle.
  assign rb_wen = accept;
  assign rb_waddr = next_seq[5:0];
  assign rb_wdata = sw_tx_flit.data;
  assign read_more = replaying & ~replay_start & (replay_seq != next_seq);
  assign read_room = ~read_valid | (replay_count != 2'd2);
  assign issue_read = read_more & read_room;
  assign rb_ren = issue_read;
  assign rb_raddr = replay_seq[5:0];

  // The transmit register takes the oldest buffered word on an advance. The word at the retry buffer's output
  // enters the buffer when there is room, or when the pop makes room. Otherwise it waits there, since no
  // new read is issued behind it.
  assign replay_pop = advance & offer_read;
  assign replay_push = read_valid & ~replay_start & ((replay_count != 2'd2) | replay_pop);
  assign replay_end = replaying & ~read_more & ~read_valid
                      & ((replay_count == 2'd0) | ((replay_count == 2'd1) & replay_pop));

  // SEQUENCE AND SKID
  // The skid register takes every accepted flit with its CRC, and holds it only when the transmit
  // register stalls.
  assign load_hold = advance & offer_hold;
  assign load_switch = advance & offer_switch;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      next_seq <= '0;
      oldest_seq <= '0;
      window_full <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      oldest_seq <= oldest_next;
      next_seq <= next_seq_next;
      window_full <= ack_taken ? full_from_ack : full_from_oldest;
      if (replay_start | load_hold) begin
        hold_valid <= 1'b0;
      end else if (accept & ~load_switch) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_data <= '0;
      hold_seq <= '0;
      hold_crc <= '0;
    end else if (accept) begin
      hold_data <= sw_tx_flit.data;
      hold_seq <= next_seq;
      hold_crc <= flit_crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_mark <= '0;
    end else if (accept) begin
      abort_mark[next_seq[5:0]] <= sw_tx_flit.aborted;
    end
  end

  // REPLAY
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      replaying <= 1'b0;
      replay_seq <= '0;
      read_valid <= 1'b0;
      read_seq <= '0;
      read_abort <= 1'b0;
    end else if (replay_start) begin
      replaying <= 1'b1;
      replay_seq <= oldest_next;
      read_valid <= 1'b0;
    end else begin
      // The word at the retry buffer's output stays valid until it enters the replay buffer.
      read_valid <= issue_read | (read_valid & ~replay_push);
      if (issue_read) begin
        read_seq <= replay_seq;
        read_abort <= abort_mark[replay_seq[5:0]];
      end
      if (issue_read) begin
        replay_seq <= replay_seq + 1'b1;
      end
      if (replay_end) begin
        replaying <= 1'b0;
      end
    end
  end

  // REPLAY BUFFER
  always_ff @(posedge clk) begin
    if (rst | clear | replay_start) begin
      replay_count <= 2'd0;
      replay_valid <= 1'b0;
      replay_select <= 1'b0;
    end else if (replay_push & ~replay_pop) begin
      replay_count <= replay_count + 1'b1;
      replay_valid <= 1'b1;
      replay_select <= 1'b1;
    end else if (replay_pop & ~replay_push) begin
      replay_count <= replay_count - 1'b1;
      replay_valid <= replay_count == 2'd2;
      replay_select <= replay_count == 2'd2;
    end
  end

  // Entry 0 takes the incoming word when the buffer is or becomes empty, and entry 1 moves up on a pop.
  always_ff @(posedge clk) begin
    if (replay_pop) begin
      replay_data[0] <= replay_data[1];
      replay_word_seq[0] <= replay_word_seq[1];
      replay_abort[0] <= replay_abort[1];
    end
    if (replay_push) begin
      if (replay_count == 2'd0 || (replay_count == 2'd1 && replay_pop)) begin
        replay_data[0] <= rb_rdata;
        replay_word_seq[0] <= read_seq;
        replay_abort[0] <= read_abort;
      end else begin
        replay_data[1] <= rb_rdata;
        replay_word_seq[1] <= read_seq;
        replay_abort[1] <= read_abort;
      end
    end
  end

  // REPLAY TIMER
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      timer <= '0;
    end else if (ack_moves | replay_start | replaying | (unacked == '0)) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // COUNTERS
  // The replay start is registered before the counter because it ends the window compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_started <= 1'b0;
      replays <= '0;
    end else begin
      replay_started <= replay_start;
      if (replay_started & (replays != 16'hFFFF)) begin
        replays <= replays + 1'b1;
      end
    end
  end

  assign pending = (unacked != '0) | tx_valid | hold_valid | replaying;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) unacked <= WINDOW);
  assert property (@(posedge clk) disable iff (rst) window_full == (unacked == WINDOW));
  assert property (@(posedge clk) disable iff (rst) read_valid |-> replaying);
  assert property (@(posedge clk) disable iff (rst) replay_valid |-> replaying);
  assert property (@(posedge clk) disable iff (rst) replay_count <= 2'd2);
  assert property (@(posedge clk) disable iff (rst) replay_valid == (replay_count != 2'd0));
  assert property (@(posedge clk) disable iff (rst) replay_select == replay_valid);
  assert property (@(posedge clk) disable iff (rst) accept |-> ~read_valid & ~replay_valid);

endmodule
