`timescale 1ns/1ps

package endpoint_pkg;
  import sines_pkg::*;

  localparam int TURNAROUND = 40;
  localparam int HOST_TAGS = 8;                 // the OUTSTANDING register

  typedef struct packed {
    logic [31:0] due;
    logic has_data;
    logic [63:0] header;
    logic [63:0] data;
  } answer_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [3:0] dest;
    logic check_data;
    logic [63:0] address;
    logic [63:0] expected;
  } request_t;

  // Contents of a word that no packet has written.
  function automatic logic [63:0] pattern(input int die, input logic [63:0] address);
    logic [7:0] die_byte;
    die_byte = 8'(die);
    return {die_byte, 24'h5A5A5A ^ address[26:3], address[31:3], 3'b000};
  endfunction

  // Byte strobes of an AP access, over the lanes of the address aligned down to the size.
  function automatic logic [7:0] access_strobes(input logic [2:0] size, input logic [63:0] address);
    case (size)
      3'd0: return 8'h01 << address[2:0];
      3'd1: return 8'h03 << {address[2:1], 1'b0};
      default: return 8'h0F << {address[2], 2'b00};
    endcase
  endfunction

  function automatic logic [63:0] strobe_mask(input logic [7:0] strb);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8*i +: 8] = {8{strb[i]}};
    end
    return mask;
  endfunction

  // Packet layer of a die with its memory, command execution, answers, own requests and header checks
  class endpoint;
    int die;
    string name;
    int errors;
    logic [63:0] memory [logic [60:0]];

    // RECEIVED PACKETS
    logic [63:0] command_flits [$];
    bit command_aborted;
    logic [63:0] response_flits [$];
    bit response_aborted;
    int commands;
    int host_commands;
    int aborted_packets;
    int download_packets;
    int responses;
    int stale_responses;
    int error_responses;
    logic [63:0] last_header;
    logic [63:0] last_address;
    logic [63:0] last_data;
    logic [4:0] next_host_tag;

    // ANSWERS
    answer_t answers [$];
    bit owed [32];
    int late_cycles;
    bit mute;
    int drop_answers;                   // next answers never sent
    int hold_answers;                   // next answers kept back until release_held
    answer_t held [$];
    bit pause_answers;                  // answers wait until this is cleared
    int die_lines;                      // download lines that other dies may still send here

    // OWN REQUESTS
    logic [4:0] next_tag;
    request_t requests [logic [4:0]];
    bit reinit_seen;
    int lost_requests;
    logic [1:0] expected_status;

    // PACKETS TO SEND
    logic [63:0] send_flits [$];
    int send_lengths [$];
    bit send_class [$];

    function new(input int die_number, input string die_name);
      die = die_number;
      name = die_name;
      next_tag = '0;
      next_host_tag = '0;
      expected_status = STATUS_OK;
      last_header = '0;
      last_address = '0;
      last_data = '0;
      late_cycles = 0;
      mute = 0;
      drop_answers = 0;
      hold_answers = 0;
      pause_answers = 0;
      die_lines = 0;
      for (int i = 0; i < 32; i++) begin
        owed[i] = 0;
      end
    endfunction

    function void fail(input string message);
      errors++;
      $error("%s: %s", name, message);
      $display("BENCH FAIL %s: %s", name, message);
    endfunction

    // MEMORY
    function logic [63:0] peek(input logic [63:0] address);
      if (memory.exists(address[63:3])) begin
        return memory[address[63:3]];
      end
      return pattern(die, address);
    endfunction

    function void poke(input logic [63:0] address, input logic [63:0] word);
      memory[address[63:3]] = word;
    endfunction

    function void write_bytes(input logic [63:0] address, input logic [63:0] word, input logic [7:0] strb);
      logic [63:0] mask;
      mask = strobe_mask(strb);
      poke(address, (peek(address) & ~mask) | (word & mask));
    endfunction

    // RECEIVE
    // Returns 1 when the flit completed a packet.
    function bit take(input bit packet_class, input logic [63:0] data, input bit aborted, input int last,
                      input longint now);
      int length;
      bit complete;
      if (packet_class == CLASS_CMD) begin
        command_flits.push_back(data);
        command_aborted |= aborted;
        length = int'(command_flits[0][HDR_LEN_MSB:HDR_LEN_LSB]) + 1;
        complete = command_flits.size() >= length;
      end else begin
        response_flits.push_back(data);
        response_aborted |= aborted;
        length = int'(response_flits[0][HDR_LEN_MSB:HDR_LEN_LSB]) + 1;
        complete = response_flits.size() >= length;
      end
      if (last >= 0 && bit'(last) != complete) begin
        fail($sformatf("last flag %0d disagrees with len %0d", last, length - 1));
      end
      if (!complete) begin
        return 0;
      end
      if (packet_class == CLASS_CMD) begin
        command(now);
        command_flits.delete();
        command_aborted = 0;
      end else begin
        response(now);
        response_flits.delete();
        response_aborted = 0;
      end
      return 1;
    endfunction

    function void check_common(input logic [63:0] header, input bit packet_class);
      logic [3:0] kind;
      kind = header[HDR_TYPE_MSB:HDR_TYPE_LSB];
      if (header[HDR_CLASS] != packet_class) begin
        fail($sformatf("header %h has class %0d", header, header[HDR_CLASS]));
      end
      if (header[HDR_DEST_MSB:HDR_DEST_LSB] != 4'(die)) begin
        fail($sformatf("header %h has dest %0d", header, header[HDR_DEST_MSB:HDR_DEST_LSB]));
      end
      if (header[HDR_LEN_MSB:HDR_LEN_LSB] != body_flits(kind)) begin
        fail($sformatf("header %h has len %0d", header, header[HDR_LEN_MSB:HDR_LEN_LSB]));
      end
    endfunction

    function void command(input longint now);
      logic [63:0] header;
      logic [3:0] kind;
      logic [3:0] src;
      logic [4:0] tag;
      logic [2:0] size;
      logic [7:0] strb;
      logic [63:0] address;
      answer_t answer;
      header = command_flits[0];
      if (command_aborted) begin
        aborted_packets++;
        return;
      end
      kind = header[HDR_TYPE_MSB:HDR_TYPE_LSB];
      src = header[HDR_SRC_MSB:HDR_SRC_LSB];
      tag = header[HDR_TAG_MSB:HDR_TAG_LSB];
      size = header[HDR_SIZE_MSB:HDR_SIZE_LSB];
      strb = header[HDR_STRB_MSB:HDR_STRB_LSB];
      commands++;
      last_header = header;
      check_common(header, CLASS_CMD);
      if (src > 4'd8 && src != DIE_HOST) begin
        fail($sformatf("command %h has src %0d", header, src));
      end

      // Host tags
      if (src == DIE_HOST) begin
        host_commands++;
        if (tag >= HOST_TAGS) begin
          fail($sformatf("host command %h has tag %0d", header, tag));
        end
        if (owed[tag]) begin
          fail($sformatf("host tag %0d reused while its answer is still owed", tag));
        end
        if (tag != next_host_tag) begin
          $display("%s: host tag %0d after %0d (a gap is expected only after discards)", name, tag,
                   next_host_tag);
        end
        next_host_tag = 5'((int'(tag) + 1) % HOST_TAGS);
        owed[tag] = 1;
      end

      answer.due = 32'(now + TURNAROUND + late_cycles);
      answer.header = '0;
      answer.header[HDR_CLASS] = CLASS_RSP;
      answer.header[HDR_DEST_MSB:HDR_DEST_LSB] = src;
      answer.header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(die);
      answer.header[HDR_TAG_MSB:HDR_TAG_LSB] = tag;
      answer.has_data = 0;
      answer.data = '0;

      case (kind)
        TYPE_AP_READ: begin
          address = command_flits[1];
          last_address = address;
          if (header[31:0] != '0 || size > 3'd2) begin
            fail($sformatf("AP read header %h has stray bits or size", header));
          end
          answer.header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_READ_RSP;
          answer.header[HDR_LEN_MSB:HDR_LEN_LSB] = 4'd1;
          answer.has_data = 1;
          answer.data = peek(address);
        end
        TYPE_AP_WRITE: begin
          address = command_flits[1];
          last_address = address;
          last_data = command_flits[2];
          if (header[31:8] != '0 || size > 3'd2) begin
            fail($sformatf("AP write header %h has stray bits or size", header));
          end
          if (strb != access_strobes(size, address)) begin
            fail($sformatf("AP write strb %h for size %0d at %h", strb, size, address));
          end
          if ((command_flits[2] & ~strobe_mask(strb)) != '0) begin
            fail($sformatf("AP write data %h has bytes outside strb %h", command_flits[2], strb));
          end
          write_bytes(address, command_flits[2], strb);
          answer.header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_WRITE_RSP;
        end
        TYPE_DL_WRITE: begin
          if (header[41:40] != '0 || (src != DIE_HOST && die_lines == 0)) begin
            fail($sformatf("download header %h has stray bits or src", header));
          end
          for (int k = 0; k < 8; k++) begin
            poke({18'd0, header[HDR_LINE_MSB:HDR_LINE_LSB], 6'd0} + 64'(8 * k), command_flits[1 + k]);
          end
          if (src == DIE_HOST) begin
            download_packets++;
          end else begin
            die_lines--;
          end
          answer.header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_WRITE_RSP;
        end
        default: begin
          fail($sformatf("command header %h has type %0d", header, kind));
        end
      endcase

      if (mute) begin
        return;
      end
      if (drop_answers > 0) begin
        drop_answers--;
        return;
      end
      if (hold_answers > 0) begin
        hold_answers--;
        held.push_back(answer);
        return;
      end
      answers.push_back(answer);
    endfunction

    // Held answers go out now, oldest first, ahead of those not yet due.
    function void release_held(input longint now);
      while (held.size() > 0) begin
        held[held.size() - 1].due = 32'(now);
        answers.push_front(held.pop_back());
      end
    endfunction

    function void response(input longint now);
      logic [63:0] header;
      logic [3:0] kind;
      logic [4:0] tag;
      request_t request;
      header = response_flits[0];
      if (response_aborted) begin
        aborted_packets++;
        return;
      end
      kind = header[HDR_TYPE_MSB:HDR_TYPE_LSB];
      tag = header[HDR_TAG_MSB:HDR_TAG_LSB];
      check_common(header, CLASS_RSP);
      if (!requests.exists(tag)) begin
        if (reinit_seen) begin
          stale_responses++;
        end else begin
          fail($sformatf("response %h has no request outstanding", header));
        end
        return;
      end
      request = requests[tag];
      requests.delete(tag);
      responses++;
      if (header[HDR_SRC_MSB:HDR_SRC_LSB] != request.dest) begin
        fail($sformatf("response %h from the wrong die, request went to %0d", header, request.dest));
      end
      if (header[HDR_STATUS_MSB:HDR_STATUS_LSB] != expected_status) begin
        error_responses++;
        fail($sformatf("response %h has status %0d", header, header[HDR_STATUS_MSB:HDR_STATUS_LSB]));
      end
      if (header[39:0] != '0) begin
        fail($sformatf("response %h has stray bits", header));
      end
      if (request.kind == TYPE_AP_READ) begin
        if (kind != TYPE_READ_RSP) begin
          fail($sformatf("read answered by %h", header));
        end else if (request.check_data && response_flits[1] != request.expected) begin
          fail($sformatf("read of die %0d at %h returned %h, expected %h", request.dest, request.address,
                         response_flits[1], request.expected));
        end
      end else if (kind != TYPE_WRITE_RSP) begin
        fail($sformatf("write answered by %h", header));
      end
    endfunction

    // SEND
    function void queue_packet(input bit packet_class, input logic [63:0] header, input logic [63:0] body [$]);
      send_flits.push_back(header);
      foreach (body[i]) begin
        send_flits.push_back(body[i]);
      end
      send_lengths.push_back(1 + body.size());
      send_class.push_back(packet_class);
    endfunction

    function void due_answers(input longint now);
      logic [63:0] body [$];
      if (pause_answers) begin
        return;
      end
      while (answers.size() > 0 && longint'(answers[0].due) <= now) begin
        body.delete();
        if (answers[0].has_data) begin
          body.push_back(answers[0].data);
        end
        if (answers[0].header[HDR_DEST_MSB:HDR_DEST_LSB] == DIE_HOST) begin
          owed[answers[0].header[HDR_TAG_MSB:HDR_TAG_LSB]] = 0;
        end
        queue_packet(CLASS_RSP, answers[0].header, body);
        void'(answers.pop_front());
      end
    endfunction

    // Own command to another die. Returns 0 when every tag is in use.
    function bit request(input logic [3:0] dest, input logic [3:0] kind, input logic [63:0] address,
                         input logic [63:0] data, input logic [63:0] expected, input bit check_data);
      logic [63:0] header;
      logic [63:0] body [$];
      request_t entry;
      if (requests.exists(next_tag)) begin
        return 0;
      end
      header = '0;
      header[HDR_TYPE_MSB:HDR_TYPE_LSB] = kind;
      header[HDR_CLASS] = CLASS_CMD;
      header[HDR_DEST_MSB:HDR_DEST_LSB] = dest;
      header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(die);
      header[HDR_TAG_MSB:HDR_TAG_LSB] = next_tag;
      header[HDR_LEN_MSB:HDR_LEN_LSB] = body_flits(kind);
      body.push_back(address);
      if (kind == TYPE_AP_WRITE) begin
        header[HDR_SIZE_MSB:HDR_SIZE_LSB] = 3'd2;
        header[HDR_PROT_MSB:HDR_PROT_LSB] = 7'h43;
        header[HDR_STRB_MSB:HDR_STRB_LSB] = access_strobes(3'd2, address);
        body.push_back(data & strobe_mask(access_strobes(3'd2, address)));
      end else begin
        header[HDR_SIZE_MSB:HDR_SIZE_LSB] = 3'd2;
        header[HDR_PROT_MSB:HDR_PROT_LSB] = 7'h43;
      end
      entry.kind = kind;
      entry.dest = dest;
      entry.check_data = check_data;
      entry.address = address;
      entry.expected = expected;
      requests[next_tag] = entry;
      next_tag++;
      queue_packet(CLASS_CMD, header, body);
      return 1;
    endfunction

    // Download line to another die, answered by a write response. The caller allows it at the destination.
    function bit request_line(input logic [3:0] dest, input logic [39:0] line, input logic [63:0] words [8]);
      logic [63:0] header;
      logic [63:0] body [$];
      request_t entry;
      if (requests.exists(next_tag)) begin
        return 0;
      end
      header = '0;
      header[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_DL_WRITE;
      header[HDR_CLASS] = CLASS_CMD;
      header[HDR_DEST_MSB:HDR_DEST_LSB] = dest;
      header[HDR_SRC_MSB:HDR_SRC_LSB] = 4'(die);
      header[HDR_TAG_MSB:HDR_TAG_LSB] = next_tag;
      header[HDR_LEN_MSB:HDR_LEN_LSB] = 4'd8;
      header[HDR_LINE_MSB:HDR_LINE_LSB] = line;
      foreach (words[k]) begin
        body.push_back(words[k]);
      end
      entry.kind = TYPE_DL_WRITE;
      entry.dest = dest;
      entry.check_data = 0;
      entry.address = {18'd0, line, 6'd0};
      entry.expected = '0;
      requests[next_tag] = entry;
      next_tag++;
      queue_packet(CLASS_CMD, header, body);
      return 1;
    endfunction

    // The link re-initialized, so every packet, answer and request in flight is gone.
    function void reinit();
      command_flits.delete();
      command_aborted = 0;
      response_flits.delete();
      response_aborted = 0;
      answers.delete();
      held.delete();
      for (int i = 0; i < 32; i++) begin
        owed[i] = 0;
      end
      lost_requests += requests.num();
      requests.delete();
      send_flits.delete();
      send_lengths.delete();
      send_class.delete();
      next_host_tag = '0;
      reinit_seen = 1;
    endfunction

    function int busy();
      return answers.size() + held.size() + requests.num() + send_lengths.size() + command_flits.size()
             + response_flits.size();
    endfunction
  endclass

  // Knobs, counts and logs of one link end, reachable through a handle.
  class link_control;
    // KNOBS
    int corrupt_flits;                 // next new flits sent with a flipped data bit
    bit corrupt_headers_only;
    int force_drops;                   // next received flits dropped as if damaged
    bit drop_body_only;
    bit suppress_nak;                  // the nak of a forced drop is lost
    int damage_frames;                 // next status frames sent with a bad CRC
    int lose_frames;                   // next status frames not sent at all
    bit frame_request;                 // send a status frame now, as after lost ones
    int ignore_frames;                 // next status frames from the block lost
    int damage_frames_in;              // next status frames from the block seen with a bad CRC-8
    bit repeat_while_waiting;          // repeat the last frame every 16 cycles while a packet waits for credits
    bit dead;                          // stop taking flits
    bit stall;                         // stop draining the receive buffers
    bit stall_commands;                // stop draining the command buffer only
    int hold_reset;                    // cycles left in own reset
    int tx_gap;                        // idle cycles between new flits
    int ready_pct;                     // tx_ready high in this percentage of cycles
    int drain_period;                  // cycles per command flit taken from the receive buffer
    int rsp_depth;                     // response buffer depth, advertised from the next initialization
    bit peer_corrupts;                 // damaged flits from the other side are expected
    int abort_host_answers;            // next answers to the host sent with only the header aborted
    logic [63:0] abort_headers [$];    // packets with these headers sent with only the header aborted
    // COUNTS
    int crc_drops;
    int naks_sent;
    int naks_received;
    int nak_replays;
    int timer_replays;
    int reinits;
    int flits_sent;
    int flits_received;
    int duplicates;
    int frames_received;
    int window_peak;                   // most new flits seen beyond the last ack delivered to the block
    int frames_damaged;
    int cmd_room;                      // command credits held toward the block
    // LOGS
    longint header_in_cycle [$];       // headers seen at the block's tx pins, first cycle shown
    logic [63:0] header_in_data [$];
    longint header_out_cycle [$];      // headers shown on the block's rx pins, first cycle shown
    logic [63:0] header_out_data [$];
    longint download_cycle [$];
    logic [39:0] download_line [$];
    bit up;
    bit quiet;
    int errors;

    function new();
      ready_pct = 100;
      drain_period = 1;
      rsp_depth = 32;
    endfunction
  endclass

endpackage

// Peer die at the far end of a die link.
module die_model
  import sines_pkg::*;
  import endpoint_pkg::*;
#(
  parameter int DIE = 1,
  parameter int BLOCK_DEPTH = 16
) (
  input  logic clk,
  input  logic observe,

  // FLITS FROM THE BLOCK
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  input  logic [6:0] tx_seq,
  input  logic [15:0] tx_crc,

  // FLITS TO THE BLOCK
  output logic rx_valid,
  input  logic rx_ready,
  output logic [63:0] rx_data,
  output logic [6:0] rx_seq,
  output logic [15:0] rx_crc,

  // STATUS FROM THE BLOCK
  input  logic so_valid,
  input  logic so_init,
  input  logic so_nak,
  input  logic [6:0] so_ack_seq,
  input  logic [7:0] so_cmd_credits,
  input  logic [7:0] so_rsp_credits,
  input  logic [7:0] so_crc,

  // STATUS TO THE BLOCK
  output logic si_valid,
  output logic si_init,
  output logic si_nak,
  output logic [6:0] si_ack_seq,
  output logic [7:0] si_cmd_credits,
  output logic [7:0] si_rsp_credits,
  output logic [7:0] si_crc
);

  localparam int DEPTH = 32;
  localparam int STATUS_INTERVAL = 16;
  localparam int STATUS_REPEATS = 2;
  localparam int REPLAY_TIMEOUT = 256;
  localparam int WINDOW = 63;

  typedef enum logic [1:0] {
    INIT1,
    INIT2,
    UP
  } link_state_t;

  endpoint ep = new(DIE, $sformatf("die%0d", DIE));
  link_control ctl = new();
  link_state_t state;
  longint cycle;

  // TRANSMIT SIDE
  logic [63:0] retry_data [128];
  bit retry_abort [128];
  logic [6:0] new_seq;
  logic [6:0] acked_seq;
  logic [6:0] send_seq;
  logic [7:0] peer_cmd_limit;
  logic [7:0] peer_rsp_limit;
  logic [7:0] sent_cmd;
  logic [7:0] sent_rsp;
  logic [63:0] stream_data [$];
  bit stream_abort [$];
  bit stream_header [$];
  int replay_timer;
  int present_kind;                  // 0 none, 1 replay, 2 new
  logic [6:0] present_seq;
  bit present_corrupt;
  longint present_first;
  int gap_count;

  // RECEIVE SIDE
  logic [6:0] expect_seq;
  bit episode;
  bit nak_due;
  logic [64:0] buffer_cmd [$];
  logic [64:0] buffer_rsp [$];
  int rx_left;
  bit rx_class;
  logic [7:0] released_cmd;
  logic [7:0] released_rsp;
  bit seen_valid;
  logic [6:0] seen_seq;
  longint seen_first;
  logic [6:0] ack_delivered;         // ack_seq of the last good frame sent while up
  int rsp_depth;

  // STATUS OUT
  int status_timer;
  int repeats;
  logic [22:0] last_counts;
  bit frame_now;

  initial begin
    cycle = 0;
    ctl.ready_pct = 100;
    rx_class = 0;
    seen_valid = 0;
    seen_seq = '0;
    seen_first = 0;
    present_seq = '0;
    present_first = 0;
    last_counts = '0;
    status_timer = 0;
    gap_count = 0;
    ctl.hold_reset = 0;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_seq = '0;
    rx_crc = '0;
    si_valid = 1'b0;
    si_init = 1'b0;
    si_nak = 1'b0;
    si_ack_seq = '0;
    si_cmd_credits = '0;
    si_rsp_credits = '0;
    si_crc = '0;
    enter_init1();
    ctl.reinits = 0;
    ep.reinit_seen = 0;
  end

  function automatic void fail(input string message);
    ctl.errors++;
    $error("die%0d: %s", DIE, message);
    $display("BENCH FAIL die%0d: %s", DIE, message);
  endfunction

  function automatic void enter_init1();
    state = INIT1;
    new_seq = '0;
    acked_seq = '0;
    send_seq = '0;
    peer_cmd_limit = '0;
    peer_rsp_limit = '0;
    sent_cmd = '0;
    sent_rsp = '0;
    stream_data.delete();
    stream_abort.delete();
    stream_header.delete();
    replay_timer = 0;
    present_kind = 0;
    present_corrupt = 0;
    expect_seq = '0;
    ack_delivered = '0;
    episode = 0;
    nak_due = 0;
    buffer_cmd.delete();
    buffer_rsp.delete();
    rx_left = 0;
    released_cmd = '0;
    released_rsp = '0;
    rsp_depth = ctl.rsp_depth;
    repeats = 0;
    frame_now = 1;
    ctl.reinits++;
    ep.reinit();
  endfunction

  // Own reset, silent for some cycles before the initialization
  task automatic reset_die(input int cycles);
    ctl.hold_reset = cycles > 0 ? cycles : 1;
  endtask

  function automatic bit link_up();
    return state == UP;
  endfunction

  function automatic int unacked();
    return int'(7'(new_seq - acked_seq));
  endfunction

  function automatic bit idle();
    return state == UP && unacked() == 0 && stream_data.size() == 0 && buffer_cmd.size() == 0
           && buffer_rsp.size() == 0 && ep.busy() == 0;
  endfunction

  // STATUS FRAMES FROM THE BLOCK
  function automatic void status_in();
    logic [7:0] crc;
    int ack_step;
    int sent_span;
    int send_span;
    logic [7:0] cmd_room;
    logic [7:0] rsp_room;
    crc = crc8({so_init, so_nak, so_ack_seq, so_cmd_credits, so_rsp_credits});
    if (ctl.ignore_frames > 0) begin
      ctl.ignore_frames--;
      return;
    end
    ctl.frames_received++;
    if (ctl.damage_frames_in > 0) begin
      ctl.damage_frames_in--;
      ctl.frames_damaged++;
      return;
    end
    if (crc != so_crc) begin
      if (!ctl.peer_corrupts) begin
        fail($sformatf("status frame with bad CRC %h from the block", so_crc));
      end
      return;
    end
    if (so_init) begin
      if (so_ack_seq != '0 || so_cmd_credits != '0 || so_rsp_credits != '0) begin
        fail("init frame with counts");
      end
      case (state)
        INIT1: begin
          state = INIT2;
          frame_now = 1;
        end
        INIT2: begin
          if (so_nak) begin
            state = UP;
            frame_now = 1;
          end
        end
        default: begin
          if (!so_nak) begin
            enter_init1();
          end
        end
      endcase
      return;
    end
    if (state == INIT1) begin
      return;
    end
    if (state == INIT2) begin
      state = UP;
      frame_now = 1;
    end

    // Acknowledge
    ack_step = int'(7'(so_ack_seq - acked_seq));
    sent_span = int'(7'(new_seq - acked_seq));
    send_span = int'(7'(send_seq - acked_seq));
    if (ack_step > sent_span) begin
      fail($sformatf("ack_seq %0d beyond the flits sent (acked %0d, next %0d)", so_ack_seq, acked_seq,
                     new_seq));
    end else if (ack_step > 0) begin
      acked_seq = so_ack_seq;
      replay_timer = 0;
      if (ack_step > send_span) begin
        send_seq = so_ack_seq;
      end
    end

    // Credits
    cmd_room = so_cmd_credits - sent_cmd;
    rsp_room = so_rsp_credits - sent_rsp;
    if (int'(cmd_room) > BLOCK_DEPTH || int'(rsp_room) > BLOCK_DEPTH) begin
      fail($sformatf("block advertises %0d/%0d credits ahead of %0d/%0d sent", so_cmd_credits, so_rsp_credits,
                     sent_cmd, sent_rsp));
    end
    if (8'(so_cmd_credits - peer_cmd_limit) >= 8'd128 || 8'(so_rsp_credits - peer_rsp_limit) >= 8'd128) begin
      fail("block credit limit went back");
    end
    peer_cmd_limit = so_cmd_credits;
    peer_rsp_limit = so_rsp_credits;

    // Go back on a nak
    if (so_nak) begin
      ctl.naks_received++;
      if (int'(7'(so_ack_seq - acked_seq)) <= sent_span) begin
        send_seq = so_ack_seq;
        ctl.nak_replays++;
        replay_timer = 0;
      end
    end
  endfunction

  // FLITS FROM THE BLOCK
  function automatic void flit_in();
    logic [15:0] crc;
    bit good;
    bit aborted;
    int ahead;
    crc = crc16(tx_seq, tx_data);
    good = tx_crc == crc;
    aborted = tx_crc == ~crc;
    if (state != UP) begin
      return;
    end
    if (!good && !aborted) begin
      if (!ctl.peer_corrupts) begin
        fail($sformatf("flit seq %0d with bad CRC %h from the block", tx_seq, tx_crc));
      end
      ctl.crc_drops++;
      if (!episode) begin
        episode = 1;
        nak_due = 1;
      end
      return;
    end
    if (tx_seq != expect_seq) begin
      ahead = int'(7'(tx_seq - expect_seq));
      if (ahead < 64 && !episode) begin
        fail($sformatf("flit seq %0d skips the expected %0d", tx_seq, expect_seq));
      end
      ctl.duplicates++;
      return;
    end
    if (ctl.force_drops > 0 && (!ctl.drop_body_only || rx_left != 0)) begin
      ctl.force_drops--;
      ctl.crc_drops++;
      if (!episode) begin
        episode = 1;
        nak_due = !ctl.suppress_nak;
      end
      return;
    end
    // The block cannot know of a later ack than the last one delivered, so a flit this far ahead of it
    // means more than WINDOW unacknowledged flits.
    ahead = int'(7'(tx_seq - ack_delivered));
    if (ahead >= WINDOW) begin
      fail($sformatf("flit seq %0d sent with %0d flits unacknowledged since ack %0d, window %0d", tx_seq, ahead + 1,
                     ack_delivered, WINDOW));
    end
    if (ahead + 1 > ctl.window_peak) begin
      ctl.window_peak = ahead + 1;
    end
    expect_seq++;
    episode = 0;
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
    if (rx_class == CLASS_CMD) begin
      buffer_cmd.push_back({aborted, tx_data});
      if (buffer_cmd.size() > DEPTH) begin
        fail("command receive buffer overrun: the block sent beyond its credits");
      end
    end else begin
      buffer_rsp.push_back({aborted, tx_data});
      if (buffer_rsp.size() > rsp_depth) begin
        fail("response receive buffer overrun: the block sent beyond its credits");
      end
    end
  endfunction

  // OUR FLIT TAKEN BY THE BLOCK
  function automatic void flit_taken();
    if (present_kind == 1) begin
      if (send_seq == present_seq) begin
        send_seq++;
      end
    end else if (present_kind == 2) begin
      retry_data[new_seq] = stream_data[0];
      retry_abort[new_seq] = stream_abort[0];
      if (stream_header[0]) begin
        ctl.header_out_cycle.push_back(present_first);
        ctl.header_out_data.push_back(stream_data[0]);
      end
      if (present_corrupt && ctl.corrupt_flits > 0) begin
        ctl.corrupt_flits--;
      end
      if (send_seq == new_seq) begin
        send_seq++;
      end
      new_seq++;
      ctl.flits_sent++;
      void'(stream_data.pop_front());
      void'(stream_abort.pop_front());
      void'(stream_header.pop_front());
      gap_count = ctl.tx_gap;
    end
    present_kind = 0;
  endfunction

  // Packets enter the stream only with credits for the whole packet. Each class keeps its own order, and a
  // response never waits behind a command that lacks credits.
  function automatic void grant();
    int length;
    int pick;
    int offset;
    int pick_offset;
    bit packet_class;
    bit blocked [2];
    bit abort_header;
    logic [7:0] room;
    while (state == UP && ep.send_lengths.size() > 0 && stream_data.size() == 0) begin
      pick = -1;
      pick_offset = 0;
      offset = 0;
      blocked = '{1'b0, 1'b0};
      for (int p = 0; p < ep.send_lengths.size(); p++) begin
        packet_class = ep.send_class[p];
        if (!blocked[packet_class]) begin
          room = packet_class == CLASS_CMD ? peer_cmd_limit - sent_cmd : peer_rsp_limit - sent_rsp;
          if (int'(room) >= ep.send_lengths[p]) begin
            pick = p;
            pick_offset = offset;
            break;
          end
          blocked[packet_class] = 1'b1;
        end
        if (blocked[0] && blocked[1]) begin
          break;
        end
        offset += ep.send_lengths[p];
      end
      if (pick < 0) begin
        break;
      end
      length = ep.send_lengths[pick];
      packet_class = ep.send_class[pick];
      if (packet_class == CLASS_CMD) begin
        sent_cmd += 8'(length);
      end else begin
        sent_rsp += 8'(length);
      end
      abort_header = packet_class == CLASS_RSP && ctl.abort_host_answers > 0
                     && ep.send_flits[pick_offset][HDR_DEST_MSB:HDR_DEST_LSB] == DIE_HOST;
      if (abort_header) begin
        ctl.abort_host_answers--;
      end
      for (int h = 0; h < ctl.abort_headers.size(); h++) begin
        if (ctl.abort_headers[h] == ep.send_flits[pick_offset]) begin
          abort_header = 1'b1;
          ctl.abort_headers.delete(h);
          break;
        end
      end
      for (int i = 0; i < length; i++) begin
        stream_data.push_back(ep.send_flits[pick_offset]);
        ep.send_flits.delete(pick_offset);
        stream_abort.push_back(abort_header && i == 0);
        stream_header.push_back(i == 0);
      end
      ep.send_lengths.delete(pick);
      ep.send_class.delete(pick);
    end
  endfunction

  function automatic void drain();
    logic [64:0] entry;
    if (ctl.stall || ctl.dead) begin
      return;
    end
    if (buffer_cmd.size() > 0 && !ctl.stall_commands && cycle % ctl.drain_period == 0) begin
      entry = buffer_cmd.pop_front();
      released_cmd++;
      void'(ep.take(CLASS_CMD, entry[63:0], entry[64], -1, cycle));
    end
    if (buffer_rsp.size() > 0) begin
      entry = buffer_rsp.pop_front();
      released_rsp++;
      void'(ep.take(CLASS_RSP, entry[63:0], entry[64], -1, cycle));
    end
  endfunction

  // CYCLE
  always @(posedge clk) begin
    logic [63:0] data;
    logic [15:0] crc;
    logic [22:0] counts;
    logic [24:0] frame;
    bit send_frame;
    bit was_presenting;
    cycle++;
    ctl.up = state == UP;
    ctl.quiet = idle();
    ctl.cmd_room = int'(8'(peer_cmd_limit - sent_cmd));

    if (ctl.hold_reset > 0) begin
      ctl.hold_reset--;
      present_kind = 0;
      if (ctl.hold_reset == 0) begin
        enter_init1();
      end
      tx_ready <= 1'b0;
      rx_valid <= 1'b0;
      si_valid <= 1'b0;
    end else begin
      // Inputs as sampled at this edge
      was_presenting = present_kind != 0;
      if (observe && rx_valid && rx_ready) begin
        flit_taken();
      end
      if (observe && tx_valid) begin
        if (!seen_valid || tx_seq != seen_seq) begin
          seen_first = cycle;
        end
        seen_seq = tx_seq;
      end
      seen_valid = observe && tx_valid;
      if (observe && tx_valid && tx_ready) begin
        flit_in();
      end
      if (observe && so_valid) begin
        status_in();
      end

      // Packet layer
      drain();
      ep.due_answers(cycle);
      grant();

      // Replay timer
      if (state == UP && unacked() != 0) begin
        replay_timer++;
        if (replay_timer >= REPLAY_TIMEOUT) begin
          replay_timer = 0;
          ctl.timer_replays++;
          send_seq = acked_seq;
        end
      end else begin
        replay_timer = 0;
      end

      // Flit shown to the block, held until it moves
      if (gap_count > 0) begin
        gap_count--;
      end
      if (present_kind == 0 && state == UP) begin
        if (send_seq != new_seq) begin
          present_kind = 1;
          present_seq = send_seq;
          present_corrupt = 0;
          data = retry_data[send_seq];
          crc = crc16(send_seq, data);
          rx_data <= data;
          rx_seq <= send_seq;
          rx_crc <= retry_abort[send_seq] ? ~crc : crc;
        end else if (stream_data.size() > 0 && unacked() < WINDOW && gap_count == 0) begin
          present_kind = 2;
          present_seq = new_seq;
          present_first = cycle + 1;
          data = stream_data[0];
          crc = crc16(new_seq, data);
          present_corrupt = ctl.corrupt_flits > 0 && (!ctl.corrupt_headers_only || stream_header[0]);
          rx_data <= present_corrupt ? data ^ 64'h0000_0100_0000_0000 : data;
          rx_seq <= new_seq;
          rx_crc <= stream_abort[0] ? ~crc : crc;
        end
      end
      if (state != UP) begin
        present_kind = 0;
      end
      rx_valid <= present_kind != 0;
      tx_ready <= state == UP && !ctl.dead && ($urandom_range(99) < ctl.ready_pct);

      // Status frame
      if (ctl.frame_request) begin
        ctl.frame_request = 0;
        frame_now = 1;
      end
      send_frame = 0;
      status_timer++;
      if (state == UP) begin
        counts = {expect_seq, released_cmd + 8'(DEPTH), released_rsp + 8'(rsp_depth)};
        frame = {1'b0, nak_due, counts};
        if (counts != last_counts || nak_due || frame_now) begin
          send_frame = 1;
          repeats = counts != last_counts || frame_now ? 1 : repeats + 1;
        end else if (status_timer >= STATUS_INTERVAL
                     && (repeats < STATUS_REPEATS || (ctl.repeat_while_waiting && ep.send_lengths.size() > 0))) begin
          send_frame = 1;
          repeats++;
        end
        if (send_frame) begin
          last_counts = counts;
          if (nak_due) begin
            ctl.naks_sent++;
          end
          nak_due = 0;
        end
      end else begin
        frame = {1'b1, state == INIT2, 23'd0};
        send_frame = frame_now || status_timer >= STATUS_INTERVAL;
      end
      frame_now = 0;
      if (send_frame) begin
        status_timer = 0;
        if (ctl.lose_frames > 0) begin
          ctl.lose_frames--;
          si_valid <= 1'b0;
        end else begin
          crc = {8'd0, crc8(frame)};
          if (ctl.damage_frames > 0) begin
            ctl.damage_frames--;
            crc[0] = ~crc[0];
          end
          si_valid <= 1'b1;
          {si_init, si_nak, si_ack_seq, si_cmd_credits, si_rsp_credits} <= frame;
          si_crc <= crc[7:0];
          if (state == UP && crc[7:0] == crc8(frame)) begin
            ack_delivered = expect_seq;
          end
        end
      end else begin
        si_valid <= 1'b0;
      end
    end
  end

endmodule
