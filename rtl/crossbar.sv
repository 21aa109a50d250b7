// Ten-port crossbar that holds each output for a whole packet once its credits are reserved.
module crossbar
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [NUM_PORTS-1:0][1:0] in_valid,
  input  flit_t [NUM_PORTS-1:0][1:0] in_flit,
  output logic [NUM_PORTS-1:0][1:0] in_pop,
  output logic [NUM_PORTS-1:0] out_valid,
  output flit_t [NUM_PORTS-1:0] out_flit,
  input  logic [NUM_PORTS-1:0] out_ready,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_cmd_limit,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_rsp_limit,
  input  logic [NUM_PORTS-1:0] out_up,
  input  logic [15:0] dead_timeout,
  output logic [NUM_PORTS-1:0] route_req,
  output logic [NUM_PORTS-1:0] out_dead,
  output logic discard_valid,
  output logic [DIE_W-1:0] discard_die,
  output logic [TAG_W-1:0] discard_tag,
  output logic [1:0] discard_status,
  output logic [15:0] discards,
  output logic busy
);

  // Requester r is input port r / 2, class r % 2.
  localparam int NUM_REQ = 2 * NUM_PORTS;
  localparam logic [NUM_REQ-1:0] RSP_REQUESTERS = {NUM_PORTS{2'b10}};
  localparam int COUNT_W = $clog2(NUM_REQ + 1);
  localparam logic [CREDIT_W-1:0] LONGEST_PACKET = CREDIT_W'(9);

  // INPUT HEADS
  logic [NUM_REQ-1:0] head_valid;
  flit_t [NUM_REQ-1:0] head;
  logic [NUM_REQ-1:0][3:0] head_len;
  logic [NUM_REQ-1:0] at_header;     // the queue's next flit starts a packet
  logic [NUM_REQ-1:0] granted;       // packet owns an output or waits in its next slot
  logic [NUM_REQ-1:0] dropping;      // popping the rest of a discarded or cut packet
  logic [NUM_REQ-1:0] header;
  logic [NUM_REQ-1:0] free_header;
  logic [NUM_REQ-1:0] route_ok;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] route_to;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      head_valid[r] = in_valid[r / 2][r % 2];
      head[r] = in_flit[r / 2][r % 2];
      head_len[r] = head[r].data[HDR_LEN_MSB:HDR_LEN_LSB];
      header[r] = head_valid[r] & at_header[r] & ~dropping[r];
      free_header[r] = header[r] & ~granted[r];
    end
  end

  // ROUTE
  // Dest 15 is only valid for responses, and dest 9 to 14 has no port.
  always_comb begin
    logic [DIE_W-1:0] dest;
    for (int r = 0; r < NUM_REQ; r++) begin
      dest = head[r].data[HDR_DEST_MSB:HDR_DEST_LSB];
      route_to[PORT_HOST][r] = (dest == DIE_HOST) & ((r % 2) == 1);
      route_to[PORT_LAP][r] = dest == DIE_IO;
      for (int o = PORT_LINK0; o < NUM_PORTS; o++) begin
        route_to[o][r] = dest == DIE_W'(o - 1);
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      route_ok[r] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        route_ok[r] = route_ok[r] | route_to[o][r];
      end
    end
  end

  // CREDITS
  logic [NUM_PORTS-1:0][1:0][CREDIT_W-1:0] sent;
  logic [NUM_PORTS-1:0][1:0][CREDIT_W-1:0] charge;
  logic [NUM_PORTS-1:0][1:0][CREDIT_W-1:0] avail;
  logic [NUM_PORTS-1:0] pend_valid;
  logic [NUM_PORTS-1:0] pend_class;
  logic [NUM_PORTS-1:0] pend_cont;    // charged length held in pend_len
  logic [NUM_PORTS-1:0] pend_next;    // granted packet waits in the next slot
  logic [NUM_PORTS-1:0][3:0] pend_len;
  logic [NUM_PORTS-1:0][3:0] charge_len;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] credit_raw;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] credit_ok;
  logic [NUM_PORTS-1:0] roomy;

  // The available count is registered, so a grant reaches it one cycle later. The class that was granted is
  // blocked for that cycle to avoid granting the same credits twice.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      roomy[o] = (avail[o][CLASS_CMD] >= LONGEST_PACKET) & (avail[o][CLASS_RSP] >= LONGEST_PACKET);
      for (int r = 0; r < NUM_REQ; r++) begin
        credit_raw[o][r] = (o == PORT_HOST) | (avail[o][r % 2] > {4'd0, head_len[r]});
        credit_ok[o][r] = credit_raw[o][r] & ~(pend_valid[o] & (pend_class[o] == ((r % 2) == 1)));
      end
    end
  end

  // OUTPUT STATE
  logic [NUM_PORTS-1:0] cur_valid;
  logic [NUM_PORTS-1:0] cur_cont;    // tentative: the owner may go on with its next packet
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] cur_hot;
  logic [NUM_PORTS-1:0] nxt_valid;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] nxt_hot;
  logic [NUM_PORTS-1:0] dead;
  logic [NUM_PORTS-1:0][15:0] dead_count;

  // ALLOCATION
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] request;
  logic [NUM_PORTS-1:0] alloc_valid;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] alloc_hot;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      request[o] = free_header & route_to[o] & credit_ok[o] & {NUM_REQ{out_up[o] & ~nxt_valid[o]}}
                 & ~(cur_hot[o] & {NUM_REQ{cur_cont[o]}});
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_arbiter
    crossbar_arbiter #(.WIDTH(NUM_REQ)) u_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request[o]),
      .grant_valid(alloc_valid[o]),
      .grant_hot(alloc_hot[o])
    );
  end

  // CONTINUATION
  // The owner of a finished packet keeps the output for one cycle. Its next header goes straight through when
  // nobody else asks for the output, so packets from one queue leave back to back.
  logic [NUM_PORTS-1:0] others;
  logic [NUM_PORTS-1:0] cont_grant;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      others[o] = |(free_header & route_to[o] & ~cur_hot[o]);
      cont_grant[o] = cur_valid[o] & cur_cont[o] & out_up[o] & ~others[o]
                    & |(free_header & route_to[o] & credit_ok[o] & cur_hot[o]);
    end
  end

  // TRAVERSAL
  logic [NUM_PORTS-1:0] active;
  logic [NUM_PORTS-1:0] move;
  flit_t [NUM_PORTS-1:0] move_flit;
  logic [NUM_PORTS-1:0] cur_done;
  logic [NUM_PORTS-1:0] cur_free;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      active[o] = cur_valid[o] & (~cur_cont[o] | cont_grant[o]) & out_up[o];
      move[o] = active[o] & |(head_valid & cur_hot[o]) & (~out_valid[o] | out_ready[o]);
      move_flit[o] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        move_flit[o] = move_flit[o] | (head[r] & {FLIT_T_W{cur_hot[o][r]}});
      end
      cur_done[o] = move[o] & move_flit[o].last;
      cur_free[o] = ~cur_valid[o] | cur_done[o] | (cur_cont[o] & ~cont_grant[o]);
    end
  end

  // DISCARD
  // A header toward a missing or down output, or toward a dead output without credits, is marked in one cycle
  // and popped whole from the next, which keeps the credit compare out of the pop path.
  logic [NUM_REQ-1:0] discard_start;
  logic [NUM_REQ-1:0] move_pop;
  logic [NUM_REQ-1:0] drop_pop;
  logic [NUM_REQ-1:0] pop;
  logic [NUM_REQ-1:0] grant_set;
  logic [NUM_REQ-1:0] grant_clear;
  logic [NUM_REQ-1:0] cut;

  always_comb begin
    logic blocked;
    for (int r = 0; r < NUM_REQ; r++) begin
      blocked = 1'b0;
      move_pop[r] = 1'b0;
      grant_set[r] = 1'b0;
      grant_clear[r] = 1'b0;
      cut[r] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        blocked = blocked | (route_to[o][r] & (~out_up[o] | (dead[o] & ~credit_raw[o][r])));
        move_pop[r] = move_pop[r] | (move[o] & cur_hot[o][r]);
        grant_set[r] = grant_set[r] | (alloc_valid[o] & alloc_hot[o][r]) | (cont_grant[o] & cur_hot[o][r]);
        grant_clear[r] = grant_clear[r] | (cur_done[o] & cur_hot[o][r]);
        cut[r] = cut[r] | (~out_up[o] & ((cur_valid[o] & ~cur_cont[o] & cur_hot[o][r])
                                         | (nxt_valid[o] & nxt_hot[o][r])));
      end
      discard_start[r] = free_header[r] & (~route_ok[r] | blocked);
      drop_pop[r] = dropping[r] & head_valid[r];
      pop[r] = move_pop[r] | drop_pop[r];
      in_pop[r / 2][r % 2] = pop[r];
    end
  end

  // INPUT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      at_header <= '1;
      granted <= '0;
      dropping <= '0;
    end else begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (pop[r]) begin
          at_header[r] <= head[r].last;
        end
        granted[r] <= (granted[r] | grant_set[r]) & ~grant_clear[r] & ~cut[r];
        if (cut[r] & ~at_header[r]) begin
          dropping[r] <= 1'b1;
        end else if (discard_start[r]) begin
          dropping[r] <= 1'b1;
        end else if (drop_pop[r] & head[r].last) begin
          dropping[r] <= 1'b0;
        end
      end
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= '0;
      cur_cont <= '0;
      cur_hot <= '0;
      nxt_valid <= '0;
      nxt_hot <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (~out_up[o]) begin
          cur_valid[o] <= 1'b0;
          cur_cont[o] <= 1'b0;
          nxt_valid[o] <= 1'b0;
        end else if (cur_free[o]) begin
          if (nxt_valid[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b0;
            cur_hot[o] <= nxt_hot[o];
            nxt_valid[o] <= 1'b0;
          end else if (alloc_valid[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b0;
            cur_hot[o] <= alloc_hot[o];
          end else if (cur_done[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b1;
          end else begin
            cur_valid[o] <= 1'b0;
            cur_cont[o] <= 1'b0;
          end
        end else begin
          if (cont_grant[o]) begin
            cur_cont[o] <= 1'b0;
          end
          if (alloc_valid[o]) begin
            nxt_valid[o] <= 1'b1;
            nxt_hot[o] <= alloc_hot[o];
          end
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (~out_up[o]) begin
          out_valid[o] <= 1'b0;
        end else if (move[o]) begin
          out_valid[o] <= 1'b1;
        end else if (out_ready[o]) begin
          out_valid[o] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (move[o]) begin
        out_flit[o] <= move_flit[o];
      end
    end
  end

  // SENT COUNTERS
  // The length of each waiting header is registered, so a grant is charged in the next cycle, off the arbiter's
  // path. A continued header has already moved, so its length is held in pend_len.
  logic [NUM_PORTS-1:0][3:0] cont_len;
  logic [NUM_REQ-1:0][3:0] header_len;

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      if (free_header[r]) begin
        header_len[r] <= head_len[r];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      cont_len[o] = '0;
      charge_len[o] = pend_len[o];
      for (int r = 0; r < NUM_REQ; r++) begin
        cont_len[o] = cont_len[o] | (head_len[r] & {4{cur_hot[o][r]}});
      end
      if (~pend_cont[o]) begin
        charge_len[o] = '0;
        for (int r = 0; r < NUM_REQ; r++) begin
          charge_len[o] = charge_len[o] | (header_len[r] & {4{pend_next[o] ? nxt_hot[o][r] : cur_hot[o][r]}});
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        charge[o][c] = '0;
        if (pend_valid[o] & (pend_class[o] == (c == 1))) begin
          charge[o][c] = {4'd0, charge_len[o]} + CREDIT_W'(1);
        end
      end
    end
  end

  // A link reports fresh limits as it comes up, so no credit is counted in the first cycle after out_up rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= '0;
      pend_class <= '0;
      pend_cont <= '0;
      pend_next <= '0;
      pend_len <= '0;
      sent <= '0;
      avail <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        pend_valid[o] <= out_up[o] & (alloc_valid[o] | cont_grant[o]);
        pend_class[o] <= |((alloc_valid[o] ? alloc_hot[o] : cur_hot[o]) & RSP_REQUESTERS);
        pend_cont[o] <= cont_grant[o];
        pend_next[o] <= ~cur_free[o];
        pend_len[o] <= cont_len[o];
        if (out_up[o]) begin
          sent[o][CLASS_CMD] <= sent[o][CLASS_CMD] + charge[o][CLASS_CMD];
          sent[o][CLASS_RSP] <= sent[o][CLASS_RSP] + charge[o][CLASS_RSP];
          avail[o][CLASS_CMD] <= out_cmd_limit[o] - sent[o][CLASS_CMD] - charge[o][CLASS_CMD];
          avail[o][CLASS_RSP] <= out_rsp_limit[o] - sent[o][CLASS_RSP] - charge[o][CLASS_RSP];
        end else begin
          sent[o] <= '0;
          avail[o] <= '0;
        end
      end
    end
  end

  // DEAD OUTPUTS
  // An output is dead after a packet has waited DEAD_TIMEOUT cycles without credits for it. It comes back when a
  // waiting packet has credits or both classes have room for a longest packet.
  logic [NUM_PORTS-1:0] waiting;
  logic [NUM_PORTS-1:0] has_credit;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      waiting[o] = |(free_header & route_to[o] & ~credit_raw[o]);
      has_credit[o] = |(free_header & route_to[o] & credit_raw[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dead <= '0;
      dead_count <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (~out_up[o]) begin
          dead[o] <= 1'b0;
          dead_count[o] <= '0;
        end else if (dead[o]) begin
          dead_count[o] <= '0;
          if (has_credit[o] | roomy[o]) begin
            dead[o] <= 1'b0;
          end
        end else if (waiting[o]) begin
          if (dead_count[o] >= dead_timeout) begin
            dead[o] <= 1'b1;
          end else begin
            dead_count[o] <= dead_count[o] + 16'd1;
          end
        end else begin
          dead_count[o] <= '0;
        end
      end
    end
  end

  // Registered for the host port, which discards toward a dead die before taking a tag. A packet that slips
  // through in the cycle of the change is discarded here instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_dead <= '0;
    end else begin
      out_dead <= dead | ~out_up;
    end
  end

  // DISCARD REPORT
  // Only host commands carry a tag that the scoreboard must retire.
  logic [NUM_REQ-1:0] discard_seen;
  logic [COUNT_W-1:0] discard_sum;
  logic [16:0] discard_total;
  logic host_link_down;

  always_comb begin
    host_link_down = 1'b0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      host_link_down = host_link_down | (route_to[o][0] & ~out_up[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_valid <= 1'b0;
      discard_die <= '0;
      discard_tag <= '0;
      discard_status <= STATUS_OK;
    end else begin
      discard_valid <= drop_pop[0] & at_header[0] & route_ok[0];
      discard_die <= head[0].data[HDR_DEST_MSB:HDR_DEST_LSB];
      discard_tag <= head[0].data[HDR_TAG_MSB:HDR_TAG_LSB];
      discard_status <= host_link_down ? STATUS_LINK_DOWN : STATUS_TIMEOUT;
    end
  end

  // DISCARD COUNTER
  always_comb begin
    discard_sum = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      discard_sum = discard_sum + COUNT_W'(discard_seen[r]);
    end
    discard_total = {1'b0, discards} + 17'(discard_sum);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_seen <= '0;
      discards <= '0;
    end else begin
      discard_seen <= drop_pop & at_header;
      discards <= discard_total[16] ? 16'hFFFF : discard_total[15:0];
    end
  end

  // WAKE
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      route_req[o] = |(header & route_to[o]) | (cur_valid[o] & ~cur_cont[o]) | nxt_valid[o] | out_valid[o];
    end
  end

  // Registered: the top wakes the region from the raw input valids, so busy only has to hold it awake.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= |out_valid | |(cur_valid & ~cur_cont) | |nxt_valid | |head_valid | |dropping | |pend_valid
            | |discard_seen | discard_valid;
    end
  end

endmodule
