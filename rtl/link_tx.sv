// Transmit side of a die link: sequence, CRC, retry buffer and go-back-N replay.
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

  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] oldest_seq;
  logic [SEQ_W-1:0] unacked;
  logic [SEQ_W-1:0] ack_distance;
  logic ack_in_window;
  logic ack_moves;
  logic [SEQ_W-1:0] oldest_next;
  logic [63:0] abort_mark;           // abort mark of each retry buffer entry

  // Skid register for a flit accepted while the pins stall
  logic hold_valid;
  logic [FLIT_W-1:0] hold_data;
  logic [SEQ_W-1:0] hold_seq;
  logic hold_abort;

  logic replaying;
  logic [SEQ_W-1:0] replay_seq;
  logic read_valid;
  logic [SEQ_W-1:0] read_seq;
  logic read_abort;
  logic [TIMER_W-1:0] timer;
  logic timer_expired;
  logic replay_start;

  logic accept;
  logic advance;
  logic load_read;
  logic load_hold;
  logic load_switch;
  logic issue_read;
  logic [FLIT_W-1:0] load_data;
  logic [SEQ_W-1:0] load_seq;
  logic load_abort;

  // WINDOW
  assign unacked = next_seq - oldest_seq;
  assign ack_distance = ack_seq - oldest_seq;
  assign ack_in_window = ack_distance <= unacked;
  assign ack_moves = ack_valid & ack_in_window & (ack_distance != '0);
  assign oldest_next = (ack_valid & ack_in_window) ? ack_seq : oldest_seq;

  // A nak replays from its ack sequence, the timer from the oldest unacknowledged flit.
  assign timer_expired = timer == TIMER_W'(REPLAY_TIMEOUT - 1);
  assign replay_start = up & (((ack_valid & ack_in_window & nak) & (ack_seq != next_seq))
                              | (timer_expired & ~replaying & (unacked != '0)));

  // ACCEPT AND LOAD
  assign sw_tx_ready = region_en & up & ~clear & ~hold_valid & ~replaying & (unacked != WINDOW);
  assign accept = sw_tx_valid & sw_tx_ready;
  assign advance = ~tx_valid | tx_ready;
  assign load_read = advance & read_valid & ~replay_start;
  assign load_hold = advance & hold_valid & ~replaying & ~replay_start;
  assign load_switch = advance & accept & ~hold_valid;

  always_comb begin
    load_data = sw_tx_flit.data;
    load_seq = next_seq;
    load_abort = sw_tx_flit.aborted;
    if (load_read) begin
      load_data = rb_rdata;
      load_seq = read_seq;
      load_abort = read_abort;
    end else if (load_hold) begin
      load_data = hold_data;
      load_seq = hold_seq;
      load_abort = hold_abort;
    end
  end

  // RETRY BUFFER PORTS
  assign rb_wen = accept;
  assign rb_waddr = next_seq[5:0];
  assign rb_wdata = sw_tx_flit.data;
  assign issue_read = replaying & ~replay_start & (replay_seq != next_seq) & (~read_valid | load_read);
  assign rb_ren = issue_read;
  assign rb_raddr = replay_seq[5:0];

  // TRANSMIT REGISTER
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_seq <= '0;
      tx_crc <= '0;
    end else if (advance) begin
      tx_valid <= load_read | load_hold | load_switch;
      if (load_read | load_hold | load_switch) begin
        tx_data <= load_data;
        tx_seq <= load_seq;
        tx_crc <= load_abort ? ~crc16(load_seq, load_data) : crc16(load_seq, load_data);
      end
    end
  end

  // SEQUENCE AND SKID
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      next_seq <= '0;
      oldest_seq <= '0;
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_seq <= '0;
      hold_abort <= 1'b0;
    end else begin
      oldest_seq <= oldest_next;
      if (accept) begin
        next_seq <= next_seq + 1'b1;
      end
      if (replay_start | load_hold) begin
        hold_valid <= 1'b0;
      end else if (accept & ~load_switch) begin
        hold_valid <= 1'b1;
        hold_data <= sw_tx_flit.data;
        hold_seq <= next_seq;
        hold_abort <= sw_tx_flit.aborted;
      end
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
      if (issue_read) begin
        replay_seq <= replay_seq + 1'b1;
        read_valid <= 1'b1;
        read_seq <= replay_seq;
        read_abort <= abort_mark[replay_seq[5:0]];
      end else if (load_read) begin
        read_valid <= 1'b0;
      end
      if (replaying & (replay_seq == next_seq) & (~read_valid | load_read) & ~issue_read) begin
        replaying <= 1'b0;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      replays <= '0;
    end else if (replay_start & (replays != 16'hFFFF)) begin
      replays <= replays + 1'b1;
    end
  end

  assign pending = (unacked != '0) | tx_valid | hold_valid | replaying;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) unacked <= WINDOW);

endmodule
