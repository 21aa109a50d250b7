// Switch input that merges the debug and download queues and tags each command.
module host_port
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic dbg_valid,
  input  logic [FLIT_W-1:0] dbg_flit,
  output logic dbg_pop,
  input  logic dl_valid,
  input  logic [FLIT_W-1:0] dl_flit,
  output logic dl_pop,
  input  logic dl_draining,
  input  logic [NUM_DIES-1:0] tag_ready,
  input  logic [NUM_DIES-1:0][TAG_W-1:0] tag_next,
  output logic tag_take,
  output logic [DIE_W-1:0] tag_take_die,
  output logic tag_take_owner,
  input  logic [NUM_DIES-1:0] die_dead,
  input  logic [NUM_DIES-1:0] die_up,
  input  logic [15:0] rsp_timeout,
  output logic discard_valid,
  output logic [DIE_W-1:0] discard_die,
  output logic discard_owner,
  output logic [1:0] discard_status,
  output logic discard_starved,
  output logic sw_valid,
  output flit_t sw_flit,
  input  logic sw_pop,
  output logic busy
);

  localparam int STAGE_W = FLIT_W + 2;
  localparam logic QUEUE_DBG = 1'b0;
  localparam logic QUEUE_DL = 1'b1;

  // QUEUE HEADS
  // Outside a packet both queue heads are headers, because a packet is always read to its end.
  logic [1:0] head_valid;
  logic [1:0][FLIT_W-1:0] head_flit;
  logic [1:0][DIE_W-1:0] head_die;
  logic [1:0] head_known;            // dest is a die of this package
  logic [1:0] head_gone;             // die dead or down, discarded before tagging
  logic [1:0] head_down;
  logic [1:0] head_tagged;           // a tag of the head's die is free
  logic [1:0] head_starved;          // its die has had no free tag for the response timeout
  logic [1:0] head_sendable;         // tag ready and die seen live in the last cycle
  logic [1:0] head_doomed;           // head was toward a gone die in the last cycle
  logic [1:0] head_eligible;
  logic [NUM_DIES-1:0] die_gone;     // registered, because the link state arrives late
  logic [NUM_DIES-1:0] die_starved;
  logic [1:0] doomed_starved;        // head doomed for want of a tag alone

  assign head_valid = {dl_valid, dbg_valid};
  assign head_flit = {dl_flit, dbg_flit};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      head_die[q] = head_flit[q][HDR_DEST_MSB:HDR_DEST_LSB];
      head_known[q] = head_die[q] < DIE_W'(NUM_DIES);
      head_down[q] = 1'b0;
      head_gone[q] = ~head_known[q];
      head_sendable[q] = 1'b0;
      head_tagged[q] = 1'b0;
      head_starved[q] = 1'b0;
      for (int die = 0; die < NUM_DIES; die++) begin
        if (head_die[q] == DIE_W'(die)) begin
          head_down[q] = ~die_up[die];
          head_gone[q] = die_dead[die] | ~die_up[die];
          head_sendable[q] = tag_ready[die] & ~die_gone[die];
          head_tagged[q] = tag_ready[die];
          head_starved[q] = die_starved[die] & ~tag_ready[die];
        end
      end
      head_eligible[q] = head_valid[q] & (head_sendable[q] | head_doomed[q]);
    end
  end

  // A head toward a gone die is discarded one cycle after it is seen, so the link state stays off the queue
  // pops. A header that leaves in that cycle toward a die that has just gone is discarded by the switch,
  // which reports it with its tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      die_gone <= '0;
      head_doomed <= '0;
      doomed_starved <= '0;
    end else begin
      die_gone <= die_dead | ~die_up;
      head_doomed <= head_valid & (head_gone | head_starved) & ~{dl_pop, dbg_pop};
      doomed_starved <= head_valid & head_starved & ~head_gone & ~{dl_pop, dbg_pop};
    end
  end

  // PACKET SELECTION
  logic sending;                     // inside a packet
  logic send_queue;
  logic send_discard;
  logic [3:0] remaining;
  logic last_dl;                     // last packet came from the download queue
  logic pick_valid;
  logic pick_queue;
  logic queue;
  logic discard_mode;
  logic stage_room;
  logic take;
  logic take_last;
  logic [3:0] head_len;

  always_comb begin
    pick_valid = |head_eligible;
    if (head_eligible[QUEUE_DL] & (dl_draining | ~head_eligible[QUEUE_DBG] | ~last_dl)) begin
      pick_queue = QUEUE_DL;
    end else begin
      pick_queue = QUEUE_DBG;
    end
  end

  assign queue = sending ? send_queue : pick_queue;
  assign discard_mode = sending ? send_discard : head_doomed[pick_queue];
  assign head_len = head_flit[queue][HDR_LEN_MSB:HDR_LEN_LSB];
  assign take = (sending ? head_valid[send_queue] : pick_valid) & (discard_mode | stage_room);
  assign take_last = sending ? (remaining == 4'd1) : (head_len == 4'd0);
  assign dbg_pop = take & (queue == QUEUE_DBG);
  assign dl_pop = take & (queue == QUEUE_DL);

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_queue <= QUEUE_DBG;
      send_discard <= 1'b0;
      remaining <= '0;
      last_dl <= 1'b0;
    end else if (take) begin
      sending <= ~take_last;
      if (~sending) begin
        send_queue <= pick_queue;
        send_discard <= head_doomed[pick_queue];
        remaining <= head_len;
        last_dl <= pick_queue == QUEUE_DL;
      end else begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // TAG WAIT
  // A header that has waited the response timeout for a tag marks its die starved. Commands toward a starved die
  // are then discarded like those toward a dead die, until a tag of that die is free again, so a die that keeps
  // its slots holds neither queue. The wait is counted from a registered flag, which keeps the queue head and
  // the tag flags off the counters.
  logic [1:0][15:0] wait_count;
  logic [1:0] head_waiting;
  logic [1:0] waited;                // head waited in the last cycle and is still there
  logic [1:0] wait_over;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      head_waiting[q] = head_valid[q] & head_known[q] & ~head_tagged[q] & ~(sending & send_queue == 1'(q));
      wait_over[q] = waited[q] & wait_count[q] >= rsp_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waited <= '0;
      wait_count <= '0;
      die_starved <= '0;
    end else begin
      waited <= head_waiting & ~{dl_pop, dbg_pop};
      for (int q = 0; q < 2; q++) begin
        if (!waited[q]) begin
          wait_count[q] <= '0;
        end else if (wait_count[q] != '1) begin
          wait_count[q] <= wait_count[q] + 1'b1;
        end
      end
      for (int die = 0; die < NUM_DIES; die++) begin
        if (tag_ready[die]) begin
          die_starved[die] <= 1'b0;
        end else if ((wait_over[0] && head_die[0] == DIE_W'(die))
                     || (wait_over[1] && head_die[1] == DIE_W'(die))) begin
          die_starved[die] <= 1'b1;
        end
      end
    end
  end

  // DISCARD REPORT
  // A dest outside the package has no tag ring, so it is dropped without a report.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_valid <= 1'b0;
      discard_die <= '0;
      discard_owner <= 1'b0;
      discard_status <= STATUS_OK;
      discard_starved <= 1'b0;
    end else begin
      discard_valid <= take & ~sending & head_doomed[pick_queue] & head_known[pick_queue];
      discard_die <= head_die[pick_queue];
      discard_owner <= head_flit[pick_queue][HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_DL_WRITE;
      discard_status <= head_down[pick_queue] ? STATUS_LINK_DOWN : STATUS_TIMEOUT;
      discard_starved <= take & ~sending & doomed_starved[pick_queue] & ~head_down[pick_queue];
    end
  end

  // OUTPUT STAGE
  // Two entries let the queues be read from registered state only, at one flit per cycle.
  logic stage_valid;
  logic [STAGE_W-1:0] stage_head;
  logic [1:0] stage_count;
  logic stage_header;
  logic stage_last;
  logic [FLIT_W-1:0] stage_data;
  logic [DIE_W-1:0] stage_die;
  logic stage_tag_ready;
  logic [TAG_W-1:0] stage_tag;

  assign stage_room = stage_count != 2'd2;

  flit_fifo #(
    .DEPTH(2),
    .WIDTH(STAGE_W)
  ) u_stage (
    .clk(clk),
    .rst(rst),
    .push(take & ~discard_mode),
    .push_data({~sending, take_last, head_flit[queue]}),
    .pop(sw_pop),
    .head_valid(stage_valid),
    .head_data(stage_head),
    .count(stage_count)
  );

  assign {stage_header, stage_last, stage_data} = stage_head;
  assign stage_die = stage_data[HDR_DEST_MSB:HDR_DEST_LSB];

  // TAG INSERTION
  // The tag is read as the header is presented, because the ring moves only when this port takes a tag.
  always_comb begin
    stage_tag_ready = 1'b0;
    stage_tag = '0;
    for (int die = 0; die < NUM_DIES; die++) begin
      if (stage_die == DIE_W'(die)) begin
        stage_tag_ready = tag_ready[die];
        stage_tag = tag_next[die];
      end
    end
  end

  assign sw_valid = stage_valid & (~stage_header | stage_tag_ready);
  assign sw_flit.aborted = 1'b0;
  assign sw_flit.last = stage_last;
  assign sw_flit.data = stage_header ? {stage_data[FLIT_W-1:HDR_TAG_MSB+1], stage_tag, stage_data[HDR_TAG_LSB-1:0]}
                                     : stage_data;

  assign tag_take = sw_pop & sw_valid & stage_header;
  assign tag_take_die = stage_die;
  assign tag_take_owner = stage_data[HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_DL_WRITE;

  assign busy = stage_valid | sending | discard_valid;

endmodule
