module crossbar_tb;
  import sines_pkg::*;

  localparam int NUM_REQ = 2 * NUM_PORTS;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  // SWITCH UNDER TEST
  logic [NUM_PORTS-1:0][1:0] in_valid;
  flit_t [NUM_PORTS-1:0][1:0] in_flit;
  logic [NUM_PORTS-1:0][1:0] in_pop;
  logic [NUM_PORTS-1:0] out_valid;
  flit_t [NUM_PORTS-1:0] out_flit;
  logic [NUM_PORTS-1:0] out_ready;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_cmd_limit;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] out_rsp_limit;
  logic [NUM_PORTS-1:0] out_up;
  logic [15:0] dead_timeout;
  logic [NUM_PORTS-1:0] route_req;
  logic [NUM_PORTS-1:0] out_dead;
  logic discard_valid;
  logic [DIE_W-1:0] discard_die;
  logic [TAG_W-1:0] discard_tag;
  logic [1:0] discard_status;
  logic [15:0] discards;
  logic busy;

  crossbar u_dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_flit(in_flit),
    .in_pop(in_pop),
    .out_valid(out_valid),
    .out_flit(out_flit),
    .out_ready(out_ready),
    .out_cmd_limit(out_cmd_limit),
    .out_rsp_limit(out_rsp_limit),
    .out_up(out_up),
    .dead_timeout(dead_timeout),
    .route_req(route_req),
    .out_dead(out_dead),
    .discard_valid(discard_valid),
    .discard_die(discard_die),
    .discard_tag(discard_tag),
    .discard_status(discard_status),
    .discards(discards),
    .busy(busy)
  );

  // PACKET RECORDS
  typedef struct {
    int source;
    int destination;
    int len;
    bit discard;
    bit cut;                         // may end in padding
    bit loose;                       // may also be discarded
  } packet_t;

  packet_t packets [int];
  int expected [NUM_REQ][NUM_PORTS][$];
  flit_t source [NUM_REQ][$];
  int next_id = 1;
  int delivered = 0;

  // SOURCE AND SINK SETTINGS
  int gap_percent = 0;
  int ready_percent = 100;
  int release_percent = 100;
  int release_period [NUM_PORTS];    // port frees a flit per class at most every this many cycles
  int depth [NUM_PORTS];
  int rsp_depth [NUM_PORTS];         // response buffer, 0 for the depth of the command buffer
  bit frozen [NUM_PORTS];
  bit held [NUM_PORTS];              // port takes no flits
  bit flaky [NUM_PORTS];             // packets toward the port may be cut or discarded
  int occupancy [NUM_PORTS][2];

  // OUTPUT REASSEMBLY
  bit receiving [NUM_PORTS];
  int receive_id [NUM_PORTS];
  int receive_index [NUM_PORTS];
  bit receive_padded [NUM_PORTS];
  int padding [int];
  int arrivals [NUM_PORTS][$];
  int header_arrival [int];
  int inject_cycle [int];

  function automatic int class_depth(int o, int packet_class);
    return (packet_class == 1 && rsp_depth[o] != 0) ? rsp_depth[o] : depth[o];
  endfunction

  function automatic int port_die(int port);
    if (port == PORT_HOST) begin
      return 15;
    end
    return port - 1;
  endfunction

  function automatic logic [FLIT_W-1:0] make_header(int id, int packet_class, int dest, int len, int tag);
    logic [FLIT_W-1:0] data;
    data = '0;
    if (packet_class == 0) begin
      data[HDR_TYPE_MSB:HDR_TYPE_LSB] = (len == 8) ? TYPE_DL_WRITE : (len == 2) ? TYPE_AP_WRITE : TYPE_AP_READ;
    end else begin
      data[HDR_TYPE_MSB:HDR_TYPE_LSB] = (len == 0) ? 4'h9 : TYPE_READ_RSP;
    end
    data[HDR_CLASS] = packet_class[0];
    data[HDR_DEST_MSB:HDR_DEST_LSB] = dest[3:0];
    data[HDR_SRC_MSB:HDR_SRC_LSB] = 4'hF;
    data[HDR_TAG_MSB:HDR_TAG_LSB] = tag[4:0];
    data[HDR_LEN_MSB:HDR_LEN_LSB] = len[3:0];
    data[31:0] = id;
    return data;
  endfunction

  // Queues a packet at an input port and class toward a die, and returns its id.
  function automatic int send(int port, int packet_class, int dest, int len, int tag, bit discard);
    int id;
    int r;
    int destination;
    flit_t flit;
    id = next_id;
    next_id++;
    r = 2 * port + packet_class;
    destination = (dest == 15) ? PORT_HOST : (dest == 0) ? PORT_LAP : (dest <= 8) ? dest + 1 : -1;
    packets[id] = '{source: r, destination: destination, len: len, discard: discard, cut: 1'b0, loose: 1'b0};
    if (destination >= 0 && flaky[destination]) begin
      packets[id].cut = 1'b1;
      packets[id].loose = 1'b1;
    end
    if (!discard) begin
      expected[r][destination].push_back(id);
    end
    flit.aborted = 1'b0;
    flit.last = len == 0;
    flit.data = make_header(id, packet_class, dest, len, tag);
    source[r].push_back(flit);
    for (int k = 1; k <= len; k++) begin
      flit.last = k == len;
      flit.data = {id[31:0], k[31:0]};
      source[r].push_back(flit);
    end
    inject_cycle[id] = cycle + 1;
    return id;
  endfunction

  // CHECK ONE DELIVERED FLIT
  task automatic receive_flit(int o, flit_t flit);
    int id;
    int packet_class;
    arrivals[o].push_back(cycle);
    if (!receiving[o]) begin
      id = flit.data[31:0];
      if (!packets.exists(id)) begin
        $error("output %0d: flit %h is not a known header", o, flit.data);
        errors++;
        return;
      end
      if (packets[id].discard) begin
        $error("output %0d: packet %0d was to be discarded", o, id);
        errors++;
      end
      while (expected[packets[id].source][o].size() != 0 && expected[packets[id].source][o][0] != id
             && packets[expected[packets[id].source][o][0]].loose) begin
        void'(expected[packets[id].source][o].pop_front());
      end
      if (packets[id].destination != o) begin
        $error("output %0d: packet %0d routed to the wrong output", o, id);
        errors++;
      end else if (expected[packets[id].source][o].size() == 0 || expected[packets[id].source][o][0] != id) begin
        $error("output %0d: packet %0d out of order", o, id);
        errors++;
      end else begin
        void'(expected[packets[id].source][o].pop_front());
      end
      header_arrival[id] = cycle;
      receive_id[o] = id;
      receive_index[o] = 0;
      receive_padded[o] = 1'b0;
      receiving[o] = 1'b1;
      if (flit.aborted) begin
        $error("output %0d: header of packet %0d marked aborted", o, id);
        errors++;
      end
    end else begin
      id = receive_id[o];
      if (flit.aborted) begin
        if (!packets[id].cut || flit.data != '0) begin
          $error("output %0d: padding flit %h in packet %0d, which was not cut", o, flit.data, id);
          errors++;
        end
        receive_padded[o] = 1'b1;
        padding[id] = padding.exists(id) ? padding[id] + 1 : 1;
      end else if (receive_padded[o]) begin
        $error("output %0d: clean flit after padding in packet %0d", o, id);
        errors++;
      end else if (flit.data != {id[31:0], receive_index[o][31:0] + 32'd1}) begin
        $error("output %0d: flit %h inside packet %0d (interleaved or lost)", o, flit.data, id);
        errors++;
      end
      receive_index[o]++;
    end
    if (flit.last != (receive_index[o] == packets[id].len)) begin
      $error("output %0d: last mark wrong in packet %0d", o, id);
      errors++;
    end
    if (flit.last) begin
      receiving[o] = 1'b0;
      delivered++;
    end
    packet_class = packets[id].source % 2;
    if (o != PORT_HOST) begin
      occupancy[o][packet_class]++;
      if (occupancy[o][packet_class] > class_depth(o, packet_class)) begin
        $error("output %0d: class %0d buffer overrun (credits not honoured)", o, packet_class);
        errors++;
      end
    end
  endtask

  // BENCH CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      $error("watchdog expired");
      $finish;
    end
    if (!rst) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (in_pop[r / 2][r % 2]) begin
          if (!in_valid[r / 2][r % 2]) begin
            $error("input %0d class %0d popped while not valid", r / 2, r % 2);
            errors++;
          end else begin
            void'(source[r].pop_front());
          end
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (out_valid[o] && out_ready[o]) begin
          receive_flit(o, out_flit[o]);
        end
      end
      for (int o = 1; o < NUM_PORTS; o++) begin
        for (int c = 0; c < 2; c++) begin
          if (!frozen[o] && out_up[o] && occupancy[o][c] > 0 && $urandom_range(99) < release_percent
              && cycle % release_period[o] == 0) begin
            occupancy[o][c]--;
            if (c == 0) begin
              out_cmd_limit[o] <= out_cmd_limit[o] + 8'd1;
            end else begin
              out_rsp_limit[o] <= out_rsp_limit[o] + 8'd1;
            end
          end
        end
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      if (source[r].size() > 0 && $urandom_range(99) >= gap_percent) begin
        in_valid[r / 2][r % 2] <= 1'b1;
        in_flit[r / 2][r % 2] <= source[r][0];
      end else begin
        in_valid[r / 2][r % 2] <= 1'b0;
        in_flit[r / 2][r % 2] <= '0;
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      out_ready[o] <= !held[o] && $urandom_range(99) < ready_percent;
    end
  end

  // WAITS AND CHECKS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    int pending;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      pending = 0;
      for (int r = 0; r < NUM_REQ; r++) begin
        pending += source[r].size();
      end
    end while ((pending != 0 || busy) && waited < limit);
    if (pending != 0 || busy) begin
      $error("traffic did not drain in %0d cycles (%0d flits left)", limit, pending);
      errors++;
    end
  endtask

  task automatic check_all_delivered(string name);
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        while (expected[r][o].size() != 0 && packets[expected[r][o][0]].loose) begin
          void'(expected[r][o].pop_front());
        end
        if (expected[r][o].size() != 0) begin
          $error("%s: %0d packets from requester %0d never reached output %0d", name, expected[r][o].size(), r, o);
          errors++;
          expected[r][o].delete();
        end
      end
    end
  endtask

  // Sets an output's link state the way a re-initialized peer would.
  task automatic set_up(int o, bit up);
    out_up[o] = up;
    occupancy[o][0] = 0;
    occupancy[o][1] = 0;
    receiving[o] = 1'b0;
    receive_padded[o] = 1'b0;
    out_cmd_limit[o] = up ? CREDIT_W'(class_depth(o, 0)) : 8'd0;
    out_rsp_limit[o] = up ? CREDIT_W'(class_depth(o, 1)) : 8'd0;
  endtask

  // A new buffer depth takes effect through a re-initialization, which restarts the sent counts.
  task automatic reinit(int o);
    set_up(o, 1'b0);
    wait_cycles(2);
    set_up(o, 1'b1);
  endtask

  task automatic expect_discard_report(int die, int tag, logic [1:0] status, int limit);
    int waited;
    waited = 0;
    while (!discard_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!discard_valid) begin
      $error("no discard report for die %0d", die);
      errors++;
    end else if (discard_die != die[3:0] || discard_tag != tag[4:0] || discard_status != status) begin
      $error("discard report die %0d tag %0d status %0d, expected %0d %0d %0d", discard_die, discard_tag,
             discard_status, die, tag, status);
      errors++;
    end
    @(negedge clk);
  endtask

  task automatic wait_dead(int o, int limit);
    int waited;
    waited = 0;
    while (!out_dead[o] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!out_dead[o]) begin
      $error("output %0d not marked dead in %0d cycles", o, limit);
      errors++;
    end
  endtask

  function automatic int padding_of(int id);
    return padding.exists(id) ? padding[id] : 0;
  endfunction

  // TESTS
  task automatic test_latency();
    int id;
    $display("test: forwarding latency");
    wait_cycles(4);
    id = send(3, 0, 5, 1, 0, 0);
    wait_drained(100);
    if (header_arrival[id] - inject_cycle[id] - 1 != 2) begin
      $error("header reached the output register %0d edges after it was visible, expected 2",
             header_arrival[id] - inject_cycle[id] - 1);
      errors++;
    end
    id = send(0, 0, 0, 2, 7, 0);
    wait_drained(100);
    if (header_arrival[id] - inject_cycle[id] - 1 != 2) begin
      $error("host to LAP latency %0d edges, expected 2", header_arrival[id] - inject_cycle[id] - 1);
      errors++;
    end
  endtask

  task automatic test_back_to_back();
    int first;
    $display("test: back-to-back download packets");
    for (int o = 0; o < NUM_PORTS; o++) begin
      arrivals[o].delete();
    end
    for (int k = 0; k < 10; k++) begin
      void'(send(0, 0, 2, 8, k, 0));
    end
    wait_drained(500);
    first = arrivals[3][0];
    if (arrivals[3].size() != 90 || arrivals[3][89] - first != 89) begin
      $error("90 flits from one queue took %0d cycles on output 3", arrivals[3][arrivals[3].size() - 1] - first + 1);
      errors++;
    end
    arrivals[4].delete();
    for (int k = 0; k < 6; k++) begin
      void'(send(2, 0, 3, 8, 0, 0));
      void'(send(5, 0, 3, 8, 0, 0));
    end
    wait_drained(500);
    if (arrivals[4].size() != 108 || arrivals[4][107] - arrivals[4][0] != 107) begin
      $error("packets from two inputs left gaps on output 4");
      errors++;
    end
    arrivals[2].delete();
    for (int k = 0; k < 20; k++) begin
      void'(send(6, 1, 1, 1, 0, 0));
    end
    wait_drained(500);
    if (arrivals[2][39] - arrivals[2][0] != 39) begin
      $error("two-flit responses from one queue left gaps on output 2");
      errors++;
    end
  endtask

  task automatic test_credit_limit();
    $display("test: credit limit of one longest packet");
    depth[4] = 9;
    reinit(4);
    release_percent = 5;
    for (int k = 0; k < 5; k++) begin
      void'(send(2, 0, 3, 8, 0, 0));
      void'(send(7, 0, 3, 2, 0, 0));
      void'(send(8, 1, 3, 1, 0, 0));
    end
    wait_drained(5000);
    release_percent = 100;
    depth[4] = 32;
    reinit(4);
  endtask

  task automatic test_competing_input();
    int stream [$];
    int late;
    int passed;
    $display("test: an input that joins a stream is served after at most one more packet");
    for (int k = 0; k < 6; k++) begin
      stream.push_back(send(2, 0, 6, 8, 0, 0));
    end
    wait_cycles(12);
    late = send(5, 0, 6, 2, 0, 0);
    wait_drained(500);
    passed = 0;
    foreach (stream[k]) begin
      if (header_arrival[stream[k]] > inject_cycle[late] && header_arrival[stream[k]] < header_arrival[late]) begin
        passed++;
      end
    end
    if (passed > 1) begin
      $error("a joining input waited for %0d packets of a stream", passed);
      errors++;
    end
  endtask

  task automatic test_odd_lengths();
    $display("test: other lengths wait for the credits of a longest packet or of a whole buffer");
    depth[4] = 9;
    reinit(4);
    release_percent = 10;
    for (int k = 0; k < 4; k++) begin
      void'(send(2, 0, 3, 5, 0, 0));
      void'(send(6, 1, 3, 3, 0, 0));
    end
    void'(send(8, 0, 6, 12, 0, 0));
    wait_drained(5000);
    release_percent = 100;
    depth[4] = 32;
    reinit(4);
  endtask

  task automatic test_responses_pass_commands();
    int id;
    $display("test: responses pass commands that lack credits");
    frozen[6] = 1'b1;
    void'(send(0, 0, 5, 8, 1, 0));
    void'(send(0, 0, 5, 8, 2, 0));
    void'(send(0, 0, 5, 8, 3, 0));
    void'(send(0, 0, 5, 8, 4, 0));
    wait_cycles(20);
    id = send(4, 1, 5, 1, 0, 0);
    wait_cycles(20);
    if (!header_arrival.exists(id)) begin
      $error("response waited behind commands without credits");
      errors++;
    end
    frozen[6] = 1'b0;
    wait_drained(1000);
  endtask

  // Cycles from a packet's injection to the arrival of its header, or -1 while it waits.
  function automatic int header_wait(int id);
    return header_arrival.exists(id) ? header_arrival[id] - inject_cycle[id] : -1;
  endfunction

  task automatic wait_header(int id, int limit);
    int waited;
    waited = 0;
    while (!header_arrival.exists(id) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Seven inputs keep two-flit commands queued toward output 6, whose die frees a flit every other cycle. A
  // three-flit command from the host input, then a nine-flit one with a command to another die behind it,
  // must each leave within a bound while the short packets keep coming.
  task automatic test_long_packets_not_starved();
    int feeders [7] = '{1, 2, 3, 4, 5, 7, 8};
    int write_id;
    int line_id;
    int behind_id;
    int limit;
    bit feeding;
    $display("test: longer packets get an output that shorter packets keep asking for");
    limit = 300;
    release_period[6] = 2;
    feeding = 1'b1;
    fork
      while (feeding) begin
        foreach (feeders[k]) begin
          if (source[2 * feeders[k]].size() < 6) begin
            void'(send(feeders[k], 0, 5, 1, 0, 0));
          end
        end
        @(negedge clk);
      end
    join_none
    wait_cycles(100);
    write_id = send(0, 0, 5, 2, 1, 0);
    wait_header(write_id, 2 * limit);
    if (header_wait(write_id) < 0 || header_wait(write_id) > limit) begin
      $error("three-flit command waited %0d cycles for output 6 (still waiting: %0d), bound %0d",
             header_wait(write_id) < 0 ? cycle - inject_cycle[write_id] : header_wait(write_id),
             header_wait(write_id) < 0, limit);
      errors++;
    end
    line_id = send(0, 0, 5, 8, 2, 0);
    behind_id = send(0, 0, 8, 1, 3, 0);
    wait_header(line_id, 2 * limit);
    wait_header(behind_id, limit);
    if (header_wait(line_id) < 0 || header_wait(line_id) > limit) begin
      $error("nine-flit command waited %0d cycles for output 6 (still waiting: %0d), bound %0d",
             header_wait(line_id) < 0 ? cycle - inject_cycle[line_id] : header_wait(line_id),
             header_wait(line_id) < 0, limit);
      errors++;
    end
    if (header_wait(behind_id) < 0 || header_wait(behind_id) > 2 * limit) begin
      $error("command behind the nine-flit one waited %0d cycles (still waiting: %0d), bound %0d",
             header_wait(behind_id) < 0 ? cycle - inject_cycle[behind_id] : header_wait(behind_id),
             header_wait(behind_id) < 0, 2 * limit);
      errors++;
    end
    $display("  waits: three-flit %0d, nine-flit %0d, behind it %0d cycles", header_wait(write_id),
             header_wait(line_id), header_wait(behind_id));
    feeding = 1'b0;
    release_period[6] = 1;
    wait_drained(20000);
  endtask

  // One input streams two-flit commands that continue on output 3 as credits return one flit every third
  // cycle. A nine-flit command from another input must not wait behind the whole stream.
  task automatic test_long_packet_passes_continuation();
    int line_id;
    int limit;
    $display("test: a longer packet gets an output that one input's continued packets keep");
    limit = 300;
    release_period[3] = 3;
    for (int k = 0; k < 400; k++) begin
      void'(send(4, 0, 2, 1, 0, 0));
    end
    wait_cycles(60);
    line_id = send(7, 0, 2, 8, 0, 0);
    wait_header(line_id, 2 * limit);
    if (header_wait(line_id) < 0 || header_wait(line_id) > limit) begin
      $error("nine-flit command waited %0d cycles behind a continued stream (still waiting: %0d), bound %0d",
             header_wait(line_id) < 0 ? cycle - inject_cycle[line_id] : header_wait(line_id),
             header_wait(line_id) < 0, limit);
      errors++;
    end
    $display("  wait: nine-flit %0d cycles", header_wait(line_id));
    release_period[3] = 1;
    wait_drained(20000);
  endtask

  task automatic check_rate(int o, int flits, string name);
    if (arrivals[o].size() != flits || arrivals[o][arrivals[o].size() - 1] - arrivals[o][0] != flits - 1) begin
      $error("%s: %0d flits on output %0d took %0d cycles, expected %0d in %0d", name, arrivals[o].size(), o,
             arrivals[o][arrivals[o].size() - 1] - arrivals[o][0] + 1, flits, flits);
      errors++;
    end
  endtask

  task automatic test_header_only_rate();
    int sources [8] = '{1, 2, 3, 4, 5, 6, 8, 9};
    $display("test: back-to-back header-only packets leave at one flit per cycle");
    arrivals[7].delete();
    for (int k = 0; k < 8; k++) begin
      void'(send(4, 1, 6, 0, 0, 0));
    end
    wait_drained(200);
    check_rate(7, 8, "header-only packets from one input");
    arrivals[7].delete();
    foreach (sources[k]) begin
      void'(send(sources[k], 1, 6, 0, 0, 0));
    end
    wait_drained(200);
    check_rate(7, 8, "header-only packets from eight inputs");
    arrivals[7].delete();
    for (int n = 0; n < 6; n++) begin
      foreach (sources[k]) begin
        void'(send(sources[k], 1, 6, 0, 0, 0));
      end
    end
    wait_drained(500);
    check_rate(7, 48, "six header-only packets from each of eight inputs");
    arrivals[7].delete();
    for (int k = 0; k < 8; k++) begin
      void'(send(0, 0, 6, 1, 0, 0));
      void'(send(3, 1, 6, 0, 0, 0));
    end
    wait_drained(200);
    check_rate(7, 24, "header-only responses among two-flit commands");
    arrivals[7].delete();
    for (int k = 0; k < 8; k++) begin
      void'(send(2, 1, 6, 1, 0, 0));
      void'(send(k < 4 ? 5 : 9, 1, 6, 0, 0, 0));
      void'(send(8, 1, 6, 1, 0, 0));
    end
    wait_drained(200);
    check_rate(7, 40, "two-flit and header-only responses from three inputs");
    rsp_depth[7] = 2;
    reinit(7);
    release_period[7] = 3;
    for (int k = 0; k < 40; k++) begin
      void'(send(4, 1, 6, 0, 0, 0));
    end
    wait_drained(500);
    release_period[7] = 1;
    rsp_depth[7] = 0;
    reinit(7);
  endtask

  // A header-only stream that keeps continuing must let other inputs of both classes in.
  task automatic test_stream_yields();
    int same_class;
    int other_class;
    $display("test: a continued header-only stream lets other inputs in");
    for (int k = 0; k < 200; k++) begin
      void'(send(3, 1, 6, 0, 0, 0));
    end
    wait_cycles(20);
    same_class = send(5, 1, 6, 0, 0, 0);
    other_class = send(6, 0, 6, 1, 0, 0);
    wait_cycles(20);
    if (header_wait(same_class) < 0 || header_wait(same_class) > 10 || header_wait(other_class) < 0
        || header_wait(other_class) > 10) begin
      $error("packets joining a header-only stream waited %0d and %0d cycles (-1: still waiting)",
             header_wait(same_class), header_wait(other_class));
      errors++;
    end
    wait_drained(1000);
  endtask

  // Output 8's peer has 32 flits of command buffer and 4 of response buffer. After the output has been
  // dead and the peer has drained, commands toward it must arrive again.
  task automatic test_dead_small_response_buffer();
    int ids [$];
    int count_before;
    int lost;
    $display("test: a dead output toward a peer with a 4-flit response buffer comes back");
    dead_timeout = 16'd100;
    rsp_depth[8] = 4;
    reinit(8);
    flaky[8] = 1'b1;
    held[8] = 1'b1;
    void'(send(2, 0, 7, 8, 0, 0));
    void'(send(3, 0, 7, 1, 0, 0));
    void'(send(4, 1, 7, 1, 0, 0));
    wait_cycles(600);
    if (!out_dead[8]) begin
      $error("output 8 not dead after 600 cycles without progress");
      errors++;
    end
    held[8] = 1'b0;
    wait_cycles(100);
    flaky[8] = 1'b0;
    count_before = discards;
    for (int k = 0; k < 24; k++) begin
      ids.push_back(send((k % 2 == 0) ? 2 + k % 6 : 9, 0, 7, 1, 0, 0));
    end
    wait_drained(2000);
    lost = 0;
    foreach (ids[k]) begin
      lost += !header_arrival.exists(ids[k]);
    end
    if (lost != 0 || discards != count_before || out_dead[8]) begin
      $error("output 8 %s: %0d of 24 commands lost, %0d discards counted", out_dead[8] ? "still dead" : "back",
             lost, discards - count_before);
      errors++;
      for (int r = 0; r < NUM_REQ; r++) begin
        while (expected[r][8].size() != 0 && packets[expected[r][8][0]].destination == 8) begin
          void'(expected[r][8].pop_front());
        end
      end
    end
    rsp_depth[8] = 0;
    dead_timeout = 16'hFFFF;
    reinit(8);
  endtask

  task automatic test_dead_output();
    int id;
    int count_before;
    $display("test: dead output discards and recovers");
    dead_timeout = 16'd40;
    depth[5] = 9;
    reinit(5);
    frozen[5] = 1'b1;
    void'(send(0, 0, 4, 8, 3, 0));
    void'(send(0, 0, 4, 8, 4, 1));
    for (int k = 0; k < 8; k++) begin
      void'(send(9, 1, 6, 1, 0, 0));
    end
    expect_discard_report(4, 4, STATUS_TIMEOUT, 200);
    if (!out_dead[5]) begin
      $error("output 5 not marked dead");
      errors++;
    end
    count_before = discards;
    void'(send(3, 0, 4, 2, 0, 1));
    void'(send(3, 0, 4, 8, 0, 1));
    wait_cycles(30);
    if (discards != count_before + 2) begin
      $error("dead output: %0d discards counted, expected 2", discards - count_before);
      errors++;
    end
    frozen[5] = 1'b0;
    wait_cycles(30);
    if (out_dead[5]) begin
      $error("output 5 still dead after its credits returned");
      errors++;
    end
    id = send(3, 0, 4, 2, 0, 0);
    wait_drained(500);
    dead_timeout = 16'hFFFF;
    depth[5] = 32;
    reinit(5);
  endtask

  task automatic test_dead_port();
    int stuck;
    int behind;
    int count_before;
    $display("test: a port that takes no flits while credits remain goes dead");
    dead_timeout = 16'd60;
    held[5] = 1'b1;
    stuck = send(0, 0, 4, 8, 5, 0);
    packets[stuck].cut = 1'b1;
    behind = send(0, 0, 2, 1, 6, 0);
    wait_cycles(5);
    void'(send(3, 1, 4, 1, 0, 1));
    wait_cycles(25);
    if (out_dead[5] || header_arrival.exists(behind)) begin
      $error("output 5 dead or the host input released before the timeout");
      errors++;
    end
    wait_dead(5, 200);
    wait_cycles(20);
    if (!header_arrival.exists(behind) || source[0].size() != 0 || source[7].size() != 0) begin
      $error("host input still blocked by the cut packet, or the waiting response was not discarded");
      errors++;
    end
    count_before = discards;
    void'(send(3, 0, 4, 2, 0, 1));
    void'(send(0, 0, 4, 1, 9, 1));
    expect_discard_report(4, 9, STATUS_TIMEOUT, 50);
    wait_cycles(10);
    if (discards != count_before + 2 || source[6].size() != 0) begin
      $error("dead output with credits: %0d discards counted, expected 2", discards - count_before);
      errors++;
    end
    held[5] = 1'b0;
    wait_cycles(30);
    if (padding_of(stuck) != 8 || receiving[5]) begin
      $error("cut packet on output 5 ended with %0d padding flits, expected 8", padding_of(stuck));
      errors++;
    end
    if (out_dead[5]) begin
      $error("output 5 still dead after its padding left");
      errors++;
    end
    void'(send(3, 0, 4, 8, 0, 0));
    void'(send(7, 1, 4, 0, 0, 0));
    wait_drained(500);
    dead_timeout = 16'hFFFF;
  endtask

  task automatic test_dead_held_flit();
    int stuck;
    int behind;
    $display("test: a flit held in the output register alone makes the output dead");
    dead_timeout = 16'd50;
    held[6] = 1'b1;
    stuck = send(0, 0, 5, 2, 1, 0);
    packets[stuck].cut = 1'b1;
    behind = send(0, 0, 1, 1, 2, 0);
    wait_dead(6, 200);
    wait_cycles(15);
    if (!header_arrival.exists(behind)) begin
      $error("host input still blocked behind a packet toward a dead output");
      errors++;
    end
    held[6] = 1'b0;
    wait_cycles(20);
    if (padding_of(stuck) != 2 || out_dead[6]) begin
      $error("output 6: %0d padding flits, expected 2, output %s", padding_of(stuck), out_dead[6] ? "dead" : "back");
      errors++;
    end
    wait_drained(200);
    dead_timeout = 16'hFFFF;
  endtask

  // The second packet holds the next grant when the output dies, so its charge must come back, or a buffer of
  // one longest packet never again has room for one.
  task automatic test_dead_refund();
    int cut_id;
    $display("test: a packet cut in mid-flight is padded, and a grant that never started is refunded");
    dead_timeout = 16'd40;
    depth[8] = 9;
    reinit(8);
    arrivals[8].delete();
    cut_id = send(2, 0, 7, 8, 0, 0);
    packets[cut_id].cut = 1'b1;
    while (arrivals[8].size() < 3) begin
      @(negedge clk);
    end
    held[8] = 1'b1;
    void'(send(4, 1, 7, 1, 0, 1));
    wait_dead(8, 200);
    wait_cycles(10);
    if (source[4].size() != 0 || source[9].size() != 0) begin
      $error("rest of the cut packet or the granted packet toward the dead output was not dropped");
      errors++;
    end
    held[8] = 1'b0;
    wait_cycles(40);
    if (padding_of(cut_id) == 0 || padding_of(cut_id) >= 8 || receiving[8]) begin
      $error("packet cut in mid-flight ended with %0d padding flits", padding_of(cut_id));
      errors++;
    end
    if (out_dead[8]) begin
      $error("output 8 stayed dead, so the charge of the next grant was not returned");
      errors++;
    end
    held[8] = 1'b1;
    void'(send(9, 1, 7, 0, 0, 0));
    wait_cycles(3);
    void'(send(5, 0, 7, 8, 0, 1));
    wait_dead(8, 200);
    wait_cycles(20);
    if (source[10].size() != 0) begin
      $error("packet granted behind a held flit was not dropped when its output died");
      errors++;
    end
    held[8] = 1'b0;
    wait_cycles(30);
    if (out_dead[8]) begin
      $error("output 8 stayed dead, so the charge of a grant whose header never moved was not returned");
      errors++;
    end
    void'(send(5, 0, 7, 8, 0, 0));
    void'(send(6, 1, 7, 8, 0, 0));
    wait_drained(500);
    depth[8] = 32;
    reinit(8);
    dead_timeout = 16'hFFFF;
  endtask

  // Output 4 stops and starts taking flits at random under random traffic. Packets toward it may be cut or
  // discarded, every other packet must arrive whole and in order, and its credits must be intact afterwards.
  task automatic test_random_dead(int packets_per_input);
    int dest;
    int len;
    int choice;
    int cut_seen;
    bit running;
    $display("test: random traffic while output 4 stops and starts, %0d packets per input class", packets_per_input);
    gap_percent = 20;
    ready_percent = 80;
    dead_timeout = 16'd30;
    depth[4] = 9;
    reinit(4);
    flaky[4] = 1'b1;
    running = 1'b1;
    fork
      while (running) begin
        wait_cycles($urandom_range(10, 80));
        held[4] = running && !held[4];
      end
    join_none
    for (int k = 0; k < packets_per_input; k++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int packet_class = 0; packet_class < 2; packet_class++) begin
          if (port == PORT_HOST && packet_class == 1) begin
            continue;
          end
          choice = $urandom_range(9);
          dest = (choice < 3) ? 3 : (packet_class == 1 && choice < 6) ? 15 : $urandom_range(8);
          len = (packet_class == 1) ? $urandom_range(1) : (choice % 3 == 0) ? 8 : (choice % 3 == 1) ? 2 : 1;
          void'(send(port, packet_class, dest, len, k % 16, 0));
        end
      end
    end
    wait_drained(20000);
    running = 1'b0;
    held[4] = 1'b0;
    flaky[4] = 1'b0;
    wait_drained(500);
    wait_cycles(20);
    cut_seen = 0;
    foreach (padding[id]) begin
      cut_seen += (packets[id].destination == 4);
    end
    if (out_dead[4] || cut_seen == 0) begin
      $error("output 4 %s after random stops, %0d packets cut", out_dead[4] ? "still dead" : "back", cut_seen);
      errors++;
    end
    void'(send(2, 0, 3, 8, 0, 0));
    void'(send(5, 1, 3, 8, 0, 0));
    wait_drained(500);
    gap_percent = 0;
    ready_percent = 100;
    dead_timeout = 16'hFFFF;
    depth[4] = 32;
    reinit(4);
  endtask

  task automatic test_link_down_mid_packet();
    int cut_id;
    int first;
    $display("test: output link goes down in mid-packet");
    ready_percent = 100;
    cut_id = send(3, 0, 6, 8, 0, 0);
    void'(source[6].pop_back());
    void'(source[6].pop_back());
    void'(source[6].pop_back());
    void'(source[6].pop_back());
    void'(source[6].pop_back());
    wait_cycles(10);
    if (!receiving[7]) begin
      $error("cut packet did not start on output 7");
      errors++;
    end
    set_up(7, 1'b0);
    for (int k = 5; k <= 8; k++) begin
      flit_t flit;
      flit.aborted = 1'b0;
      flit.last = k == 8;
      flit.data = {cut_id[31:0], k[31:0]};
      source[6].push_back(flit);
    end
    wait_cycles(2);
    void'(send(0, 0, 6, 1, 9, 1));
    expect_discard_report(6, 9, STATUS_LINK_DOWN, 50);
    void'(send(4, 1, 6, 1, 0, 1));
    wait_cycles(20);
    if (source[6].size() != 0 || source[8].size() != 0 || source[0].size() != 0) begin
      $error("rest of the cut packet or packets toward the down link were not popped");
      errors++;
    end
    if (!out_dead[7] || out_valid[7]) begin
      $error("down output 7 still holds a flit or is not reported dead");
      errors++;
    end
    set_up(7, 1'b1);
    arrivals[7].delete();
    void'(send(2, 0, 6, 8, 0, 0));
    wait_drained(200);
    first = arrivals[7].size();
    if (first != 9) begin
      $error("output 7 delivered %0d flits after coming up, expected 9", first);
      errors++;
    end
  endtask

  task automatic test_bad_dest();
    int count_before;
    $display("test: packets without a valid route");
    count_before = discards;
    void'(send(2, 0, 12, 2, 0, 1));
    void'(send(4, 0, 15, 1, 0, 1));
    void'(send(5, 1, 15, 1, 0, 0));
    wait_drained(100);
    if (discards != count_before + 2) begin
      $error("bad dest: %0d discards counted, expected 2", discards - count_before);
      errors++;
    end
  endtask

  task automatic test_random(int packets_per_input);
    int dest;
    int len;
    int packet_class;
    int choice;
    $display("test: random traffic, %0d packets per input class", packets_per_input);
    gap_percent = 20;
    ready_percent = 70;
    release_percent = 60;
    for (int o = 1; o < NUM_PORTS; o++) begin
      depth[o] = (o % 3 == 0) ? 9 : (o % 3 == 1) ? 16 : 32;
      reinit(o);
    end
    for (int k = 0; k < packets_per_input; k++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (packet_class = 0; packet_class < 2; packet_class++) begin
          if (port == PORT_HOST && packet_class == 1) begin
            continue;
          end
          if (packet_class == 0) begin
            dest = $urandom_range(8);
            choice = $urandom_range(2);
            len = (choice == 0) ? 1 : (choice == 1) ? 2 : 8;
          end else begin
            choice = $urandom_range(9);
            dest = (choice < 5) ? 15 : $urandom_range(8);
            len = $urandom_range(1);
          end
          void'(send(port, packet_class, dest, len, k % 16, 0));
        end
      end
    end
    wait_drained(100000);
    gap_percent = 0;
    ready_percent = 100;
    release_percent = 100;
  endtask

  // HOST PORT AND LOCAL ACCESS PORT IN FRONT OF A SECOND SWITCH
  logic dbg_valid;
  logic [FLIT_W-1:0] dbg_flit;
  logic dbg_pop;
  logic dl_valid;
  logic [FLIT_W-1:0] dl_flit;
  logic dl_pop;
  logic dl_draining;
  logic [NUM_DIES-1:0] tag_ready;
  logic [NUM_DIES-1:0][TAG_W-1:0] tag_next;
  logic tag_take;
  logic [DIE_W-1:0] tag_take_die;
  logic tag_take_owner;
  logic [NUM_DIES-1:0] die_dead;
  logic [NUM_DIES-1:0] die_up;
  logic hp_discard_valid;
  logic [DIE_W-1:0] hp_discard_die;
  logic hp_discard_owner;
  logic [1:0] hp_discard_status;
  logic host_busy;
  logic lap_tx_valid;
  logic lap_tx_ready;
  logic [FLIT_W-1:0] lap_tx_data;
  logic lap_tx_last;
  logic lap_tx_abort;
  logic lap_rx_valid;
  logic lap_rx_ready;
  logic [FLIT_W-1:0] lap_rx_data;
  logic lap_rx_last;
  logic [CREDIT_W-1:0] lap_cmd_credits;
  logic [CREDIT_W-1:0] lap_rsp_credits;
  logic [CREDIT_W-1:0] lap_out_cmd_credits;
  logic [CREDIT_W-1:0] lap_out_rsp_credits;
  logic lap_busy;
  logic lap_region_en;
  logic [NUM_PORTS-1:0][1:0] chain_in_valid;
  flit_t [NUM_PORTS-1:0][1:0] chain_in_flit;
  logic [NUM_PORTS-1:0][1:0] chain_in_pop;
  logic [NUM_PORTS-1:0] chain_out_valid;
  flit_t [NUM_PORTS-1:0] chain_out_flit;
  logic [NUM_PORTS-1:0] chain_out_ready;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] chain_cmd_limit;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] chain_rsp_limit;
  logic [NUM_PORTS-1:0] chain_up;
  logic [NUM_PORTS-1:0] chain_route_req;
  logic [NUM_PORTS-1:0] chain_dead;
  logic chain_discard_valid;
  logic [DIE_W-1:0] chain_discard_die;
  logic [TAG_W-1:0] chain_discard_tag;
  logic [1:0] chain_discard_status;
  logic [15:0] chain_discards;
  logic chain_busy;

  host_port u_host_port (
    .clk(clk),
    .rst(rst),
    .dbg_valid(dbg_valid),
    .dbg_flit(dbg_flit),
    .dbg_pop(dbg_pop),
    .dl_valid(dl_valid),
    .dl_flit(dl_flit),
    .dl_pop(dl_pop),
    .dl_draining(dl_draining),
    .tag_ready(tag_ready),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_die(tag_take_die),
    .tag_take_owner(tag_take_owner),
    .die_dead(die_dead),
    .die_up(die_up),
    .discard_valid(hp_discard_valid),
    .discard_die(hp_discard_die),
    .discard_owner(hp_discard_owner),
    .discard_status(hp_discard_status),
    .sw_valid(chain_in_valid[PORT_HOST][CLASS_CMD]),
    .sw_flit(chain_in_flit[PORT_HOST][CLASS_CMD]),
    .sw_pop(chain_in_pop[PORT_HOST][CLASS_CMD]),
    .busy(host_busy)
  );

  lap_port u_lap_port (
    .clk(clk),
    .rst(rst),
    .region_en(lap_region_en),
    .tx_valid(lap_tx_valid),
    .tx_ready(lap_tx_ready),
    .tx_data(lap_tx_data),
    .tx_last(lap_tx_last),
    .tx_abort(lap_tx_abort),
    .rx_valid(lap_rx_valid),
    .rx_ready(lap_rx_ready),
    .rx_data(lap_rx_data),
    .rx_last(lap_rx_last),
    .cmd_credits(lap_cmd_credits),
    .rsp_credits(lap_rsp_credits),
    .out_cmd_credits(lap_out_cmd_credits),
    .out_rsp_credits(lap_out_rsp_credits),
    .sw_rx_valid(chain_in_valid[PORT_LAP]),
    .sw_rx_flit(chain_in_flit[PORT_LAP]),
    .sw_rx_pop(chain_in_pop[PORT_LAP]),
    .sw_tx_valid(chain_out_valid[PORT_LAP]),
    .sw_tx_flit(chain_out_flit[PORT_LAP]),
    .sw_tx_ready(chain_out_ready[PORT_LAP]),
    .peer_cmd_limit(chain_cmd_limit[PORT_LAP]),
    .peer_rsp_limit(chain_rsp_limit[PORT_LAP]),
    .link_up(chain_up[PORT_LAP]),
    .busy(lap_busy)
  );

  crossbar u_chain (
    .clk(clk),
    .rst(rst),
    .in_valid(chain_in_valid),
    .in_flit(chain_in_flit),
    .in_pop(chain_in_pop),
    .out_valid(chain_out_valid),
    .out_flit(chain_out_flit),
    .out_ready(chain_out_ready),
    .out_cmd_limit(chain_cmd_limit),
    .out_rsp_limit(chain_rsp_limit),
    .out_up(chain_up),
    .dead_timeout(16'hFFFF),
    .route_req(chain_route_req),
    .out_dead(chain_dead),
    .discard_valid(chain_discard_valid),
    .discard_die(chain_discard_die),
    .discard_tag(chain_discard_tag),
    .discard_status(chain_discard_status),
    .discards(chain_discards),
    .busy(chain_busy)
  );

  // CHAIN MODELS
  logic [FLIT_W-1:0] dbg_queue [$];
  logic [FLIT_W-1:0] dl_queue [$];
  logic [TAG_W-1:0] tag_counter [NUM_DIES];
  int chain_received [NUM_PORTS][2];
  flit_t chain_log [NUM_PORTS][$];
  int chain_cycle [NUM_PORTS][$];
  int take_count = 0;
  int lap_send_class [$];
  logic [FLIT_W:0] lap_rx_queue [$];
  flit_t lap_tx_log [$];
  int lap_tx_ready_percent = 100;
  int lap_released [2];
  int lap_sent [2];

  assign chain_in_valid[PORT_HOST][CLASS_RSP] = 1'b0;
  assign chain_in_flit[PORT_HOST][CLASS_RSP] = '0;
  for (genvar port = PORT_LINK0; port < NUM_PORTS; port++) begin : g_chain_idle
    assign chain_in_valid[port] = '0;
    assign chain_in_flit[port] = '0;
    assign chain_out_ready[port] = 1'b1;
    assign chain_up[port] = 1'b1;
    assign chain_cmd_limit[port] = CREDIT_W'(chain_received[port][0] + 32);
    assign chain_rsp_limit[port] = CREDIT_W'(chain_received[port][1] + 32);
  end
  assign chain_out_ready[PORT_HOST] = 1'b1;
  assign chain_up[PORT_HOST] = 1'b1;
  assign chain_cmd_limit[PORT_HOST] = '0;
  assign chain_rsp_limit[PORT_HOST] = '0;

  always_comb begin
    for (int die = 0; die < NUM_DIES; die++) begin
      tag_next[die] = tag_counter[die];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int die = 0; die < NUM_DIES; die++) begin
        tag_counter[die] <= '0;
      end
    end else begin
      if (dbg_valid && dbg_pop) begin
        void'(dbg_queue.pop_front());
      end
      if (dl_valid && dl_pop) begin
        void'(dl_queue.pop_front());
      end
      if (tag_take) begin
        tag_counter[tag_take_die] <= tag_counter[tag_take_die] + 5'd1;
        take_count++;
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (chain_out_valid[o] && chain_out_ready[o]) begin
          chain_log[o].push_back(chain_out_flit[o]);
          chain_cycle[o].push_back(cycle);
        end
      end
      if (lap_rx_valid && lap_rx_ready) begin
        void'(lap_rx_queue.pop_front());
      end
      if (lap_tx_valid && lap_tx_ready) begin
        lap_tx_log.push_back({lap_tx_abort, lap_tx_last, lap_tx_data});
        lap_released[lap_tx_data[HDR_CLASS]]++;
      end
    end
    dbg_valid <= dbg_queue.size() > 0;
    dbg_flit <= (dbg_queue.size() > 0) ? dbg_queue[0] : '0;
    dl_valid <= dl_queue.size() > 0;
    dl_flit <= (dl_queue.size() > 0) ? dl_queue[0] : '0;
    lap_rx_valid <= lap_rx_queue.size() > 0;
    {lap_rx_last, lap_rx_data} <= (lap_rx_queue.size() > 0) ? lap_rx_queue[0] : '0;
    lap_tx_ready <= $urandom_range(99) < lap_tx_ready_percent;
  end

  // The local AP model releases every flit it takes at once.
  assign lap_cmd_credits = CREDIT_W'(16 + lap_tx_log.size());
  assign lap_rsp_credits = 8'd16;

  always @(posedge clk) begin
    if (!rst) begin
      for (int o = PORT_LINK0; o < NUM_PORTS; o++) begin
        if (chain_out_valid[o] && chain_out_ready[o]) begin
          chain_received[o][chain_out_flit[o].data[HDR_CLASS]]++;
        end
      end
    end
  end

  function automatic logic [FLIT_W-1:0] host_header(int die, int len);
    logic [FLIT_W-1:0] data;
    data = '0;
    data[HDR_TYPE_MSB:HDR_TYPE_LSB] = (len == 8) ? TYPE_DL_WRITE : (len == 2) ? TYPE_AP_WRITE : TYPE_AP_READ;
    data[HDR_CLASS] = CLASS_CMD;
    data[HDR_DEST_MSB:HDR_DEST_LSB] = die[3:0];
    data[HDR_SRC_MSB:HDR_SRC_LSB] = DIE_HOST;
    data[HDR_LEN_MSB:HDR_LEN_LSB] = len[3:0];
    data[31:0] = 32'hA5A5_0000 + next_id;
    next_id++;
    return data;
  endfunction

  task automatic queue_host(bit download, int die, int len);
    logic [FLIT_W-1:0] header_data;
    header_data = host_header(die, len);
    if (download) begin
      dl_queue.push_back(header_data);
    end else begin
      dbg_queue.push_back(header_data);
    end
    for (int k = 1; k <= len; k++) begin
      if (download) begin
        dl_queue.push_back({header_data[31:0], k[31:0]});
      end else begin
        dbg_queue.push_back({header_data[31:0], k[31:0]});
      end
    end
  endtask

  task automatic wait_chain_idle(int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((dbg_queue.size() != 0 || dl_queue.size() != 0 || lap_rx_queue.size() != 0 || host_busy || lap_busy
                || chain_busy) && waited < limit);
    if (waited >= limit) begin
      $error("host and LAP traffic did not drain in %0d cycles", limit);
      errors++;
    end
  endtask

  // Checks that packets on one output are whole and carry the tags taken for their die in order.
  task automatic check_chain_output(int o, int packets_expected, int die_expected, int first_tag);
    int packets_seen;
    int remaining;
    int tag;
    packets_seen = 0;
    remaining = 0;
    tag = first_tag;
    for (int k = 0; k < chain_log[o].size(); k++) begin
      if (remaining == 0) begin
        if (chain_log[o][k].data[HDR_DEST_MSB:HDR_DEST_LSB] != die_expected[3:0]
            || chain_log[o][k].data[HDR_TAG_MSB:HDR_TAG_LSB] != tag[4:0]) begin
          $error("output %0d header %0d: die %0d tag %0d, expected die %0d tag %0d", o, packets_seen,
                 chain_log[o][k].data[HDR_DEST_MSB:HDR_DEST_LSB], chain_log[o][k].data[HDR_TAG_MSB:HDR_TAG_LSB],
                 die_expected, tag);
          errors++;
        end
        remaining = chain_log[o][k].data[HDR_LEN_MSB:HDR_LEN_LSB];
        tag++;
        packets_seen++;
      end else begin
        remaining--;
      end
      if (chain_log[o][k].last != (remaining == 0)) begin
        $error("output %0d: last mark wrong at flit %0d", o, k);
        errors++;
      end
    end
    if (packets_seen != packets_expected) begin
      $error("output %0d: %0d packets seen, expected %0d", o, packets_seen, packets_expected);
      errors++;
    end
  endtask

  task automatic test_host_download_priority();
    int first;
    $display("test: host port streams the download queue first while it drains");
    dl_draining = 1'b1;
    for (int k = 0; k < 10; k++) begin
      queue_host(1'b1, 2, 8);
    end
    queue_host(1'b0, 2, 1);
    wait_chain_idle(500);
    check_chain_output(3, 11, 2, 0);
    first = chain_cycle[3][0];
    if (chain_cycle[3][89] - first != 89) begin
      $error("download packets through the host port left gaps (%0d cycles for 90 flits)",
             chain_cycle[3][89] - first + 1);
      errors++;
    end
    if (chain_log[3][90].data[HDR_LEN_MSB:HDR_LEN_LSB] != 4'd1) begin
      $error("debug packet did not wait for the draining download queue");
      errors++;
    end
    dl_draining = 1'b0;
  endtask

  task automatic test_host_round_robin();
    $display("test: host port alternates queues by packet");
    chain_log[4].delete();
    for (int k = 0; k < 3; k++) begin
      queue_host(1'b1, 3, 8);
      queue_host(1'b0, 3, 2);
    end
    wait_chain_idle(500);
    check_chain_output(4, 6, 3, 0);
    if (chain_log[4][9].data[HDR_LEN_MSB:HDR_LEN_LSB] != 4'd2
        || chain_log[4][12].data[HDR_LEN_MSB:HDR_LEN_LSB] != 4'd8) begin
      $error("host port did not alternate between the queues");
      errors++;
    end
  endtask

  task automatic test_host_tag_wait();
    $display("test: host port waits for a tag without blocking the other queue");
    chain_log[6].delete();
    chain_log[5].delete();
    tag_ready[5] = 1'b0;
    queue_host(1'b0, 5, 1);
    queue_host(1'b1, 4, 8);
    wait_cycles(40);
    if (chain_log[5].size() != 9 || chain_log[6].size() != 0) begin
      $error("tag wait: %0d flits to die 4 and %0d to die 5", chain_log[5].size(), chain_log[6].size());
      errors++;
    end
    tag_ready[5] = 1'b1;
    wait_chain_idle(100);
    check_chain_output(6, 1, 5, 0);
  endtask

  task automatic test_host_discard();
    int takes;
    $display("test: host port discards toward dead and down dies before taking a tag");
    takes = take_count;
    die_dead[6] = 1'b1;
    queue_host(1'b1, 6, 8);
    @(negedge clk);
    while (!hp_discard_valid) begin
      @(negedge clk);
    end
    if (hp_discard_die != 4'd6 || hp_discard_owner != 1'b1 || hp_discard_status != STATUS_TIMEOUT) begin
      $error("host discard report die %0d owner %0d status %0d", hp_discard_die, hp_discard_owner, hp_discard_status);
      errors++;
    end
    die_up[7] = 1'b0;
    die_dead[7] = 1'b1;
    queue_host(1'b0, 7, 2);
    @(negedge clk);
    while (!hp_discard_valid) begin
      @(negedge clk);
    end
    if (hp_discard_die != 4'd7 || hp_discard_owner != 1'b0 || hp_discard_status != STATUS_LINK_DOWN) begin
      $error("host discard report die %0d owner %0d status %0d", hp_discard_die, hp_discard_owner, hp_discard_status);
      errors++;
    end
    wait_chain_idle(100);
    if (take_count != takes || chain_log[7].size() != 0 || chain_log[8].size() != 0) begin
      $error("discarded host packets took a tag or reached the switch");
      errors++;
    end
    die_dead[6] = 1'b0;
    die_dead[7] = 1'b0;
    die_up[7] = 1'b1;
  endtask

  // Sends one packet into the LAP pins. The flit numbered wrong_last carries an early last mark.
  task automatic queue_lap(int packet_class, int die, int len, int wrong_last);
    logic [FLIT_W-1:0] data;
    data = '0;
    data[HDR_TYPE_MSB:HDR_TYPE_LSB] = packet_class ? TYPE_READ_RSP : TYPE_AP_READ;
    data[HDR_CLASS] = packet_class[0];
    data[HDR_DEST_MSB:HDR_DEST_LSB] = die[3:0];
    data[HDR_LEN_MSB:HDR_LEN_LSB] = len[3:0];
    data[31:0] = 32'h1A90_0000 + next_id;
    next_id++;
    lap_rx_queue.push_back({(len == 0) || (wrong_last == 0), data});
    for (int k = 1; k <= len; k++) begin
      lap_rx_queue.push_back({(k == len) || (wrong_last == k), data[31:0], k[31:0]});
    end
    lap_sent[packet_class] += len + 1;
  endtask

  task automatic test_lap();
    int aborted;
    $display("test: local access port receive, transmit and credits");
    chain_log[PORT_HOST].delete();
    for (int k = 0; k < 6; k++) begin
      queue_lap(1, 15, 1, -1);
    end
    queue_lap(0, 3, 2, -1);
    wait_chain_idle(200);
    if (chain_log[PORT_HOST].size() != 12 || lap_out_rsp_credits != CREDIT_W'(RX_DEPTH + 12)
        || lap_out_cmd_credits != CREDIT_W'(RX_DEPTH + 3)) begin
      $error("LAP receive: %0d flits to the host, credits out %0d / %0d", chain_log[PORT_HOST].size(),
             lap_out_cmd_credits, lap_out_rsp_credits);
      errors++;
    end
    for (int k = 0; k < chain_log[PORT_HOST].size(); k++) begin
      if (chain_log[PORT_HOST][k].aborted) begin
        $error("LAP receive: clean packet marked aborted");
        errors++;
      end
    end
    chain_log[PORT_HOST].delete();
    queue_lap(1, 15, 1, 0);
    wait_chain_idle(100);
    aborted = 0;
    for (int k = 0; k < chain_log[PORT_HOST].size(); k++) begin
      aborted += chain_log[PORT_HOST][k].aborted;
    end
    if (chain_log[PORT_HOST].size() != 2 || aborted == 0 || !chain_log[PORT_HOST][1].last) begin
      $error("LAP receive: packet with a wrong last mark was not framed by len and aborted");
      errors++;
    end
    lap_region_en = 1'b0;
    @(negedge clk);
    if (lap_rx_ready) begin
      $error("LAP rx_ready high while its region is disabled");
      errors++;
    end
    lap_region_en = 1'b1;
    lap_tx_ready_percent = 40;
    for (int k = 0; k < 8; k++) begin
      queue_host(1'b0, 0, (k % 2) ? 2 : 8);
    end
    wait_chain_idle(1000);
    wait_cycles(10);
    if (lap_tx_log.size() != 4 * 9 + 4 * 3) begin
      $error("LAP transmit: %0d flits on the pins, expected 48", lap_tx_log.size());
      errors++;
    end
    foreach (lap_tx_log[k]) begin
      if (lap_tx_log[k].aborted) begin
        $error("LAP transmit: abort mark on a clean flit");
        errors++;
      end
    end
    lap_tx_ready_percent = 100;
  endtask

  task automatic test_lap_header_only_rate();
    int first;
    $display("test: header-only packets from the local access port leave at one flit per cycle");
    chain_cycle[5].delete();
    for (int k = 0; k < 8; k++) begin
      queue_lap(1, 4, 0, -1);
    end
    wait_chain_idle(200);
    first = chain_cycle[5][0];
    if (chain_cycle[5].size() != 8 || chain_cycle[5][7] - first != 7) begin
      $error("8 header-only packets from the local access port took %0d cycles on output 5",
             chain_cycle[5][chain_cycle[5].size() - 1] - first + 1);
      errors++;
    end
  endtask

  // RECEIVE BUFFERS AGAINST A QUEUE MODEL
  // Random pushes and pops, with phases that fill each buffer and push into a full one together with a pop.
  // The head must show a word pushed into an empty buffer right after that edge.
  localparam int NUM_FIFOS = 2;
  localparam int FIFO_DEPTHS [NUM_FIFOS] = '{2, RX_DEPTH};

  int fifo_pop_percent = 50;
  int fifo_checks [NUM_FIFOS];
  int fifo_full_pushes [NUM_FIFOS];

  for (genvar k = 0; k < NUM_FIFOS; k++) begin : g_fifo
    localparam int DEPTH = FIFO_DEPTHS[k];
    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic push;
    flit_t push_data;
    logic pop;
    logic head_valid;
    flit_t head_data;
    logic [COUNT_W-1:0] count;
    flit_t model [$];

    flit_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(FLIT_T_W)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .push(push),
      .push_data(push_data),
      .pop(pop),
      .head_valid(head_valid),
      .head_data(head_data),
      .count(count)
    );

    always @(posedge clk) begin
      int level;
      if (rst) begin
        model.delete();
      end else begin
        level = model.size();
        if (head_valid != (level != 0) || count != COUNT_W'(level) || (level != 0 && head_data != model[0])) begin
          $error("buffer of depth %0d: valid %0d count %0d head %h, model holds %0d", DEPTH, head_valid, count,
                 head_data, level);
          errors++;
        end
        fifo_checks[k]++;
        if (pop && level != 0) begin
          void'(model.pop_front());
        end
        if (push && (level < DEPTH || (pop && level != 0))) begin
          model.push_back(push_data);
          if (level == DEPTH) begin
            fifo_full_pushes[k]++;
          end
        end
      end
      push <= $urandom_range(99) < 60;
      pop <= $urandom_range(99) < fifo_pop_percent;
      push_data <= {$urandom_range(1), $urandom_range(1), $urandom(), $urandom()};
    end
  end

  always @(posedge clk) begin
    if (cycle % 200 == 0) begin
      fifo_pop_percent <= (fifo_pop_percent == 50) ? 30 : (fifo_pop_percent == 30) ? 90 : 50;
    end
  end

  task automatic check_fifos();
    for (int k = 0; k < NUM_FIFOS; k++) begin
      if (fifo_checks[k] < 1000 || fifo_full_pushes[k] == 0) begin
        $error("buffer of depth %0d: %0d cycles checked, %0d pushes into a full buffer", FIFO_DEPTHS[k],
               fifo_checks[k], fifo_full_pushes[k]);
        errors++;
      end
    end
  endtask

  // MAIN
  initial begin
    in_valid = '0;
    in_flit = '0;
    out_ready = '1;
    out_up = '1;
    dead_timeout = 16'hFFFF;
    for (int o = 0; o < NUM_PORTS; o++) begin
      depth[o] = 32;
      rsp_depth[o] = 0;
      release_period[o] = 1;
      frozen[o] = 1'b0;
      held[o] = 1'b0;
      flaky[o] = 1'b0;
      set_up(o, 1'b1);
    end
    dl_draining = 1'b0;
    tag_ready = '1;
    die_dead = '0;
    die_up = '1;
    lap_region_en = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    test_latency();
    test_back_to_back();
    test_credit_limit();
    test_competing_input();
    test_odd_lengths();
    test_responses_pass_commands();
    test_long_packets_not_starved();
    test_long_packet_passes_continuation();
    test_header_only_rate();
    test_stream_yields();
    test_dead_small_response_buffer();
    test_dead_output();
    test_dead_port();
    test_dead_held_flit();
    test_dead_refund();
    test_random_dead(60);
    test_link_down_mid_packet();
    test_bad_dest();
    test_random(40);
    test_host_download_priority();
    test_host_round_robin();
    test_host_tag_wait();
    test_host_discard();
    test_lap();
    test_lap_header_only_rate();
    check_all_delivered("end");
    check_fifos();
    $display("crossbar_tb: %0d packets delivered, %0d discards counted, %0d errors", delivered, discards, errors);
    if (errors != 0) begin
      $fatal(1, "switch_tb FAILED");
    end
    $display("crossbar_tb PASSED");
    $finish;
  end

endmodule
