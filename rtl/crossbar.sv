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
  localparam int REQ_HOST_RSP = 2 * PORT_HOST + 1;

  // Requesters that can own each output. The host port sends commands only, and the host output takes
  // responses only, so the grant registers and data selects of the other pairs are left out.
  function automatic logic [NUM_PORTS-1:0][NUM_REQ-1:0] reach_table();
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        reach_table[o][r] = (r != REQ_HOST_RSP) & ((o != PORT_HOST) | ((r % 2) == 1));
      end
    end
  endfunction

  localparam logic [NUM_PORTS-1:0][NUM_REQ-1:0] REACH = reach_table();

  // Credit sizes in flits. Lengths 0, 1 and 2 are told apart, 3 to 8 take a longest packet, and longer
  // headers, which no unit sends, wait for a whole 16-flit buffer.
  localparam int NUM_SIZES = 5;
  localparam logic [NUM_SIZES-1:0][CREDIT_W-1:0] SIZE_FLITS = {8'd16, 8'd9, 8'd3, 8'd2, 8'd1};

  // Room levels of the free credit count. Each size is kept alone and with one or two flits pending on top of
  // it, which are the charges that a grant in the next cycle must see.
  localparam int NUM_LEVELS = 11;
  localparam logic [NUM_LEVELS-1:0][CREDIT_W-1:0] LEVEL_FLITS = {
    8'd18, 8'd17, 8'd16, 8'd11, 8'd10, 8'd9, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1
  };

  function automatic int level_of(int flits);
    for (int j = 0; j < NUM_LEVELS; j++) begin
      if (int'(LEVEL_FLITS[j]) == flits) begin
        return j;
      end
    end
    return NUM_LEVELS;
  endfunction

  // Level that gives room for size s with k flits pending.
  function automatic logic [2:0][NUM_SIZES-1:0][3:0] level_table();
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SIZES; s++) begin
        level_table[k][s] = 4'(level_of(int'(SIZE_FLITS[s]) + k));
      end
    end
  endfunction

  function automatic logic levels_complete();
    levels_complete = 1'b1;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SIZES; s++) begin
        levels_complete &= level_of(int'(SIZE_FLITS[s]) + k) < NUM_LEVELS;
      end
    end
  endfunction

  localparam logic [2:0][NUM_SIZES-1:0][3:0] LEVEL_INDEX = level_table();
  localparam logic LEVELS_COMPLETE = levels_complete();
  localparam int LEVEL_CMD_LONGEST = level_of(9);
  localparam int LEVEL_RSP_LONGEST = level_of(2);

  // Requesters of each class.
  localparam logic [1:0][NUM_REQ-1:0] CLASS_REQUESTERS = {RSP_REQUESTERS, ~RSP_REQUESTERS};

  // INPUT HEADS
  logic [NUM_REQ-1:0] head_valid;
  flit_t [NUM_REQ-1:0] head;
  logic [NUM_REQ-1:0][DIE_W-1:0] head_dest;
  logic [NUM_REQ-1:0][3:0] head_len;
  logic [NUM_REQ-1:0][NUM_SIZES-1:0] head_size;
  logic [NUM_REQ-1:0] at_header;     // the queue's next flit starts a packet
  logic [NUM_REQ-1:0] granted;       // packet owns an output or waits in its next slot
  logic [NUM_REQ-1:0] dropping;      // popping the rest of a discarded or cut packet
  logic [NUM_REQ-1:0] header;
  logic [NUM_REQ-1:0] free_header;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      head_valid[r] = in_valid[r / 2][r % 2] & (r != REQ_HOST_RSP);
      head[r] = in_flit[r / 2][r % 2];
      head_dest[r] = head[r].data[HDR_DEST_MSB:HDR_DEST_LSB];
      head_len[r] = head[r].data[HDR_LEN_MSB:HDR_LEN_LSB];
      head_size[r] = '0;
      if (head_len[r] == 4'd0) begin
        head_size[r][0] = 1'b1;
      end else if (head_len[r] == 4'd1) begin
        head_size[r][1] = 1'b1;
      end else if (head_len[r] == 4'd2) begin
        head_size[r][2] = 1'b1;
      end else if (head_len[r] <= 4'd8) begin
        head_size[r][3] = 1'b1;
      end else begin
        head_size[r][4] = 1'b1;
      end
      header[r] = head_valid[r] & at_header[r] & ~dropping[r];
      free_header[r] = header[r] & ~granted[r];
    end
  end

  // ROUTE
  // Dest 15 is only valid for responses, and dest 9 to 14 has no port.
  logic [NUM_REQ-1:0] route_ok;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] route_to;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      route_to[PORT_HOST][r] = (head_dest[r] == DIE_HOST) & ((r % 2) == 1);
      route_to[PORT_LAP][r] = head_dest[r] == DIE_IO;
      for (int o = PORT_LINK0; o < NUM_PORTS; o++) begin
        route_to[o][r] = head_dest[r] == DIE_W'(o - 1);
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      route_ok[r] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        route_ok[r] = route_ok[r] | route_to[o][r];
      end
    end
  end

  // CREDIT FLAGS
  // Each output's room levels are registered, so the credit check is a select by the head's size. A grant
  // is charged one cycle later. Its size is registered one-hot per class, and a charge of one or two flits
  // selects the level that leaves room for it as well, so that the next packet of the class can follow it
  // without an idle cycle. A longer charge blocks its class for the cycle, which the packet covers while it
  // streams.
  localparam int PEND_NONE = 0;
  localparam int PEND_LONG = 3;          // 1 and 2 for one and two flits
  logic [NUM_PORTS-1:0][1:0][NUM_LEVELS-1:0] room;
  logic [NUM_PORTS-1:0][1:0][PEND_LONG:0] pend_size;
  logic [NUM_PORTS-1:0][1:0][NUM_SIZES-1:0] open_room;
  logic [NUM_PORTS-1:0] pend_valid;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] credit_ok;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < NUM_SIZES; s++) begin
          open_room[o][c][s] = 1'b0;
          for (int k = PEND_NONE; k < PEND_LONG; k++) begin
            open_room[o][c][s] = open_room[o][c][s] | (pend_size[o][c][k] & room[o][c][LEVEL_INDEX[k][s]]);
          end
        end
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        credit_ok[o][r] = |(open_room[o][r % 2] & head_size[r]);
      end
    end
  end

  // OUTPUT STATE
  logic [NUM_PORTS-1:0] cur_valid;
  logic [NUM_PORTS-1:0] cur_cont;    // owner may go on with its next packet, tentatively
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] cur_grant;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] data_grant;    // copy of cur_grant for the flit select
  logic [NUM_PORTS-1:0] nxt_valid;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] nxt_grant;
  logic [NUM_PORTS-1:0] dead;
  logic [NUM_PORTS-1:0] live;        // up and not dead
  logic [NUM_PORTS-1:0] pad;         // dead with flits of a cut packet still to send
  logic [NUM_PORTS-1:0] pad_last;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] cur_hot;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] nxt_hot;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] data_hot;

  assign cur_hot = cur_grant & REACH;
  assign nxt_hot = nxt_grant & REACH;
  assign data_hot = data_grant & REACH;
  assign live = out_up & ~dead;

  // ALLOCATION
  // Requests of the owner's class wait out its continuation cycle, so a continued packet and a new grant are
  // never charged to one class in the same cycle. While another requester holds the reservation of that
  // class, the owner does not continue and the class may request. A reserved class requests only for its
  // holder.
  logic [NUM_PORTS-1:0] cont_window;
  logic [NUM_PORTS-1:0][1:0] cont_hold;
  logic [NUM_PORTS-1:0][1:0] res_valid;
  logic [NUM_PORTS-1:0][1:0][NUM_PORTS-1:0] res_port;   // holder of each class's reservation, by input
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] res_blocked;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] request;
  logic [NUM_PORTS-1:0] alloc_valid;
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] alloc_hot;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      cont_window[o] = cur_valid[o] & cur_cont[o];
      for (int c = 0; c < 2; c++) begin
        cont_hold[o][c] = cont_window[o] & |(cur_hot[o] & CLASS_REQUESTERS[c]) & ~res_valid[o][c];
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        res_blocked[o][r] = res_valid[o][r % 2] & ~res_port[o][r % 2][r / 2];
        request[o][r] = free_header[r] & route_to[o][r] & credit_ok[o][r] & REACH[o][r]
                      & live[o] & ~nxt_valid[o] & ~cont_hold[o][r % 2] & ~res_blocked[o][r];
      end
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
  // The owner of a finished packet keeps the output for one cycle, and its next header goes straight through
  // when it has the same dest and room. The check runs per requester against the dest registered with its
  // last header, so it needs no route decode, and a waiting requester is served from the next slot after it.
  // The owner does not continue while a reservation of its class is valid, which is always another
  // requester's.
  // No grant precedes a continuation cycle, so the only charge that can be pending in it is the owner's own
  // header-only packet, continued in the cycle before. The owner's room is selected by that flag alone, to
  // keep the pending-size select off the pop path.
  logic [NUM_REQ-1:0][DIE_W-1:0] header_dest;
  logic [NUM_REQ-1:0][4:0] header_flits;
  logic [NUM_PORTS-1:0] cont_charged;   // continued header is charged in this cycle
  logic [NUM_PORTS-1:0][1:0][NUM_SIZES-1:0] cont_room;
  logic [NUM_REQ-1:0][NUM_SIZES-1:0] own_room;
  logic [NUM_REQ-1:0] cont_ok;
  logic [NUM_PORTS-1:0] cont_take;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < NUM_SIZES; s++) begin
          cont_room[o][c][s] = cont_charged[o] ? room[o][c][LEVEL_INDEX[1][s]] : room[o][c][LEVEL_INDEX[0][s]];
        end
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      own_room[r] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        own_room[r] = own_room[r] | (cont_room[o][r % 2]
                                     & {NUM_SIZES{cur_hot[o][r] & cont_window[o] & ~res_valid[o][r % 2]}});
      end
      cont_ok[r] = free_header[r] & (head_dest[r] == header_dest[r]) & |(own_room[r] & head_size[r]);
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      cont_take[o] = cont_window[o] & live[o] & |(cur_hot[o] & cont_ok);
    end
  end

  // RESERVATIONS
  // Each output keeps one reservation per class, given in round-robin order among the requesters of that
  // class that wait for it, whether their credits suffice or not. Returning credits are thus kept for the
  // holder until its whole packet fits, so shorter packets never pass it for long. A grant in the holder's
  // class, which can only be the holder's, ends the reservation, and so does a holder that no longer waits.
  // A requester granted in the cycle it is chosen is not reserved. The owner is left out of the choice in its
  // continuation cycle, where it may continue instead.
  logic [NUM_PORTS-1:0][NUM_REQ-1:0] waiting_hot;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        waiting_hot[o][r] = free_header[r] & route_to[o][r] & REACH[o][r] & ~(cur_hot[o][r] & cont_window[o]);
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_reserve
    for (genvar c = 0; c < 2; c++) begin : g_class
      logic [NUM_PORTS-1:0] waiting_port;
      logic [NUM_PORTS-1:0] granted_port;
      logic [NUM_PORTS-1:0] candidate;
      logic want_valid;
      logic [NUM_PORTS-1:0] want_hot;

      always_comb begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          waiting_port[p] = waiting_hot[o][2 * p + c];
          granted_port[p] = alloc_hot[o][2 * p + c];
        end
      end

      assign candidate = waiting_port & {NUM_PORTS{live[o] & ~res_valid[o][c]}};

      if (|(REACH[o] & CLASS_REQUESTERS[c])) begin : g_pick
        crossbar_arbiter #(.WIDTH(NUM_PORTS)) u_arbiter (
          .clk(clk),
          .rst(rst),
          .request(candidate),
          .grant_valid(want_valid),
          .grant_hot(want_hot)
        );
      end else begin : g_unreached
        logic tied_unused;

        assign tied_unused = |candidate;
        assign want_valid = 1'b0;
        assign want_hot = '0;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          res_valid[o][c] <= 1'b0;
        end else if (res_valid[o][c]) begin
          res_valid[o][c] <= live[o] & |(res_port[o][c] & waiting_port) & ~|granted_port;
        end else begin
          res_valid[o][c] <= want_valid & ~|(want_hot & granted_port);
        end
      end

      always_ff @(posedge clk) begin
        if (~res_valid[o][c]) begin
          res_port[o][c] <= want_hot;
        end
      end
    end
  end

  // TRAVERSAL
  // Pops are formed per requester from registered grant state, and the late continuation check enters only
  // at the last gate.
  logic [NUM_PORTS-1:0] out_free;
  logic [NUM_PORTS-1:0] send_ok;
  logic [NUM_PORTS-1:0] cont_ready;
  logic [NUM_PORTS-1:0] move;
  flit_t [NUM_PORTS-1:0] move_flit;
  logic [NUM_PORTS-1:0] cur_done;
  logic [NUM_PORTS-1:0] cur_free;
  logic [NUM_REQ-1:0] move_pop;
  logic [NUM_REQ-1:0] cont_up;       // owns an up output in its continuation cycle

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      out_free[o] = ~out_valid[o] | out_ready[o];
      send_ok[o] = cur_valid[o] & ~cur_cont[o] & live[o] & out_free[o];
      cont_ready[o] = cont_window[o] & live[o] & out_free[o];
      move[o] = (send_ok[o] | (cont_take[o] & out_free[o])) & |(head_valid & cur_hot[o]);
      move_flit[o] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        move_flit[o] = move_flit[o] | (head[r] & {FLIT_T_W{data_hot[o][r]}});
      end
      cur_done[o] = move[o] & move_flit[o].last;
      cur_free[o] = ~cur_valid[o] | cur_done[o] | (cur_cont[o] & ~cont_take[o]);
    end
  end

  always_comb begin
    logic send_pop;
    logic cont_pop;
    for (int r = 0; r < NUM_REQ; r++) begin
      send_pop = 1'b0;
      cont_pop = 1'b0;
      cont_up[r] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        send_pop = send_pop | (cur_hot[o][r] & send_ok[o]);
        cont_pop = cont_pop | (cur_hot[o][r] & cont_ready[o]);
        cont_up[r] = cont_up[r] | (cur_hot[o][r] & cont_window[o] & live[o]);
      end
      move_pop[r] = (head_valid[r] & send_pop) | (cont_pop & cont_ok[r]);
    end
  end

  // DISCARD
  // A header toward a missing, down or dead output is marked in one cycle and popped whole from the next. A
  // packet that owns or waits for an output when it goes down or dead is cut, and the rest of a started one is
  // dropped.
  logic [NUM_REQ-1:0] discard_start;
  logic [NUM_REQ-1:0] drop_pop;
  logic [NUM_REQ-1:0] pop;
  logic [NUM_REQ-1:0] grant_set;
  logic [NUM_REQ-1:0] grant_clear;
  logic [NUM_REQ-1:0] cut;

  always_comb begin
    logic blocked;
    for (int r = 0; r < NUM_REQ; r++) begin
      blocked = 1'b0;
      grant_set[r] = 1'b0;
      cut[r] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        blocked = blocked | (route_to[o][r] & ~live[o]);
        grant_set[r] = grant_set[r] | alloc_hot[o][r];
        cut[r] = cut[r] | (~live[o] & ((cur_valid[o] & ~cur_cont[o] & cur_hot[o][r])
                                         | (nxt_valid[o] & nxt_hot[o][r])));
      end
      grant_set[r] = grant_set[r] | (cont_up[r] & cont_ok[r]);
      grant_clear[r] = move_pop[r] & head[r].last;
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

  // A waiting header's dest and size are registered, for the continuation check and for the charge.
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      if (free_header[r]) begin
        header_dest[r] <= head_dest[r];
        header_flits[r] <= {1'b0, head_len[r]} + 5'd1;
      end
    end
  end

  // GRANT REGISTERS
  // The flit select has its own copy of the grant, to keep the wide data select's load off the pop and
  // credit paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= '0;
      cur_cont <= '0;
      cur_grant <= '0;
      data_grant <= '0;
      nxt_valid <= '0;
      nxt_grant <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (~live[o]) begin
          cur_valid[o] <= 1'b0;
          cur_cont[o] <= 1'b0;
          nxt_valid[o] <= 1'b0;
        end else if (cur_free[o]) begin
          if (nxt_valid[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b0;
            cur_grant[o] <= nxt_grant[o];
            data_grant[o] <= nxt_grant[o];
            nxt_valid[o] <= 1'b0;
          end else if (alloc_valid[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b0;
            cur_grant[o] <= alloc_hot[o];
            data_grant[o] <= alloc_hot[o];
          end else if (cur_done[o]) begin
            cur_valid[o] <= 1'b1;
            cur_cont[o] <= 1'b1;
          end else begin
            cur_valid[o] <= 1'b0;
            cur_cont[o] <= 1'b0;
          end
        end else begin
          if (cont_take[o]) begin
            cur_cont[o] <= 1'b0;
          end
          if (alloc_valid[o]) begin
            nxt_valid[o] <= 1'b1;
            nxt_grant[o] <= alloc_hot[o];
          end
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The flit register loads whenever its output is owned and free, so move and its fanout stay off its enable.
  // out_valid qualifies what it holds. A dead output completes its cut packet with aborted padding flits, so
  // that the peer keeps its framing and discards the packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (~out_up[o]) begin
          out_valid[o] <= 1'b0;
        end else if (move[o] | (pad[o] & out_free[o])) begin
          out_valid[o] <= 1'b1;
        end else if (out_ready[o]) begin
          out_valid[o] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (pad[o] & out_free[o]) begin
        out_flit[o] <= '{aborted: 1'b1, last: pad_last[o], data: '0};
      end else if (cur_valid[o] & out_free[o]) begin
        out_flit[o] <= move_flit[o];
      end
    end
  end

  // CREDITS AND DEAD OUTPUTS
  // The host output has unlimited credits and never dies, so it keeps no counts. Its limit inputs and the
  // host port's response input are tied off in the top and left unused.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    if (o == PORT_HOST) begin : g_host
      logic tied_unused;

      assign tied_unused = |{out_cmd_limit[o], out_rsp_limit[o], in_valid[o][CLASS_RSP], in_flit[o][CLASS_RSP]};
      assign room[o] = '1;
      assign pend_size[o] = {2{4'b0001}};
      assign pend_valid[o] = 1'b0;
      assign cont_charged[o] = 1'b0;
      assign dead[o] = 1'b0;
      assign pad[o] = 1'b0;
      assign pad_last[o] = 1'b0;
    end else begin : g_credit
      logic alloc_pend;
      logic alloc_rsp;
      logic cont_pend;               // charged size held in pend_flits
      logic cont_rsp;
      logic [4:0] pend_flits;
      logic [NUM_REQ-1:0] charge_grant;  // last grant, kept apart from the grant registers' other loads
      logic [3:0] cont_len;
      logic [4:0] cont_flits;
      logic [4:0] alloc_flits;
      logic [NUM_REQ-1:0] chosen;        // granted or continued in this cycle
      logic [1:0][PEND_LONG:0] pend_next;
      logic [1:0][CREDIT_W-1:0] limit;
      logic [1:0][CREDIT_W-1:0] charge;
      logic [1:0][CREDIT_W-1:0] sent;
      logic [1:0][CREDIT_W-1:0] avail;
      logic [1:0][CREDIT_W-1:0] refund;
      logic [3:0] out_left;          // flits of the current packet not yet in the output register
      logic [15:0] dead_count;
      logic waiting;
      logic stalled;

      // SENT COUNTERS
      // The size of each waiting header is registered, so a grant is charged in the next cycle, off the
      // arbiter's path. A continued header has already moved, so its size is held in pend_flits. A grant
      // and a continuation in the same cycle are of different classes.
      always_comb begin
        cont_len = '0;
        alloc_flits = '0;
        for (int r = 0; r < NUM_REQ; r++) begin
          cont_len = cont_len | (head_len[r] & {4{data_hot[o][r]}});
          alloc_flits = alloc_flits | (header_flits[r] & {5{charge_grant[r] & REACH[o][r]}});
        end
        cont_flits = {1'b0, cont_len} + 5'd1;
        limit[CLASS_CMD] = out_cmd_limit[o];
        limit[CLASS_RSP] = out_rsp_limit[o];
        for (int c = 0; c < 2; c++) begin
          charge[c] = '0;
          if (alloc_pend & (alloc_rsp == (c == 1))) begin
            charge[c] = CREDIT_W'(alloc_flits);
          end
          if (cont_pend & (cont_rsp == (c == 1))) begin
            charge[c] = charge[c] | CREDIT_W'(pend_flits);
          end
          avail[c] = limit[c] - sent[c] - charge[c];
        end
      end

      assign pend_valid[o] = alloc_pend | cont_pend;
      assign cont_charged[o] = cont_pend;

      // PENDING SIZE
      always_comb begin
        chosen = alloc_hot[o] | (cur_hot[o] & cont_ok & {NUM_REQ{cont_window[o] & live[o]}});
        for (int c = 0; c < 2; c++) begin
          pend_next[c] = '0;
          pend_next[c][PEND_NONE] = ~|(chosen & CLASS_REQUESTERS[c]);
          for (int r = 0; r < NUM_REQ; r++) begin
            if (CLASS_REQUESTERS[c][r]) begin
              pend_next[c][1] = pend_next[c][1] | (chosen[r] & head_size[r][0]);
              pend_next[c][2] = pend_next[c][2] | (chosen[r] & head_size[r][1]);
              pend_next[c][PEND_LONG] = pend_next[c][PEND_LONG] | (chosen[r] & |head_size[r][NUM_SIZES-1:2]);
            end
          end
        end
      end

      // REFUND
      // A packet granted toward an output that goes dead before its header has moved is discarded at its
      // input, so its charge is given back. The grants are still held in the first dead cycle, and no new
      // charge can follow.
      logic [4:0] cur_flits;
      logic [4:0] nxt_flits;
      logic cur_refund;
      logic nxt_refund;
      logic cur_rsp;
      logic nxt_rsp;

      always_comb begin
        cur_flits = '0;
        nxt_flits = '0;
        for (int r = 0; r < NUM_REQ; r++) begin
          cur_flits = cur_flits | (header_flits[r] & {5{cur_hot[o][r]}});
          nxt_flits = nxt_flits | (header_flits[r] & {5{nxt_hot[o][r]}});
        end
        cur_refund = dead[o] & cur_valid[o] & ~cur_cont[o] & |(cur_hot[o] & at_header);
        nxt_refund = dead[o] & nxt_valid[o];
        cur_rsp = |(cur_hot[o] & RSP_REQUESTERS);
        nxt_rsp = |(nxt_hot[o] & RSP_REQUESTERS);
        for (int c = 0; c < 2; c++) begin
          refund[c] = '0;
          if (cur_refund & (cur_rsp == (c == 1))) begin
            refund[c] = CREDIT_W'(cur_flits);
          end
          if (nxt_refund & (nxt_rsp == (c == 1))) begin
            refund[c] = refund[c] + CREDIT_W'(nxt_flits);
          end
        end
      end

      // A link reports fresh limits as it comes up, so no credit is counted in the first cycle after out_up
      // rises.
      always_ff @(posedge clk) begin
        if (rst) begin
          alloc_pend <= 1'b0;
          alloc_rsp <= 1'b0;
          cont_pend <= 1'b0;
          cont_rsp <= 1'b0;
          pend_flits <= '0;
          charge_grant <= '0;
          pend_size[o] <= {2{4'b0001}};
          sent <= '0;
          room[o] <= '0;
        end else begin
          alloc_pend <= out_up[o] & alloc_valid[o];
          alloc_rsp <= |(alloc_hot[o] & RSP_REQUESTERS);
          cont_pend <= out_up[o] & cont_take[o];
          cont_rsp <= |(cur_hot[o] & RSP_REQUESTERS);
          pend_flits <= cont_flits;
          if (alloc_valid[o]) begin
            charge_grant <= alloc_hot[o];
          end
          pend_size[o] <= pend_next;
          for (int c = 0; c < 2; c++) begin
            if (out_up[o]) begin
              sent[c] <= sent[c] + charge[c] - refund[c];
              for (int j = 0; j < NUM_LEVELS; j++) begin
                room[o][c][j] <= avail[c] >= LEVEL_FLITS[j];
              end
            end else begin
              sent[c] <= '0;
              room[o][c] <= '0;
            end
          end
        end
      end

      // CUT PACKET
      always_ff @(posedge clk) begin
        if (rst) begin
          out_left <= '0;
        end else if (~out_up[o]) begin
          out_left <= '0;
        end else if (move[o]) begin
          if (move_flit[o].last) begin
            out_left <= '0;
          end else if (out_left == '0) begin
            out_left <= move_flit[o].data[HDR_LEN_MSB:HDR_LEN_LSB];
          end else begin
            out_left <= out_left - 4'd1;
          end
        end else if (pad[o] & out_free[o]) begin
          out_left <= out_left - 4'd1;
        end
      end

      assign pad[o] = dead[o] & (out_left != '0);
      assign pad_last[o] = out_left == 4'd1;

      // DEAD OUTPUT
      // The count runs while a header waits for the output, or its register holds a flit the port does not
      // take, and no flit leaves the register. A header in the next slot waits as well. The stall is registered
      // to keep the route decode off the counter. A dead output comes back once its padding has left and each
      // class has room for its longest packet.
      assign waiting = |(free_header & route_to[o]) | nxt_valid[o] | (out_valid[o] & ~out_ready[o]);

      always_ff @(posedge clk) begin
        if (rst) begin
          stalled <= 1'b0;
        end else begin
          stalled <= waiting & ~(out_valid[o] & out_ready[o]);
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          dead[o] <= 1'b0;
          dead_count <= '0;
        end else if (~out_up[o]) begin
          dead[o] <= 1'b0;
          dead_count <= '0;
        end else if (dead[o]) begin
          dead_count <= '0;
          if (~out_valid[o] & ~pad[o]
              & room[o][CLASS_CMD][LEVEL_CMD_LONGEST] & room[o][CLASS_RSP][LEVEL_RSP_LONGEST]) begin
            dead[o] <= 1'b0;
          end
        end else if (stalled) begin
          if (dead_count >= dead_timeout) begin
            dead[o] <= 1'b1;
          end else begin
            dead_count <= dead_count + 16'd1;
          end
        end else begin
          dead_count <= '0;
        end
      end
    end
  end

  // The link state is taken as it is, because the switch can sleep through a link coming up. A packet that
  // slips through in the cycle of a change is discarded here instead.
  assign out_dead = dead | ~out_up;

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
  // The request is registered, because the wake flops sit far from the switch. A header seen after the route
  // stage still wakes its output's region in the cycle before the flit leaves the output register.
  logic [NUM_PORTS-1:0] route_wanted;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      route_wanted[o] = |(header & route_to[o]) | (cur_valid[o] & ~cur_cont[o]) | nxt_valid[o] | out_valid[o]
                      | pad[o];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      route_req <= '0;
    end else begin
      route_req <= route_wanted;
    end
  end

  // Busy is registered, because the top wakes the region from the raw input valids and busy only has to hold
  // it awake. A dead output keeps the region awake until it comes back, so that it is never left dead while
  // asleep.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= |out_valid | |(cur_valid & ~cur_cont) | |nxt_valid | |head_valid | |dropping | |pend_valid
            | |res_valid | |discard_seen | discard_valid | |dead;
    end
  end

  // CHECKS
  // Pops, grant flags and continuation are formed per requester, which holds only while a requester owns
  // at most one output.
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_check
    logic [NUM_PORTS-1:0] owned;

    always_comb begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        owned[o] = cur_valid[o] & cur_hot[o][r];
      end
    end

    assert property (@(posedge clk) disable iff (rst) (owned & (owned - 1'b1)) == '0);
  end

  assert property (@(posedge clk) disable iff (rst) data_grant == cur_grant);

  // The owner in its continuation cycle never holds a reservation of that output, so a reservation of its
  // class is always another requester's.
  logic [NUM_PORTS-1:0] owner_reserved;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      owner_reserved[o] = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        owner_reserved[o] = owner_reserved[o]
                          | (cur_hot[o][r] & res_valid[o][r % 2] & res_port[o][r % 2][r / 2]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) (cont_window & owner_reserved) == '0);
  assert property (@(posedge clk) LEVELS_COMPLETE);

  // The owner's room in its continuation cycle equals the room that allocation sees for its class.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check_room
    for (genvar c = 0; c < 2; c++) begin : g_class
      assert property (@(posedge clk) disable iff (rst)
                       (cont_window[o] & |(cur_hot[o] & CLASS_REQUESTERS[c]))
                       |-> cont_room[o][c] == open_room[o][c]);
    end
  end

endmodule
