`timescale 1ns / 1ps

module link_tb;
  import sines_pkg::*;

  // SETTINGS
  localparam longint unsigned FLIT_LATENCY = 2;
  localparam longint unsigned STATUS_LATENCY = 2;
  localparam int ADAPTER_DEPTH = 4;
  localparam longint unsigned STALL_LIMIT = 4000;

  // CLOCK
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // LINK PINS, INDEXED BY SIDE
  logic [1:0] rst;
  logic [1:0] region_en;
  logic [1:0] enable_latched;
  logic [1:0] gclk;
  logic [1:0] tx_valid;
  logic [1:0] tx_ready;
  logic [1:0][FLIT_W-1:0] tx_data;
  logic [1:0][SEQ_W-1:0] tx_seq;
  logic [1:0][15:0] tx_crc;
  logic [1:0] rx_valid;
  logic [1:0] rx_ready;
  logic [1:0][FLIT_W-1:0] rx_data;
  logic [1:0][SEQ_W-1:0] rx_seq;
  logic [1:0][15:0] rx_crc;
  logic [1:0] so_valid;
  logic [1:0] so_init;
  logic [1:0] so_nak;
  logic [1:0][SEQ_W-1:0] so_ack_seq;
  logic [1:0][CREDIT_W-1:0] so_cmd_credits;
  logic [1:0][CREDIT_W-1:0] so_rsp_credits;
  logic [1:0][7:0] so_crc;
  logic [1:0] si_valid;
  logic [1:0] si_init;
  logic [1:0] si_nak;
  logic [1:0][SEQ_W-1:0] si_ack_seq;
  logic [1:0][CREDIT_W-1:0] si_cmd_credits;
  logic [1:0][CREDIT_W-1:0] si_rsp_credits;
  logic [1:0][7:0] si_crc;
  logic [1:0][1:0] sw_rx_valid;
  flit_t [1:0][1:0] sw_rx_flit;
  logic [1:0][1:0] sw_rx_pop;
  logic [1:0] sw_tx_valid;
  flit_t [1:0] sw_tx_flit;
  logic [1:0] sw_tx_ready;
  logic [1:0][CREDIT_W-1:0] peer_cmd_limit;
  logic [1:0][CREDIT_W-1:0] peer_rsp_limit;
  logic [1:0] link_up;
  logic [1:0] link_reinit;
  logic [1:0] wake;
  logic [1:0][15:0] crc_errors;
  logic [1:0][15:0] replays;

  // BENCH CONTROLS
  int flit_damage_percent = 0;
  int flit_loss_percent = 0;
  int frame_loss_percent = 0;
  int frame_damage_percent = 0;
  int adapter_stall_percent = 0;
  int pop_percent = 90;
  logic [1:0] traffic_on = '0;
  logic [1:0] sink_stop = '0;
  logic [1:0] status_hold = '0;
  logic [1:0] keep_awake = '0;
  logic [1:0] adapter_block = '0;
  logic ready_toggle = 1'b0;           // the adapter's ready toggles every cycle
  logic replay_rate_check = 1'b0;      // replays with the ready high must send a word every cycle
  int rate_checked_words = 0;
  int frame_release [2] = '{0, 0};
  int frame_drop [2] = '{0, 0};
  logic [1:0] frame_spoil = '0;        // every frame of that side arrives with a bad CRC
  int force_length = -1;
  logic [1:0] source_busy;
  int errors = 0;
  int epoch_changes = 0;

  // DEVICES
  for (genvar s = 0; s < 2; s++) begin : g_side
    always_latch begin
      if (!clk) begin
        enable_latched[s] = region_en[s];
      end
    end
    assign gclk[s] = clk & enable_latched[s];

    // Wake flop as in the clock control, awake in reset
    always_ff @(posedge clk) begin
      region_en[s] <= rst[s] | wake[s] | source_busy[s] | keep_awake[s];
    end

    link #(.LINK_ID(s)) u_link (
      .clk(gclk[s]),
      .clk_free(clk),
      .rst(rst[s]),
      .region_en(region_en[s]),
      .tx_valid(tx_valid[s]),
      .tx_ready(tx_ready[s]),
      .tx_data(tx_data[s]),
      .tx_seq(tx_seq[s]),
      .tx_crc(tx_crc[s]),
      .rx_valid(rx_valid[s]),
      .rx_ready(rx_ready[s]),
      .rx_data(rx_data[s]),
      .rx_seq(rx_seq[s]),
      .rx_crc(rx_crc[s]),
      .so_valid(so_valid[s]),
      .so_init(so_init[s]),
      .so_nak(so_nak[s]),
      .so_ack_seq(so_ack_seq[s]),
      .so_cmd_credits(so_cmd_credits[s]),
      .so_rsp_credits(so_rsp_credits[s]),
      .so_crc(so_crc[s]),
      .si_valid(si_valid[s]),
      .si_init(si_init[s]),
      .si_nak(si_nak[s]),
      .si_ack_seq(si_ack_seq[s]),
      .si_cmd_credits(si_cmd_credits[s]),
      .si_rsp_credits(si_rsp_credits[s]),
      .si_crc(si_crc[s]),
      .sw_rx_valid(sw_rx_valid[s]),
      .sw_rx_flit(sw_rx_flit[s]),
      .sw_rx_pop(sw_rx_pop[s]),
      .sw_tx_valid(sw_tx_valid[s]),
      .sw_tx_flit(sw_tx_flit[s]),
      .sw_tx_ready(sw_tx_ready[s]),
      .peer_cmd_limit(peer_cmd_limit[s]),
      .peer_rsp_limit(peer_rsp_limit[s]),
      .link_up(link_up[s]),
      .link_reinit(link_reinit[s]),
      .wake(wake[s]),
      .crc_errors(crc_errors[s]),
      .replays(replays[s])
    );

    // A flit in a receive buffer is offered to the switch in every cycle, the one after its buffer write
    // included, so the link's region must not sleep while the flit waits in the pin register.
    always @(posedge clk) begin
      for (int c = 0; c < 2; c++) begin
        if (!rst[s] && u_link.u_rx.head_valid[c] && !sw_rx_valid[s][c]) begin
          $error("side %0d class %0d: head hidden from the switch at cycle %0d", s, c, cycle);
          errors++;
        end
      end
    end

    // A good flit that finds its buffer full was sent beyond the credits.
    always @(posedge clk) begin
      if (u_link.u_rx.up && !u_link.u_rx.clear && u_link.u_rx.taken && !u_link.u_rx.pad_active
          && (u_link.u_rx.crc_good || u_link.u_rx.crc_abort) && u_link.u_rx.seq_match
          && !u_link.u_rx.room[u_link.u_rx.flit_class]) begin
        $error("side %0d: flit refused by a full receive buffer", s);
        errors++;
      end
    end
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ADAPTERS
  // Each direction has a flit queue and a frame queue, both with a fixed latency and in order.
  typedef struct {
    logic [FLIT_W-1:0] data;
    logic [SEQ_W-1:0] seq;
    logic [15:0] crc;
    longint unsigned due;
  } wire_flit_t;

  typedef struct {
    logic init;
    logic nak;
    logic [SEQ_W-1:0] ack;
    logic [CREDIT_W-1:0] cmd;
    logic [CREDIT_W-1:0] rsp;
    logic [7:0] crc;
    longint unsigned due;
  } wire_frame_t;

  wire_flit_t flit_queue [2][$];
  wire_frame_t frame_queue [2][$];

  // Direction s carries side s's transmit pins to side 1-s.
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      automatic int o = 1 - s;
      automatic wire_flit_t flit;
      automatic wire_frame_t frame;

      // FLITS
      if (rx_valid[o] && rx_ready[o]) begin
        void'(flit_queue[s].pop_front());
      end
      if (tx_valid[s] && tx_ready[s] && tx_crc[s] != crc16(tx_seq[s], tx_data[s])
          && tx_crc[s] != ~crc16(tx_seq[s], tx_data[s])) begin
        $error("side %0d: flit %0d sent with CRC %h", s, tx_seq[s], tx_crc[s]);
        errors++;
      end
      if (tx_valid[s] && tx_ready[s]) begin
        flit.data = tx_data[s];
        flit.seq = tx_seq[s];
        flit.crc = tx_crc[s];
        flit.due = cycle + FLIT_LATENCY;
        if (chance(flit_damage_percent)) begin
          automatic int unsigned position = $urandom_range(FLIT_W - 1);
          flit.data[position] ^= 1'b1;
        end
        if (!chance(flit_loss_percent)) begin
          flit_queue[s].push_back(flit);
        end
      end
      if (ready_toggle) begin
        tx_ready[s] <= !tx_ready[s] && (flit_queue[s].size() < ADAPTER_DEPTH);
      end else begin
        tx_ready[s] <= (flit_queue[s].size() < ADAPTER_DEPTH) && !adapter_block[s] && !chance(adapter_stall_percent);
      end
      if (flit_queue[s].size() != 0 && flit_queue[s][0].due <= cycle + 1) begin
        rx_valid[o] <= 1'b1;
        rx_data[o] <= flit_queue[s][0].data;
        rx_seq[o] <= flit_queue[s][0].seq;
        rx_crc[o] <= flit_queue[s][0].crc;
      end else begin
        rx_valid[o] <= 1'b0;
      end

      // FRAMES
      if (so_valid[s]) begin
        frame.init = so_init[s];
        frame.nak = so_nak[s];
        frame.ack = so_ack_seq[s];
        frame.cmd = so_cmd_credits[s];
        frame.rsp = so_rsp_credits[s];
        frame.crc = so_crc[s];
        frame.due = cycle + STATUS_LATENCY;
        if (chance(frame_damage_percent) || frame_spoil[s]) begin
          automatic int unsigned position = $urandom_range(7);
          frame.crc[position] ^= 1'b1;
        end
        if (frame_drop[s] != 0) begin
          frame_drop[s]--;
        end else if (!chance(frame_loss_percent)) begin
          frame_queue[s].push_back(frame);
        end
      end
      if ((!status_hold[s] || frame_release[s] != 0) && frame_queue[s].size() != 0
          && frame_queue[s][0].due <= cycle + 1) begin
        if (status_hold[s]) begin
          frame_release[s]--;
        end
        frame = frame_queue[s].pop_front();
        si_valid[o] <= 1'b1;
        si_init[o] <= frame.init;
        si_nak[o] <= frame.nak;
        si_ack_seq[o] <= frame.ack;
        si_cmd_credits[o] <= frame.cmd;
        si_rsp_credits[o] <= frame.rsp;
        si_crc[o] <= frame.crc;
      end else begin
        si_valid[o] <= 1'b0;
      end
    end
  end

  // SOURCES
  // A source stands for the switch. It sends with whole-packet credits and drops the rest of a packet when the
  // link falls.
  logic [1:0] out_valid = '0;
  flit_t [1:0] out_flit;
  logic [1:0] in_packet = '0;
  logic [1:0] packet_class;
  int packet_length [2];
  int packet_index [2];
  bit packet_aborted [2];
  int unsigned next_id [2][2];
  logic [1:0][1:0][CREDIT_W-1:0] sent;
  bit sent_since_change [2][2];
  int packets_done [2];

  assign source_busy = out_valid;

  for (genvar s = 0; s < 2; s++) begin : g_source
    assign sw_tx_valid[s] = out_valid[s] & region_en[s];
    assign sw_tx_flit[s] = out_flit[s];
  end

  function automatic logic [FLIT_W-1:0] body_data(int unsigned id, int index);
    return {id[31:0], 24'h0, 8'(index)};
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      automatic logic consumed = out_valid[s] && sw_tx_ready[s];
      automatic logic busy = out_valid[s] && !consumed;
      if (!link_up[s] || rst[s]) begin
        sent[s] <= '0;
        in_packet[s] <= 1'b0;
        out_valid[s] <= 1'b0;
      end else begin
        if (consumed && out_flit[s].last) begin
          in_packet[s] <= 1'b0;
          packets_done[s]++;
          if (!packet_aborted[s]) begin
            next_id[s][packet_class[s]]++;
            sent_since_change[s][packet_class[s]] = 1'b1;
          end
        end
        if (busy) begin
          // held until taken
        end else if (in_packet[s] && !(consumed && out_flit[s].last)) begin
          automatic int index = packet_index[s] + 1;
          packet_index[s] <= index;
          out_valid[s] <= 1'b1;
          out_flit[s].data <= body_data(next_id[s][packet_class[s]], index);
          out_flit[s].last <= index == packet_length[s];
          out_flit[s].aborted <= packet_aborted[s] && index == packet_length[s];
        end else if (traffic_on[s] && chance(60)) begin
          automatic logic c = (force_length >= 0) ? 1'b0 : 1'($urandom_range(1));
          automatic int length;
          automatic logic [3:0] packet_type;
          automatic logic [CREDIT_W-1:0] limit = c ? peer_rsp_limit[s] : peer_cmd_limit[s];
          automatic logic [FLIT_W-1:0] header = '0;
          case ($urandom_range(2))
            0: length = c ? 0 : 1;
            1: length = c ? 1 : 2;
            default: length = c ? 1 : 8;
          endcase
          if (force_length >= 0) begin
            length = force_length;
          end
          packet_type = c ? ((length == 0) ? TYPE_WRITE_RSP : TYPE_READ_RSP)
                          : ((length == 1) ? TYPE_AP_READ : (length == 2) ? TYPE_AP_WRITE : TYPE_DL_WRITE);
          if (CREDIT_W'(limit - sent[s][c]) >= CREDIT_W'(length + 1)) begin
            header[HDR_TYPE_MSB:HDR_TYPE_LSB] = packet_type;
            header[HDR_CLASS] = c;
            header[HDR_LEN_MSB:HDR_LEN_LSB] = 4'(length);
            header[31:0] = next_id[s][c];
            sent[s][c] <= sent[s][c] + CREDIT_W'(length + 1);
            packet_class[s] <= c;
            packet_length[s] = length;
            packet_index[s] <= 0;
            packet_aborted[s] = (force_length < 0) && chance(3);
            in_packet[s] <= length != 0;
            out_valid[s] <= 1'b1;
            out_flit[s].data <= header;
            out_flit[s].last <= length == 0;
            out_flit[s].aborted <= packet_aborted[s] && length == 0;
          end else begin
            out_valid[s] <= 1'b0;
          end
        end else begin
          out_valid[s] <= 1'b0;
        end
      end
    end
  end

  // EPOCHS
  // Packets accepted by a link may be lost only when either end re-initializes.
  bit change_seen [2][2];
  int reinit_count [2] = '{0, 0};
  bit [1:0] crc_error_seen = '0;
  bit [1:0] replay_seen = '0;
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (link_reinit[s]) begin
        reinit_count[s]++;
      end
      crc_error_seen[s] |= crc_errors[s] != '0;
      replay_seen[s] |= replays[s] != '0;
    end
    if (rst != '0 || link_reinit != '0) begin
      epoch_changes++;
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 2; c++) begin
          change_seen[s][c] = 1'b1;
          sent_since_change[s][c] = 1'b0;
        end
      end
    end
  end

  // SINKS
  // Side o's sink checks the packets that side 1-o sent, class by class.
  bit sink_in_packet [2][2];
  int sink_length [2][2];
  int sink_index [2][2];
  int unsigned sink_id [2][2];
  bit sink_aborted [2][2];
  longint sink_last_good [2][2];
  int delivered [2];
  int aborted_packets [2] = '{0, 0};
  longint unsigned last_progress = 0;

  initial begin
    for (int o = 0; o < 2; o++) begin
      for (int c = 0; c < 2; c++) begin
        sink_last_good[o][c] = -1;
        next_id[o][c] = 0;
        sink_in_packet[o][c] = 1'b0;
      end
      packets_done[o] = 0;
      delivered[o] = 0;
    end
  end

  always @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      for (int c = 0; c < 2; c++) begin
        if (rst[o]) begin
          sink_in_packet[o][c] = 1'b0;
        end else if (sw_rx_pop[o][c] && sw_rx_valid[o][c]) begin
          automatic flit_t flit = sw_rx_flit[o][c];
          last_progress = cycle;
          if (!sink_in_packet[o][c]) begin
            sink_length[o][c] = int'(flit.data[HDR_LEN_MSB:HDR_LEN_LSB]);
            sink_index[o][c] = 0;
            sink_id[o][c] = flit.data[31:0];
            sink_aborted[o][c] = flit.aborted;
            if (flit.data[HDR_CLASS] != 1'(c)) begin
              $error("side %0d class %0d: header of class %0d in this buffer", o, c, flit.data[HDR_CLASS]);
              errors++;
            end
          end else begin
            sink_index[o][c]++;
            sink_aborted[o][c] |= flit.aborted;
            if (!flit.aborted && flit.data != body_data(sink_id[o][c], sink_index[o][c])) begin
              $error("side %0d class %0d: packet %0d flit %0d holds %h", o, c, sink_id[o][c], sink_index[o][c],
                     flit.data);
              errors++;
            end
          end
          if (flit.last != (sink_index[o][c] == sink_length[o][c])) begin
            $error("side %0d class %0d: last mark at flit %0d of %0d", o, c, sink_index[o][c], sink_length[o][c]);
            errors++;
          end
          sink_in_packet[o][c] = !flit.last;
          if (flit.last && sink_aborted[o][c]) begin
            aborted_packets[o]++;
          end
          if (flit.last && !sink_aborted[o][c]) begin
            automatic longint id = longint'(sink_id[o][c]);
            if (id <= sink_last_good[o][c]) begin
              $error("side %0d class %0d: packet %0d repeated or out of order after %0d", o, c, id,
                     sink_last_good[o][c]);
              errors++;
            end else if (id != sink_last_good[o][c] + 1 && !change_seen[1 - o][c]) begin
              $error("side %0d class %0d: packets %0d to %0d lost without a re-init", o, c,
                     sink_last_good[o][c] + 1, id - 1);
              errors++;
            end
            sink_last_good[o][c] = id;
            change_seen[1 - o][c] = 1'b0;
            delivered[o]++;
          end
        end
      end
      for (int c = 0; c < 2; c++) begin
        sw_rx_pop[o][c] <= !sink_stop[o] && chance(pop_percent);
      end
    end
  end

  // REPLAY RATE
  // With the ready high, a replay that has sent its first word sends one every cycle until its last, and no
  // replayed word may wait for the retry buffer. A replay that starts again, or a stall of the adapter,
  // ends the run of words that is judged.
  for (genvar s = 0; s < 2; s++) begin : g_rate
    bit rate_run = 1'b0;
    int settle = 0;                    // cycles until the words on the pins belong to the latest replay
    always @(posedge clk) begin
      automatic logic replaying_now = g_side[s].u_link.u_tx.replaying;
      automatic logic more = g_side[s].u_link.u_tx.replay_seq != g_side[s].u_link.u_tx.next_seq
                             || g_side[s].u_link.u_tx.read_valid || g_side[s].u_link.u_tx.replay_valid;
      if (g_side[s].u_link.u_tx.replay_start) begin
        settle = 4;
      end else if (settle != 0) begin
        settle--;
      end
      if (!replay_rate_check || !replaying_now || settle != 0 || !tx_ready[s]) begin
        rate_run = 1'b0;
      end else if (tx_valid[s]) begin
        rate_run = 1'b1;
        rate_checked_words++;
      end else if (rate_run && more) begin
        $error("side %0d: replay paused at cycle %0d with the ready high", s, cycle);
        errors++;
        rate_run = 1'b0;
      end
    end
  end

  // A link that holds work must move it.
  always @(posedge clk) begin
    if ((traffic_on != '0 || out_valid != '0) && cycle - last_progress > STALL_LIMIT) begin
      $error("no flit delivered for %0d cycles", STALL_LIMIT);
      errors++;
      last_progress = cycle;
    end
  end

  // TASKS
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_side(int s, int cycles);
    rst[s] <= 1'b1;
    step(cycles);
    rst[s] <= 1'b0;
  endtask

  task automatic wait_up(int limit);
    int waited = 0;
    while (!(link_up[0] && link_up[1]) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!(link_up[0] && link_up[1])) begin
      $error("link init did not complete within %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic errors_off();
    flit_damage_percent = 0;
    flit_loss_percent = 0;
    frame_loss_percent = 0;
    frame_damage_percent = 0;
    adapter_stall_percent = 0;
  endtask

  // Stop the traffic, let every flit and count settle, and check that nothing sent was lost.
  task automatic drain_and_check(int limit);
    int waited = 0;
    traffic_on = '0;
    sink_stop = '0;
    status_hold = '0;
    last_progress = cycle;
    while ((out_valid != '0 || wake != '0 || region_en != '0) && waited < limit) begin
      step(1);
      waited++;
    end
    if (out_valid != '0 || wake != '0) begin
      $error("link still busy after %0d cycles of drain (wake %b)", limit, wake);
      errors++;
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 2; c++) begin
        if (sent_since_change[s][c] && sink_last_good[1 - s][c] != longint'(next_id[s][c]) - 1) begin
          $error("side %0d class %0d: last packet sent %0d, last delivered %0d", s, c, next_id[s][c] - 1,
                 sink_last_good[1 - s][c]);
          errors++;
        end
      end
    end
  endtask

  // DIRECTED CASES
  `include "link_stale_init.sv"
  `include "link_credit_reinit.sv"
  `include "link_reinit_mid_packet.sv"
  `include "link_replay_toggle.sv"
  `include "link_status_repair.sv"
  `include "link_wake_single.sv"

  // RANDOM RUN
  task automatic random_run();
    wait_up(1000);

    // clean traffic both ways
    traffic_on = 2'b11;
    step(3000);

    // damaged and lost flits and frames, adapter stalls, slow sinks
    flit_damage_percent = 2;
    flit_loss_percent = 1;
    frame_loss_percent = 5;
    frame_damage_percent = 3;
    adapter_stall_percent = 20;
    pop_percent = 50;
    step(8000);

    // credits run out while a sink stops
    sink_stop = 2'b01;
    step(1500);
    sink_stop = 2'b00;
    step(1500);

    // resets of either end in mid-traffic
    for (int i = 0; i < 4; i++) begin
      step($urandom_range(200, 1500));
      reset_side($urandom_range(1), $urandom_range(1, 5));
    end
    wait_up(2000);
    errors_off();
    pop_percent = 90;
    step(3000);
    drain_and_check(3000);

    // traffic from sleep, with both regions asleep and then one side starting again
    if (region_en != '0) begin
      $error("regions still awake after the drain");
      errors++;
    end
    traffic_on = 2'b10;
    step(2000);
    drain_and_check(3000);

    if (crc_error_seen != 2'b11 || replay_seen != 2'b11) begin
      $error("CRC errors seen %b, replays seen %b, on both sides expected", crc_error_seen, replay_seen);
      errors++;
    end
  endtask

  // MAIN
  initial begin
    string name;
    rst = 2'b11;
    for (int s = 0; s < 2; s++) begin
      out_flit[s] = '0;
      sent[s] = '0;
      for (int c = 0; c < 2; c++) begin
        change_seen[s][c] = 1'b0;
        sent_since_change[s][c] = 1'b0;
      end
    end
    step(4);
    rst = 2'b00;
    if (!$value$plusargs("case=%s", name)) begin
      name = "random";
    end
    case (name)
      "random": random_run();
      "stale_init": case_stale_init();
      "credit_reinit": case_credit_reinit();
      "reinit_mid_packet": case_reinit_mid_packet();
      "replay_toggle": case_replay_toggle();
      "status_repair": case_status_repair();
      "wake_single": case_wake_single();
      default: begin
        $error("unknown case %s", name);
        errors++;
      end
    endcase
    $display("link_tb %s: %0d packets delivered, %0d epoch changes, crc errors %0d/%0d, replays %0d/%0d",
             name, delivered[0] + delivered[1], epoch_changes, crc_errors[0], crc_errors[1], replays[0], replays[1]);
    if (errors != 0) begin
      $error("link_tb %s: FAILED with %0d errors", name, errors);
    end else begin
      $display("link_tb %s: PASSED", name);
    end
    $finish;
  end

endmodule
