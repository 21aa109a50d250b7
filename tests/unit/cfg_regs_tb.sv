module cfg_regs_tb;
  import sines_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_RSP_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_DEAD_TIMEOUT = 8'h10;
  localparam logic [7:0] REG_OUTSTANDING = 8'h14;
  localparam logic [7:0] REG_ERR_COUNT = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5344_0100;

  // CLOCKS AND RESETS
  // One time unit is about 0.25 ns, so core_clk has a period of 4 and cfg_clk of 18.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  bit cfg_clk_run = 1'b1;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #2 core_clk = ~core_clk;

  always begin
    #9;
    if (cfg_clk_run) begin
      cfg_clk = ~cfg_clk;
    end
  end

  // DEVICE UNDER TEST
  logic clk_free;
  logic core_rst;
  logic cfg_rst;
  logic [NUM_REGIONS-1:0] region_clk;
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake_req;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_err;
  logic sdevice_en;
  logic dbg_en;
  logic ctrl_load;
  logic [15:0] rsp_timeout;
  logic [15:0] dead_timeout;
  logic [NUM_DIES-1:0] die_up = 9'h1A5;
  logic probe_in_reset = 1'b0;
  logic fab_in_reset = 1'b1;
  logic [NUM_LINKS-1:0][15:0] link_crc_errors = '0;
  logic [NUM_LINKS-1:0][15:0] link_replays = '0;
  logic [15:0] discards = '0;
  logic [15:0] stray_responses = '0;
  logic [15:0] timeouts = '0;
  logic [15:0] dl_errors = '0;
  logic cfg_wake;

  assign wake_req = {1'b0, cfg_wake, 3'b000};

  clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .wake_req(wake_req),
    .clk_free(clk_free),
    .region_clk(region_clk),
    .region_en(region_en),
    .rst(core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst(cfg_rst)
  );

  cfg_regs #(.OUTSTANDING(16)) u_dut (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .clk_free(clk_free),
    .clk(region_clk[REGION_HOST]),
    .core_rst(core_rst),
    .host_en(region_en[REGION_HOST]),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .sdevice_en(sdevice_en),
    .dbg_en(dbg_en),
    .ctrl_load(ctrl_load),
    .rsp_timeout(rsp_timeout),
    .dead_timeout(dead_timeout),
    .die_up(die_up),
    .probe_in_reset(probe_in_reset),
    .fab_in_reset(fab_in_reset),
    .link_crc_errors(link_crc_errors),
    .link_replays(link_replays),
    .discards(discards),
    .stray_responses(stray_responses),
    .timeouts(timeouts),
    .dl_errors(dl_errors),
    .wake(cfg_wake)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("cfg_regs_tb: %s", message);
    end
  endtask

  // HANDSHAKE MONITOR
  // An acknowledge answers a raised request and holds its data until the request falls.
  logic ack_seen = 1'b0;
  logic [31:0] held_rdata;
  logic held_err;
  int ctrl_loads = 0;

  // The reset pin is checked too, because the synchronizer may start released before its first edge.
  always @(posedge cfg_clk) begin
    if (cfg_rst !== 1'b0 || cfg_rst_n !== 1'b1) begin
      ack_seen <= 1'b0;
    end else begin
      check(!(cfg_ack && !cfg_req && !ack_seen), "cfg_ack without a request");
      check(!(cfg_req && ack_seen && !cfg_ack), "cfg_ack fell while cfg_req was high");
      if (cfg_req && ack_seen && cfg_ack) begin
        check(cfg_rdata === held_rdata && cfg_err === held_err, "cfg_rdata or cfg_err changed under cfg_ack");
      end
      if (cfg_req && cfg_ack && !ack_seen) begin
        ack_seen <= 1'b1;
        held_rdata <= cfg_rdata;
        held_err <= cfg_err;
      end
      if (!cfg_req && !cfg_ack) begin
        ack_seen <= 1'b0;
      end
    end
  end

  always @(posedge region_clk[REGION_HOST]) begin
    if (ctrl_load) begin
      ctrl_loads++;
    end
  end

  // EDGE COUNTS
  // Edges are counted before any flop output of the same edge changes, so a request that rises at an edge
  // sees that edge counted.
  int cfg_edges = 0;
  int request_edge = 0;
  int req_pin_edge = 0;              // edge that first samples the last rise of cfg_req

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  always @(posedge u_dut.request) begin
    request_edge = cfg_edges;
  end

  always @(posedge cfg_req) begin
    req_pin_edge = cfg_edges + 1;
  end

  // REQUESTER
  // Drives on the falling edge of cfg_clk and drops its request with the cfg reset.
  bit drop_on_reset = 1'b1;

  always @(posedge cfg_rst) begin
    if (drop_on_reset) begin
      cfg_req = 1'b0;
    end
  end

  task automatic request_begin(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    int cycles;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < 200) begin
      @(posedge cfg_clk);
      cycles++;
    end
    check(cfg_ack === 1'b0, "cfg_ack stuck high before a request");
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  task automatic request_end(output logic [31:0] rdata, output logic err, output logic acked);
    int cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400 && cfg_req);
    acked = (cfg_ack === 1'b1);
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < 400);
    check(cfg_ack === 1'b0, "cfg_ack did not fall after cfg_req");
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    logic acked;
    request_begin(write, addr, wdata);
    request_end(rdata, err, acked);
    check(acked, $sformatf("no acknowledge for %s of %h", write ? "a write" : "a read", addr));
    if (write) begin
      check(rdata === 32'h0, $sformatf("write of %h returned %h", addr, rdata));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic err;
    access(1'b0, addr, '0, data, err);
    check(!err, $sformatf("cfg_err on a read of %s", what));
    check(data === expected, $sformatf("%s read %h, expected %h", what, data, expected));
  endtask

  task automatic write_ok(input logic [7:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic err;
    access(1'b1, addr, data, rdata, err);
    check(!err, $sformatf("cfg_err on a write of %s", what));
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
  endtask

  // TESTS
  task automatic test_map();
    logic [31:0] data;
    logic err;
    logic [7:0] unmapped [6];
    int loads_before;
    unmapped = '{8'h1C, 8'h20, 8'h80, 8'hFC, 8'h01, 8'h06};

    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h2, "CTRL at reset");
    check(!sdevice_en && dbg_en, "CTRL outputs at reset");
    expect_read(REG_STATUS, 32'h0002_01A5, "STATUS");
    expect_read(REG_RSP_TIMEOUT, 32'd4096, "RSP_TIMEOUT at reset");
    expect_read(REG_DEAD_TIMEOUT, 32'd8192, "DEAD_TIMEOUT at reset");
    expect_read(REG_OUTSTANDING, 32'd16, "OUTSTANDING");
    expect_read(REG_ERR_COUNT, 32'h0, "ERR_COUNT at reset");
    check(rsp_timeout == 16'd4096 && dead_timeout == 16'd8192, "timeout outputs at reset");

    // Read-write fields
    loads_before = ctrl_loads;
    write_ok(REG_CTRL, 32'hFFFF_FFFD, "CTRL");
    expect_read(REG_CTRL, 32'h1, "CTRL");
    check(sdevice_en && !dbg_en, "CTRL outputs after a write");
    check(ctrl_loads == loads_before + 1, "no DbgSwEnable reload pulse after a CTRL write");
    write_ok(REG_CTRL, 32'h2, "CTRL");
    write_ok(REG_RSP_TIMEOUT, 32'hFFFF_A5C3, "RSP_TIMEOUT");
    write_ok(REG_DEAD_TIMEOUT, 32'h8001_3C5A, "DEAD_TIMEOUT");
    expect_read(REG_RSP_TIMEOUT, 32'h0000_A5C3, "RSP_TIMEOUT");
    expect_read(REG_DEAD_TIMEOUT, 32'h0000_3C5A, "DEAD_TIMEOUT");
    check(rsp_timeout == 16'hA5C3 && dead_timeout == 16'h3C5A, "timeout outputs after writes");
    check(ctrl_loads == loads_before + 2, "reload pulse count after two CTRL writes");

    // Read-only registers ignore writes
    write_ok(REG_ID, 32'h0, "ID");
    write_ok(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    write_ok(REG_OUTSTANDING, 32'h0, "OUTSTANDING");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_OUTSTANDING, 32'd16, "OUTSTANDING after a write");

    // STATUS follows its inputs
    die_up = 9'h0FF;
    probe_in_reset = 1'b1;
    fab_in_reset = 1'b0;
    expect_read(REG_STATUS, 32'h0001_00FF, "STATUS after the inputs changed");
    probe_in_reset = 1'b0;

    // Unmapped offsets
    foreach (unmapped[i]) begin
      access(1'b0, unmapped[i], '0, data, err);
      check(err, $sformatf("no cfg_err on a read of %h", unmapped[i]));
      check(data === 32'h0, $sformatf("unmapped %h read %h", unmapped[i], data));
      access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, err);
      check(err, $sformatf("no cfg_err on a write of %h", unmapped[i]));
    end
    expect_read(REG_CTRL, 32'h2, "CTRL after unmapped writes");
    expect_read(REG_RSP_TIMEOUT, 32'h0000_A5C3, "RSP_TIMEOUT after unmapped writes");
  endtask

  task automatic test_counts();
    // The host region sleeps while the counts change, and nothing is lost.
    repeat (20) @(posedge core_clk);
    check(region_en[REGION_HOST] === 1'b0, "host region awake with no request");
    @(negedge core_clk);
    link_crc_errors[2] = link_crc_errors[2] + 16'd3;
    link_crc_errors[5] = link_crc_errors[5] + 16'd2;
    link_replays[0] = link_replays[0] + 16'd1;
    discards = discards + 16'd300;
    timeouts = timeouts + 16'd4;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h04FF_0105, "ERR_COUNT");

    // Counts saturate, and any write clears them
    link_crc_errors[7] = 16'hFFF0;
    link_replays[7] = 16'd254;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h04FF_FFFF, "ERR_COUNT saturated");
    write_ok(REG_ERR_COUNT, 32'h0, "ERR_COUNT");
    expect_read(REG_ERR_COUNT, 32'h0, "ERR_COUNT after a write");
    link_crc_errors[7] = 16'hFFFF;
    timeouts = timeouts + 16'd1;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h0100_000F, "ERR_COUNT after the clear");
  endtask

  // Responses without an outstanding tag go into the discard field beside the switch discards.
  task automatic test_stray_counts();
    write_ok(REG_ERR_COUNT, 32'h0, "ERR_COUNT");
    expect_read(REG_ERR_COUNT, 32'h0, "ERR_COUNT before stray responses");
    @(negedge core_clk);
    stray_responses = stray_responses + 16'd7;
    discards = discards + 16'd5;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h000C_0000, "ERR_COUNT after 5 discards and 7 stray responses");
    @(negedge core_clk);
    stray_responses = stray_responses + 16'd3;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h000F_0000, "ERR_COUNT after 3 more stray responses");

    // Saturation, also with both sources stepping at once on a full count
    @(negedge core_clk);
    stray_responses = stray_responses + 16'd250;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h00FF_0000, "ERR_COUNT saturated by stray responses");
    @(negedge core_clk);
    stray_responses = stray_responses + 16'd200;
    discards = discards + 16'd200;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h00FF_0000, "saturated ERR_COUNT after both sources stepped");

    // A write clears the field
    write_ok(REG_ERR_COUNT, 32'h0, "ERR_COUNT");
    expect_read(REG_ERR_COUNT, 32'h0, "ERR_COUNT after clearing stray responses");
    @(negedge core_clk);
    stray_responses = stray_responses + 16'd1;
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h0001_0000, "ERR_COUNT after one stray response");

    // A stray response in the cycle of the clearing write is not counted
    fork
      write_ok(REG_ERR_COUNT, 32'h0, "ERR_COUNT");
      begin
        @(negedge core_clk iff u_dut.clear_counts === 1'b1);
        stray_responses = stray_responses + 16'd1;
      end
    join
    repeat (10) @(negedge core_clk);
    expect_read(REG_ERR_COUNT, 32'h0, "ERR_COUNT after a stray response in the clearing cycle");
  endtask

  task automatic test_gate();
    int edges;
    repeat (10) @(posedge cfg_clk);
    edges = 0;
    fork
      begin
        repeat (40) @(posedge cfg_clk);
      end
      begin
        forever begin
          @(posedge u_dut.cfg_gclk);
          edges++;
        end
      end
    join_any
    disable fork;
    check(edges == 0, $sformatf("cfg side clock ran %0d cycles while idle", edges));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic err;
    logic acked;

    // Core reset while a request is pending, answered with an error
    write_ok(REG_RSP_TIMEOUT, 32'd1234, "RSP_TIMEOUT");
    request_begin(1'b0, REG_ID, '0);
    wait (u_dut.request === 1'b1);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    request_end(data, err, acked);
    check(acked && err && data === 32'h0, $sformatf("request across a core reset: ack %b err %b data %h",
                                                    acked, err, data));
    expect_read(REG_RSP_TIMEOUT, 32'd4096, "RSP_TIMEOUT after a core reset");

    // Short core reset while cfg_clk is stopped, with an access at once after it
    request_begin(1'b0, REG_ID, '0);
    wait (u_dut.request === 1'b1);
    @(negedge cfg_clk);
    cfg_clk_run = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    cfg_clk_run = 1'b1;
    request_end(data, err, acked);
    check(acked && err, "no error for a request across a short core reset with cfg_clk stopped");
    expect_read(REG_ID, ID_VALUE, "ID right after a short core reset");

    // Cfg reset during an access, with the registers kept and the next access working at once
    write_ok(REG_DEAD_TIMEOUT, 32'd777, "DEAD_TIMEOUT");
    request_begin(1'b1, REG_RSP_TIMEOUT, 32'd555);
    wait (u_dut.request_sync === 1'b1);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait (!cfg_rst);
    expect_read(REG_DEAD_TIMEOUT, 32'd777, "DEAD_TIMEOUT after a cfg reset");
    expect_read(REG_RSP_TIMEOUT, 32'd555, "RSP_TIMEOUT written across a cfg reset");

    // A request held through a cfg reset is served only after it has fallen
    drop_on_reset = 1'b0;
    request_begin(1'b0, REG_ID, '0);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);
    check(cfg_ack === 1'b0, "request held through a cfg reset was served");
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    drop_on_reset = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID after a held request was dropped");

    // Core reset just before the cfg side takes a read result
    // The result or an error comes back, never a cleared word.
    fork
      begin
        request_begin(1'b0, REG_ID, '0);
        request_end(data, err, acked);
      end
      begin
        @(posedge u_dut.acknowledge_sync);
        #14;
        core_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check(acked && (err ? data === 32'h0 : data === ID_VALUE),
          $sformatf("read of ID across a core reset: ack %b err %b data %h", acked, err, data));
    expect_read(REG_ID, ID_VALUE, "ID after a core reset at the result");
  endtask

  // CORE RESET AGAINST A NEW REQUEST
  // A write of DEAD_TIMEOUT meets a core reset of three core cycles, at every core cycle from five cfg cycles
  // before cfg_req rises to five after. The edge at which the cfg side raised its request, counted from the fall
  // of core_rst_n, decides the outcome: up to the second edge the request is pending and acknowledged with
  // cfg_err, and the register keeps its reset value. From the fourth on it is held and performed. The error and
  // the written value never come together.
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic err;
    logic acked;
    logic [15:0] value;
    int fall_edge;
    int index;
    int pending_count;
    int held_count;

    // Timing of the request without a reset
    write_ok(REG_DEAD_TIMEOUT, 32'd8192, "DEAD_TIMEOUT");
    check(request_edge == req_pin_edge + 1,
          $sformatf("request raised at edge %0d after cfg_req was sampled", request_edge - req_pin_edge));

    pending_count = 0;
    held_count = 0;
    for (int delay = 0; delay <= 45; delay++) begin
      value = 16'(100 + delay);
      @(negedge cfg_clk);
      fork
        begin
          repeat (4) @(negedge cfg_clk);
          request_begin(1'b1, REG_DEAD_TIMEOUT, 32'(value));
          request_end(data, err, acked);
        end
        begin
          repeat (delay) @(negedge core_clk);
          fall_edge = cfg_edges;
          core_rst_n = 1'b0;
          repeat (3) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      index = request_edge - fall_edge;
      check(acked, $sformatf("delay %0d: no acknowledge", delay));
      expect_read(REG_DEAD_TIMEOUT, err ? 32'd8192 : 32'(value),
                  $sformatf("DEAD_TIMEOUT after a write with cfg_err %b, request at cfg edge %0d of the reset",
                            err, index));
      if (index <= 2) begin
        check(err, $sformatf("delay %0d: request at cfg edge %0d of the reset without cfg_err", delay, index));
      end
      if (index >= 4) begin
        check(!err, $sformatf("delay %0d: request at cfg edge %0d of the reset with cfg_err", delay, index));
      end
      if (err) begin
        pending_count++;
      end else begin
        held_count++;
      end
    end
    check(pending_count > 0 && held_count > 0,
          $sformatf("sweep answered %0d writes with cfg_err and performed %0d", pending_count, held_count));
    $display("cfg_regs_tb: core reset sweep, %0d writes answered with cfg_err, %0d performed", pending_count,
             held_count);
  endtask

  // TWO CORE RESETS AGAINST A HELD REQUEST
  // A write of DEAD_TIMEOUT is raised during a core reset and held. A second core reset of three core cycles
  // begins at every core cycle from 0 to 80 after the first one ends, which sweeps it across the cycles in which
  // the cfg side withdraws its acknowledge of the first reset's notice. The write is either acknowledged with
  // cfg_err and not performed once the second reset has begun, or acknowledged without it and performed once.
  int dead_writes = 0;               // times dead_timeout took watch_value
  logic [15:0] watch_value = '0;

  // Whether the core entered its last reset with its notice withdrawn and the acknowledge still high, and then
  // the edge at which the cfg side saw the next notice rise and the last edge before it that withdrew the
  // acknowledge
  bit stale_ack_at_reset = 1'b0;
  int core_resets = 0;
  int last_ack_fall = 0;
  int ack_fall_edge = 0;
  int notice_seen_edge = 0;
  bit seen_pending = 1'b0;

  always @(posedge core_rst) begin
    core_resets++;
    stale_ack_at_reset = !u_dut.core_notice && u_dut.notice_ack_sync;
    seen_pending = stale_ack_at_reset;
  end

  always @(negedge u_dut.notice_ack) begin
    last_ack_fall = cfg_edges;
  end

  always @(posedge u_dut.core_notice_sync) begin
    if (seen_pending) begin
      notice_seen_edge = cfg_edges;
      ack_fall_edge = last_ack_fall;
      seen_pending = 1'b0;
    end
  end

  always @(dead_timeout) begin
    if (dead_timeout === watch_value) begin
      dead_writes++;
    end
  end

  task automatic test_core_reset_twice();
    logic [31:0] data;
    logic err;
    logic acked;
    logic [15:0] value;
    int writes_at_second;
    int after_second;
    int pending_count;
    int performed_count;
    int rise_edge;
    int withdraw;
    int seen;
    int withdraw_min;
    int withdraw_max;
    int seen_min;
    int seen_max;
    int resets_before;

    pending_count = 0;
    performed_count = 0;
    withdraw_min = 1000;
    withdraw_max = 0;
    seen_min = 1000;
    seen_max = 0;
    for (int gap = 0; gap <= 80; gap++) begin
      value = 16'(300 + gap);
      watch_value = value;
      dead_writes = 0;
      writes_at_second = 0;
      resets_before = core_resets;
      @(negedge cfg_clk);
      core_rst_n = 1'b0;
      fork
        begin
          repeat (2) @(negedge cfg_clk);
          request_begin(1'b1, REG_DEAD_TIMEOUT, 32'(value));
          request_end(data, err, acked);
        end
        begin
          repeat (26) @(negedge core_clk);
          core_rst_n = 1'b1;
          rise_edge = cfg_edges;
          repeat (gap) @(negedge core_clk);
          writes_at_second = dead_writes;
          core_rst_n = 1'b0;
          repeat (3) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      after_second = dead_writes - writes_at_second;
      // A second reset that the core entered before the acknowledge was withdrawn is seen a few edges after the
      // withdrawal.
      if (core_resets == resets_before + 2 && stale_ack_at_reset) begin
        withdraw = ack_fall_edge - rise_edge;
        seen = notice_seen_edge - ack_fall_edge;
        withdraw_min = (withdraw < withdraw_min) ? withdraw : withdraw_min;
        withdraw_max = (withdraw > withdraw_max) ? withdraw : withdraw_max;
        seen_min = (seen < seen_min) ? seen : seen_min;
        seen_max = (seen > seen_max) ? seen : seen_max;
        check(seen >= 2 && seen <= 4,
              $sformatf("gap %0d: second reset seen at cfg edge %0d after the acknowledge was withdrawn", gap,
                        seen));
      end
      check(acked, $sformatf("gap %0d: no acknowledge", gap));
      check(dead_writes <= 1, $sformatf("gap %0d: write performed %0d times", gap, dead_writes));
      if (err) begin
        check(after_second == 0,
              $sformatf("gap %0d: write acknowledged with cfg_err and performed after the second core reset",
                        gap));
        pending_count++;
      end else begin
        check(dead_writes == 1, $sformatf("gap %0d: write acknowledged without cfg_err and not performed", gap));
        performed_count++;
      end
      expect_read(REG_DEAD_TIMEOUT, (after_second == 1) ? 32'(value) : 32'd8192,
                  $sformatf("DEAD_TIMEOUT after two core resets %0d core cycles apart, cfg_err %b", gap, err));
    end
    $display("cfg_regs_tb: two core resets, %0d writes answered with cfg_err, %0d performed", pending_count,
             performed_count);
    check(seen_max > 0, "no second reset began before the acknowledge was withdrawn");
    $display("cfg_regs_tb: acknowledge withdrawn at cfg edge %0d to %0d after core_rst_n rose,", withdraw_min,
             withdraw_max);
    $display("cfg_regs_tb: a second reset begun before that was seen %0d to %0d edges after it", seen_min,
             seen_max);
  endtask

  // SEQUENCE
  initial begin
    reset_all();
    test_map();
    test_counts();
    test_stray_counts();
    test_gate();
    test_resets();
    test_core_reset_sweep();
    test_core_reset_twice();

    $display("cfg_regs_tb: %0d checks", checks);
    if (errors != 0) begin
      $fatal(1, "cfg_regs_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $fatal(1, "cfg_regs_tb: time limit");
  end

endmodule
