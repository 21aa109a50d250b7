`timescale 1ns/1ps

module lap_model
  import sines_pkg::*;
  import endpoint_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int BLOCK_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic observe,

  // FLITS FROM THE BLOCK
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  input  logic tx_last,
  input  logic tx_abort,

  // FLITS TO THE BLOCK
  output logic rx_valid,
  input  logic rx_ready,
  output logic [63:0] rx_data,
  output logic rx_last,

  // CREDITS
  output logic [7:0] cmd_credits,
  output logic [7:0] rsp_credits,
  input  logic [7:0] out_cmd_credits,
  input  logic [7:0] out_rsp_credits
);

  endpoint ep = new(0, "lap");
  link_control ctl = new();
  longint cycle;

  // TRANSMIT SIDE
  logic [7:0] sent_cmd;
  logic [7:0] sent_rsp;
  logic [63:0] stream_data [$];
  bit stream_last [$];
  bit stream_header [$];
  bit presenting;
  longint present_first;
  bit packet_open;                     // a packet is partly taken

  // RECEIVE SIDE
  logic [65:0] buffer_cmd [$];
  logic [65:0] buffer_rsp [$];
  int rx_left;
  bit rx_class;
  logic [7:0] released_cmd;
  logic [7:0] released_rsp;
  int rsp_depth;
  bit seen_valid;
  longint seen_first;

  initial begin
    cycle = 0;
    seen_valid = 0;
    seen_first = 0;
    clear();
    ep.reinit_seen = 0;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_last = 1'b0;
    cmd_credits = 8'(DEPTH);
    rsp_credits = 8'(rsp_depth);
  end

  function automatic void fail(input string message);
    ctl.errors++;
    $error("lap: %s", message);
    $display("BENCH FAIL lap: %s", message);
  endfunction

  function automatic void clear();
    sent_cmd = '0;
    sent_rsp = '0;
    stream_data.delete();
    stream_last.delete();
    stream_header.delete();
    presenting = 0;
    packet_open = 0;
    buffer_cmd.delete();
    buffer_rsp.delete();
    rx_left = 0;
    rx_class = 0;
    released_cmd = '0;
    released_rsp = '0;
    rsp_depth = ctl.rsp_depth;
    ep.reinit();
  endfunction

  function automatic bit idle();
    return stream_data.size() == 0 && buffer_cmd.size() == 0 && buffer_rsp.size() == 0 && ep.busy() == 0;
  endfunction

  function automatic void flit_in();
    bit packet_last;
    ctl.flits_received++;
    if (rx_left == 0) begin
      rx_class = tx_data[HDR_CLASS];
      rx_left = int'(tx_data[HDR_LEN_MSB:HDR_LEN_LSB]);
      ctl.header_in_cycle.push_back(seen_first);
      ctl.header_in_data.push_back(tx_data);
      if (tx_data[HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_DL_WRITE) begin
        ctl.download_cycle.push_back(seen_first);
        ctl.download_line.push_back(tx_data[HDR_LINE_MSB:HDR_LINE_LSB]);
      end
    end else begin
      rx_left--;
    end
    packet_last = rx_left == 0;
    if (tx_last != packet_last) begin
      fail($sformatf("lap_tx_last %0d disagrees with the header's len", tx_last));
    end
    if (rx_class == CLASS_CMD) begin
      buffer_cmd.push_back({tx_last, tx_abort, tx_data});
      if (buffer_cmd.size() > DEPTH) begin
        fail("command buffer overrun: the block sent beyond its credits");
      end
    end else begin
      buffer_rsp.push_back({tx_last, tx_abort, tx_data});
      if (buffer_rsp.size() > rsp_depth) begin
        fail("response buffer overrun: the block sent beyond its credits");
      end
    end
  endfunction

  function automatic void grant();
    int length;
    bit packet_class;
    logic [7:0] room;
    while (ep.send_lengths.size() > 0 && stream_data.size() == 0) begin
      length = ep.send_lengths[0];
      packet_class = ep.send_class[0];
      room = packet_class == CLASS_CMD ? out_cmd_credits - sent_cmd : out_rsp_credits - sent_rsp;
      if (int'(room) > BLOCK_DEPTH) begin
        fail($sformatf("block advertises %0d credits ahead of the flits sent", room));
      end
      if (int'(room) < length) begin
        break;
      end
      if (packet_class == CLASS_CMD) begin
        sent_cmd += 8'(length);
      end else begin
        sent_rsp += 8'(length);
      end
      for (int i = 0; i < length; i++) begin
        stream_data.push_back(ep.send_flits.pop_front());
        stream_last.push_back(i == length - 1);
        stream_header.push_back(i == 0);
      end
      void'(ep.send_lengths.pop_front());
      void'(ep.send_class.pop_front());
    end
  endfunction

  function automatic void drain();
    logic [65:0] entry;
    if (ctl.stall || ctl.dead) begin
      return;
    end
    if (buffer_cmd.size() > 0) begin
      entry = buffer_cmd.pop_front();
      released_cmd++;
      void'(ep.take(CLASS_CMD, entry[63:0], entry[64], int'(entry[65]), cycle));
    end
    if (buffer_rsp.size() > 0) begin
      entry = buffer_rsp.pop_front();
      released_rsp++;
      void'(ep.take(CLASS_RSP, entry[63:0], entry[64], int'(entry[65]), cycle));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    ctl.up = rst_n;
    ctl.quiet = idle();
    if (!rst_n) begin
      clear();
      tx_ready <= 1'b0;
      rx_valid <= 1'b0;
      cmd_credits <= 8'(DEPTH);
      rsp_credits <= 8'(ctl.rsp_depth);
    end else begin
      // Every packet is offered only with credits for all of it, so its flits must be taken back to back.
      if (observe && packet_open && rx_valid && !rx_ready) begin
        fail("lap_rx_ready fell inside a packet that the credits cover");
      end
      packet_open = 0;
      if (observe && rx_valid && rx_ready && presenting) begin
        packet_open = !stream_last[0];
        if (stream_header[0]) begin
          ctl.header_out_cycle.push_back(present_first);
          ctl.header_out_data.push_back(stream_data[0]);
        end
        void'(stream_data.pop_front());
        void'(stream_last.pop_front());
        void'(stream_header.pop_front());
        presenting = 0;
        ctl.flits_sent++;
      end
      if (observe && tx_valid && !seen_valid) begin
        seen_first = cycle;
      end
      seen_valid = observe && tx_valid && !tx_ready;
      if (observe && tx_valid && tx_ready) begin
        flit_in();
      end

      drain();
      ep.due_answers(cycle);
      if (observe) begin
        grant();
      end

      if (!presenting && stream_data.size() > 0) begin
        presenting = 1;
        present_first = cycle + 1;
      end
      rx_valid <= presenting;
      rx_data <= presenting ? stream_data[0] : 64'd0;
      rx_last <= presenting ? stream_last[0] : 1'b0;
      tx_ready <= !ctl.dead && ($urandom_range(99) < ctl.ready_pct);
      cmd_credits <= released_cmd + 8'(DEPTH);
      rsp_credits <= released_rsp + 8'(rsp_depth);
    end
  end

endmodule
