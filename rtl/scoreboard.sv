// Tag rings per die, response stores and in-order retirement of host commands.
module scoreboard
  import sines_pkg::*;
#(
  parameter int OUTSTANDING = 16
) (
  input  logic clk,
  input  logic rst,

  // TAGS
  output logic [NUM_DIES-1:0] tag_ready,
  output logic [NUM_DIES-1:0][TAG_W-1:0] tag_next,
  input  logic tag_take,
  input  logic [DIE_W-1:0] tag_take_die,
  input  logic tag_take_owner,          // 0 access port, 1 download

  // RESPONSES FROM SWITCH OUTPUT 0
  input  logic rsp_valid,
  input  flit_t rsp_flit,
  output logic rsp_ready,

  // DISCARDED COMMANDS
  input  logic sw_discard_valid,
  input  logic [DIE_W-1:0] sw_discard_die,
  input  logic [TAG_W-1:0] sw_discard_tag,
  input  logic [1:0] sw_discard_status,
  input  logic hp_discard_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DIE_W-1:0] hp_discard_die,    // the owner alone needs the outcome
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hp_discard_owner,
  input  logic [1:0] hp_discard_status,
  input  logic hp_discard_starved,            // discarded for want of a tag, counted as a timeout

  // LINK STATE
  input  logic [NUM_DIES-1:0] die_up,
  input  logic [NUM_DIES-1:0] die_reinit,
  input  logic [15:0] rsp_timeout,

  // RETIREMENT
  output logic ap_ret_valid,
  output logic [1:0] ap_ret_status,
  output logic [FLIT_W-1:0] ap_ret_data,
  output logic dl_ret_valid,
  output logic [1:0] dl_ret_status,
  input  logic dl_ret_en,
  output logic dl_pending,
  output logic [15:0] timeouts,
  output logic [15:0] stray_responses,         // responses without an outstanding tag
  output logic busy
);

  localparam int SLOT_W = $clog2(OUTSTANDING);
  localparam int STORE_DIES = 5;
  localparam int ENTRY_W = 7;
  localparam logic OWNER_AP = 1'b0;
  localparam logic OWNER_DL = 1'b1;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OUTSTANDING,
    SLOT_DONE,
    SLOT_QUARANTINE
  } slot_state_t;

  // SLOT STATE
  slot_state_t [OUTSTANDING-1:0] slot_state [NUM_DIES];
  logic [OUTSTANDING-1:0][1:0] slot_status [NUM_DIES];
  // The owner bits are packed per die and indexed by slot. As a two-level unpacked array of single bits, one
  // reader numbered an ascending inner dimension from its left end, so its bit names ran opposite to the slots.
  logic [OUTSTANDING-1:0] slot_owner [NUM_DIES];
  logic [SLOT_W-1:0] head [NUM_DIES];
  logic [SLOT_W-1:0] tail [NUM_DIES];
  logic [15:0] timer [NUM_DIES];
  logic [NUM_DIES-1:0] expired;
  logic [NUM_DIES-1:0] link_lost;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(OUTSTANDING - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [ENTRY_W-1:0] store_entry(input logic [DIE_W-1:0] die, input logic [TAG_W-1:0] tag);
    logic [DIE_W-1:0] local_die;
    local_die = (die < DIE_W'(STORE_DIES)) ? die : die - DIE_W'(STORE_DIES);
    return ENTRY_W'(local_die) * ENTRY_W'(OUTSTANDING) + ENTRY_W'(tag);
  endfunction

  assign link_lost = die_reinit | ~die_up;

  // TAG ALLOCATION
  // The ready flag is registered for the ring's next tail. Only a take leaves a slot free state, and it takes
  // the tail, so the flag looks at the slot after the tail when the tail moves. A slot freed in this cycle is
  // seen one cycle late, which matters only while the ring is full.
  // The tail passes a quarantined slot, one per cycle, so a die keeps working with the slots it has left. The
  // passed slot lies between head and tail without a command, and the head passes it in turn. With head equal
  // to tail the ring is full when the head slot holds a command, and empty otherwise. A take arrives late from
  // the switch, so it selects last, between values made from the slot states alone.
  logic [NUM_DIES-1:0] tail_free;
  logic [NUM_DIES-1:0] tail_held;
  logic [NUM_DIES-1:0] after_tail_free;
  logic [NUM_DIES-1:0] taking;
  logic [NUM_DIES-1:0] ready_untaken;
  logic [SLOT_W-1:0] tail_untaken [NUM_DIES];

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_tag
    assign tail_free[die] = slot_state[die][tail[die]] == SLOT_FREE;
    assign tail_held[die] = slot_state[die][tail[die]] == SLOT_QUARANTINE;
    assign after_tail_free[die] = slot_state[die][next_slot(tail[die])] == SLOT_FREE;
    assign taking[die] = tag_take & tag_take_die == DIE_W'(die);
    assign ready_untaken[die] = tail_held[die] ? after_tail_free[die] : tail_free[die];
    assign tail_untaken[die] = tail_held[die] ? next_slot(tail[die]) : tail[die];
    assign tag_next[die] = TAG_W'(tail[die]);

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_ready[die] <= 1'b0;
      end else begin
        tag_ready[die] <= taking[die] ? after_tail_free[die] : ready_untaken[die];
      end
    end

    assert property (@(posedge clk) disable iff (rst) tag_ready[die] |-> tail_free[die]);
  end

  // RESPONSE INTAKE
  logic in_packet;
  logic packet_aborted;
  logic header_usable;
  logic [DIE_W-1:0] header_die;
  logic [SLOT_W-1:0] header_slot;
  logic [1:0] header_status;
  logic [ENTRY_W-1:0] header_entry;
  logic header_valid_fields;
  logic [DIE_W-1:0] rsp_die;
  logic [TAG_W-1:0] rsp_tag;
  logic [3:0] rsp_type;
  logic rsp_take;
  logic rsp_end;
  logic rsp_good;
  logic store_write;
  logic [1:0] store_write_select;

  assign rsp_ready = ~rst;
  assign rsp_take = rsp_valid & rsp_ready;
  assign rsp_die = rsp_flit.data[HDR_SRC_MSB:HDR_SRC_LSB];
  assign rsp_tag = rsp_flit.data[HDR_TAG_MSB:HDR_TAG_LSB];
  assign rsp_type = rsp_flit.data[HDR_TYPE_MSB:HDR_TYPE_LSB];
  assign header_valid_fields = rsp_flit.data[HDR_CLASS] == CLASS_RSP
                             & (rsp_type == TYPE_READ_RSP | rsp_type == TYPE_WRITE_RSP)
                             & rsp_die < DIE_W'(NUM_DIES)
                             & rsp_tag < TAG_W'(OUTSTANDING);
  assign rsp_end = rsp_take & rsp_flit.last;
  assign rsp_good = ~(packet_aborted | rsp_flit.aborted);

  // A read response's data flit is written at once, because the slot turns done only with it.
  assign store_write = rsp_take & in_packet & header_usable & rsp_good;
  assign store_write_select[0] = store_write & header_die < DIE_W'(STORE_DIES);
  assign store_write_select[1] = store_write & header_die >= DIE_W'(STORE_DIES);

  // Hit register for the slot update one cycle after the last flit
  logic hit_valid;
  logic hit_usable;
  logic [DIE_W-1:0] hit_die;
  logic [SLOT_W-1:0] hit_slot;
  logic [1:0] hit_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_aborted <= 1'b0;
      header_usable <= 1'b0;
      header_die <= '0;
      header_slot <= '0;
      header_status <= '0;
      header_entry <= '0;
      hit_valid <= 1'b0;
      hit_usable <= 1'b0;
      hit_die <= '0;
      hit_slot <= '0;
      hit_status <= '0;
    end else begin
      hit_valid <= 1'b0;
      if (rsp_take) begin
        if (!in_packet) begin
          header_usable <= header_valid_fields;
          header_die <= rsp_die;
          header_slot <= SLOT_W'(rsp_tag);
          header_status <= rsp_flit.data[HDR_STATUS_MSB:HDR_STATUS_LSB];
          header_entry <= store_entry(rsp_die, rsp_tag);
        end
        in_packet <= ~rsp_flit.last;
        packet_aborted <= ~rsp_flit.last & ~rsp_good;
      end
      if (rsp_end) begin
        hit_valid <= 1'b1;
        if (!in_packet) begin
          hit_usable <= header_valid_fields & rsp_good;
          hit_die <= rsp_die;
          hit_slot <= SLOT_W'(rsp_tag);
          hit_status <= rsp_flit.data[HDR_STATUS_MSB:HDR_STATUS_LSB];
        end else begin
          hit_usable <= header_usable & rsp_good;
          hit_die <= header_die;
          hit_slot <= header_slot;
          hit_status <= header_status;
        end
      end
    end
  end

  // RESPONSE STORES
  logic [ENTRY_W-1:0] read_entry;
  logic [1:0] store_read_select;
  logic [FLIT_W-1:0] store_rdata [2];

  for (genvar store = 0; store < 2; store++) begin : g_store
    if (store == 0) begin : g_rsp0
      sram_2p_128x64 u_rsp0 (
        .clk(clk),
        .wen(store_write_select[0]),
        .waddr(header_entry),
        .wdata(rsp_flit.data),
        .ren(store_read_select[0]),
        .raddr(read_entry),
        .rdata(store_rdata[0])
      );
    end else begin : g_rsp1
      sram_2p_128x64 u_rsp1 (
        .clk(clk),
        .wen(store_write_select[1]),
        .waddr(header_entry),
        .wdata(rsp_flit.data),
        .ren(store_read_select[1]),
        .raddr(read_entry),
        .rdata(store_rdata[1])
      );
    end
  end

  // RETIREMENT SELECTION
  // Retirable flags are registered, so a die that retired in the last cycle waits one cycle for its new head.
  // The expiry flag is cleared with the grant, because it still holds the old head's timer in the next cycle.
  logic [NUM_DIES-1:0] retirable;
  logic [NUM_DIES-1:0] retired_last;
  logic [NUM_DIES-1:0] candidates;
  logic [NUM_DIES-1:0] grant;
  logic [NUM_DIES-1:0] priority_mask;
  logic [NUM_DIES-1:0] masked_candidates;
  logic [DIE_W-1:0] retire_die;
  logic [SLOT_W-1:0] retire_slot;
  logic retire_valid;
  slot_state_t retire_state;
  logic [1:0] retire_status;
  logic retire_owner;

  assign candidates = retirable & ~retired_last;
  assign masked_candidates = candidates & priority_mask;

  always_comb begin
    grant = '0;
    retire_die = '0;
    for (int die = NUM_DIES - 1; die >= 0; die--) begin
      if (candidates[die]) begin
        grant = NUM_DIES'(1) << die;
        retire_die = DIE_W'(die);
      end
    end
    for (int die = NUM_DIES - 1; die >= 0; die--) begin
      if (masked_candidates[die]) begin
        grant = NUM_DIES'(1) << die;
        retire_die = DIE_W'(die);
      end
    end
  end

  assign retire_valid = |candidates;
  assign retire_slot = head[retire_die];
  assign retire_state = slot_state[retire_die][retire_slot];
  assign retire_owner = slot_owner[retire_die][retire_slot];
  assign retire_status = (retire_state == SLOT_DONE) ? slot_status[retire_die][retire_slot] : STATUS_TIMEOUT;
  assign read_entry = store_entry(retire_die, TAG_W'(retire_slot));
  assign store_read_select[0] = retire_valid & retire_die < DIE_W'(STORE_DIES);
  assign store_read_select[1] = retire_valid & retire_die >= DIE_W'(STORE_DIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      retirable <= '0;
      retired_last <= '0;
      expired <= '0;
      priority_mask <= '1;
    end else begin
      for (int die = 0; die < NUM_DIES; die++) begin
        retirable[die] <= slot_state[die][head[die]] == SLOT_DONE
                        | (slot_state[die][head[die]] == SLOT_OUTSTANDING & expired[die]);
        expired[die] <= ~grant[die] & timer[die] >= rsp_timeout;
      end
      retired_last <= grant;
      if (retire_valid) begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
    end
  end

  // SLOT UPDATE
  // A slot between head and tail without a command was passed by the tail, or freed there by its late response.
  logic [NUM_DIES-1:0] head_passing;

  for (genvar die = 0; die < NUM_DIES; die++) begin : g_head
    assign head_passing[die] = head[die] != tail[die]
                             & (slot_state[die][head[die]] == SLOT_FREE
                                | slot_state[die][head[die]] == SLOT_QUARANTINE);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int die = 0; die < NUM_DIES; die++) begin
        head[die] <= '0;
        tail[die] <= '0;
        timer[die] <= '0;
        for (int slot = 0; slot < OUTSTANDING; slot++) begin
          slot_state[die][slot] <= SLOT_FREE;
          slot_status[die][slot] <= STATUS_OK;
          slot_owner[die][slot] <= OWNER_AP;
        end
      end
    end else begin
      for (int die = 0; die < NUM_DIES; die++) begin
        for (int slot = 0; slot < OUTSTANDING; slot++) begin
          logic take_hit;
          logic retire_hit;
          logic response_hit;
          logic discard_hit;
          take_hit = tag_take & tag_take_die == DIE_W'(die) & tail[die] == SLOT_W'(slot);
          retire_hit = grant[die] & head[die] == SLOT_W'(slot);
          response_hit = hit_valid & hit_usable & hit_die == DIE_W'(die) & hit_slot == SLOT_W'(slot);
          discard_hit = sw_discard_valid & sw_discard_die == DIE_W'(die) & sw_discard_tag == TAG_W'(slot);
          case (slot_state[die][slot])
            SLOT_FREE: begin
              if (take_hit) begin
                slot_state[die][slot] <= SLOT_OUTSTANDING;
                slot_owner[die][slot] <= tag_take_owner;
              end
            end
            SLOT_OUTSTANDING: begin
              // A response that meets its own timeout retirement is the late one, so the slot is freed.
              if (retire_hit) begin
                slot_state[die][slot] <= response_hit ? SLOT_FREE : SLOT_QUARANTINE;
              end else if (response_hit) begin
                slot_state[die][slot] <= SLOT_DONE;
                slot_status[die][slot] <= hit_status;
              end else if (discard_hit) begin
                slot_state[die][slot] <= SLOT_DONE;
                slot_status[die][slot] <= sw_discard_status;
              end else if (link_lost[die]) begin
                slot_state[die][slot] <= SLOT_DONE;
                slot_status[die][slot] <= STATUS_LINK_DOWN;
              end
            end
            SLOT_DONE: begin
              if (retire_hit) begin
                slot_state[die][slot] <= SLOT_FREE;
              end
            end
            SLOT_QUARANTINE: begin
              if (response_hit | link_lost[die]) begin
                slot_state[die][slot] <= SLOT_FREE;
              end
            end
            default: begin
              slot_state[die][slot] <= SLOT_FREE;
            end
          endcase
        end
        tail[die] <= taking[die] ? next_slot(tail[die]) : tail_untaken[die];
        if (grant[die] | head_passing[die]) begin
          head[die] <= next_slot(head[die]);
          timer[die] <= '0;
        end else if (slot_state[die][head[die]] == SLOT_OUTSTANDING && timer[die] != '1) begin
          timer[die] <= timer[die] + 1'b1;
        end
      end
    end
  end

  // STRAY RESPONSES
  logic hit_outstanding;
  logic [DIE_W-1:0] hit_index;

  assign hit_index = (hit_die < DIE_W'(NUM_DIES)) ? hit_die : '0;
  assign hit_outstanding = hit_usable & slot_state[hit_index][hit_slot] == SLOT_OUTSTANDING;

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_responses <= '0;
    end else if (hit_valid && !hit_outstanding && stray_responses != '1) begin
      stray_responses <= stray_responses + 1'b1;
    end
  end

  // RETIREMENT OUTPUT
  // Timeouts are counted from the stage, which keeps the count off the retirement selection.
  logic [16:0] timeout_sum;
  logic stage_valid;
  logic stage_owner;
  logic stage_select;
  logic [1:0] stage_status;
  logic ap_discard_pending;
  logic [1:0] ap_discard_status;

  assign timeout_sum = {1'b0, timeouts} + 17'(stage_valid && stage_status == STATUS_TIMEOUT)
                     + 17'(hp_discard_valid && hp_discard_starved);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_owner <= OWNER_AP;
      stage_select <= 1'b0;
      stage_status <= STATUS_OK;
      timeouts <= '0;
    end else begin
      stage_valid <= retire_valid;
      stage_owner <= retire_owner;
      stage_select <= retire_die >= DIE_W'(STORE_DIES);
      stage_status <= retire_status;
      timeouts <= timeout_sum[16] ? '1 : timeout_sum[15:0];
    end
  end

  // The access port has one access in flight, so a discard before tagging never meets a slot retirement of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      ap_ret_valid <= 1'b0;
      ap_ret_status <= STATUS_OK;
      ap_ret_data <= '0;
      ap_discard_pending <= 1'b0;
      ap_discard_status <= STATUS_OK;
    end else begin
      ap_ret_valid <= 1'b0;
      if (stage_valid && stage_owner == OWNER_AP) begin
        ap_ret_valid <= 1'b1;
        ap_ret_status <= stage_status;
        ap_ret_data <= (stage_status == STATUS_OK) ? store_rdata[stage_select] : '0;
      end else if (ap_discard_pending) begin
        ap_ret_valid <= 1'b1;
        ap_ret_status <= ap_discard_status;
        ap_ret_data <= '0;
      end
      if (hp_discard_valid && hp_discard_owner == OWNER_AP) begin
        ap_discard_pending <= 1'b1;
        ap_discard_status <= hp_discard_status;
      end else if (!(stage_valid && stage_owner == OWNER_AP)) begin
        ap_discard_pending <= 1'b0;
      end
    end
  end

  // DOWNLOAD RETIREMENTS
  // The download only counts outcomes, so retirements wait as one count per status until its region runs.
  logic [7:0] dl_count [4];
  logic [1:0] dl_add [4];
  logic [3:0] dl_take;
  logic [3:0] dl_nonzero;

  always_comb begin
    for (int status = 0; status < 4; status++) begin
      dl_add[status] = 2'(stage_valid && stage_owner == OWNER_DL && stage_status == 2'(status))
                     + 2'(hp_discard_valid && hp_discard_owner == OWNER_DL && hp_discard_status == 2'(status));
    end
  end

  for (genvar status = 0; status < 4; status++) begin : g_dl_nonzero
    assign dl_nonzero[status] = dl_count[status] != '0;
  end

  always_comb begin
    dl_take = '0;
    dl_ret_status = STATUS_OK;
    for (int status = 3; status >= 0; status--) begin
      if (dl_nonzero[status]) begin
        dl_take = 4'(1) << status;
        dl_ret_status = 2'(status);
      end
    end
    if (!dl_ret_en) begin
      dl_take = '0;
    end
  end

  assign dl_ret_valid = dl_ret_en & |dl_nonzero;
  assign dl_pending = |dl_nonzero;

  // Counts cannot overflow, because at most NUM_DIES * OUTSTANDING retirements can be pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int status = 0; status < 4; status++) begin
        dl_count[status] <= '0;
      end
    end else begin
      for (int status = 0; status < 4; status++) begin
        dl_count[status] <= dl_count[status] + 8'(dl_add[status]) - 8'(dl_take[status]);
      end
    end
  end

  // OCCUPANCY
  logic slots_busy;

  always_comb begin
    slots_busy = 1'b0;
    for (int die = 0; die < NUM_DIES; die++) begin
      for (int slot = 0; slot < OUTSTANDING; slot++) begin
        slots_busy = slots_busy | (slot_state[die][slot] != SLOT_FREE);
      end
    end
  end

  // Pending download counts keep the host region awake, because they drain only while both regions run.
  assign busy = slots_busy | in_packet | hit_valid | stage_valid | ap_discard_pending | ap_ret_valid | dl_pending;

endmodule
